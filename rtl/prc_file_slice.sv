// One lane's slice of the in-flight account file, with a clock gate per entry.
module prc_file_slice #(
  parameter int ENTRIES = 8,
  parameter int WIDTH = 22
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [ENTRIES-1:0]  fill_select,       // write port 1, one-hot or zero
  input  logic [WIDTH-1:0]    fill_vector,
  input  logic [ENTRIES-1:0]  commit_select,     // write port 2, one-hot or zero
  input  logic [WIDTH-1:0]    commit_vector,
  input  logic [ENTRIES-1:0]  add_select,        // read port 1, one-hot
  output logic [WIDTH-1:0]    add_vector,
  input  logic [ENTRIES-1:0]  writeback_select,  // read port 2, one-hot
  output logic [WIDTH-1:0]    writeback_vector
);

  logic [ENTRIES-1:0][WIDTH-1:0] stored;

  // ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] vector;

    prc_clock_gate gate (
      .clk         (clk),
      .enable      (fill_select[index] | commit_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill_select[index]) begin
        vector <= fill_vector;
      end
      else begin
        vector <= commit_vector;
      end
    end

    assign stored[index] = vector;
  end

  // READ PORTS
  always_comb begin
    add_vector = '0;
    writeback_vector = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      add_vector = add_vector | ({WIDTH{add_select[index]}} & stored[index]);
      writeback_vector = writeback_vector | ({WIDTH{writeback_select[index]}} & stored[index]);
    end
  end

endmodule
