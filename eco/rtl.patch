diff -ruN a/rtl/prc_cfg_core.sv b/rtl/prc_cfg_core.sv
--- a/rtl/prc_cfg_core.sv
+++ b/rtl/prc_cfg_core.sv
@@ -33,6 +33,7 @@
   output logic                        credit_request_write,
   output logic [5:0]                  credit_request_row,
   input  logic                        credit_grant,
+  output logic                        halt,              // to the orders in their cycle 3
 
   // TABLE ROWS
   input  logic [ROW_BITS-1:0]         fill_row,
@@ -89,6 +90,7 @@
   logic                               is_account;
   logic [31:0]                        control_data;
   logic                               counter_clear;
+  logic                               halt_write;
 
   logic [1:0]                         read_wait;
   logic [ROW_BITS-1:0]                source_row;
@@ -338,13 +340,14 @@
   // CONTROL WORDS
   always_comb begin
     case (request_address[11:0])
-      12'h000: control_data = 32'h5052_4301;
+      12'h000: control_data = 32'h5052_4302;
       12'h001: control_data = {8'd0, 8'(SLOTS), 8'(ENTRIES), 8'(LANES)};
       12'h002: control_data = counter[0];
       12'h003: control_data = counter[1];
       12'h004: control_data = counter[2];
       12'h005: control_data = counter[3];
       12'h006: control_data = counter[4];
+      12'h008: control_data = {31'd0, halt};
       default: control_data = '0;
     endcase
   end
@@ -359,6 +362,18 @@
     end
   end
 
+  // HALT
+  // A core reset sets halt, so that the port takes no new risk until software has checked its tables.
+  assign halt_write = take && is_control && request_write && request_address[11:0] == 12'h008;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      halt <= 1'b1;
+    end else if (halt_write) begin
+      halt <= request_wdata[0];
+    end
+  end
+
   // COUNTERS
   assign counter_event = {count_stall, count_cancel, count_reject, count_accept, count_order};
   assign counter_clear = take && is_control && request_write && request_address[11:0] == 12'h007 && request_wdata[0];
diff -ruN a/rtl/prc_issue.sv b/rtl/prc_issue.sv
--- a/rtl/prc_issue.sv
+++ b/rtl/prc_issue.sv
@@ -18,6 +18,7 @@
   input  logic [5:0]                  fill_tier,         // cycle 3
   output logic [2:0]                  add_entry,         // cycle 4
   output logic                        decide_valid,      // cycle 9
+  output logic                        decide_halted,     // cycle 9, from a flop
   output logic [21:0]                 decide_limit,      // cycle 9
   output logic [2:0]                  commit_entry,      // cycle 9
   input  logic                        commit_accept,     // cycle 9
@@ -67,6 +68,7 @@
   input  logic                        credit_request_write,
   input  logic [5:0]                  credit_request_row,
   output logic                        credit_grant,
+  input  logic                        halt,              // sampled in cycle 3
 
   // COUNTER EVENTS
   output logic                        count_order,
@@ -116,6 +118,7 @@
   logic [3:1]                         stage_miss;
   logic [3:1][11:0]                   stage_quantity;
   logic [10:4]                        stage_cancel;
+  logic [9:4]                         stage_halted;      // halt in the order's cycle 3, and a quantity of 0 or more
   logic [10:1][31:0]                  stage_tag;
   logic [10:1][2:0]                   stage_flags;
   logic [9:4][21:0]                   stage_limit;
@@ -270,6 +273,10 @@
     for (int s = 5; s <= 10; s++) begin
       stage_cancel[s] <= stage_cancel[s-1];
     end
+    stage_halted[4] <= halt && !stage_quantity[3][11];
+    for (int s = 5; s <= 9; s++) begin
+      stage_halted[s] <= stage_halted[s-1];
+    end
     stage_limit[4] <= limit_now;
     for (int s = 5; s <= 9; s++) begin
       stage_limit[s] <= stage_limit[s-1];
