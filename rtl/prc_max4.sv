// Registered signed maximum of four 22-bit values.
module prc_max4 (
  input  logic             clk,
  input  logic [3:0][21:0] total,
  output logic [21:0]      maximum
);

  // PAIRWISE COMPARES
  logic keep_0_1;  // total[0] >= total[1]
  logic keep_0_2;
  logic keep_0_3;
  logic keep_1_2;
  logic keep_1_3;
  logic keep_2_3;

  assign keep_0_1 = signed'(total[0]) >= signed'(total[1]);
  assign keep_0_2 = signed'(total[0]) >= signed'(total[2]);
  assign keep_0_3 = signed'(total[0]) >= signed'(total[3]);
  assign keep_1_2 = signed'(total[1]) >= signed'(total[2]);
  assign keep_1_3 = signed'(total[1]) >= signed'(total[3]);
  assign keep_2_3 = signed'(total[2]) >= signed'(total[3]);

  // ONE-HOT SELECT
  // A tie goes to the lower index, so exactly one select is set.
  logic [3:0]  select;
  logic [21:0] chosen;

  assign select[0] = keep_0_1 & keep_0_2 & keep_0_3;
  assign select[1] = ~keep_0_1 & keep_1_2 & keep_1_3;
  assign select[2] = ~keep_0_2 & ~keep_1_2 & keep_2_3;
  assign select[3] = ~keep_0_3 & ~keep_1_3 & ~keep_2_3;

  always_comb begin
    chosen = '0;
    for (int index = 0; index < 4; index++) begin
      chosen = chosen | ({22{select[index]}} & total[index]);
    end
  end

  always_ff @(posedge clk) begin
    maximum <= chosen;
  end

endmodule
