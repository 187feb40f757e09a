diff -ruN a/tb/prc_tb.sv b/tb/prc_tb.sv
--- a/tb/prc_tb.sv
+++ b/tb/prc_tb.sv
@@ -100,6 +100,10 @@
     longint transfer_cycle;
     decision_t expected;
     bit race;
+    bit halt_either;                              // a halt write in progress lets the order take either value
+    decision_t other;                             // the decision with the other value
+    account_row_t row_before;
+    account_row_t row_moved;                      // the row after the order if it is accepted
   } expectation_t;
 
   typedef struct {
@@ -153,6 +157,28 @@
   longint request_low [COUNTERS];
   longint ack_high [COUNTERS];
 
+  // Halt writes. A write acts on the orders transferred from cycle K - 2 on, where K is its take cycle: the second
+  // core cycle that starts after the request edge, or the third when the synchronizer resolves late, and not before
+  // cycle 37 after a core reset (interface, sections Register port and Where requests meet).
+  bit halt_write_open = 1'b0;
+  bit halt_write_value = 1'b0;
+  bit halt_write_in_force = 1'b0;
+  longint halt_edge_cycle = -1;                   // core cycle in which the request edge fell
+  longint last_ack_cfg_cycle = -10;
+  int halt_writes = 0;
+  int halt_either_orders = 0;
+  int halt_either_new = 0;
+  int halt_edges_in_transfer = 0;
+
+  // Decisions as seen, for the tests that name an outcome
+  decision_t last_seen;
+  int reasons_seen [8] = '{default: 0};
+  bit watch_after_reset = 1'b0;
+  bit watched_taken = 1'b0;
+  bit watched_seen = 1'b0;
+  logic [31:0] watched_tag;
+  decision_t watched_decision;
+
   // RANDOM NUMBERS
   longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
 
@@ -197,6 +223,7 @@
   int gap_percent = 0;
   int gap_max = 0;
   int extreme_percent = 5;
+  int buy_percent = -1;                           // 0 to 100: ordinary quantities only, this share positive
   int generator_budget = 0;
   bit blocked_accounts [int];
   bit blocked_instruments [int];
@@ -214,6 +241,8 @@
 
   function automatic logic signed [11:0] pick_quantity();
     int roll;
+    if (buy_percent >= 0)
+      return 12'(random_range(1, 120) * (chance(buy_percent) ? 1 : -1));
     roll = random_range(0, 99);
     if (roll < extreme_percent) begin
       case (random_range(0, 3))
@@ -386,6 +415,7 @@
     expectation_t expectation;
     commit_record_t record;
     account_row_t previous_row;
+    int side;
 
     if (phase_transfers == 0)
       phase_first_transfer = core_cycle;
@@ -407,6 +437,19 @@
     expectation.transfer_cycle = core_cycle;
     expectation.race = 1'b0;
     expectation.expected = '0;
+    expectation.halt_either = 1'b0;
+    expectation.other = '0;
+    expectation.row_before = account_table[order.account];
+    expectation.row_moved = account_table[order.account];
+    side = halt_side(core_cycle);
+    if (side == 2) begin
+      register_write(ADDRESS_HALT, {31'd0, halt_write_value});
+      halt_write_in_force = 1'b1;
+    end
+    if (watch_after_reset && !watched_taken && core_rise_cycle > core_fall_cycle && core_cycle > core_rise_cycle) begin
+      watched_taken = 1'b1;
+      watched_tag = order.tag;
+    end
     if (race_active && int'(order.account) == race_account) begin
       expectation.race = 1'b1;
       race_transfers++;
@@ -421,19 +464,23 @@
                                order.account, order.instrument));
       previous_row = account_table[order.account];
       expectation.expected = apply_order(order);
-      if (expectation.expected.accept) begin
+      if (side == 1)
+        allow_either_halt(expectation);
+      if (expectation.expected.accept && !expectation.halt_either) begin
         record.account = int'(order.account);
         record.commit_cycle = core_cycle + 10;
         record.row_before = previous_row;
         record.row_after = account_table[order.account];
         commit_log.push_back(record);
       end
-      count_event(1, expectation.expected.accept, 1'b0);
-      count_event(2, !expectation.expected.accept, 1'b0);
+      count_event(1, expectation.expected.accept || expectation.halt_either, 1'b0);
+      count_event(2, !expectation.expected.accept || expectation.halt_either, 1'b0);
       count_event(3, $signed(order.quantity) < 0, 1'b0);
     end
     expectations.push_back(expectation);
-    expect_order_accesses(order, core_cycle, expectation.race, expectation.expected.accept);
+    expect_order_accesses(order, core_cycle, expectation.race, expectation.expected.accept || expectation.halt_either);
+    if (expectation.halt_either)
+      unwritten_commits[unwritten_commits.size() - 1].certain = 1'b0;
     while (commit_log.size() > 0 && commit_log[0].commit_cycle < core_cycle - 600)
       void'(commit_log.pop_front());
   endfunction
@@ -471,6 +518,12 @@
     count_event(2, 1'b0, !seen.accept);
     count_event(3, 1'b0, $signed(expectation.order.quantity) < 0);
     decisions_checked++;
+    last_seen = seen;
+    reasons_seen[seen.reason]++;
+    if (watched_taken && !watched_seen && expectation.order.tag == watched_tag) begin
+      watched_seen = 1'b1;
+      watched_decision = seen;
+    end
     if (seen.accept && seen.reason == REASON_RELEASE)
       decisions_released++;
     else if (seen.accept)
@@ -482,6 +535,22 @@
       race_observed = seen;
       race_observed_valid = 1'b1;
     end
+    else if (expectation.halt_either) begin
+      halt_either_orders++;
+      if (seen !== expectation.expected && seen !== expectation.other)
+        report_error({$sformatf("decision mismatch for %s transferred in cycle %0d, beside a halt write with its request edge in cycle %0d: ",
+                                describe_order(expectation.order), expectation.transfer_cycle, halt_edge_cycle),
+                      "expected ", describe_decision(expectation.expected), " or ", describe_decision(expectation.other),
+                      ", seen ", describe_decision(seen)});
+      else if (last_transfer_cycle[expectation.order.account] != expectation.transfer_cycle)
+        report_error($sformatf("bench: account %0d has another order before the decision that a halt write left open",
+                               expectation.order.account));
+      else begin
+        account_table[expectation.order.account] = seen.accept ? expectation.row_moved : expectation.row_before;
+        if (seen.reason == (halt_write_value ? REASON_HALTED : REASON_WITHIN_LIMIT))
+          halt_either_new++;
+      end
+    end
     else if (seen !== expectation.expected) begin
       report_error({$sformatf("decision mismatch for %s transferred in cycle %0d: ", describe_order(expectation.order),
                               expectation.transfer_cycle),
@@ -747,6 +816,75 @@
     end
   endfunction
 
+  // HALT WRITES AGAINST ORDERS
+  // Which value of a halt write in progress an order takes: 0 the model's, 1 either, 2 the new one
+  function automatic int halt_side(longint cycle);
+    longint earliest;
+    longint latest;
+    if (!halt_write_open || halt_write_in_force || halt_edge_cycle < 0)
+      return 0;
+    earliest = halt_edge_cycle + 2;
+    latest = halt_edge_cycle + 3;
+    if (core_rise_cycle > core_fall_cycle && core_rise_cycle + 38 > earliest)
+      earliest = core_rise_cycle + 38;
+    if (core_rise_cycle > core_fall_cycle && core_rise_cycle + 38 > latest)
+      latest = core_rise_cycle + 38;
+    if (cycle >= latest - 2)
+      return 2;
+    if (cycle >= earliest - 2)
+      return 1;
+    return 0;
+  endfunction
+
+  // The order's decision with the other value of halt, from the row before it
+  function automatic void allow_either_halt(inout expectation_t expectation);
+    bit in_force;
+    account_row_t unused;
+    in_force = prc_model::halt;
+    prc_model::halt = halt_write_value;
+    expectation.other = decide(expectation.order, risk_table[expectation.order.instrument],
+                               credit_table[expectation.row_before.tier], expectation.row_before, unused);
+    prc_model::halt = 1'b0;
+    void'(decide(expectation.order, risk_table[expectation.order.instrument],
+                 credit_table[expectation.row_before.tier], expectation.row_before, expectation.row_moved));
+    prc_model::halt = in_force;
+    expectation.halt_either = expectation.other !== expectation.expected;
+  endfunction
+
+  // The request edge of a halt write. An order transferred earlier in the same cycle was taken as before the write.
+  function automatic void note_halt_edge(longint cycle);
+    int last;
+    expectation_t expectation;
+    unwritten_commit_t commit;
+    halt_edge_cycle = cycle;
+    last = expectations.size() - 1;
+    if (last < 0 || expectations[last].transfer_cycle != cycle)
+      return;
+    halt_edges_in_transfer++;
+    expectation = expectations[last];
+    if (expectation.race || halt_side(cycle) != 1)
+      return;
+    allow_either_halt(expectation);
+    if (!expectation.halt_either)
+      return;
+    expectations[last] = expectation;
+    count_event(1, !expectation.expected.accept, 1'b0);
+    count_event(2, expectation.expected.accept, 1'b0);
+    if (expectation.expected.accept) begin
+      foreach (unwritten_commits[i])
+        if (unwritten_commits[i].account == int'(expectation.order.account) && unwritten_commits[i].commit_cycle == cycle + 10)
+          unwritten_commits[i].certain = 1'b0;
+      if (commit_log.size() > 0 && commit_log[commit_log.size() - 1].commit_cycle == cycle + 10)
+        void'(commit_log.pop_back());
+    end
+    else begin
+      commit.account = int'(expectation.order.account);
+      commit.commit_cycle = cycle + 10;
+      commit.certain = 1'b0;
+      unwritten_commits.push_back(commit);
+    end
+  endfunction
+
   function automatic void flush_after_reset();
     expectations.delete();
     outstanding = 0;
@@ -754,6 +892,9 @@
       last_transfer_cycle[a] = -1;
     if (race_active)
       report_error("bench: core reset during a race");
+    if (halt_write_open)
+      report_error("bench: core reset during a halt write");
+    reset_core_registers();
     forget_order_accesses();
   endfunction
 
@@ -870,6 +1011,8 @@
 
   always @(negedge cfg_clk) begin : cfg_monitor
     cfg_cycle++;
+    if (cfg_ack === 1'b1)
+      last_ack_cfg_cycle = cfg_cycle;
     if (monitor_on) begin
       // The request edge is the first cfg_clk edge with cfg_req high while the port is idle: in the cycle in which
       // cfg_req rises on an idle port, or in cycle A + 3 after an ack cycle A, with the inputs on the port then.
@@ -892,6 +1035,14 @@
     previous_cfg_req = cfg_req === 1'b1;
   end
 
+  // The request edge is the first cfg_clk edge with cfg_req high while the port is idle, from the end of cycle A + 3
+  // after an ack cycle A on.
+  always @(posedge cfg_clk) begin : halt_request_edge
+    if (halt_write_open && halt_edge_cycle < 0 && cfg_req === 1'b1 && cfg_write === 1'b1 && cfg_addr === ADDRESS_HALT
+        && cfg_cycle >= last_ack_cfg_cycle + 3)
+      note_halt_edge(core_clk === 1'b1 ? core_cycle + 1 : core_cycle);
+  end
+
   // REGISTER PORT
   real cfg_drive_time = -1.0;
   longint access_request_cycle = 0;
@@ -955,7 +1106,19 @@
   // Write with the model updated at the acknowledge
   task automatic cfg_write_word(input logic [15:0] address, input logic [31:0] data);
     logic [31:0] unused;
+    if (address == ADDRESS_HALT) begin
+      halt_write_value = data[0];
+      halt_write_in_force = 1'b0;
+      halt_edge_cycle = -1;
+      halt_write_open = 1'b1;
+    end
     cfg_access(1'b1, address, data, unused);
+    if (address == ADDRESS_HALT) begin
+      if (halt_edge_cycle < 0)
+        report_error("bench: no request edge seen for a halt write");
+      halt_write_open = 1'b0;
+      halt_writes++;
+    end
     register_write(address, data);
     if (address == ADDRESS_CONTROL && data[0]) begin
       base_low = access_high;
@@ -1213,6 +1376,7 @@
       ack_high[k] = 0;
     end
     forget_tables();
+    reset_core_registers();
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     repeat (4)
@@ -1446,7 +1610,7 @@
         cfg_read_check(account_address(rows[i], w), value);
 
     // Unmapped words read 0 and leave the tables alone
-    unmapped = '{16'h0008, 16'h0010, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h2200, 16'h2400, 16'h3000, 16'h3FFF,
+    unmapped = '{16'h0009, 16'h0010, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h2200, 16'h2400, 16'h3000, 16'h3FFF,
                  16'h8000, 16'h8007, 16'h9000, 16'hA000, 16'hC000, 16'hC021, 16'hFFFF};
     foreach (unmapped[i])
       cfg_write_word(unmapped[i], 32'(next_random()) | 32'd1);
@@ -1900,6 +2064,8 @@
     extreme_percent = 0;
 
     for (int iteration = 0; iteration < 4; iteration++) begin
+      if (iteration > 0)
+        cfg_write_word(ADDRESS_HALT, 32'd0);
       account_pool = traded;
       focus_account = traded[iteration];
       focus_percent = 50;
@@ -2262,6 +2428,7 @@
     // A core reset frees every entry, so B's order takes entry 0
     core_reset_pulse(5);
     wait_core_cycles(45);
+    cfg_write_word(ADDRESS_HALT, 32'd0);
     for (int offset = -8; offset <= 20; offset++)
       free_against_allocation(account_a, account_b, offset, offset == 20);
   endtask
@@ -2714,6 +2881,320 @@
     read_counters();
   endtask
 
+  // TEST HALT
+  // One check per item of the halt change: cancels of mixed-sign rows while halted, the counter clear, core and cfg
+  // resets, and halt writes against a stream of orders.
+  int halt_pool_a[$];
+  int halt_pool_b[$];
+  int halt_pool_c[$];
+
+  task automatic expect_last(input string what, input bit accept, input logic [2:0] reason, input int margin);
+    if (last_seen.accept !== accept || last_seen.reason !== reason || $signed(last_seen.margin) != margin)
+      report_error($sformatf("%s: seen accept %0d reason %0d margin %0d, expected accept %0d reason %0d margin %0d", what,
+                             last_seen.accept, last_seen.reason, $signed(last_seen.margin), accept, reason, margin));
+  endtask
+
+  function automatic bit in_pool(int account, int pool[$]);
+    foreach (pool[i])
+      if (pool[i] == account)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic read_halt_counters(input int orders, input int accepts, input int rejects, input int cancels);
+    cfg_read_exact(ADDRESS_ORDERS, 32'(orders));
+    cfg_read_exact(ADDRESS_ACCEPTS, 32'(accepts));
+    cfg_read_exact(ADDRESS_REJECTS, 32'(rejects));
+    cfg_read_exact(ADDRESS_CANCELS, 32'(cancels));
+  endtask
+
+  // The halt word and the first order after the power-up reset
+  task automatic halt_register();
+    cfg_read_exact(ADDRESS_HALT, 32'd1);
+    cfg_read_exact(ADDRESS_ID, 32'h5052_4302);
+    cfg_read_exact(ADDRESS_CONTROL, 32'd0);
+    send_one(make_order(halt_pool_c[0], instrument_pool[0], 12'sd40));
+    if (last_seen.reason !== REASON_HALTED)
+      report_error($sformatf("first order after the power-up reset: reason %0d, expected 3", last_seen.reason));
+    cfg_write_word(ADDRESS_HALT, 32'hFFFF_FFFE);
+    cfg_read_exact(ADDRESS_HALT, 32'd0);
+    cfg_write_word(ADDRESS_HALT, 32'h8000_0001);
+    cfg_read_exact(ADDRESS_HALT, 32'd1);
+    cfg_write_word(ADDRESS_HALT, 32'h0000_0000);
+    cfg_read_exact(ADDRESS_HALT, 32'd0);
+    cfg_write_word(ADDRESS_HALT, 32'hFFFF_FFFF);
+    cfg_read_exact(ADDRESS_HALT, 32'd1);
+    cfg_read_exact(ADDRESS_ID, 32'h5052_4302);
+  endtask
+
+  // H1: a cancel on a row of mixed signs raises some losses, so it is checked as in release 1.0 while halted.
+  task automatic halt_cancels(input int account, input int instrument, input int mixed_accounts[$]);
+    risk_row_t risk_row;
+    account_row_t row;
+    order_t orders[$];
+    int reasons_before [8];
+    int cancels;
+
+    for (int s = 0; s < LANES; s++)
+      risk_row[s] = s < 8 ? 12'sd100 : -12'sd100;
+    load_risk_row(instrument, risk_row);
+    load_credit_row(0, '0);
+    row = '0;
+    row.limit = 22'sd1000;
+    load_account_row(account, row);
+
+    cfg_write_word(ADDRESS_HALT, 32'd0);
+    send_one(make_order(account, instrument, 12'sd5));
+    expect_last("buy of 5 before the halt", 1'b1, REASON_WITHIN_LIMIT, 500);
+    cfg_write_word(ADDRESS_HALT, 32'd1);
+    send_one(make_order(account, instrument, -12'sd5));
+    expect_last("cancel of 5 while halted", 1'b1, REASON_WITHIN_LIMIT, 0);
+    read_account_row(account, row);
+    for (int s = 0; s < LANES; s++)
+      if (row.loss[s] !== 22'd0)
+        report_error($sformatf("account %0d scenario %0d holds %0d after the cancel, expected 0", account, s,
+                               $signed(row.loss[s])));
+    send_one(make_order(account, instrument, 12'sd5));
+    expect_last("buy of 5 while halted", 1'b0, REASON_HALTED, 500);
+    read_account_row(account, row);
+    if (row[379:0] !== account_table[account][379:0] || row.loss[0] !== 22'd0)
+      report_error($sformatf("account %0d changed by a halted order", account));
+    send_one(make_order(account, instrument, -12'sd5));
+    expect_last("short sale of 5 while halted", 1'b1, REASON_WITHIN_LIMIT, 500);
+    send_one(make_order(account, instrument, -12'sd15));
+    expect_last("short sale of 15 over the limit while halted", 1'b0, REASON_OVER_LIMIT, 2000);
+    send_one(make_order(account, instrument, 12'sd0));
+    expect_last("zero quantity while halted", 1'b1, REASON_RELEASE, 500);
+    send_one(make_order(account, instrument, 12'sd10));
+    expect_last("buy of 10 while halted", 1'b0, REASON_HALTED, 500);
+
+    // Cancels and buys on mixed-sign rows, some over their limits, at the full rate
+    foreach (mixed_accounts[i]) begin
+      row = realistic_account_row(tier_pool[i % tier_pool.size()]);
+      row.limit = 22'(random_range(20000, 140000));
+      load_account_row(mixed_accounts[i], row);
+    end
+    for (int r = 0; r < 8; r++)
+      reasons_before[r] = reasons_seen[r];
+    cancels = 0;
+    for (int round = 0; round < 6; round++)
+      foreach (mixed_accounts[i]) begin
+        orders.push_back(make_order(mixed_accounts[i], instrument_pool[random_range(0, instrument_pool.size() - 1)],
+                                    round % 3 == 2 ? 12'(random_range(1, 200)) : 12'(-random_range(1, 400))));
+        if (round % 3 != 2)
+          cancels++;
+      end
+    orders.push_back(make_order(mixed_accounts[0], instrument, -12'sh800));
+    orders.push_back(make_order(mixed_accounts[1], instrument, 12'sh7FF));
+    send_orders(orders, 0);
+    wait_quiet();
+    $display("halt cancels: %0d cancels and %0d buys while halted, reasons 0 %0d, 1 %0d, 2 %0d, 3 %0d", cancels + 1,
+             orders.size() - cancels - 1, reasons_seen[0] - reasons_before[0], reasons_seen[1] - reasons_before[1],
+             reasons_seen[2] - reasons_before[2], reasons_seen[3] - reasons_before[3]);
+    for (int r = 0; r < 4; r++)
+      if (reasons_seen[r] == reasons_before[r])
+        report_error($sformatf("halt cancels: no decision with reason %0d, so the mix of rows and limits tests too little", r));
+    foreach (mixed_accounts[i])
+      if (i < 3) begin
+        read_account_row(mixed_accounts[i], row);
+        if (row[379:0] !== account_table[mixed_accounts[i]][379:0])
+          report_error($sformatf("account %0d row read back differs from the model", mixed_accounts[i]));
+      end
+  endtask
+
+  // H2: clearing the counters through the control word leaves halt as it is.
+  task automatic halt_counter_clear(input int account);
+    cfg_write_word(ADDRESS_HALT, 32'd1);
+    send_one(make_order(account, instrument_pool[1], 12'sd20));
+    cfg_write_word(ADDRESS_CONTROL, 32'h0000_0001);
+    cfg_read_exact(ADDRESS_HALT, 32'd1);
+    read_halt_counters(0, 0, 0, 0);
+    send_one(make_order(account, instrument_pool[1], 12'sd20));
+    if (last_seen.reason !== REASON_HALTED)
+      report_error($sformatf("buy after a counter clear while halted: reason %0d, expected 3", last_seen.reason));
+    read_halt_counters(1, 0, 1, 0);
+    cfg_write_word(ADDRESS_CONTROL, 32'hFFFF_FFFF);
+    cfg_read_exact(ADDRESS_HALT, 32'd1);
+    read_halt_counters(0, 0, 0, 0);
+    cfg_write_word(ADDRESS_HALT, 32'd0);
+    cfg_write_word(ADDRESS_CONTROL, 32'h0000_0001);
+    cfg_read_exact(ADDRESS_HALT, 32'd0);
+    send_one(make_order(account, instrument_pool[1], 12'sd20));
+    if (last_seen.reason !== REASON_WITHIN_LIMIT)
+      report_error($sformatf("buy after a counter clear while trading: reason %0d, expected 0", last_seen.reason));
+    read_halt_counters(1, 1, 0, 0);
+  endtask
+
+  // H3: a core reset in mid-traffic sets halt, whatever it was. The first order after it is halted, and a write of
+  // 0 raised in the first cycle after the reset acts from its take in cycle 37 after the reset on.
+  task automatic halt_core_reset(input bit halted_before);
+    int halted_before_count;
+    int accepted_count;
+
+    cfg_write_word(ADDRESS_HALT, {31'd0, halted_before});
+    account_pool = halt_pool_a;
+    buy_percent = 80;
+    avoid_recent = 6;
+    start_generator(1000000);
+    wait_core_cycles(100 + random_range(0, 40));
+
+    // The reset falls with orders in flight. The order held on the pins through it is on an account with no order in
+    // flight, so no lost commit can touch its row.
+    stop_generator();
+    while (ord_valid === 1'b1)
+      @(negedge core_clk);
+    core_reset_assert();
+    inject_order = make_order(halt_pool_b[0], instrument_pool[3], 12'sd25);
+    inject_cycle = core_cycle;
+    inject_pending = 1'b1;
+    repeat (20 + random_range(0, 20))
+      @(negedge core_clk);
+    core_reset_release();
+    watch_after_reset = 1'b1;
+    watched_taken = 1'b0;
+    watched_seen = 1'b0;
+    account_pool = halt_pool_b;
+    recent_accounts.delete();
+    recent_accounts.push_back(halt_pool_b[0]);
+    buy_percent = 100;
+    start_generator(1000000);
+    while (core_cycle < core_rise_cycle + 2)
+      @(negedge core_clk);
+    halted_before_count = reasons_seen[REASON_HALTED];
+    accepted_count = reasons_seen[REASON_WITHIN_LIMIT];
+    if (halted_before) begin
+      cfg_read_exact(ADDRESS_HALT, 32'd1);
+      cfg_write_word(ADDRESS_HALT, 32'd0);
+    end
+    else
+      cfg_write_word(ADDRESS_HALT, 32'd0);
+    wait_core_cycles(60);
+    stop_generator();
+    wait_quiet();
+    watch_after_reset = 1'b0;
+    if (!watched_seen)
+      report_error("core reset: no decision for the first order after the reset");
+    else if (watched_decision.reason !== REASON_HALTED)
+      report_error($sformatf("core reset with halt %0d: first order after the reset has reason %0d, expected 3",
+                             halted_before, watched_decision.reason));
+    $display("halt core reset with halt %0d: %0d orders halted after the reset, then %0d accepted once trading resumed",
+             halted_before, reasons_seen[REASON_HALTED] - halted_before_count,
+             reasons_seen[REASON_WITHIN_LIMIT] - accepted_count);
+    if (reasons_seen[REASON_WITHIN_LIMIT] == accepted_count)
+      report_error("core reset: no order accepted after the write of 0");
+    cfg_read_exact(ADDRESS_HALT, 32'd0);
+
+    // Rows of the accounts traded before the reset
+    foreach (halt_pool_a[i])
+      resolve_after_reset(halt_pool_a[i]);
+    commit_log.delete();
+    buy_percent = -1;
+  endtask
+
+  // A cfg reset alone leaves halt as it is, with orders flowing.
+  task automatic halt_cfg_reset(input bit value);
+    int halted_count;
+    cfg_write_word(ADDRESS_HALT, {31'd0, value});
+    account_pool = halt_pool_b;
+    buy_percent = 100;
+    avoid_recent = 6;
+    start_generator(60);
+    wait_core_cycles(20);
+    cfg_reset_assert();
+    repeat (3)
+      @(negedge cfg_clk);
+    cfg_reset_release();
+    cfg_read_exact(ADDRESS_HALT, {31'd0, value});
+    halted_count = reasons_seen[REASON_HALTED];
+    wait_quiet();
+    send_one(make_order(halt_pool_b[0], instrument_pool[2], 12'sd9));
+    if (last_seen.reason !== (value ? REASON_HALTED : REASON_WITHIN_LIMIT))
+      report_error($sformatf("buy after a cfg reset with halt %0d: reason %0d", value, last_seen.reason));
+    buy_percent = -1;
+  endtask
+
+  // H4: a halt write at each offset against a stream of orders at the full rate. The scoreboard holds every order
+  // to the split of section Where requests meet.
+  task automatic halt_write_sweep();
+    bit value;
+    real rate;
+    account_pool = halt_pool_c;
+    buy_percent = 80;
+    avoid_recent = 8;
+    gap_percent = 0;
+    halt_writes = 0;
+    halt_either_orders = 0;
+    halt_either_new = 0;
+    halt_edges_in_transfer = 0;
+    value = 1'b0;
+    start_phase();
+    start_generator(1000000);
+    wait_core_cycles(30);
+    for (int k = 0; k < 48; k++) begin
+      wait_core_cycles(k % 24);
+      if (k % 8 != 7)
+        value = !value;
+      cfg_write_word(ADDRESS_HALT, {31'(next_random() >> 1), value});
+    end
+    stop_generator();
+    wait_quiet();
+    rate = phase_cycles_per_order();
+    $display("halt write sweep: %0d writes against %0d orders at %0.3f cycles per order, %0d request edges in a transfer cycle, %0d orders free to take either value (%0d took the new one)",
+             halt_writes, phase_transfers, rate, halt_edges_in_transfer, halt_either_orders, halt_either_new);
+    if (rate > 2.0)
+      report_error($sformatf("halt write sweep: %0.3f cycles per order (2.0 allowed)", rate));
+    buy_percent = -1;
+  endtask
+
+  // Rates and latency with every order halted
+  task automatic halt_rate();
+    real spread;
+    cfg_write_word(ADDRESS_HALT, 32'd1);
+    account_pool = halt_pool_c;
+    buy_percent = 100;
+    avoid_recent = 6;
+    start_phase();
+    start_generator(400);
+    wait_phase_transfers(400);
+    spread = phase_cycles_per_order();
+    wait_quiet();
+    $display("FIGURE halted_spread_cycles_per_order %0.3f", spread);
+    if (spread > 2.0)
+      report_error($sformatf("halted traffic took %0.3f cycles per order (2.0 allowed)", spread));
+    buy_percent = -1;
+  endtask
+
+  task automatic test_halt();
+    int mixed_accounts[$];
+    account_row_t row;
+    make_pools(12, 4, 40, 7);
+    load_realistic_tables(instrument_pool, tier_pool, account_pool);
+    foreach (account_pool[i]) begin
+      row = account_table[account_pool[i]];
+      row.limit = MAX22;
+      load_account_row(account_pool[i], row);
+      if (i < 8)
+        halt_pool_a.push_back(account_pool[i]);
+      else if (i < 16)
+        halt_pool_b.push_back(account_pool[i]);
+      else
+        halt_pool_c.push_back(account_pool[i]);
+    end
+    for (int a = 300; mixed_accounts.size() < 12; a++)
+      if (!in_pool(a, account_pool) && a != 299)
+        mixed_accounts.push_back(a);
+
+    halt_register();
+    halt_cancels(299, 230, mixed_accounts);
+    halt_counter_clear(halt_pool_b[1]);
+    halt_core_reset(1'b0);
+    halt_core_reset(1'b1);
+    halt_cfg_reset(1'b0);
+    halt_cfg_reset(1'b1);
+    halt_write_sweep();
+    halt_rate();
+  endtask
+
   // MAIN
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
@@ -2735,20 +3216,29 @@
       "extremes": watchdog_ns = 200000.0;
       "file": watchdog_ns = 300000.0;
       "counters": watchdog_ns = 200000.0;
+      "halt": watchdog_ns = 300000.0;
       default: watchdog_ns = 1000.0;
     endcase
 
     initial_reset();
+
+    // Software clears halt once the core is out of reset; the halt test starts halted.
+    if (test_name != "halt")
+      cfg_write_word(ADDRESS_HALT, 32'd0);
+
+    // Each test is forked, so that Verilator puts it in a C++ function apart from this process. With every test
+    // inlined into one function, the C++ compiler took over half an hour on it.
     case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "tables": test_tables();
-      "race": test_race();
-      "core_reset": test_core_reset();
-      "cfg_reset": test_cfg_reset();
-      "extremes": test_extremes();
-      "file": test_file();
-      "counters": test_counters();
+      "workload": fork test_workload(); join
+      "random": fork test_random(); join
+      "tables": fork test_tables(); join
+      "race": fork test_race(); join
+      "core_reset": fork test_core_reset(); join
+      "cfg_reset": fork test_cfg_reset(); join
+      "extremes": fork test_extremes(); join
+      "file": fork test_file(); join
+      "counters": fork test_counters(); join
+      "halt": fork test_halt(); join
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
