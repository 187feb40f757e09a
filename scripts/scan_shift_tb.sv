// Shift testbench that drives a pseudo-random stream into every scan chain of smew_prc and logs both ends.
`timescale 1ns/1ps

module scan_shift_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic [63:0] ord_data = '0;
  logic        ord_valid = 1'b0;
  wire         ord_ready;
  wire  [63:0] dec_data;
  wire         dec_valid;
  logic        dec_ready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  `include "dut_instance.svh"

  // STREAMS
  // Each chain has its own xorshift stream, so a chain that comes out at
  // another chain's port shows a foreign sequence.
  logic [31:0] state [16];
  int          log_file;

  function automatic logic [31:0] step(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // One shift cycle of 10 ns on the chains of one clock: new inputs, rising
  // edge at 5 ns, outputs logged at 7.5 ns, falling edge at 10 ns.
  task automatic shift(input string domain, input int cycle, input int first, input int last);
    for (int chain = first; chain <= last; chain++) begin
      state[chain] = step(state[chain]);
      scan_in[chain] = state[chain][0];
    end
    #5.0;
    if (domain == "core") core_clk = 1'b1;
    else cfg_clk = 1'b1;
    #2.5;
    $fdisplay(log_file, "%s %0d %b %b", domain, cycle, scan_in, scan_out);
    #2.5;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  // SEQUENCE
  // Chains 0 to 14 shift on core_clk with cfg_clk stopped, then chain 15 on
  // cfg_clk with core_clk stopped.
  int core_cycles;
  int cfg_cycles;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("cfg_cycles=%d", cfg_cycles)) begin
      $display("FAIL no +core_cycles or +cfg_cycles");
      $finish;
    end
    for (int chain = 0; chain < 16; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    log_file = $fopen("shift.log", "w");
    #10.0;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      shift("core", cycle, 0, 14);
    end
    for (int cycle = 0; cycle < cfg_cycles; cycle++) begin
      shift("cfg", cycle, 15, 15);
    end
    $fclose(log_file);
    $display("scan_shift: %0d core_clk and %0d cfg_clk cycles done", core_cycles, cfg_cycles);
    $finish;
  end

endmodule
