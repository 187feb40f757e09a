// Spread credit table: one 64x256 macro and its output register.
module prc_credit_table
  import prc_pkg::*;
(
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        write,
  input  logic [5:0]                  address,
  input  logic [CREDIT_ROW_BITS-1:0]  write_data,
  output logic [CREDIT_ROW_BITS-1:0]  credit_row
);

  logic [CREDIT_ROW_BITS-1:0]         read_data;
  logic                               load;

  prc_sram_64x256 u_table (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    load <= enable && !write;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      credit_row <= read_data;
    end
  end

endmodule
