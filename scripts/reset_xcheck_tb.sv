// Four-state check that every control output of smew_prc is known once a reset has taken effect.
`timescale 1ns/1ps

module reset_xcheck_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [63:0] ord_data;
  logic        ord_valid;
  wire         ord_ready;
  wire  [63:0] dec_data;
  wire         dec_valid;
  logic        dec_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  `include "dut_instance.svh"

  always #0.457 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // CHECKS
  // A domain's control outputs are judged from the third edge of its clock
  // after its reset is first asserted, because the reset passes a two-flop
  // synchronizer. From then on they must never be X or Z.
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;
  int samples = 0;
  int unknown = 0;
  int data_unknown = 0;
  string phase = "power-up";

  // Icarus gives $isunknown of a concatenation as 1, so the test is done by
  // reduction, which is X when any bit is X or Z.
  function automatic bit unknown_bits(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge core_clk) begin
    if (core_judged) begin
      samples++;
      if (unknown_bits({ord_ready, dec_valid})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("FAIL %s at %0.3f ns: ord_ready=%b dec_valid=%b", phase, $realtime, ord_ready, dec_valid);
        end
      end
      if (unknown_bits(dec_data)) begin
        data_unknown++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judged) begin
      samples++;
      if (unknown_bits(cfg_ack)) begin
        unknown++;
        if (unknown <= 20) begin
          $display("FAIL %s at %0.3f ns: cfg_ack=%b", phase, $realtime, cfg_ack);
        end
      end
      if (unknown_bits(cfg_rdata)) begin
        data_unknown++;
      end
    end
  end

  // STIMULUS
  // Every input of a domain is X from two edges after its reset is asserted,
  // when the synchronized reset has taken effect. Its request inputs go idle
  // one cycle after the synchronized reset is released, and its data inputs
  // stay X. scan_en and scan_in are X throughout.
  task automatic core_inputs_unknown();
    ord_data = 'x;
    ord_valid = 1'bx;
    dec_ready = 1'bx;
  endtask

  task automatic cfg_inputs_unknown();
    cfg_req = 1'bx;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    core_inputs_unknown();
    @(posedge core_clk);
    core_judged = 1'b1;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    ord_valid = 1'b0;
  endtask

  task automatic cfg_reset(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    cfg_inputs_unknown();
    @(posedge cfg_clk);
    cfg_judged = 1'b1;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  initial begin
    scan_en = 1'bx;
    scan_in = 'x;
    core_inputs_unknown();
    cfg_inputs_unknown();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    phase = "both resets from power-up";
    fork
      core_reset(40);
      cfg_reset(4);
    join
    repeat (4) @(posedge cfg_clk);

    phase = "core reset alone";
    core_reset(20);
    repeat (4) @(posedge cfg_clk);

    phase = "cfg reset alone";
    cfg_reset(4);
    repeat (4) @(posedge cfg_clk);

    phase = "both resets again";
    fork
      core_reset(20);
      cfg_reset(4);
    join
    repeat (4) @(posedge cfg_clk);

    $display("reset_xcheck: %0d samples of ord_ready, dec_valid and cfg_ack, %0d unknown; %0d samples with dec_data or cfg_rdata unknown",
             samples, unknown, data_unknown);
    $finish;
  end

endmodule
