// Final maximum over the lane quads and the accept decision.
module prc_reduce #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][21:0] quad_maximum,   // cycle 8
  input  logic [LANES-1:0] positive,       // cycle 5
  input  logic             valid,          // cycle 9
  input  logic [21:0]      limit,          // cycle 9, signed
  output logic             commit_accept,  // cycle 9
  output logic             decided,        // cycle 10
  output logic             accept,
  output logic [21:0]      margin,         // signed
  output logic [2:0]       reason
);

  localparam logic [2:0] REASON_WITHIN = 3'd0;
  localparam logic [2:0] REASON_RELEASE = 3'd1;
  localparam logic [2:0] REASON_REJECT = 3'd2;

  // MAXIMUM OF QUADS
  logic [21:0] margin_decide;

  prc_max4 max2 (
    .clk     (clk),
    .total   (quad_maximum),
    .maximum (margin_decide)
  );

  // POSITIVE FLAG ALIGNMENT
  logic positive_credit;
  logic positive_max1;
  logic positive_max2;
  logic positive_decide;

  always_ff @(posedge clk) begin
    positive_credit <= |positive;
    positive_max1 <= positive_credit;
    positive_max2 <= positive_max1;
    positive_decide <= positive_max2;
  end

  // DECIDE
  logic       release_order;
  logic       within_limit;
  logic       accept_next;
  logic [2:0] reason_next;

  assign release_order = ~positive_decide;
  assign within_limit = signed'(margin_decide) <= signed'(limit);
  assign accept_next = release_order | within_limit;
  assign commit_accept = valid & accept_next;

  always_comb begin
    if (release_order) begin
      reason_next = REASON_RELEASE;
    end
    else if (within_limit) begin
      reason_next = REASON_WITHIN;
    end
    else begin
      reason_next = REASON_REJECT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end
    else begin
      decided <= valid;
    end
  end

  always_ff @(posedge clk) begin
    accept <= accept_next;
    margin <= margin_decide;
    reason <= reason_next;
  end

endmodule
