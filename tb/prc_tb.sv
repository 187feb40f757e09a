module prc_tb;
  import prc_model::*;

  timeunit 1ns;
  timeprecision 100fs;

  // CLOCKS AND RESETS
  real core_period_ns = 0.914;
  real core_drive_delay = 0.2285;
  localparam real CFG_HALF_PERIOD_NS = 5.0;
  localparam real CFG_PHASE_NS = 3.2171;            // keeps cfg_clk edges off the core_clk grid
  localparam real CFG_DRIVE_DELAY_NS = 2.5;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // PORTS
  logic [63:0] ord_data = '0;
  logic ord_valid = 1'b0;
  wire ord_ready;
  wire [63:0] dec_data;
  wire dec_valid;
  logic dec_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  smew_prc dut (
    .core_clk (core_clk),
    .cfg_clk (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .ord_data (ord_data),
    .ord_valid (ord_valid),
    .ord_ready (ord_ready),
    .dec_data (dec_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .cfg_req (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.914;
    core_drive_delay = core_period_ns / 4.0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_HALF_PERIOD_NS);
      cfg_clk = ~cfg_clk;
    end
  end

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  string first_error = "";
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  bit monitor_on = 1'b0;
  bit strict_latency = 1'b1;                      // dec_ready held high, so every decision takes exactly 11 cycles
  bit run_finished = 1'b0;
  real watchdog_ns = 200000.0;
  int trace_account = -1;                         // prints every event on one account

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR cycle %0d time %0.3f ns: %s", core_cycle, $realtime, message);
    if (first_error == "")
      first_error = message;
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    order_t order;
    longint transfer_cycle;
    decision_t expected;
    bit race;
  } expectation_t;

  typedef struct {
    int account;
    longint commit_cycle;
    account_row_t row_before;
    account_row_t row_after;
  } commit_record_t;

  expectation_t expectations[$];
  commit_record_t commit_log[$];

  int orders_transferred = 0;
  int decisions_checked = 0;
  int decisions_accepted = 0;
  int decisions_released = 0;
  int decisions_rejected = 0;
  int register_accesses = 0;
  int outstanding = 0;
  int max_latency = 0;
  longint last_transfer_cycle [ACCOUNTS];

  // Counter events: early at the first cycle in which the design may count, late at the last.
  longint events_early [COUNTERS];
  longint events_late [COUNTERS];
  longint base_low [COUNTERS];                    // early events up to the end of the last clear or reset
  longint base_high [COUNTERS];                   // late events up to the start of the last clear or reset

  // Race bookkeeping, filled by the monitor for orders on the race account
  bit race_active = 1'b0;
  int race_account = -1;
  int race_transfers = 0;
  longint race_transfer_cycle = -1;
  bit race_observed_valid = 1'b0;
  decision_t race_observed;

  // Core reset bookkeeping
  longint core_fall_cycle = -1000;
  longint core_rise_cycle = -1000;
  real core_fall_time = -1.0;
  bit core_in_reset = 1'b1;

  longint cfg_fall_cycle = -1000;
  longint cfg_rise_cycle = -1000;

  // Register access seen from the core side, for counter bounds and race windows
  bit request_open = 1'b0;
  longint request_seen_cycle = 0;
  longint ack_seen_cycle = 0;
  int ack_snapshot_delay = 0;
  longint request_low [COUNTERS];
  longint ack_high [COUNTERS];

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'((next_random() >> 20) % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ORDER DRIVER
  typedef enum int {SOURCE_IDLE, SOURCE_QUEUE, SOURCE_GENERATOR} source_t;

  source_t order_source = SOURCE_IDLE;
  order_t order_queue[$];
  int order_gaps[$];
  bit inject_pending = 1'b0;
  order_t inject_order;
  longint inject_cycle = 0;
  bit order_taken = 1'b0;                         // set by the monitor in the transfer cycle
  order_t presented;
  int idle_countdown = 0;
  int tag_counter = 0;

  // Generator settings
  int account_pool[$];
  int instrument_pool[$];
  int avoid_recent = 0;                           // no account repeats within this many generated orders
  int recent_accounts[$];
  int focus_account = -1;
  int focus_percent = 0;
  int gap_percent = 0;
  int gap_max = 0;
  int extreme_percent = 5;
  int generator_budget = 0;
  bit blocked_accounts [int];
  bit blocked_instruments [int];
  bit blocked_tiers [int];

  function automatic bit order_touches_blocked(order_t order);
    if (blocked_accounts.exists(int'(order.account)))
      return 1'b1;
    if (blocked_instruments.exists(int'(order.instrument)))
      return 1'b1;
    if (blocked_tiers.exists(int'(account_table[order.account].tier)))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic signed [11:0] pick_quantity();
    int roll;
    roll = random_range(0, 99);
    if (roll < extreme_percent) begin
      case (random_range(0, 3))
        0: return 12'sh7FF;
        1: return -12'sh800;
        2: return -12'sd1;
        default: return 12'sd0;
      endcase
    end
    if (roll < 60)
      return 12'(random_range(1, 120));
    return 12'(-random_range(1, 120));
  endfunction

  function automatic order_t make_order(int account, int instrument, logic signed [11:0] quantity);
    order_t order;
    tag_counter++;
    order.account = 9'(account);
    order.instrument = 8'(instrument);
    order.quantity = quantity;
    order.tag = {8'(random_range(0, 255)), 24'(tag_counter)};
    order.flags = 3'(random_range(0, 7));
    return order;
  endfunction

  function automatic bit account_allowed(int account);
    if (blocked_accounts.exists(account))
      return 1'b0;
    if (blocked_tiers.exists(int'(account_table[account].tier)))
      return 1'b0;
    foreach (recent_accounts[i])
      if (recent_accounts[i] == account)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit generate_order(output order_t order);
    int account;
    int instrument;
    bit found;
    if (generator_budget <= 0 || account_pool.size() == 0)
      return 1'b0;

    found = 1'b0;
    if (focus_account >= 0 && chance(focus_percent) && account_allowed(focus_account)) begin
      account = focus_account;
      found = 1'b1;
    end
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      account = account_pool[random_range(0, account_pool.size() - 1)];
      found = account_allowed(account);
    end
    if (!found)
      return 1'b0;

    found = 1'b0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      instrument = instrument_pool[random_range(0, instrument_pool.size() - 1)];
      found = !blocked_instruments.exists(instrument);
    end
    if (!found)
      return 1'b0;

    order = make_order(account, instrument, pick_quantity());
    generator_budget--;
    if (avoid_recent > 0) begin
      recent_accounts.push_back(account);
      while (recent_accounts.size() > avoid_recent)
        void'(recent_accounts.pop_front());
    end
    if (gap_percent > 0 && chance(gap_percent))
      idle_countdown = random_range(1, gap_max);
    return 1'b1;
  endfunction

  initial begin : order_driver
    order_t next;
    forever begin
      @(posedge core_clk);
      #(core_drive_delay);
      if (ord_valid && !order_taken)
        continue;
      order_taken = 1'b0;
      ord_valid = 1'b0;
      if (inject_pending && core_cycle >= inject_cycle) begin
        inject_pending = 1'b0;
        presented = inject_order;
        ord_data = inject_order;
        ord_valid = 1'b1;
      end
      else if (idle_countdown > 0)
        idle_countdown--;
      else if (order_source == SOURCE_QUEUE && order_queue.size() > 0) begin
        if (order_gaps[0] > 0)
          order_gaps[0]--;
        else begin
          void'(order_gaps.pop_front());
          presented = order_queue.pop_front();
          ord_data = presented;
          ord_valid = 1'b1;
        end
      end
      else if (order_source == SOURCE_GENERATOR && generate_order(next)) begin
        presented = next;
        ord_data = next;
        ord_valid = 1'b1;
      end
    end
  end

  // DECISION READY DRIVER
  int ready_percent = 100;
  int ready_burst_permille = 0;
  int ready_hold_low = 0;

  initial begin : ready_driver
    forever begin
      @(posedge core_clk);
      #(core_drive_delay);
      if (ready_hold_low > 0) begin
        ready_hold_low--;
        dec_ready = 1'b0;
      end
      else if (ready_percent >= 100)
        dec_ready = 1'b1;
      else begin
        dec_ready = chance(ready_percent);
        if (random_range(0, 999) < ready_burst_permille)
          ready_hold_low = random_range(5, 40);
      end
    end
  end

  // CORE MONITOR
  // Every port is sampled at the falling edge, half a cycle away from the design's edge and the bench's drive point.
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit previous_transfer = 1'b0;
  bit previous_transfer_before = 1'b0;
  bit previous_dec_valid = 1'b0;
  bit previous_dec_ready = 1'b0;
  bit previous_handout = 1'b0;
  logic [63:0] previous_dec_data = '0;
  longint head_first_seen = 0;
  int waiting_cycles = 0;
  int starving_cycles = 0;
  int fifo_full_cycles = 0;

  function automatic bit in_core_reset_window(longint cycle);
    if (cycle < core_fall_cycle + 3)
      return 1'b0;
    if (core_rst_n === 1'b0)
      return 1'b1;
    return cycle <= core_rise_cycle + 1 && core_rise_cycle > core_fall_cycle;
  endfunction

  function automatic void count_event(int index, bit early, bit late);
    if (early)
      events_early[index]++;
    if (late)
      events_late[index]++;
  endfunction

  // Transfers of the measured phase
  int phase_transfers = 0;
  longint phase_first_transfer = 0;
  longint phase_last_transfer = 0;

  function automatic void take_transfer(order_t order);
    expectation_t expectation;
    commit_record_t record;
    account_row_t previous_row;

    if (phase_transfers == 0)
      phase_first_transfer = core_cycle;
    phase_last_transfer = core_cycle;
    phase_transfers++;
    orders_transferred++;
    outstanding++;
    count_event(0, 1'b1, 1'b1);
    if (outstanding > DECISION_SLOTS)
      report_error($sformatf("%0d orders in flight, more than the %0d decision slots", outstanding, DECISION_SLOTS));
    if (last_transfer_cycle[order.account] >= 0 && core_cycle - last_transfer_cycle[order.account] < 6)
      report_error($sformatf("account %0d transferred %0d cycles after its previous order (at least 6 required)",
                             order.account, core_cycle - last_transfer_cycle[order.account]));
    last_transfer_cycle[order.account] = core_cycle;

    if (int'(order.account) == trace_account)
      $display("TRACE cycle %0d transfer %s", core_cycle, describe_order(order));
    expectation.order = order;
    expectation.transfer_cycle = core_cycle;
    expectation.race = 1'b0;
    expectation.expected = '0;
    if (race_active && int'(order.account) == race_account) begin
      expectation.race = 1'b1;
      race_transfers++;
      race_transfer_cycle = core_cycle;
      count_event(1, 1'b1, 1'b0);
      count_event(2, 1'b1, 1'b0);
      count_event(3, $signed(order.quantity) < 0, 1'b0);
    end
    else begin
      if (!order_known(order))
        report_error($sformatf("bench: order on account %0d instrument %0d uses a row that was never loaded",
                               order.account, order.instrument));
      previous_row = account_table[order.account];
      expectation.expected = apply_order(order);
      if (expectation.expected.accept) begin
        record.account = int'(order.account);
        record.commit_cycle = core_cycle + 10;
        record.row_before = previous_row;
        record.row_after = account_table[order.account];
        commit_log.push_back(record);
      end
      count_event(1, expectation.expected.accept, 1'b0);
      count_event(2, !expectation.expected.accept, 1'b0);
      count_event(3, $signed(order.quantity) < 0, 1'b0);
    end
    expectations.push_back(expectation);
    expect_order_accesses(order, core_cycle, expectation.race, expectation.expected.accept);
    while (commit_log.size() > 0 && commit_log[0].commit_cycle < core_cycle - 600)
      void'(commit_log.pop_front());
  endfunction

  function automatic string describe_order(order_t order);
    return $sformatf("order 0x%016h (account %0d instrument %0d quantity %0d)", order, order.account, order.instrument,
                     $signed(order.quantity));
  endfunction

  function automatic string describe_decision(decision_t decision);
    return $sformatf("tag 0x%08h accept %0d margin %0d reason %0d flags %0d zero %0d", decision.tag, decision.accept,
                     $signed(decision.margin), decision.reason, decision.flags, decision.zero);
  endfunction

  function automatic void take_handout(logic [63:0] seen_word);
    expectation_t expectation;
    decision_t seen;
    int latency;

    seen = seen_word;
    if (expectations.size() == 0) begin
      report_error($sformatf("decision 0x%016h handed out with no order in flight", seen_word));
      return;
    end
    expectation = expectations.pop_front();
    outstanding--;
    latency = int'(head_first_seen - expectation.transfer_cycle);
    if (latency > max_latency)
      max_latency = latency;
    if (latency < 11 || (strict_latency && latency != 11))
      report_error($sformatf("order tag 0x%08h: decision shown %0d cycles after its transfer (11 expected)",
                             expectation.order.tag, latency));

    count_event(1, 1'b0, seen.accept);
    count_event(2, 1'b0, !seen.accept);
    count_event(3, 1'b0, $signed(expectation.order.quantity) < 0);
    decisions_checked++;
    if (seen.accept && seen.reason == REASON_RELEASE)
      decisions_released++;
    else if (seen.accept)
      decisions_accepted++;
    else
      decisions_rejected++;

    if (expectation.race) begin
      race_observed = seen;
      race_observed_valid = 1'b1;
    end
    else if (seen !== expectation.expected) begin
      report_error({$sformatf("decision mismatch for %s transferred in cycle %0d: ", describe_order(expectation.order),
                              expectation.transfer_cycle),
                    "expected ", describe_decision(expectation.expected), ", seen ", describe_decision(seen)});
    end
  endfunction

  // MACRO SCHEDULE
  // The macro models report every clock edge at their pins, and the monitor judges them once per core cycle. An
  // access seen at the falling edge of cycle k was enabled in cycle k-1. An order reads its bank (on a miss) and the
  // risk array in its cycle 1 and the credit table in its cycle 3 (specification, section Pipeline). Every other
  // access must be a register operation that an open request still allows, or a write-back that carries a commit
  // (section Bank port schedule), so that an extra read or write in an idle cycle fails.
  localparam int MACRO_TABLES = 4;                // bank 0, bank 1, risk array, credit table

  typedef struct {
    int account;
    longint commit_cycle;
    bit certain;                                  // clear for an order whose outcome a race leaves open
  } unwritten_commit_t;

  typedef struct {
    int row;
    bit write;
  } table_request_t;

  int risk_order_row [longint];                   // cycle of the read, instrument
  int credit_order_row [longint];                 // cycle of the read, tier or -1 where a race leaves it open
  int bank_order_account [longint];               // cycle of the read on a miss, account
  unwritten_commit_t unwritten_commits[$];
  int register_reads_allowed [MACRO_TABLES] = '{default: 0};
  table_request_t table_requests [MACRO_TABLES][$];
  int register_write_row [MACRO_TABLES] = '{default: -1};
  int last_request_table = -1;
  longint macro_accesses [MACRO_TABLES] = '{default: 0};

  function automatic string macro_name(int index);
    case (index)
      0: return "bank 0";
      1: return "bank 1";
      2: return "the risk array";
      default: return "the credit table";
    endcase
  endfunction

  function automatic int macro_index(prc_macro_trace::macro_table_t table_id);
    case (table_id)
      prc_macro_trace::MACRO_BANK0: return 0;
      prc_macro_trace::MACRO_BANK1: return 1;
      prc_macro_trace::MACRO_RISK: return 2;
      prc_macro_trace::MACRO_CREDIT: return 3;
      default: return -1;
    endcase
  endfunction

  // Around a core reset an order's accesses may be cut short.
  function automatic bit near_core_reset(longint cycle);
    return cycle >= core_fall_cycle - 1 && (core_in_reset || cycle <= core_rise_cycle + 3);
  endfunction

  function automatic void expect_order_accesses(order_t order, longint cycle, bit race, bit accept);
    unwritten_commit_t commit;
    risk_order_row[cycle + 1] = int'(order.instrument);
    bank_order_account[cycle + 1] = int'(order.account);
    credit_order_row[cycle + 3] = race ? -1 : int'(account_table[order.account].tier);
    if (race || accept) begin
      commit.account = int'(order.account);
      commit.commit_cycle = cycle + 10;
      commit.certain = !race;
      unwritten_commits.push_back(commit);
    end
  endfunction

  function automatic void expect_table_request(bit write, logic [15:0] address);
    table_request_t request;
    int index;
    index = -1;
    request.write = write;
    if (is_risk(address)) begin
      index = 2;
      request.row = int'(address[10:3]);
    end
    else if (is_credit(address)) begin
      index = 3;
      request.row = int'(address[8:3]);
    end
    else if (is_account(address)) begin
      index = int'(address[5]);
      request.row = int'(address[13:6]);
    end
    last_request_table = index;
    if (index < 0)
      return;
    register_reads_allowed[index]++;
    table_requests[index].push_back(request);
    while (table_requests[index].size() > 2)
      void'(table_requests[index].pop_front());
  endfunction

  // A core reset drops the orders in flight and their commits, and the request in progress may be performed again.
  function automatic void forget_order_accesses();
    risk_order_row.delete();
    credit_order_row.delete();
    bank_order_account.delete();
    unwritten_commits.delete();
    register_write_row = '{default: -1};
    if (last_request_table >= 0)
      register_reads_allowed[last_request_table]++;
  endfunction

  // One read of the row per request performed, then for a write one write of that row
  function automatic void judge_register_operation(int index, longint cycle, bit write, int row);
    bit named;
    bit arm;
    if (write) begin
      if (register_write_row[index] != row)
        report_error($sformatf("%s written at row %0d in cycle %0d without a register read of that row before it",
                               macro_name(index), row, cycle));
      register_write_row[index] = -1;
      return;
    end
    if (register_reads_allowed[index] <= 0)
      report_error($sformatf("%s read at row %0d in cycle %0d, which is no order's read and no register request's",
                             macro_name(index), row, cycle));
    else
      register_reads_allowed[index]--;
    named = 1'b0;
    arm = 1'b0;
    foreach (table_requests[index][i])
      if (table_requests[index][i].row == row) begin
        named = 1'b1;
        arm |= table_requests[index][i].write;
      end
    if (!named)
      report_error($sformatf("%s read at row %0d in cycle %0d for a register request, which names another row",
                             macro_name(index), row, cycle));
    register_write_row[index] = arm ? row : -1;
  endfunction

  // A write-back carries every commit on its account up to the cycle before it (section Write-back). A register
  // write waits until the account has no commit outside the bank, so a bank write that carries none is one. Orders
  // of a race may or may not have committed, so their commits count only where no register write can explain it.
  function automatic bit take_writeback(int account, longint cycle, bit with_race);
    bit carried;
    carried = 1'b0;
    foreach (unwritten_commits[i])
      if (unwritten_commits[i].account == account && unwritten_commits[i].commit_cycle < cycle
          && (unwritten_commits[i].certain || with_race))
        carried = 1'b1;
    if (carried)
      for (int i = unwritten_commits.size() - 1; i >= 0; i--)
        if (unwritten_commits[i].account == account && unwritten_commits[i].commit_cycle < cycle)
          unwritten_commits.delete(i);
    return carried;
  endfunction

  function automatic void judge_order_read(int index, longint cycle, int expected, bit [2:0] parts, bit write,
                                           int address, int order_cycle);
    string operation;
    operation = write ? "written" : "read";
    if (parts == '0) begin
      if (!near_core_reset(cycle))
        report_error($sformatf("no read of %s in cycle %0d, cycle %0d of the order transferred in cycle %0d",
                               macro_name(index), cycle, order_cycle, cycle - order_cycle));
    end
    else if (write || (expected >= 0 && address != expected))
      report_error($sformatf("%s %s at row %0d in cycle %0d, where the order transferred in cycle %0d reads row %0d",
                             macro_name(index), operation, address, cycle, cycle - order_cycle,
                             expected));
  endfunction

  function automatic void judge_macro_edges(longint cycle);
    prc_macro_trace::macro_edge_t seen;
    bit [2:0] parts [MACRO_TABLES];
    bit write [MACRO_TABLES];
    int address [MACRO_TABLES];
    int index;
    int writebacks;
    int account;

    parts = '{default: '0};
    write = '{default: 1'b0};
    address = '{default: 0};
    while (prc_macro_trace::edges.size() > 0) begin
      seen = prc_macro_trace::edges.pop_front();
      index = macro_index(seen.table_id);
      if (index < 0) begin
        report_error("a bank macro's instance path names neither bank, so its accesses cannot be judged");
        continue;
      end
      // Each bank's clock gate is enabled by the same condition as the chip enable (section Clock gating).
      if (!seen.enable) begin
        report_error($sformatf("%s clocked in cycle %0d without chip enable", macro_name(index), cycle));
        continue;
      end
      if (parts[index] == '0) begin
        write[index] = seen.write;
        address[index] = seen.address;
      end
      else if (seen.write != write[index] || seen.address != address[index])
        report_error($sformatf("the parts of %s see different accesses in cycle %0d", macro_name(index), cycle));
      parts[index][seen.part] = 1'b1;
    end
    for (int t = 0; t < MACRO_TABLES; t++) begin
      if (parts[t] != '0 && parts[t] != (t == 3 ? 3'b001 : 3'b111))
        report_error($sformatf("only some parts of %s enabled in cycle %0d", macro_name(t), cycle));
      if (parts[t] != '0)
        macro_accesses[t]++;
    end

    // Risk array and credit table
    if (risk_order_row.exists(cycle)) begin
      judge_order_read(2, cycle, risk_order_row[cycle], parts[2], write[2], address[2], 1);
      risk_order_row.delete(cycle);
    end
    else if (parts[2] != '0)
      judge_register_operation(2, cycle, write[2], address[2]);
    if (credit_order_row.exists(cycle)) begin
      judge_order_read(3, cycle, credit_order_row[cycle], parts[3], write[3], address[3], 3);
      credit_order_row.delete(cycle);
    end
    else if (parts[3] != '0)
      judge_register_operation(3, cycle, write[3], address[3]);

    // Banks
    writebacks = 0;
    for (int b = 0; b < 2; b++) begin
      if (parts[b] == '0)
        continue;
      account = 2 * address[b] + b;
      if (account == trace_account && write[b])
        $display("TRACE cycle %0d bank %0d write", cycle, b);
      else if (account == trace_account)
        $display("TRACE cycle %0d bank %0d read", cycle, b);
      if (!write[b]) begin
        if (!(bank_order_account.exists(cycle) && bank_order_account[cycle] == account))
          judge_register_operation(b, cycle, 1'b0, address[b]);
      end
      else if (take_writeback(account, cycle, 1'b0))
        writebacks++;
      else if (register_write_row[b] == address[b])
        judge_register_operation(b, cycle, 1'b1, address[b]);
      else if (take_writeback(account, cycle, 1'b1))
        writebacks++;
      else
        report_error($sformatf("bank %0d written at row %0d in cycle %0d, with no commit of account %0d outside the bank and no register write",
                               b, address[b], cycle, account));
    end
    bank_order_account.delete(cycle);
    if (writebacks > 1)
      report_error($sformatf("write-backs to both banks in cycle %0d, although read port 2 serves one", cycle));

    // Every commit reaches its bank within 32 cycles of its commit cycle.
    for (int i = unwritten_commits.size() - 1; i >= 0; i--) begin
      if (unwritten_commits[i].certain && cycle >= unwritten_commits[i].commit_cycle + 32
          && !near_core_reset(cycle)) begin
        report_error($sformatf("commit of account %0d in cycle %0d not written back by cycle %0d",
                               unwritten_commits[i].account, unwritten_commits[i].commit_cycle, cycle));
        unwritten_commits.delete(i);
      end
      else if (!unwritten_commits[i].certain && cycle >= unwritten_commits[i].commit_cycle + 200)
        unwritten_commits.delete(i);
    end
  endfunction

  function automatic void flush_after_reset();
    expectations.delete();
    outstanding = 0;
    foreach (last_transfer_cycle[a])
      last_transfer_cycle[a] = -1;
    if (race_active)
      report_error("bench: core reset during a race");
    forget_order_accesses();
  endfunction

  always @(negedge core_clk) begin : core_monitor
    bit transfer;
    bit handout;
    bit stall;

    core_cycle++;
    transfer = ord_valid === 1'b1 && ord_ready === 1'b1;
    handout = dec_valid === 1'b1 && dec_ready === 1'b1;

    if (monitor_on)
      judge_macro_edges(core_cycle - 1);
    else
      prc_macro_trace::edges.delete();

    if (monitor_on) begin
      if ($isunknown({ord_ready, dec_valid}) || (dec_valid === 1'b1 && $isunknown(dec_data)))
        report_error($sformatf("unknown value on ord_ready %b, dec_valid %b or dec_data", ord_ready, dec_valid));

      // Ports low in core reset
      if (in_core_reset_window(core_cycle) && (ord_ready !== 1'b0 || dec_valid !== 1'b0))
        report_error($sformatf("ord_ready %b or dec_valid %b high during core reset (fell in cycle %0d)",
                               ord_ready, dec_valid, core_fall_cycle));

      // Ready rules
      if (ord_ready === 1'b1 && previous_transfer)
        report_error("ord_ready high in the cycle after a transfer");
      if (ord_ready === 1'b1 && !previous_valid)
        report_error("ord_ready high although ord_valid was low in the previous cycle");

      // Check stall cycles, known one cycle late
      stall = previous_valid && !previous_ready && !previous_transfer_before && ord_ready !== 1'b1;
      count_event(4, stall, stall);

      if (transfer) begin
        order_taken = 1'b1;
        take_transfer(order_t'(ord_data));
      end

      // Decision port
      if (previous_dec_valid && !previous_dec_ready && (dec_valid !== 1'b1 || dec_data !== previous_dec_data)
          && !in_core_reset_window(core_cycle) && core_cycle != core_fall_cycle + 3)
        report_error($sformatf("dec_valid or dec_data changed while dec_ready was low (was 0x%016h, now valid %b data 0x%016h)",
                               previous_dec_data, dec_valid, dec_data));
      if (dec_valid === 1'b1 && (!previous_dec_valid || previous_handout))
        head_first_seen = core_cycle;
      if (handout)
        take_handout(dec_data);

      // Liveness
      if (ord_valid === 1'b1 && !transfer && !core_in_reset)
        waiting_cycles++;
      else
        waiting_cycles = 0;
      if (waiting_cycles == 3000) begin
        report_error("ord_ready stayed low for 3000 cycles with an order offered");
        finish_run();
      end
      if (outstanding > 0 && dec_ready === 1'b1 && dec_valid !== 1'b1)
        starving_cycles++;
      else
        starving_cycles = 0;
      if (starving_cycles == 100) begin
        report_error($sformatf("%0d orders in flight but no decision for 100 cycles with dec_ready high", outstanding));
        finish_run();
      end
      if (outstanding == DECISION_SLOTS)
        fifo_full_cycles++;

      // Register access seen from the core
      if (cfg_req !== 1'b1)
        request_open = 1'b0;
      else if (!request_open && cfg_ack !== 1'b1) begin
        request_open = 1'b1;
        request_seen_cycle = core_cycle;
        request_low = events_late;
      end
      if (request_open && cfg_ack === 1'b1) begin
        request_open = 1'b0;
        ack_seen_cycle = core_cycle;
        ack_snapshot_delay = 2;
      end
      else if (ack_snapshot_delay > 0) begin
        ack_snapshot_delay--;
        if (ack_snapshot_delay == 0)
          ack_high = events_early;
      end
    end

    // Core reset effects
    if (core_cycle == core_fall_cycle + 3)
      flush_after_reset();
    if (core_cycle == core_rise_cycle + 3 && core_rise_cycle > core_fall_cycle) begin
      base_low = events_early;
      core_in_reset = 1'b0;
    end

    previous_transfer_before = previous_transfer;
    previous_valid = ord_valid === 1'b1;
    previous_ready = ord_ready === 1'b1;
    previous_transfer = transfer;
    previous_dec_valid = dec_valid === 1'b1;
    previous_dec_ready = dec_ready === 1'b1;
    previous_handout = handout;
    previous_dec_data = dec_data;
  end

  // CFG MONITOR
  bit previous_cfg_ack = 1'b0;
  bit previous_cfg_req = 1'b0;
  longint port_busy_cycle = -1000;                // last cycle of the port's busy time after an ack cycle

  always @(negedge cfg_clk) begin : cfg_monitor
    cfg_cycle++;
    if (monitor_on) begin
      // The request edge is the first cfg_clk edge with cfg_req high while the port is idle: in the cycle in which
      // cfg_req rises on an idle port, or in cycle A + 3 after an ack cycle A, with the inputs on the port then.
      if (cfg_req === 1'b1 && ((!previous_cfg_req && cfg_cycle > port_busy_cycle) || cfg_cycle == port_busy_cycle + 1))
        expect_table_request(cfg_write === 1'b1, cfg_addr);
      if ($isunknown(cfg_ack))
        report_error("unknown value on cfg_ack");
      if (cfg_ack === 1'b1 && previous_cfg_ack)
        report_error("cfg_ack high for two cycles");
      if (cfg_ack === 1'b1 && cfg_req !== 1'b1 && !(cfg_cycle >= cfg_fall_cycle && cfg_cycle <= cfg_fall_cycle + 3))
        report_error("cfg_ack without a request");
      if (cfg_ack === 1'b1 && cfg_cycle >= cfg_fall_cycle + 3 && (cfg_rst_n === 1'b0 || cfg_cycle <= cfg_rise_cycle + 1))
        report_error($sformatf("cfg_ack high during cfg reset (fell in cfg cycle %0d)", cfg_fall_cycle));
      if (cfg_ack === 1'b1 && core_rst_n === 1'b0 && $realtime - core_fall_time > 40.0)
        report_error("cfg_ack high while the core is in reset");
    end
    if (cfg_ack === 1'b1)
      port_busy_cycle = cfg_cycle + 2;
    previous_cfg_ack = cfg_ack === 1'b1;
    previous_cfg_req = cfg_req === 1'b1;
  end

  // REGISTER PORT
  real cfg_drive_time = -1.0;
  longint access_request_cycle = 0;
  longint access_ack_cycle = 0;
  longint access_low [COUNTERS];
  longint access_high [COUNTERS];
  int cfg_timeout_cycles = 400;
  int cfg_latency_cycles = 16;                    // synchronizers, the entry's last write-back and a few free cycles
  longint longest_access = 0;

  task automatic cfg_drive_point();
    if ($realtime != cfg_drive_time) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_DELAY_NS);
      cfg_drive_time = $realtime;
    end
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    longint raise_cycle;
    cfg_drive_point();
    raise_cycle = core_cycle;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited == cfg_timeout_cycles) begin
        report_error($sformatf("register %s of address 0x%04h not acknowledged within %0d cfg cycles",
                               write ? "write" : "read", address, cfg_timeout_cycles));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    register_accesses++;
    if (is_account(address) && int'(address[13:5]) == trace_account)
      $display("TRACE cycle %0d register %s account %0d word %0d data 0x%08h read 0x%08h, request seen %0d", core_cycle,
               write ? "write" : "read", address[13:5], address[4:0], data, read_data, request_seen_cycle);
    access_request_cycle = request_seen_cycle;
    access_ack_cycle = ack_seen_cycle;
    access_low = request_low;
    access_high = ack_high;
    if (access_ack_cycle - access_request_cycle > longest_access && core_fall_cycle < access_request_cycle - 200)
      longest_access = access_ack_cycle - access_request_cycle;
    if (waited > cfg_latency_cycles && core_fall_cycle < raise_cycle - 100 && cfg_fall_cycle < cfg_cycle - waited - 40)
      report_error($sformatf("register %s of address 0x%04h took %0d cfg cycles (at most %0d expected)",
                             write ? "write" : "read", address, waited, cfg_latency_cycles));
    if (write && cfg_rdata !== 32'd0)
      report_error($sformatf("cfg_rdata 0x%08h in the acknowledge of a write to 0x%04h (0 expected)", cfg_rdata, address));
    @(posedge cfg_clk);
    #(CFG_DRIVE_DELAY_NS);
    cfg_drive_time = $realtime;
    cfg_req = 1'b0;
  endtask

  // Write with the model updated at the acknowledge
  task automatic cfg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    register_write(address, data);
    if (address == ADDRESS_CONTROL && data[0]) begin
      base_low = access_high;
      base_high = access_low;
    end
  endtask

  function automatic void check_counter_value(logic [15:0] address, logic [31:0] value);
    int index;
    longint low;
    longint high;
    index = counter_index(address);
    low = access_low[index] - base_low[index];
    high = access_high[index] - base_high[index];
    if (low < 0)
      low = 0;
    if (longint'(value) < low || longint'(value) > high)
      report_error($sformatf("counter 0x%04h read %0d, outside %0d to %0d", address, value, low, high));
  endfunction

  task automatic cfg_read_check(input logic [15:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'd0, value);
    if (is_counter(address))
      check_counter_value(address, value);
    else if (word_known(address) && value !== register_read(address))
      report_error($sformatf("register read of 0x%04h returned 0x%08h, expected 0x%08h", address, value,
                             register_read(address)));
  endtask

  task automatic cfg_read_exact(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'd0, value);
    if (value !== expected)
      report_error($sformatf("register read of 0x%04h returned 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // Table access while orders flow: the bench holds back orders that use the row until the acknowledge.
  task automatic guard(input logic [15:0] address);
    if (is_risk(address))
      blocked_instruments[int'(address[10:3])] = 1'b1;
    else if (is_credit(address))
      blocked_tiers[int'(address[8:3])] = 1'b1;
    else if (is_account(address))
      blocked_accounts[int'(address[13:5])] = 1'b1;
    while (ord_valid === 1'b1 && !order_taken && order_touches_blocked(presented))
      @(negedge core_clk);
  endtask

  task automatic unguard(input logic [15:0] address);
    if (is_risk(address))
      blocked_instruments.delete(int'(address[10:3]));
    else if (is_credit(address))
      blocked_tiers.delete(int'(address[8:3]));
    else if (is_account(address))
      blocked_accounts.delete(int'(address[13:5]));
  endtask

  task automatic guarded_write(input logic [15:0] address, input logic [31:0] data);
    guard(address);
    cfg_write_word(address, data);
    unguard(address);
  endtask

  task automatic guarded_read(input logic [15:0] address);
    logic [31:0] value;
    guard(address);
    cfg_read_check(address, value);
    unguard(address);
  endtask

  // TABLE LOADING
  task automatic load_risk_row(input int row, input risk_row_t value);
    for (int w = 0; w < 8; w++)
      cfg_write_word(risk_address(row, w), risk_row_word(value, w));
  endtask

  task automatic load_credit_row(input int row, input credit_row_t value);
    for (int w = 0; w < 8; w++)
      cfg_write_word(credit_address(row, w), credit_row_word(value, w));
  endtask

  task automatic load_account_row(input int account, input account_row_t value);
    for (int w = 0; w < ACCOUNT_WORDS; w++)
      cfg_write_word(account_address(account, w), account_word(value, w));
  endtask

  task automatic read_account_row(input int account, output account_row_t row);
    logic [31:0] value;
    row = '0;
    for (int w = 0; w < ACCOUNT_WORDS; w++) begin
      cfg_access(1'b0, account_address(account, w), 32'd0, value);
      row = merge_account_word(row, w, value);
      if (w < LANES && value[31:22] !== 10'd0 || w == LANES && value[31:28] !== 4'd0)
        report_error($sformatf("account %0d word %0d read 0x%08h with unused bits set", account, w, value));
    end
  endtask

  // Scenario grid: price moves in the first eight scenarios, the same moves with a volatility shift in the rest.
  function automatic risk_row_t realistic_risk_row();
    risk_row_t row;
    int sensitivity;
    int direction;
    int move;
    bit convex;
    sensitivity = random_range(4, 110);
    direction = chance(50) ? 1 : -1;
    convex = chance(25);
    for (int s = 0; s < LANES; s++) begin
      move = 2 * (s % 8) - 7;
      if (convex)
        row[s] = 12'(sensitivity * (move < 0 ? -move : move) + random_range(0, 9) + (s >= 8 ? 20 : 0));
      else
        row[s] = 12'(direction * sensitivity * move + random_range(-9, 9) + (s >= 8 ? direction * 15 : 0));
    end
    return row;
  endfunction

  function automatic credit_row_t realistic_credit_row(int tier);
    credit_row_t row;
    for (int s = 0; s < LANES; s++)
      row[s] = tier == 0 ? 16'd0 : 16'(random_range(-6000, 400));
    return row;
  endfunction

  function automatic account_row_t realistic_account_row(int tier);
    account_row_t row;
    row = '0;
    for (int s = 0; s < LANES; s++)
      row.loss[s] = 22'(random_range(-60000, 60000));
    row.limit = 22'(random_range(150000, 900000));
    row.tier = 6'(tier);
    return row;
  endfunction

  int tier_pool[$];

  task automatic load_realistic_tables(input int instruments[$], input int tiers[$], input int accounts[$]);
    foreach (instruments[i])
      load_risk_row(instruments[i], realistic_risk_row());
    foreach (tiers[i])
      load_credit_row(tiers[i], realistic_credit_row(tiers[i]));
    foreach (accounts[i])
      load_account_row(accounts[i], realistic_account_row(tiers[random_range(0, tiers.size() - 1)]));
  endtask

  // Pools over both banks and spread over the row addresses
  task automatic make_pools(input int instrument_count, input int tier_count, input int account_count,
                            input int first_account);
    instrument_pool.delete();
    tier_pool.delete();
    account_pool.delete();
    for (int i = 0; i < instrument_count; i++)
      instrument_pool.push_back((i * 37 + 11) % RISK_ROWS);
    tier_pool.push_back(0);
    for (int t = 1; t < tier_count; t++)
      tier_pool.push_back((t * 13 + 2) % CREDIT_ROWS);
    for (int a = 0; a < account_count; a++)
      account_pool.push_back((first_account + a * 29) % ACCOUNTS);
  endtask

  // TRAFFIC CONTROL
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic start_generator(input int budget);
    generator_budget = budget;
    order_source = SOURCE_GENERATOR;
  endtask

  task automatic stop_generator();
    generator_budget = 0;
  endtask

  // Wait until every offered order is decided and the write-backs have had time to land.
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((order_source == SOURCE_GENERATOR && generator_budget > 0) || order_queue.size() > 0 || inject_pending
           || ord_valid === 1'b1 || outstanding > 0 || idle_countdown > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited == 200000) begin
        report_error("traffic did not drain within 200000 cycles");
        finish_run();
      end
    end
    wait_core_cycles(40);
  endtask

  task automatic send_orders(input order_t orders[$], input int gap);
    foreach (orders[i]) begin
      order_queue.push_back(orders[i]);
      order_gaps.push_back(gap);
    end
    order_source = SOURCE_QUEUE;
  endtask

  task automatic send_one(input order_t order);
    order_queue.push_back(order);
    order_gaps.push_back(0);
    order_source = SOURCE_QUEUE;
    wait_quiet();
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(negedge core_clk);
    #(core_period_ns * 0.05 * real'(random_range(1, 9)));
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_cycle = core_cycle;
    core_fall_time = $realtime;
    base_high = events_late;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    #(core_period_ns * 0.05 * real'(random_range(1, 9)));
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    repeat (cycles - 1)
      @(negedge core_clk);
    core_reset_release();
  endtask

  task automatic cfg_reset_assert();
    @(negedge cfg_clk);
    #(0.5 * real'(random_range(1, 9)));
    cfg_rst_n = 1'b0;
    cfg_fall_cycle = cfg_cycle;
  endtask

  task automatic cfg_reset_release();
    @(negedge cfg_clk);
    #(0.5 * real'(random_range(1, 9)));
    cfg_rst_n = 1'b1;
    cfg_rise_cycle = cfg_cycle;
  endtask

  task automatic initial_reset();
    foreach (last_transfer_cycle[a])
      last_transfer_cycle[a] = -1;
    for (int k = 0; k < COUNTERS; k++) begin
      events_early[k] = 0;
      events_late[k] = 0;
      base_low[k] = 0;
      base_high[k] = 0;
      request_low[k] = 0;
      ack_high[k] = 0;
    end
    forget_tables();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4)
      @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    core_fall_cycle = -1000;
    core_rise_cycle = -1000;
    core_in_reset = 1'b0;
    repeat (4)
      @(posedge cfg_clk);
    monitor_on = 1'b1;
  endtask

  // FINISH
  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("SUMMARY test %s seed %0d: %0d orders transferred, %0d decisions checked (%0d accepted, %0d released, %0d rejected), %0d register accesses (longest %0d core cycles), %0d core cycles",
             test_name, seed, orders_transferred, decisions_checked, decisions_accepted, decisions_released,
             decisions_rejected, register_accesses, longest_access, core_cycle);
    $display("SUMMARY macro cycles judged: bank 0 %0d, bank 1 %0d, risk array %0d, credit table %0d", macro_accesses[0],
             macro_accesses[1], macro_accesses[2], macro_accesses[3]);
    if (error_count == 0 && decisions_checked == 0)
      report_error("no decision was checked");
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("testbench found %0d errors", error_count);
      $finish;
    end
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  always @(negedge core_clk)
    if (error_count >= 60)
      finish_run();
  // MEASURED PHASE
  task automatic start_phase();
    phase_transfers = 0;
    phase_first_transfer = 0;
    phase_last_transfer = 0;
  endtask

  function automatic real phase_cycles_per_order();
    if (phase_transfers < 2)
      return 0.0;
    return real'(phase_last_transfer - phase_first_transfer) / real'(phase_transfers - 1);
  endfunction

  task automatic wait_phase_transfers(input int count);
    int waited;
    waited = 0;
    while (phase_transfers < count) begin
      @(negedge core_clk);
      waited++;
      if (waited == 100 * count + 1000) begin
        report_error($sformatf("only %0d of %0d orders transferred", phase_transfers, count));
        finish_run();
      end
    end
  endtask

  // TEST WORKLOAD
  task automatic test_workload();
    real spread;
    real single;
    int single_account;

    make_pools(16, 8, 16, 6);
    load_realistic_tables(instrument_pool, tier_pool, account_pool);
    $display("FIGURE workload_start_ns %0.1f", $realtime);

    // Spread over both banks, no account twice within six transfers
    avoid_recent = 6;
    extreme_percent = 2;
    start_phase();
    start_generator(1200);
    wait_phase_transfers(1200);
    spread = phase_cycles_per_order();

    // One account
    single_account = account_pool[3];
    account_pool.delete();
    account_pool.push_back(single_account);
    avoid_recent = 0;
    recent_accounts.delete();
    wait_quiet();
    start_phase();
    start_generator(200);
    wait_phase_transfers(200);
    single = phase_cycles_per_order();
    wait_quiet();
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    $display("FIGURE spread_cycles_per_order %0.3f", spread);
    $display("FIGURE single_account_cycles_per_order %0.3f", single);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE lanes %0d", LANES);
    if (spread > 2.0)
      report_error($sformatf("spread traffic took %0.3f cycles per order (2.0 allowed)", spread));
    if (single > 6.0)
      report_error($sformatf("single-account traffic took %0.3f cycles per order (6.0 allowed)", single));
  endtask

  // RANDOM REGISTER TRAFFIC
  // One access on a loaded row: reads need no guard unless the row is an account's.
  task automatic random_register_access(input bit allow_writes);
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    account_row_t row;
    kind = random_range(0, 5);
    case (kind)
      0, 1: address = risk_address(instrument_pool[random_range(0, instrument_pool.size() - 1)], random_range(0, 7));
      2: address = credit_address(tier_pool[random_range(0, tier_pool.size() - 1)], random_range(0, 7));
      default: address = account_address(account_pool[random_range(0, account_pool.size() - 1)], random_range(0, 16));
    endcase
    if (allow_writes && chance(50)) begin
      if (is_risk(address))
        data = risk_row_word(realistic_risk_row(), random_range(0, 7)) | {4'(random_range(0, 15)), 12'd0, 4'(random_range(0, 15)), 12'd0};
      else if (is_credit(address))
        data = credit_row_word(realistic_credit_row(1), 0);
      else begin
        row = realistic_account_row(tier_pool[random_range(0, tier_pool.size() - 1)]);
        data = account_word(row, int'(address[4:0])) | (address[4:0] == 5'd16 ? {4'(random_range(0, 15)), 28'd0}
                                                                               : {10'(random_range(0, 1023)), 22'd0});
      end
      guarded_write(address, data);
    end
    else if (is_account(address))
      guarded_read(address);
    else
      cfg_read_check(address, value);
  endtask

  // TEST RANDOM
  task automatic test_random();
    account_row_t row;
    make_pools(20, 6, 20, 40 + seed);
    load_realistic_tables(instrument_pool, tier_pool, account_pool);
    strict_latency = 1'b0;
    ready_percent = seed == 1 ? 70 : 35;
    ready_burst_permille = seed == 1 ? 8 : 25;
    gap_percent = 30;
    gap_max = 6;
    focus_account = account_pool[0];
    focus_percent = 20;
    extreme_percent = 8;
    start_generator(1400);
    while (generator_budget > 0)
      random_register_access(1'b1);
    wait_quiet();

    // Eight decisions in flight and no more
    ready_percent = 0;
    ready_burst_permille = 0;
    focus_account = -1;
    avoid_recent = 10;
    gap_percent = 0;
    start_generator(14);
    wait_core_cycles(80);
    if (outstanding != DECISION_SLOTS)
      report_error($sformatf("%0d orders in flight with dec_ready held low (the %0d decision slots should fill)",
                             outstanding, DECISION_SLOTS));
    ready_percent = 100;
    wait_quiet();

    // Rows after the run
    for (int i = 0; i < 3; i++) begin
      read_account_row(account_pool[i], row);
      if (row[379:0] !== account_table[account_pool[i]][379:0])
        report_error($sformatf("account %0d row read back differs from the model", account_pool[i]));
    end
  endtask

  // TEST TABLES
  task automatic test_tables();
    logic [31:0] value;
    logic [15:0] address;
    logic [15:0] unmapped[$];
    logic [15:0] aliased[$];
    int rows[$];

    make_pools(12, 4, 12, 3);
    load_realistic_tables(instrument_pool, tier_pool, account_pool);

    // Identity and read-only words
    cfg_read_exact(ADDRESS_ID, ID_WORD);
    cfg_read_exact(ADDRESS_CONFIGURATION, CONFIGURATION_WORD);
    cfg_read_exact(ADDRESS_CONTROL, 32'd0);
    cfg_write_word(ADDRESS_ID, 32'hFFFF_FFFF);
    cfg_write_word(ADDRESS_CONFIGURATION, 32'h0000_0000);
    cfg_read_exact(ADDRESS_ID, ID_WORD);
    cfg_read_exact(ADDRESS_CONFIGURATION, CONFIGURATION_WORD);

    // Every word of rows at both ends of each table, written with random bits
    rows = '{0, 255, 128, 77};
    foreach (rows[i])
      for (int w = 0; w < 8; w++)
        cfg_write_word(risk_address(rows[i], w), 32'(next_random()));
    foreach (rows[i])
      for (int w = 0; w < 8; w++)
        cfg_read_check(risk_address(rows[i], w), value);
    rows = '{0, 63, 32};
    foreach (rows[i])
      for (int w = 0; w < 8; w++)
        cfg_write_word(credit_address(rows[i], w), 32'(next_random()));
    foreach (rows[i])
      for (int w = 0; w < 8; w++)
        cfg_read_check(credit_address(rows[i], w), value);
    rows = '{0, 511, 256, 1};
    foreach (rows[i])
      for (int w = 0; w < 32; w++)
        cfg_write_word(account_address(rows[i], w), 32'(next_random()));
    foreach (rows[i])
      for (int w = 0; w < 32; w++)
        cfg_read_check(account_address(rows[i], w), value);

    // Unmapped words read 0 and leave the tables alone
    unmapped = '{16'h0008, 16'h0010, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h2200, 16'h2400, 16'h3000, 16'h3FFF,
                 16'h8000, 16'h8007, 16'h9000, 16'hA000, 16'hC000, 16'hC021, 16'hFFFF};
    foreach (unmapped[i])
      cfg_write_word(unmapped[i], 32'(next_random()) | 32'd1);
    foreach (unmapped[i])
      cfg_read_exact(unmapped[i], 32'd0);
    aliased = '{16'h1000, 16'h1007, 16'h17FF, 16'h2000, 16'h21FF, 16'h4000, 16'h4021, 16'h7FE0};
    foreach (aliased[i])
      cfg_read_check(aliased[i], value);
    cfg_read_exact(ADDRESS_ID, ID_WORD);

    // Table words written and read while orders flow at the full rate
    avoid_recent = 6;
    extreme_percent = 3;
    start_generator(1500);
    while (generator_budget > 0)
      random_register_access(1'b1);
    wait_quiet();

    // Whole rows after the traffic
    for (int w = 0; w < 8; w++) begin
      cfg_read_check(risk_address(instrument_pool[0], w), value);
      cfg_read_check(risk_address(instrument_pool[1], w), value);
      cfg_read_check(credit_address(tier_pool[1], w), value);
    end
    for (int w = 0; w < ACCOUNT_WORDS; w++) begin
      cfg_read_check(account_address(account_pool[0], w), value);
      cfg_read_check(account_address(account_pool[1], w), value);
    end
  endtask

  // TEST RACE
  // An account-row access and an order on the same account, with the order placed in each cycle around the access.
  int race_failures = 0;

  task automatic race_iteration(input int account, input int offset, input int kind, input int warm_gap);
    account_row_t start_row;
    account_row_t row_after_order;
    account_row_t final_order_first;
    account_row_t final_access_first;
    account_row_t access_first;
    decision_t decision_order_first;
    decision_t decision_access_first;
    order_t order;
    order_t warm;
    int word;
    int instrument;
    int waited;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] check_value;
    logic [15:0] address;
    longint warm_transfer;
    bit allow_order_first;
    bit allow_access_first;
    bit match_order_first;
    bit match_access_first;
    bit row_order_first;
    bit row_access_first;
    int tier;
    int other_word;

    guard(account_address(account, 0));

    // Previous order on the account, so that its entry is busy, dirty or idle at the access
    if (warm_gap >= 0) begin
      warm = make_order(account, instrument_pool[random_range(0, instrument_pool.size() - 1)], 12'(random_range(-60, 60)));
      warm_transfer = last_transfer_cycle[account];
      inject_order = warm;
      inject_cycle = core_cycle;
      inject_pending = 1'b1;
      while (last_transfer_cycle[account] == warm_transfer)
        @(negedge core_clk);
      wait_core_cycles(warm_gap);
    end

    start_row = account_table[account];
    for (int attempt = 0; attempt < 20; attempt++) begin
      instrument = instrument_pool[random_range(0, instrument_pool.size() - 1)];
      order = make_order(account, instrument, 12'(random_range(1, 150) * (chance(50) ? 1 : -1)));
      decision_order_first = preview_order(order, start_row);
      if (decision_order_first.reason != REASON_RELEASE)
        break;
    end

    word = kind == 1 ? LANES : random_range(0, kind == 2 ? LANES : LANES - 1);
    data = '0;
    if (kind == 0)
      data = {10'(random_range(0, 1023)), 22'(random_range(-300000, 300000))};
    else if (kind == 1) begin
      tier = chance(50) ? int'(start_row.tier) : tier_pool[random_range(0, tier_pool.size() - 1)];
      access_first = merge_account_word(start_row, LANES, {4'd0, 6'(tier), 22'd0});
      decision_access_first = preview_order(order, access_first);
      if (decision_order_first.accept)
        data = {4'(random_range(0, 15)), 6'(tier), 22'($signed(decision_access_first.margin) - 1)};
      else
        data = {4'(random_range(0, 15)), 6'(tier), 22'(decision_access_first.margin)};
    end
    address = account_address(account, word);

    race_account = account;
    race_transfers = 0;
    race_observed_valid = 1'b0;
    race_active = 1'b1;

    cfg_drive_point();
    inject_order = order;
    inject_cycle = core_cycle + (offset > 0 ? offset : 0);
    inject_pending = 1'b1;
    if (offset < 0) begin
      wait_core_cycles(-offset);
      cfg_drive_point();
    end
    cfg_access(kind != 2, address, data, value);

    waited = 0;
    while (!race_observed_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited == 3000) begin
        report_error($sformatf("race on account %0d: order not decided within 3000 cycles", account));
        finish_run();
      end
    end
    race_active = 1'b0;
    if (race_transfers != 1)
      report_error($sformatf("bench: %0d race transfers", race_transfers));

    // Permitted orderings from the port timing
    allow_order_first = race_transfer_cycle < access_ack_cycle;
    allow_access_first = race_transfer_cycle > access_request_cycle + 6;
    decision_order_first = decide(order, risk_table[order.instrument], credit_table[start_row.tier], start_row,
                                  row_after_order);

    if (kind == 2) begin
      match_order_first = allow_order_first && value === account_word(row_after_order, word);
      match_access_first = allow_access_first && value === account_word(start_row, word);
      if (race_observed !== decision_order_first)
        report_error($sformatf("race read, account %0d: decision margin %0d accept %0d, expected margin %0d accept %0d",
                               account, $signed(race_observed.margin), race_observed.accept,
                               $signed(decision_order_first.margin), decision_order_first.accept));
      if (!match_order_first && !match_access_first)
        report_error({$sformatf("race read of account %0d word %0d: order transferred in cycle %0d, request seen %0d, ",
                                account, word, race_transfer_cycle, access_request_cycle),
                      $sformatf("acknowledge seen %0d; read 0x%08h, permitted %s0x%08h (order first) %s0x%08h (read first)",
                                access_ack_cycle, value, allow_order_first ? "" : "not ", account_word(row_after_order, word),
                                allow_access_first ? "" : "not ", account_word(start_row, word))});
      account_table[account] = row_after_order;
    end
    else begin
      final_order_first = merge_account_word(row_after_order, word, data);
      access_first = merge_account_word(start_row, word, data);
      decision_access_first = decide(order, risk_table[order.instrument], credit_table[access_first.tier], access_first,
                                     final_access_first);
      match_order_first = allow_order_first && race_observed === decision_order_first;
      match_access_first = allow_access_first && race_observed === decision_access_first;
      if (!match_order_first && !match_access_first) begin
        race_failures++;
        report_error({$sformatf("race write of account %0d word %0d: order transferred in cycle %0d, request seen %0d, ",
                                account, word, race_transfer_cycle, access_request_cycle),
                      $sformatf("acknowledge seen %0d; seen %s; permitted ", access_ack_cycle, describe_decision(race_observed)),
                      allow_order_first ? "" : "not ", describe_decision(decision_order_first), " (order first), ",
                      allow_access_first ? "" : "not ", describe_decision(decision_access_first), " (write first)"});
      end

      // The written word tells the order apart where the decision does not
      cfg_access(1'b0, address, 32'd0, value);
      row_order_first = match_order_first && value === account_word(final_order_first, word);
      row_access_first = match_access_first && value === account_word(final_access_first, word);
      if (!row_order_first && !row_access_first) begin
        race_failures++;
        report_error({$sformatf("race write of account %0d word %0d: read back 0x%08h, expected 0x%08h (order first) ",
                                account, word, value, account_word(final_order_first, word)),
                      $sformatf("or 0x%08h (write first); order transferred in cycle %0d, request seen %0d, acknowledge seen %0d",
                                account_word(final_access_first, word), race_transfer_cycle, access_request_cycle,
                                access_ack_cycle)});
      end
      account_table[account] = row_order_first ? final_order_first : final_access_first;
    end

    // One more word of the row
    other_word = random_range(0, LANES);
    cfg_access(1'b0, account_address(account, other_word), 32'd0, check_value);
    if (check_value !== account_word(account_table[account], other_word))
      report_error($sformatf("account %0d word %0d after the race read 0x%08h, expected 0x%08h", account, other_word,
                             check_value, account_word(account_table[account], other_word)));
    unguard(account_address(account, 0));
  endtask

  task automatic test_race();
    int race_accounts[$];
    int kind;
    int warm_gap;
    make_pools(12, 4, 16, 21);
    load_realistic_tables(instrument_pool, tier_pool, account_pool);
    race_accounts = '{account_pool[0], account_pool[1], account_pool[2], account_pool[3]};
    extreme_percent = 0;
    avoid_recent = 6;
    gap_percent = 15;
    gap_max = 3;
    for (int offset = -6; offset <= 104; offset++) begin
      if ((offset + 6) % 2 == 0)
        start_generator(1000000);
      else
        stop_generator();
      case ((offset + 6) % 7)
        0, 1, 3, 5: kind = 0;
        2, 6: kind = 1;
        default: kind = 2;
      endcase
      case ((offset + 6) % 5)
        0: warm_gap = -1;
        1: warm_gap = 0;
        2: warm_gap = 4;
        3: warm_gap = 12;
        default: warm_gap = 30;
      endcase
      race_iteration(race_accounts[(offset + 6) % 4], offset, kind, warm_gap);
    end
    stop_generator();
    wait_quiet();
    $display("race: %0d iterations, %0d failures", 111, race_failures);
  endtask

  // TEST CORE RESET
  task automatic resolve_after_reset(input int account);
    account_row_t candidates[$];
    account_row_t seen;
    bit found;
    bit have_first;
    have_first = 1'b0;
    foreach (commit_log[i]) begin
      if (commit_log[i].account != account || commit_log[i].commit_cycle <= core_fall_cycle - 33)
        continue;
      if (!have_first) begin
        candidates.push_back(commit_log[i].row_before);
        have_first = 1'b1;
      end
      if (commit_log[i].commit_cycle <= core_fall_cycle + 1)
        candidates.push_back(commit_log[i].row_after);
    end
    if (!have_first)
      candidates.push_back(account_table[account]);

    read_account_row(account, seen);
    found = 1'b0;
    foreach (candidates[i])
      if (candidates[i][379:0] === seen[379:0])
        found = 1'b1;
    if (!found) begin
      report_error($sformatf("account %0d after core reset (fell in cycle %0d) matches none of its %0d permitted rows",
                             account, core_fall_cycle, candidates.size()));
      for (int w = 0; w < ACCOUNT_WORDS; w++)
        if (account_word(seen, w) !== account_word(candidates[0], w))
          $display("  word %0d read 0x%08h, oldest permitted 0x%08h, newest 0x%08h", w, account_word(seen, w),
                   account_word(candidates[0], w), account_word(candidates[candidates.size() - 1], w));
    end
    seen.zero = '0;
    account_table[account] = seen;
  endtask

  // REQUESTS AROUND A CORE RESET
  task automatic cfg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic cfg_await_ack(input logic [15:0] address, output logic [31:0] read_data);
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited == cfg_timeout_cycles) begin
        report_error($sformatf("request to 0x%04h not acknowledged within %0d cfg cycles", address, cfg_timeout_cycles));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    register_accesses++;
  endtask

  task automatic cfg_next_cycle();
    @(posedge cfg_clk);
    #(CFG_DRIVE_DELAY_NS);
    cfg_drive_time = $realtime;
  endtask

  // Core cycles from the rise of cfg_req to the acknowledge, on an idle port
  task automatic measure_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output int cycles);
    logic [31:0] value;
    longint raise_cycle;
    repeat (4)
      @(negedge cfg_clk);
    cfg_drive_time = -1.0;
    cfg_drive_point();
    raise_cycle = core_cycle;
    cfg_raise(write, address, data);
    cfg_await_ack(address, value);
    cycles = int'(core_cycle - raise_cycle);
    if (write)
      register_write(address, data);
    cfg_next_cycle();
    cfg_req = 1'b0;
  endtask

  // Request W1, a core reset starting delay core cycles after its rise, and W2 raised in the cycle after the
  // acknowledge of W1. Kind 0 writes then reads, kind 1 reads then writes, kind 2 reads a counter, then the ID.
  task automatic reset_around_request(input int kind, input int delay, input int instrument, input int account);
    logic [15:0] first_address;
    logic [15:0] second_address;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] first_expected;
    logic [31:0] second_expected;
    logic [31:0] first_seen;
    logic [31:0] second_seen;
    logic [31:0] count_before;
    logic [31:0] value;
    longint raise_cycle;
    longint first_ack_cycle;
    longint second_ack_cycle;
    int pulse_cycles;
    bit pulse_done;

    first_address = risk_address(instrument, 3);
    second_address = risk_address(instrument, 6);
    first_data = 32'd0;
    second_data = 32'd0;
    count_before = 32'd0;
    if (kind == 0)
      first_data = risk_row_word(realistic_risk_row(), 0) | 32'h0800_0800;
    if (kind == 1)
      second_data = risk_row_word(realistic_risk_row(), 1) | 32'h0001_0000;
    if (kind == 2) begin
      send_one(make_order(account, instrument_pool[0], 12'sd7));
      first_address = ADDRESS_ORDERS;
      second_address = ADDRESS_ID;
      cfg_access(1'b0, ADDRESS_ORDERS, 32'd0, count_before);
    end
    first_expected = kind == 0 ? 32'd0 : register_read(first_address);
    second_expected = kind == 1 ? 32'd0 : register_read(second_address);

    repeat (4)
      @(negedge cfg_clk);
    cfg_drive_time = -1.0;
    cfg_drive_point();
    raise_cycle = core_cycle;
    cfg_raise(kind == 0, first_address, first_data);
    pulse_cycles = 3 + (delay * 11) % 28;
    pulse_done = 1'b0;
    fork
      begin
        while (core_cycle < raise_cycle + delay)
          @(negedge core_clk);
        core_reset_pulse(pulse_cycles);
        pulse_done = 1'b1;
      end
    join_none

    cfg_await_ack(first_address, first_seen);
    first_ack_cycle = core_cycle;
    cfg_next_cycle();
    cfg_raise(kind == 1, second_address, second_data);
    cfg_await_ack(second_address, second_seen);
    second_ack_cycle = core_cycle;
    cfg_next_cycle();
    cfg_req = 1'b0;
    while (!pulse_done)
      @(negedge core_clk);

    // Each acknowledge carries its own request's result
    if (kind == 2 ? first_seen !== count_before && first_seen !== 32'd0 : first_seen !== first_expected)
      report_error($sformatf("%s of 0x%04h raised in cycle %0d, core reset at +%0d for %0d cycles: acknowledge in cycle %0d carried 0x%08h, expected 0x%08h%s",
                             kind == 0 ? "write" : "read", first_address, raise_cycle, delay, pulse_cycles,
                             first_ack_cycle, first_seen, first_expected, kind == 2 ? " or 0" : ""));
    if (second_seen !== second_expected)
      report_error($sformatf("%s of 0x%04h raised after the acknowledge of 0x%04h (raised in cycle %0d, core reset at +%0d for %0d cycles): acknowledge in cycle %0d carried 0x%08h, expected 0x%08h",
                             kind == 1 ? "write" : "read", second_address, first_address, raise_cycle, delay,
                             pulse_cycles, second_ack_cycle, second_seen, second_expected));

    // Both writes land
    if (kind == 0) begin
      register_write(first_address, first_data);
      cfg_read_check(first_address, value);
    end
    if (kind == 1) begin
      register_write(second_address, second_data);
      cfg_read_check(second_address, value);
    end
    if (kind != 2)
      cfg_read_exact(ADDRESS_ID, ID_WORD);
  endtask

  task automatic sweep_reset_around_request(input int instrument, input int account);
    int latency;
    int iterations;
    iterations = 0;
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 2)
        measure_access(1'b0, ADDRESS_ORDERS, 32'd0, latency);
      else
        measure_access(kind == 0, risk_address(instrument, 3),
                       kind == 0 ? risk_row_word(realistic_risk_row(), 2) : 32'd0, latency);

      // From before the earliest take to two cfg_clk cycles after the acknowledge, and three cycles of reset delay
      for (int delay = 6; delay <= latency + 25; delay += kind == 2 ? 3 : 1) begin
        reset_around_request(kind, delay, instrument, account);
        iterations++;
      end
      $display("core reset around request kind %0d: access %0d core cycles, reset from +6 to +%0d", kind, latency,
               latency + 25);
    end
    $display("core reset around request: %0d iterations", iterations);
  endtask

  task automatic test_core_reset();
    int traded[$];
    int cold_account;
    int second_cold;
    int spare_instrument;
    int spare_account;
    account_row_t row;
    logic [31:0] value;
    logic [31:0] pending_data;
    bit pending_done;

    make_pools(10, 4, 8, 20);
    load_realistic_tables(instrument_pool, tier_pool, account_pool);
    traded = account_pool;
    foreach (traded[i]) begin
      row = account_table[traded[i]];
      row.limit = MAX22;
      load_account_row(traded[i], row);
    end

    // Cold accounts reject every order, so they commit nothing and stay exact across a reset.
    cold_account = 300;
    second_cold = 301;
    spare_instrument = 250;
    spare_account = 402;
    for (int i = 0; i < 2; i++) begin
      row = realistic_account_row(0);
      row.limit = MIN22;
      load_account_row(i == 0 ? cold_account : second_cold, row);
    end
    load_risk_row(spare_instrument, realistic_risk_row());
    load_account_row(spare_account, realistic_account_row(0));
    extreme_percent = 0;

    for (int iteration = 0; iteration < 4; iteration++) begin
      account_pool = traded;
      focus_account = traded[iteration];
      focus_percent = 50;
      gap_percent = 10;
      gap_max = 2;
      start_generator(1000000);
      wait_core_cycles(150 + random_range(0, 40));

      // Only the cold account from here, so the order held through the reset is exact
      account_pool.delete();
      account_pool.push_back(cold_account);
      focus_account = -1;
      if (iteration == 2) begin
        ready_percent = 0;
        wait_core_cycles(30);
      end
      if (iteration == 1 || iteration == 3) begin
        // Register write still open when the core is reset
        pending_done = 1'b0;
        pending_data = risk_row_word(realistic_risk_row(), 0);
        fork
          begin
            if (iteration == 1)
              cfg_write_word(risk_address(spare_instrument, 2), pending_data);
            else
              cfg_write_word(account_address(spare_account, 5), {10'd0, pending_data[21:0]});
            pending_done = 1'b1;
          end
        join_none
        wait_core_cycles(random_range(2, 14));
      end
      if (iteration == 0)
        stop_generator();
      while (ord_valid === 1'b1 && !order_taken && int'(presented.account) != cold_account)
        @(negedge core_clk);

      core_reset_pulse(iteration == 3 ? 3 : 20 + random_range(0, 30));
      ready_percent = 100;

      // An order and a register access in the first cycle after the reset
      if (iteration == 0) begin
        inject_order = make_order(second_cold, instrument_pool[0], 12'sd7);
        inject_cycle = 0;
        inject_pending = 1'b1;
      end
      if (iteration == 1 || iteration == 3) begin
        while (!pending_done)
          @(negedge cfg_clk);
        if (iteration == 1)
          cfg_read_check(risk_address(spare_instrument, 2), value);
        else
          cfg_read_check(account_address(spare_account, 5), value);
      end
      else begin
        cfg_write_word(risk_address(spare_instrument, 5), 32'(next_random()));
        cfg_read_check(risk_address(spare_instrument, 5), value);
      end
      wait_core_cycles(40);
      stop_generator();
      wait_quiet();

      // Commits older than the loss window are in the banks
      foreach (traded[i])
        resolve_after_reset(traded[i]);
      commit_log.delete();
      for (int k = 0; k < COUNTERS; k++)
        cfg_read_check(ADDRESS_ORDERS + 16'(k), value);
    end
    account_pool = traded;

    // Core reset swept over a register request and the next one
    sweep_reset_around_request(spare_instrument, cold_account);

    // Request held across an ack that a core reset has made early
    held_request_after_reset();
  endtask

  // HELD REQUEST AFTER AN ACK GIVEN ACROSS A CORE RESET
  // A read of the ID word whose request edge ends cycle Q, a core reset of 2 to 5 core cycles that starts 4 to 14
  // core cycles after that edge, and cfg_req held high across the read's ack cycle A for a write of risk word 0x1028,
  // whose write bit, address and data come on the port in cycle A + 2 (kind 0) or A + 1 (kind 1). The port is busy
  // to the end of A + 2, so the write's request edge ends A + 3 at the earliest: its ack comes in A + 7 or later, with
  // cfg_rdata 0, and the word holds the write's data. At least one read must be acknowledged within two cfg_clk
  // cycles after the core reset, the case in which the reset has cleared busy before the ack cycle.
  task automatic held_request_after_reset();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] first_seen;
    logic [31:0] second_seen;
    longint edge_cycle;
    longint first_ack;
    longint second_ack;
    real edge_time;
    real ack_start_time;
    int iterations;
    int close_acks;
    bit pulse_done;

    address = risk_address(5, 0);
    iterations = 0;
    close_acks = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int delay = 4; delay <= 14; delay++)
        for (int pulse = 2; pulse <= 5; pulse++) begin
          data = iterations == 0 ? 32'h0002_004B : {4'd0, 12'(iterations), 4'd0, 12'(12'h04B + delay)};
          repeat (4)
            @(negedge cfg_clk);
          cfg_drive_time = -1.0;
          cfg_drive_point();
          cfg_raise(1'b0, ADDRESS_ID, 32'd0);
          edge_time = -1.0;
          pulse_done = 1'b0;
          fork
            begin
              @(posedge cfg_clk);
              edge_cycle = core_cycle;
              edge_time = $realtime;
              while (core_cycle < edge_cycle + delay)
                @(negedge core_clk);
              core_reset_pulse(pulse);
              pulse_done = 1'b1;
            end
          join_none

          cfg_await_ack(ADDRESS_ID, first_seen);
          first_ack = cfg_cycle;
          ack_start_time = $realtime - CFG_HALF_PERIOD_NS;
          if (core_fall_time > edge_time && ack_start_time > core_fall_time
              && ack_start_time <= core_fall_time + 4.0 * CFG_HALF_PERIOD_NS + core_period_ns)
            close_acks++;
          cfg_next_cycle();
          if (kind == 1)
            cfg_raise(1'b1, address, data);
          cfg_next_cycle();
          cfg_raise(1'b1, address, data);
          cfg_await_ack(address, second_seen);
          second_ack = cfg_cycle;
          cfg_next_cycle();
          cfg_req = 1'b0;
          while (!pulse_done)
            @(negedge core_clk);

          if (first_seen !== ID_WORD)
            report_error($sformatf("held request, kind %0d, core reset at +%0d for %0d: ID read acknowledged with 0x%08h",
                                   kind, delay, pulse, first_seen));
          if (second_ack - first_ack < 7)
            report_error($sformatf("held request, kind %0d, core reset at +%0d for %0d: acks in cfg cycles A and A + %0d (A + 7 at the earliest)",
                                   kind, delay, pulse, second_ack - first_ack));
          if (second_seen !== 32'd0)
            report_error($sformatf("held request, kind %0d, core reset at +%0d for %0d: write to 0x%04h acknowledged with 0x%08h (0 expected)",
                                   kind, delay, pulse, address, second_seen));
          register_write(address, data);
          cfg_read_exact(address, data);
          iterations++;
        end
    $display("held request: %0d iterations, %0d reads acknowledged within two cfg_clk cycles after the core reset",
             iterations, close_acks);
    if (close_acks == 0)
      report_error("held request: no read was acknowledged within two cfg_clk cycles after the core reset");
  endtask

  // REQUEST ABANDONED AT A CFG RESET
  // With delay >= 0 the cfg reset starts delay core cycles after the rise of cfg_req. Otherwise the core is in reset
  // when the request rises and leaves it core_release cycles after the reset fell, so that its take, which comes 36
  // core cycles after the release, falls around the cycle in which the cfg reset drops the request.
  task automatic abandon_at_cfg_reset(input bit write, input logic [15:0] address, input logic [15:0] other_address,
                                      input int delay, input int core_release);
    logic [31:0] old_view;
    logic [31:0] new_data;
    logic [31:0] seen;
    logic [31:0] value;
    longint raise_cycle;
    longint core_fall;
    bit acked;
    bit cut_done;
    bit core_done;

    old_view = register_read(address);
    new_data = 32'd0;
    if (write)
      new_data = is_risk(address) ? risk_row_word(realistic_risk_row(), 0)
                                  : account_word(realistic_account_row(0), int'(address[4:0]));
    repeat (4)
      @(negedge cfg_clk);
    cfg_drive_time = -1.0;
    cfg_drive_point();
    core_done = 1'b1;
    if (delay < 0) begin
      core_reset_assert();
      core_fall = core_cycle;
      core_done = 1'b0;
      cfg_drive_point();
    end
    raise_cycle = core_cycle;
    cfg_raise(write, address, new_data);
    acked = 1'b0;
    cut_done = 1'b0;
    fork
      begin
        if (delay < 0)
          @(posedge cfg_clk);
        else
          while (core_cycle < raise_cycle + delay)
            @(negedge core_clk);
        cfg_reset_assert();
        repeat (3 + (delay < 0 ? core_release : delay) % 2)
          @(negedge cfg_clk);
        cfg_reset_release();
        cut_done = 1'b1;
      end
    join_none
    if (delay < 0)
      fork
        begin
          while (core_cycle < core_fall + core_release)
            @(negedge core_clk);
          core_reset_release();
          core_done = 1'b1;
        end
      join_none

    // The master gives the request up at the reset, unless it was acknowledged before
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1 && cfg_req === 1'b1) begin
        acked = 1'b1;
        seen = cfg_rdata;
      end
      if (acked || cfg_rst_n === 1'b0)
        break;
    end
    cfg_next_cycle();
    cfg_req = 1'b0;
    cfg_write = 1'b1;
    cfg_addr = 16'(next_random());
    cfg_wdata = 32'(next_random());
    while (!cut_done || !core_done)
      @(negedge cfg_clk);

    // The next read returns its own address's word
    cfg_drive_time = -1.0;
    cfg_access(1'b0, other_address, 32'd0, value);
    if (value !== register_read(other_address))
      report_error($sformatf("read of 0x%04h after 0x%04h (raised in cycle %0d) was cut by a cfg reset (delay %0d, core release %0d) returned 0x%08h, expected 0x%08h",
                             other_address, address, raise_cycle, delay, core_release, value,
                             register_read(other_address)));

    // The abandoned request took effect whole or not at all
    if (acked && !write && seen !== old_view)
      report_error($sformatf("read of 0x%04h acknowledged before a cfg reset returned 0x%08h, expected 0x%08h",
                             address, seen, old_view));
    cfg_access(1'b0, address, 32'd0, value);
    if (write && (acked || value === new_data))
      register_write(address, new_data);
    if (value !== register_read(address) && !(write && !acked && value === old_view))
      report_error($sformatf("0x%04h after a %s cut by a cfg reset (raised in cycle %0d, delay %0d, core release %0d) reads 0x%08h, expected 0x%08h%s",
                             address, write ? "write" : "read", raise_cycle, delay, core_release, value,
                             register_read(address), write && !acked ? $sformatf(" or 0x%08h", old_view) : ""));
  endtask

  task automatic sweep_abandon_at_cfg_reset(input int risk_row, input int tier, input int account);
    logic [15:0] address;
    logic [15:0] other_address;
    int latency;
    int iterations;

    iterations = 0;
    measure_access(1'b0, risk_address(risk_row, 0), 32'd0, latency);
    for (int delay = 0; delay <= latency + 11; delay++) begin
      address = delay % 4 < 2 ? risk_address(risk_row, delay % 8) : account_address(account, delay % ACCOUNT_WORDS);
      case (delay % 3)
        0: other_address = ADDRESS_ID;
        1: other_address = risk_address(risk_row, (delay + 3) % 8);
        default: other_address = credit_address(tier, delay % 8);
      endcase
      abandon_at_cfg_reset(delay % 2 == 0, address, other_address, delay, 0);
      iterations++;
    end
    for (int release_cycle = 4; release_cycle <= 40; release_cycle++) begin
      address = release_cycle % 4 < 2 ? risk_address(risk_row, release_cycle % 8)
                                      : account_address(account, release_cycle % ACCOUNT_WORDS);
      other_address = release_cycle % 3 == 0 ? ADDRESS_ID : credit_address(tier, (release_cycle + 1) % 8);
      abandon_at_cfg_reset(release_cycle % 2 == 1, address, other_address, -1, release_cycle);
      iterations++;
    end
    $display("cfg reset around request: %0d iterations, access %0d core cycles", iterations, latency);
  endtask

  // ENTRY FREE AGAINST ALLOCATION
  // An order on account B takes the file's lowest entry and leaves it idle and clean. A register write to B's row
  // then frees that entry while an order on account A, offered offset core cycles from the rise of cfg_req, may
  // allocate it. A's next order follows six cycles later.
  task automatic free_against_allocation(input int account_a, input int account_b, input int offset, input bit last);
    order_t first_order;
    order_t next_order;
    account_row_t row;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    longint raise_cycle;
    longint seen_transfer;
    longint first_transfer;
    int word;

    send_one(make_order(account_b, instrument_pool[1], 12'(random_range(1, 60))));
    word = (offset + 8) % ACCOUNT_WORDS;
    address = account_address(account_b, word);
    if (word == LANES)
      data = {4'd0, 6'(account_table[account_b].tier), MAX22};
    else
      data = {10'd0, 22'(random_range(-50000, 50000))};
    first_order = make_order(account_a, instrument_pool[2], 12'(random_range(1, 80)));
    next_order = make_order(account_a, instrument_pool[3], 12'(random_range(1, 80)));

    // The request rises at the drive point after the next cfg_clk edge, 12.5 ns from here
    @(posedge cfg_clk);
    inject_order = first_order;
    inject_cycle = core_cycle + longint'($floor(12.5 / core_period_ns)) + offset;
    inject_pending = 1'b1;
    seen_transfer = last_transfer_cycle[account_a];
    fork
      begin
        while (last_transfer_cycle[account_a] == seen_transfer)
          @(negedge core_clk);
        first_transfer = last_transfer_cycle[account_a];
        order_queue.push_back(next_order);
        order_gaps.push_back(0);
        order_source = SOURCE_QUEUE;
      end
    join_none
    cfg_drive_time = -1.0;
    cfg_drive_point();
    raise_cycle = core_cycle;
    cfg_write_word(address, data);
    wait_quiet();
    if (offset == 0 || last)
      $display("entry free against allocation: offset %0d, request raised in cycle %0d, order on account %0d transferred in cycle %0d",
               offset, raise_cycle, account_a, first_transfer);

    // B's row as written
    cfg_read_check(address, value);
    cfg_read_check(account_address(account_b, (word + 9) % ACCOUNT_WORDS), value);
    if (last) begin
      read_account_row(account_b, row);
      if (row[379:0] !== account_table[account_b][379:0])
        report_error($sformatf("account %0d row read back differs from the model", account_b));
      read_account_row(account_a, row);
      if (row[379:0] !== account_table[account_a][379:0])
        report_error($sformatf("account %0d row read back differs from the model", account_a));
    end
  endtask

  task automatic sweep_free_against_allocation(input int account_a, input int account_b);
    account_row_t row;
    for (int i = 0; i < 2; i++) begin
      row = account_table[i == 0 ? account_a : account_b];
      cfg_write_word(account_address(i == 0 ? account_a : account_b, LANES), {4'd0, 6'(row.tier), MAX22});
    end

    // A core reset frees every entry, so B's order takes entry 0
    core_reset_pulse(5);
    wait_core_cycles(45);
    for (int offset = -8; offset <= 20; offset++)
      free_against_allocation(account_a, account_b, offset, offset == 20);
  endtask

  // TEST CFG RESET
  task automatic test_cfg_reset();
    logic [15:0] address;
    logic [15:0] other_address;
    logic [31:0] old_view;
    logic [31:0] new_data;
    logic [31:0] value;
    logic [31:0] fresh;
    bit acked;
    bit write;
    int hold;
    int spare_risk;
    int spare_tier;
    int spare_account;

    make_pools(12, 4, 12, 9);
    load_realistic_tables(instrument_pool, tier_pool, account_pool);
    spare_risk = 240;
    spare_tier = 50;
    spare_account = 450;
    load_risk_row(spare_risk, realistic_risk_row());
    load_credit_row(spare_tier, realistic_credit_row(1));
    load_account_row(spare_account, realistic_account_row(0));

    avoid_recent = 6;
    gap_percent = 20;
    gap_max = 3;
    start_generator(1000000);

    for (int k = 0; k < 16; k++) begin
      case (k % 3)
        0: address = risk_address(spare_risk, k % 8);
        1: address = credit_address(spare_tier, k % 8);
        default: address = account_address(spare_account, k % ACCOUNT_WORDS);
      endcase
      write = k % 4 != 3;
      old_view = register_read(address);
      if (is_risk(address))
        new_data = risk_row_word(realistic_risk_row(), 0);
      else if (is_credit(address))
        new_data = credit_row_word(realistic_credit_row(1), 0);
      else
        new_data = account_word(realistic_account_row(0), int'(address[4:0]));

      // Access cut by a cfg reset after k cfg cycles
      cfg_drive_point();
      cfg_req = 1'b1;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = new_data;
      acked = 1'b0;
      for (int c = 0; c < k; c++) begin
        @(negedge cfg_clk);
        if (cfg_ack === 1'b1 && cfg_req === 1'b1) begin
          acked = 1'b1;
          value = cfg_rdata;
          @(posedge cfg_clk);
          #(CFG_DRIVE_DELAY_NS);
          cfg_req = 1'b0;
        end
      end
      cfg_reset_assert();
      @(posedge cfg_clk);
      #(CFG_DRIVE_DELAY_NS);
      cfg_req = 1'b0;
      hold = 3 + k % 4;
      repeat (hold)
        @(negedge cfg_clk);
      cfg_reset_release();
      if (acked && write)
        register_write(address, new_data);
      if (acked && !write && value !== old_view)
        report_error($sformatf("read of 0x%04h before the cfg reset returned 0x%08h, expected 0x%08h", address, value,
                               old_view));

      // First access after the reset: the cut write has landed whole or not at all
      @(posedge cfg_clk);
      #(CFG_DRIVE_DELAY_NS);
      cfg_drive_time = $realtime;
      cfg_access(1'b0, address, 32'd0, value);
      if (write && !acked) begin
        if (value === new_data)
          register_write(address, new_data);
        else if (value !== old_view)
          report_error($sformatf("0x%04h after a write cut by cfg reset reads 0x%08h, expected 0x%08h or 0x%08h",
                                 address, value, old_view, new_data));
      end
      else if (value !== register_read(address))
        report_error($sformatf("0x%04h after cfg reset reads 0x%08h, expected 0x%08h", address, value,
                               register_read(address)));

      fresh = new_data ^ (is_account(address) ? 32'h0000_1234 : 32'h0123_0123);
      if (is_account(address) && address[4:0] == 5'd16)
        fresh = {4'd0, 6'd0, 22'(random_range(100000, 900000))};
      cfg_write_word(address, fresh);
      cfg_read_check(address, value);
      cfg_read_exact(ADDRESS_ID, ID_WORD);
    end
    stop_generator();
    wait_quiet();

    // A write is cut by a cfg reset while the core leaves its own reset, and the master then drives other values.
    // The release sweeps across the cut, so some take lands after the bus has changed. Whatever lands must be
    // the request's own word.
    for (int k = 0; k < 16; k++) begin
      address = k % 2 == 0 ? risk_address(spare_risk, k % 4) : account_address(spare_account, k % 8);
      other_address = k % 2 == 0 ? risk_address(spare_risk, 4 + k % 4) : account_address(spare_account, 8 + k % 8);
      old_view = register_read(address);
      new_data = k % 2 == 0 ? risk_row_word(realistic_risk_row(), 0) : account_word(realistic_account_row(0), k % 8);
      core_reset_assert();
      wait_core_cycles(4);
      cfg_drive_point();
      fork
        begin
          #(4.0 + 3.0 * real'(k));
          core_reset_release();
        end
      join_none
      repeat (3)
        @(posedge cfg_clk);
      #(CFG_DRIVE_DELAY_NS);
      cfg_req = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = address;
      cfg_wdata = new_data;
      repeat (2)
        @(negedge cfg_clk);
      cfg_reset_assert();
      @(posedge cfg_clk);
      #(CFG_DRIVE_DELAY_NS);
      cfg_req = 1'b0;
      cfg_addr = other_address;
      cfg_wdata = 32'(next_random());
      repeat (4)
        @(negedge cfg_clk);
      cfg_reset_release();
      wait_core_cycles(60);
      cfg_drive_time = -1.0;
      cfg_access(1'b0, address, 32'd0, value);
      if (value === new_data)
        register_write(address, new_data);
      else if (value !== old_view)
        report_error($sformatf("0x%04h after a write cut by both resets reads 0x%08h, expected 0x%08h or 0x%08h",
                               address, value, old_view, new_data));
      cfg_read_check(other_address, value);
    end

    // A request given up at a cfg reset, then a read of another address
    sweep_abandon_at_cfg_reset(spare_risk, spare_tier, spare_account);

    // Entry freed by a register write while an order on another account allocates it
    sweep_free_against_allocation(account_pool[0], account_pool[2]);
  endtask

  // TEST EXTREMES
  localparam int ROW_MAX = 200;
  localparam int ROW_MIN = 201;
  localparam int ROW_MIXED = 202;
  localparam int ROW_ZERO = 203;
  localparam int ROW_NONNEGATIVE = 204;
  localparam int ROW_SMALL = 205;
  localparam int ROW_ONE_NEGATIVE = 206;
  localparam int TIER_MAX = 60;
  localparam int TIER_MIN = 61;
  localparam int TIER_MIXED = 62;

  function automatic account_row_t flat_account(int loss, int limit, int tier);
    account_row_t row;
    row = '0;
    for (int s = 0; s < LANES; s++)
      row.loss[s] = 22'(loss);
    row.limit = 22'(limit);
    row.tier = 6'(tier);
    return row;
  endfunction

  task automatic test_extremes();
    risk_row_t risk_row;
    credit_row_t credit_row;
    account_row_t row;
    order_t orders[$];
    order_t order;
    decision_t preview;
    int grid_accounts[$];
    int rows[$];
    int quantities[$];
    int bound_account;
    int release_account;
    int r5_account;
    logic [31:0] value;

    // Rows at the ends of every range
    for (int s = 0; s < LANES; s++)
      risk_row[s] = 12'sh7FF;
    load_risk_row(ROW_MAX, risk_row);
    for (int s = 0; s < LANES; s++)
      risk_row[s] = -12'sh800;
    load_risk_row(ROW_MIN, risk_row);
    risk_row = {12'sd0, -12'sh800, 12'sh7FF, -12'sd300, 12'sd300, -12'sd5, 12'sd5, -12'sh800,
                12'sh7FF, -12'sd1000, 12'sd1000, 12'sd0, -12'sd1, 12'sd1, -12'sh800, 12'sh7FF};
    load_risk_row(ROW_MIXED, risk_row);
    load_risk_row(ROW_ZERO, '0);
    for (int s = 0; s < LANES; s++)
      risk_row[s] = 12'(s * 100);
    load_risk_row(ROW_NONNEGATIVE, risk_row);
    for (int s = 0; s < LANES; s++)
      risk_row[s] = 12'((s % 2 == 1 ? 1 : -1) * (s + 1));
    load_risk_row(ROW_SMALL, risk_row);
    for (int s = 0; s < LANES; s++)
      risk_row[s] = s == 7 ? -12'sd1 : 12'sd100;
    load_risk_row(ROW_ONE_NEGATIVE, risk_row);

    for (int s = 0; s < LANES; s++)
      credit_row[s] = 16'sh7FFF;
    load_credit_row(TIER_MAX, credit_row);
    for (int s = 0; s < LANES; s++)
      credit_row[s] = -16'sh8000;
    load_credit_row(TIER_MIN, credit_row);
    for (int s = 0; s < LANES; s++)
      credit_row[s] = s % 2 == 0 ? -16'sh8000 : 16'sh7FFF;
    load_credit_row(TIER_MIXED, credit_row);
    load_credit_row(0, '0);

    grid_accounts = '{100, 101, 102, 103};
    load_account_row(100, flat_account(int'(MAX22) - 5, int'(MAX22), TIER_MAX));
    load_account_row(101, flat_account(int'(MIN22) + 5, int'(MIN22), TIER_MIN));
    load_account_row(102, flat_account(0, 0, TIER_MIXED));
    row = flat_account(0, int'(MAX22), TIER_MIXED);
    for (int s = 0; s < LANES; s++)
      row.loss[s] = s % 2 == 0 ? 22'sd2097000 : -22'sd2097000;
    load_account_row(103, row);

    // Grid of quantities, rows and accounts
    rows = '{ROW_MAX, ROW_MIN, ROW_MIXED, ROW_ZERO, ROW_NONNEGATIVE, ROW_SMALL, ROW_ONE_NEGATIVE};
    quantities = '{2047, -2048, 1, -1, 0, 1000, -1000};
    foreach (quantities[q])
      foreach (rows[r])
        foreach (grid_accounts[a])
          orders.push_back(make_order(grid_accounts[a], rows[r], 12'(quantities[q])));
    send_orders(orders, 0);
    wait_quiet();
    orders.delete();

    // Again from both ends of the loss range
    load_account_row(100, flat_account(int'(MAX22) - 1, int'(MAX22), TIER_MAX));
    load_account_row(101, flat_account(int'(MIN22) + 1, int'(MIN22), TIER_MIN));
    foreach (rows[r])
      for (int q = 0; q < 2; q++)
        for (int a = 0; a < 2; a++)
          orders.push_back(make_order(a == 0 ? 100 : 101, rows[r], q == 0 ? 12'sh7FF : -12'sh800));
    send_orders(orders, 0);
    wait_quiet();
    orders.delete();

    // A negative quantity that raises one scenario is checked against the limit
    r5_account = 104;
    load_account_row(r5_account, flat_account(0, 10000, 0));
    for (int i = 0; i < 6; i++)
      orders.push_back(make_order(r5_account, ROW_ONE_NEGATIVE, -12'sh800));

    // Releases pass over the limit, any other order does not
    release_account = 106;
    load_account_row(release_account, flat_account(500000, 1000, 0));
    orders.push_back(make_order(release_account, ROW_NONNEGATIVE, -12'sh800));
    orders.push_back(make_order(release_account, ROW_NONNEGATIVE, -12'sd1));
    orders.push_back(make_order(release_account, ROW_NONNEGATIVE, 12'sd1));
    orders.push_back(make_order(release_account, ROW_MIN, 12'sd5));
    orders.push_back(make_order(release_account, ROW_MAX, -12'sd5));
    orders.push_back(make_order(release_account, ROW_ZERO, 12'sh7FF));
    orders.push_back(make_order(release_account, ROW_MIXED, -12'sd3));
    orders.push_back(make_order(release_account, ROW_SMALL, 12'sd0));
    send_orders(orders, 0);
    wait_quiet();
    orders.delete();

    // Limit at the margin accepts, one below rejects
    bound_account = 105;
    load_risk_row(207, realistic_risk_row());
    load_risk_row(208, realistic_risk_row());
    load_account_row(bound_account, realistic_account_row(TIER_MIXED));
    for (int i = 0; i < 12; i++) begin
      order = make_order(bound_account, i % 3 == 0 ? ROW_MIXED : 207 + i % 2, 12'(random_range(1, 400) * (i % 2 == 0 ? 1 : -1)));
      preview = preview_order(order, account_table[bound_account]);
      if (preview.reason == REASON_RELEASE)
        continue;
      cfg_write_word(account_address(bound_account, LANES),
                     {4'd0, 6'(TIER_MIXED), 22'($signed(preview.margin) - (i % 2 == 0 ? 0 : 1))});
      send_one(order);
    end
    cfg_write_word(account_address(bound_account, LANES), {4'd0, 6'(TIER_MIXED), MAX22});
    send_one(make_order(bound_account, ROW_MAX, 12'sh7FF));
    cfg_write_word(account_address(bound_account, LANES), {4'd0, 6'(TIER_MIN), MIN22});
    send_one(make_order(bound_account, ROW_MAX, 12'sd1));
    send_one(make_order(bound_account, ROW_MIN, 12'sh7FF));

    // Saturated vectors as stored
    foreach (grid_accounts[a])
      for (int w = 0; w < ACCOUNT_WORDS; w++)
        cfg_read_check(account_address(grid_accounts[a], w), value);
    for (int w = 0; w < LANES; w++)
      cfg_read_check(account_address(r5_account, w), value);
  endtask

  // Full-rate misses on one bank keep its write-backs busy, so register accesses on that bank must take turns with them.
  task automatic bank_pressure(input int bank, input bit back_pressure);
    int accounts[$];
    account_row_t row;
    logic [31:0] value;
    longint stall_start;

    for (int i = 0; i < 12; i++)
      accounts.push_back(20 + bank + 32 * i);
    foreach (accounts[i]) begin
      row = realistic_account_row(1 + i % 6);
      row.limit = MAX22;
      load_account_row(accounts[i], row);
    end
    account_pool = accounts;
    avoid_recent = 10;
    extreme_percent = 0;
    start_phase();
    stall_start = events_late[4];
    start_generator(700);
    while (generator_budget > 0) begin
      if (chance(50))
        guarded_write(account_address(accounts[random_range(0, 11)], random_range(0, LANES - 1)),
                      {10'd0, 22'(random_range(-50000, 50000))});
      else
        guarded_read(account_address(accounts[random_range(0, 11)], random_range(0, LANES)));
      if (back_pressure && chance(20)) begin
        ready_hold_low = random_range(10, 40);
        strict_latency = 1'b0;
      end
    end
    wait_quiet();
    $display("file: %0d bank-%0d orders at %0.3f cycles per order, %0d check stall cycles, %0d cycles with eight decisions in flight",
             phase_transfers, bank, phase_cycles_per_order(), events_late[4] - stall_start, fifo_full_cycles);
    for (int i = 0; i < 2; i++)
      for (int w = 0; w < ACCOUNT_WORDS; w++)
        cfg_read_check(account_address(accounts[i], w), value);
  endtask

  // TEST FILE
  // More accounts than file entries, so entries are reused and rows come back from the banks.
  task automatic test_file();
    int accounts[$];
    order_t orders[$];
    account_row_t row;
    credit_row_t credit_row;
    logic [31:0] value;

    make_pools(8, 1, 0, 0);
    foreach (instrument_pool[i])
      load_risk_row(instrument_pool[i], realistic_risk_row());
    load_credit_row(0, '0);
    for (int t = 1; t <= 6; t++) begin
      for (int s = 0; s < LANES; s++)
        credit_row[s] = 16'(-t * 3000 - s * 10);
      load_credit_row(t, credit_row);
    end
    accounts = '{10, 11, 74, 75, 138, 139, 202, 203, 266, 267, 330, 331};
    foreach (accounts[i]) begin
      row = realistic_account_row(i % 7);
      row.limit = 22'(60000 + 40000 * i);
      load_account_row(accounts[i], row);
    end

    // Four rounds over twelve accounts
    for (int round = 0; round < 4; round++)
      foreach (accounts[i])
        orders.push_back(make_order(accounts[i], instrument_pool[random_range(0, 7)], 12'(random_range(-90, 90))));
    send_orders(orders, 0);
    wait_quiet();
    orders.delete();
    foreach (accounts[i])
      cfg_read_check(account_address(accounts[i], LANES), value);

    // Same accounts again, in another order
    for (int round = 0; round < 3; round++)
      for (int i = accounts.size() - 1; i >= 0; i--)
        orders.push_back(make_order(accounts[i], instrument_pool[random_range(0, 7)], 12'(random_range(-90, 90))));
    send_orders(orders, 0);
    wait_quiet();
    orders.delete();
    foreach (accounts[i])
      for (int w = 0; w < ACCOUNT_WORDS; w++)
        if (w == LANES || w % 5 == i % 5)
          cfg_read_check(account_address(accounts[i], w), value);

    // One bank at a time, every order a miss and a commit, with register accesses on the same bank
    bank_pressure(0, 1'b1);
    bank_pressure(1, 1'b0);
  endtask

  // TEST COUNTERS
  task automatic read_counters();
    logic [31:0] value;
    for (int k = 0; k < COUNTERS; k++)
      cfg_read_check(ADDRESS_ORDERS + 16'(k), value);
  endtask

  task automatic test_counters();
    logic [31:0] value;
    make_pools(10, 4, 10, 17);
    load_realistic_tables(instrument_pool, tier_pool, account_pool);

    // Zero after reset
    read_counters();
    cfg_read_exact(ADDRESS_CONTROL, 32'd0);

    // A burst with same-account stalls, then exact values
    focus_account = account_pool[0];
    focus_percent = 60;
    extreme_percent = 10;
    start_generator(300);
    wait_quiet();
    read_counters();

    // Reads while counting
    gap_percent = 20;
    gap_max = 4;
    focus_percent = 30;
    start_generator(1500);
    repeat (12)
      cfg_read_check(ADDRESS_ORDERS + 16'(random_range(0, COUNTERS - 1)), value);

    // Clear while counting
    cfg_write_word(ADDRESS_CONTROL, 32'h0000_0001);
    while (generator_budget > 0)
      cfg_read_check(ADDRESS_ORDERS + 16'(random_range(0, COUNTERS - 1)), value);
    wait_quiet();
    read_counters();

    // Bit 0 low does not clear
    cfg_write_word(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    read_counters();
    cfg_read_exact(ADDRESS_CONTROL, 32'd0);

    // Clear when quiet, then exact counts again
    cfg_write_word(ADDRESS_CONTROL, 32'hA5A5_A5A5);
    read_counters();
    focus_percent = 50;
    gap_percent = 0;
    start_generator(250);
    wait_quiet();
    read_counters();
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_account=%d", trace_account))
      trace_account = -1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    repeat (8)
      void'(next_random());
    case (test_name)
      "workload": watchdog_ns = 300000.0;
      "random": watchdog_ns = 300000.0;
      "tables": watchdog_ns = 300000.0;
      "race": watchdog_ns = 300000.0;
      "core_reset": watchdog_ns = 300000.0;
      "cfg_reset": watchdog_ns = 200000.0;
      "extremes": watchdog_ns = 200000.0;
      "file": watchdog_ns = 300000.0;
      "counters": watchdog_ns = 200000.0;
      default: watchdog_ns = 1000.0;
    endcase

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "tables": test_tables();
      "race": test_race();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "extremes": test_extremes();
      "file": test_file();
      "counters": test_counters();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end
endmodule
