diff -ruN a/model/prc_model.sv b/model/prc_model.sv
--- a/model/prc_model.sv
+++ b/model/prc_model.sv
@@ -12,7 +12,7 @@
   localparam logic signed [21:0] MAX22 = 22'sh1FFFFF;
   localparam logic signed [21:0] MIN22 = -22'sh200000;
 
-  localparam logic [31:0] ID_WORD = 32'h5052_4301;
+  localparam logic [31:0] ID_WORD = 32'h5052_4302;
   localparam logic [31:0] CONFIGURATION_WORD = {8'd0, 8'(DECISION_SLOTS), 8'(FILE_ENTRIES), 8'(LANES)};
 
   // REGISTER MAP
@@ -24,6 +24,7 @@
   localparam logic [15:0] ADDRESS_CANCELS = 16'h0005;
   localparam logic [15:0] ADDRESS_STALLS = 16'h0006;
   localparam logic [15:0] ADDRESS_CONTROL = 16'h0007;
+  localparam logic [15:0] ADDRESS_HALT = 16'h0008;
   localparam logic [15:0] RISK_BASE = 16'h1000;
   localparam logic [15:0] CREDIT_BASE = 16'h2000;
   localparam logic [15:0] ACCOUNT_BASE = 16'h4000;
@@ -34,6 +35,7 @@
   localparam logic [2:0] REASON_WITHIN_LIMIT = 3'd0;
   localparam logic [2:0] REASON_RELEASE = 3'd1;
   localparam logic [2:0] REASON_OVER_LIMIT = 3'd2;
+  localparam logic [2:0] REASON_HALTED = 3'd3;
 
   // WORDS AND ROWS
   typedef struct packed {
@@ -73,6 +75,14 @@
   logic [7:0] credit_known [CREDIT_ROWS];
   logic [ACCOUNT_WORDS-1:0] account_known [ACCOUNTS];
 
+  // HALT
+  // The value in force for the next order. A core reset sets it.
+  bit halt = 1'b1;
+
+  function automatic void reset_core_registers();
+    halt = 1'b1;
+  endfunction
+
   function automatic void forget_tables();
     for (int i = 0; i < RISK_ROWS; i++) begin
       risk_table[i] = '0;
@@ -130,14 +140,18 @@
       decision.accept = 1'b1;
       decision.reason = REASON_RELEASE;
     end
-    else if (margin <= row.limit) begin
-      decision.accept = 1'b1;
-      decision.reason = REASON_WITHIN_LIMIT;
-    end
-    else begin
+    else if (margin > row.limit) begin
       decision.accept = 1'b0;
       decision.reason = REASON_OVER_LIMIT;
     end
+    else if (halt && order.quantity > 0) begin
+      decision.accept = 1'b0;
+      decision.reason = REASON_HALTED;
+    end
+    else begin
+      decision.accept = 1'b1;
+      decision.reason = REASON_WITHIN_LIMIT;
+    end
 
     next_row = decision.accept ? moved : row;
     return decision;
@@ -231,6 +245,8 @@
       data = ID_WORD;
     else if (address == ADDRESS_CONFIGURATION)
       data = CONFIGURATION_WORD;
+    else if (address == ADDRESS_HALT)
+      data = {31'd0, halt};
     else if (is_risk(address)) begin
       data[11:0] = risk_table[address[10:3]][2 * address[2:0]];
       data[27:16] = risk_table[address[10:3]][2 * address[2:0] + 1];
@@ -244,11 +260,13 @@
     return data;
   endfunction
 
-  // REGISTER WRITE, tables only; the bench applies the counter clear
+  // REGISTER WRITE, tables and halt; the bench applies the counter clear
   function automatic void register_write(logic [15:0] address, logic [31:0] data);
     int row;
     int word;
-    if (is_risk(address)) begin
+    if (address == ADDRESS_HALT)
+      halt = data[0];
+    else if (is_risk(address)) begin
       row = int'(address[10:3]);
       word = int'(address[2:0]);
       risk_table[row][2 * word] = data[11:0];
