// Reset synchronizer giving the synchronous reset of one clock domain.
module prc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the raw reset are sampled, because the scan flops have no asynchronous pins.
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
