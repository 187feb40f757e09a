// One account bank: three 256x128 parts on a gated clock.
module prc_bank
  import prc_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic                        write,
  input  logic [7:0]                  address,
  input  logic                        from_register,
  input  logic [ROW_BITS-1:0]         writeback_row,
  input  logic [ROW_BITS-1:0]         register_row,
  output logic [ROW_BITS-1:0]         read_data
);

  logic                               bank_clk;
  logic [ROW_BITS-1:0]                write_data;

  prc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  assign write_data = from_register ? register_row : writeback_row;

  // PARTS
  prc_sram_256x128 u_part0 (
    .clk        (bank_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (read_data[127:0])
  );

  prc_sram_256x128 u_part1 (
    .clk        (bank_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (read_data[255:128])
  );

  prc_sram_256x128 u_part2 (
    .clk        (bank_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[383:256]),
    .read_data  (read_data[383:256])
  );

endmodule
