// Bank select and register for one third of the account row.
module prc_fill_register (
  input  logic                        clk,
  input  logic [1:0]                  bank_enable,
  input  logic [1:0]                  bank_write,
  input  logic [127:0]                bank0_data,
  input  logic [127:0]                bank1_data,
  output logic [127:0]                fill_part
);

  logic                               load;
  logic                               select;

  // Macro outputs are valid only in the cycle after a read.
  always_ff @(posedge clk) begin
    load <= |(bank_enable & ~bank_write);
    select <= bank_enable[1] && !bank_write[1];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fill_part <= select ? bank1_data : bank0_data;
    end
  end

endmodule
