// Risk array: three 256x64 parts and their output register.
module prc_risk_array
  import prc_pkg::*;
(
  input  logic                        clk,
  input  logic                        enable,
  input  logic                        write,
  input  logic [7:0]                  address,
  input  logic [RISK_BITS-1:0]        write_data,
  output logic [RISK_BITS-1:0]        risk_row
);

  logic [RISK_BITS-1:0]               read_data;
  logic                               load;

  // PARTS
  prc_sram_256x64 u_part0 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  prc_sram_256x64 u_part1 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (read_data[127:64])
  );

  prc_sram_256x64 u_part2 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[191:128]),
    .read_data  (read_data[191:128])
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    load <= enable && !write;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      risk_row <= read_data;
    end
  end

endmodule