@@ -286,6 +293,7 @@
 
   // DECIDE AND COMMIT
   assign decide_valid = stage_valid[9];
+  assign decide_halted = stage_halted[9];
   assign decide_limit = stage_limit[9];
   assign commit_entry = stage_entry[9];
 
diff -ruN a/rtl/prc_reduce.sv b/rtl/prc_reduce.sv
--- a/rtl/prc_reduce.sv
+++ b/rtl/prc_reduce.sv
@@ -8,6 +8,7 @@
   input  logic [LANES-1:0] positive,       // cycle 5
   input  logic             valid,          // cycle 9
   input  logic [21:0]      limit,          // cycle 9, signed
+  input  logic             halted,         // cycle 9, from a flop
   output logic             commit_accept,  // cycle 9
   output logic             decided,        // cycle 10
   output logic             accept,
@@ -18,6 +19,7 @@
   localparam logic [2:0] REASON_WITHIN = 3'd0;
   localparam logic [2:0] REASON_RELEASE = 3'd1;
   localparam logic [2:0] REASON_REJECT = 3'd2;
+  localparam logic [2:0] REASON_HALTED = 3'd3;
 
   // MAXIMUM OF QUADS
   logic [21:0] margin_decide;
@@ -49,7 +51,9 @@
 
   assign release_order = ~positive_decide;
   assign within_limit = signed'(margin_decide) <= signed'(limit);
-  assign accept_next = release_order | within_limit;
+  // The halt term comes from a flop and joins the compare's result in the same AND-OR, so the compare path to the
+  // lanes' accept copies gets no extra gate level.
+  assign accept_next = release_order | (within_limit & ~halted);
   assign commit_accept = valid & accept_next;
 
   always_comb begin
@@ -57,7 +61,7 @@
       reason_next = REASON_RELEASE;
     end
     else if (within_limit) begin
-      reason_next = REASON_WITHIN;
+      reason_next = halted ? REASON_HALTED : REASON_WITHIN;
     end
     else begin
       reason_next = REASON_REJECT;
diff -ruN a/rtl/smew_prc.sv b/rtl/smew_prc.sv
--- a/rtl/smew_prc.sv
+++ b/rtl/smew_prc.sv
@@ -40,6 +40,7 @@
   logic [2:0]                         fill_entry;
   logic [2:0]                         add_entry;
   logic                               decide_valid;
+  logic                               decide_halted;
   logic [21:0]                        decide_limit;
   logic [2:0]                         commit_entry;
   logic                               commit_accept;
@@ -106,6 +107,7 @@
   logic                               credit_request_write;
   logic [5:0]                         credit_request_row;
   logic                               credit_grant;
+  logic                               halt;
   logic [ROW_BITS-1:0]                register_row;
   logic                               count_order;
   logic                               count_accept;
@@ -143,6 +145,7 @@
     .fill_tier            (fill_row[TIER_LSB +: 6]),
     .add_entry            (add_entry),
     .decide_valid         (decide_valid),
+    .decide_halted        (decide_halted),
     .decide_limit         (decide_limit),
     .commit_entry         (commit_entry),
     .commit_accept        (commit_accept),
@@ -182,6 +185,7 @@
     .credit_request_write (credit_request_write),
     .credit_request_row   (credit_request_row),
     .credit_grant         (credit_grant),
+    .halt                 (halt),
     .count_order          (count_order),
     .count_accept         (count_accept),
     .count_reject         (count_reject),
@@ -301,6 +305,7 @@
     .positive      (positive),
     .valid         (decide_valid),
     .limit         (decide_limit),
+    .halted        (decide_halted),
     .commit_accept (commit_accept),
     .decided       (decided),
     .accept        (accept),
@@ -368,6 +373,7 @@
     .credit_request_write (credit_request_write),
     .credit_request_row   (credit_request_row),
     .credit_grant         (credit_grant),
+    .halt                 (halt),
     .fill_row             (fill_row),
     .risk_row             (risk_row),
     .credit_row           (credit_row),
