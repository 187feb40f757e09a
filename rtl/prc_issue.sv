// Order check, transfer, in-flight file control and bank port schedule.
module prc_issue
  import prc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // ORDER PORT
  input  logic [63:0]                 ord_data,
  input  logic                        ord_valid,
  output logic                        ord_ready,

  // DATAPATH CONTROL
  output logic [11:0]                 mul_quantity,      // cycle 3
  output logic                        fill_valid,        // cycle 3
  output logic [2:0]                  fill_entry,        // cycle 3
  input  logic [21:0]                 fill_limit,        // cycle 3, from the fill register
  input  logic [5:0]                  fill_tier,         // cycle 3
  output logic [2:0]                  add_entry,         // cycle 4
  output logic                        decide_valid,      // cycle 9
  output logic [21:0]                 decide_limit,      // cycle 9
  output logic [2:0]                  commit_entry,      // cycle 9
  input  logic                        commit_accept,     // cycle 9
  input  logic                        decided,           // cycle 10
  input  logic                        accept,
  input  logic [21:0]                 margin,
  input  logic [2:0]                  reason,
  output logic                        decision_valid,    // cycle 10
  output logic [63:0]                 decision_data,
  input  logic                        handed_out,

  // WRITE-BACK
  output logic [2:0]                  writeback_entry,   // cycle w-1, registered in the lanes
  output logic [21:0]                 writeback_limit,   // cycle w
  output logic [5:0]                  writeback_tier,    // cycle w

  // ACCOUNT BANKS
  output logic [1:0]                  bank_enable,
  output logic [1:0]                  bank_write,
  output logic [1:0][7:0]             bank_address,
  output logic [1:0]                  bank_from_register,

  // RISK ARRAY
  output logic                        risk_enable,
  output logic                        risk_write,
  output logic [7:0]                  risk_address,

  // CREDIT TABLE
  output logic                        credit_enable,
  output logic                        credit_write,
  output logic [5:0]                  credit_address,

  // REGISTER PORT ACCESSES
  input  logic                        hold_active,
  input  logic [8:0]                  hold_account,
  input  logic                        hold_waiting,
  output logic                        account_cleared,
  input  logic                        bank_request,
  input  logic                        bank_request_write,
  input  logic [8:0]                  bank_request_account,
  output logic                        bank_grant,
  input  logic                        risk_request,
  input  logic                        risk_request_write,
  input  logic [7:0]                  risk_request_row,
  output logic                        risk_grant,
  input  logic                        credit_request,
  input  logic                        credit_request_write,
  input  logic [5:0]                  credit_request_row,
  output logic                        credit_grant,

  // COUNTER EVENTS
  output logic                        count_order,
  output logic                        count_accept,
  output logic                        count_reject,
  output logic                        count_cancel,
  output logic                        count_stall
);

  // FILE STATE
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][8:0]            entry_account;
  logic [ENTRIES-1:0][3:0]            entry_age;         // cycles since the last transfer, saturating
  logic [ENTRIES-1:0]                 entry_dirty;
  logic [ENTRIES-1:0][21:0]           entry_limit;
  logic [ENTRIES-1:0][5:0]            entry_tier;

  logic [ENTRIES-1:0]                 entry_busy;
  logic [ENTRIES-1:0]                 entry_free;

  // CHECK
  logic [8:0]                         pin_account;
  logic [ENTRIES-1:0]                 pin_match;
  logic                               pin_hit;
  logic [2:0]                         pin_hit_entry;
  logic                               spacing_ok;
  logic                               space_ok;
  logic [2:0]                         free_entry;
  logic                               hold_ok;
  logic                               credit_ok;
  logic                               check_ok;

  logic                               ready_q;
  logic                               checked_hit;
  logic [2:0]                         checked_entry;
  logic [8:0]                         checked_account;
  logic                               transfer;

  logic [3:0]                         outstanding;
  logic [3:0]                         outstanding_if_handed;
  logic [3:0]                         outstanding_if_kept;
  logic                               stall_candidate;

  // PIPELINE
  logic [10:1]                        stage_valid;
  logic [10:1][2:0]                   stage_entry;
  logic [3:1]                         stage_miss;
  logic [3:1][11:0]                   stage_quantity;
  logic [10:4]                        stage_cancel;
  logic [10:1][31:0]                  stage_tag;
  logic [10:1][2:0]                   stage_flags;
  logic [9:4][21:0]                   stage_limit;
  logic                               commit_q;

  logic [21:0]                        limit_now;
  logic [5:0]                         tier_now;

  // BANK SCHEDULE
  logic [1:0]                         bank_read_next;
  logic [1:0]                         bank_writeback_want;
  logic [1:0]                         bank_register_go;
  logic [1:0]                         bank_candidate;
  logic                               writeback_go;
  logic                               writeback_bank;
  logic [2:0]                         writeback_pick;
  logic                               writeback_active_q;
  logic [2:0]                         writeback_entry_q;
  logic [1:0]                         last_was_writeback;
  logic [ENTRIES-1:0][4:0]            dirty_age;         // cycles since the oldest commit not yet in the bank
  logic [ENTRIES-1:0]                 prefer_want;
  logic [1:0][3:0][ENTRIES-1:0]       pick_valid;
  logic [1:0][3:0][ENTRIES-1:0][4:0]  pick_age;
  logic [1:0][3:0][ENTRIES-1:0][2:0]  pick_entry;
  logic [1:0]                         preferred_valid;   // oldest dirty entry of each bank, chosen a cycle ahead
  logic [1:0][2:0]                    preferred_entry;
  logic [1:0][4:0]                    preferred_age;

  // REGISTER ACCESS TO AN ACCOUNT
  logic [ENTRIES-1:0]                 hold_match;
  logic                               hold_account_busy;
  logic                               hold_account_transfer;

  logic                               risk_register_go;
  logic                               credit_register_go;
  logic                               credit_register_q;
  logic                               credit_register_write_q;
  logic [5:0]                         credit_register_row_q;

  // ENTRY STATUS
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_busy[e] = entry_valid[e] && entry_age[e] <= 4'd10;
      entry_free[e] = !entry_valid[e] || (entry_age[e] >= 4'd11 && !entry_dirty[e]);
    end
  end

  // CHECK ON THE ORDER AT THE PINS
  assign pin_account = ord_data[8:0];

  always_comb begin
    pin_hit_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pin_match[e] = entry_valid[e] && entry_account[e] == pin_account;
      if (pin_match[e]) begin
        pin_hit_entry = 3'(e);
      end
    end
  end

  assign pin_hit = |pin_match;

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_entry = 3'(e);
      end
    end
  end

  // The spacing test of each entry is taken from its own age in parallel with the account compare, and the
  // entry that the priority encoder above picks (the highest matching index) selects it one-hot, so the pins
  // pass through the compare and an AND-OR only.
  always_comb begin
    spacing_ok = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pin_match[e]) begin
        spacing_ok = entry_age[e] >= 4'd5;
      end
    end
  end
  assign space_ok = pin_hit ? spacing_ok : |entry_free;
  assign hold_ok = !(hold_active && hold_account == pin_account);
  assign credit_ok = outstanding < 4'(SLOTS);
  assign check_ok = space_ok && hold_ok && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ord_valid && !ready_q && check_ok;
    end
  end

  // The flop alone would accept a transfer in the cycle in which the synchronized reset first acts.
  assign ord_ready = ready_q && rst_n;
  assign transfer = ready_q;

  always_ff @(posedge clk) begin
    if (!ready_q) begin
      checked_hit <= pin_hit;
      checked_entry <= pin_hit ? pin_hit_entry : free_entry;
      checked_account <= pin_account;
    end
  end

  // DECISION SLOT CREDIT
  // Both next counts are formed from the flops, and handed_out, which follows dec_ready from the pins, only
  // selects between them.
  always_comb begin
    outstanding_if_handed = transfer ? outstanding : outstanding - 4'd1;
    outstanding_if_kept = transfer ? outstanding + 4'd1 : outstanding;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= handed_out ? outstanding_if_handed : outstanding_if_kept;
    end
  end

  // PIPELINE VALID AND CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      commit_q <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[9:1], transfer};
      commit_q <= commit_accept;
    end
  end

  // PIPELINE DATA
  always_ff @(posedge clk) begin
    stage_entry[1] <= checked_entry;
    stage_miss[1] <= !checked_hit;
    stage_quantity[1] <= ord_data[28:17];
    stage_tag[1] <= ord_data[60:29];
    stage_flags[1] <= ord_data[63:61];
    for (int s = 2; s <= 10; s++) begin
      stage_entry[s] <= stage_entry[s-1];
      stage_tag[s] <= stage_tag[s-1];
      stage_flags[s] <= stage_flags[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      stage_miss[s] <= stage_miss[s-1];
      stage_quantity[s] <= stage_quantity[s-1];
    end
    stage_cancel[4] <= stage_quantity[3][11];
    for (int s = 5; s <= 10; s++) begin
      stage_cancel[s] <= stage_cancel[s-1];
    end
    stage_limit[4] <= limit_now;
    for (int s = 5; s <= 9; s++) begin
      stage_limit[s] <= stage_limit[s-1];
    end
  end

  // FILL AND CREDIT LOOKUP (cycle 3)
  assign fill_valid = stage_valid[3] && stage_miss[3];
  assign fill_entry = stage_entry[3];
  assign limit_now = stage_miss[3] ? fill_limit : entry_limit[stage_entry[3]];
  assign tier_now = stage_miss[3] ? fill_tier : entry_tier[stage_entry[3]];
  assign mul_quantity = stage_quantity[3];
  assign add_entry = stage_entry[4];

  // DECIDE AND COMMIT
  assign decide_valid = stage_valid[9];
  assign decide_limit = stage_limit[9];
  assign commit_entry = stage_entry[9];

  assign decision_valid = decided;
  assign decision_data = {3'b000, stage_flags[10], reason, margin, accept, stage_tag[10]};

  // FILE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      entry_age <= '0;
      dirty_age <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_age[e] != 4'd15) begin
          entry_age[e] <= entry_age[e] + 4'd1;
        end
        if (hold_waiting && account_cleared && hold_match[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (writeback_active_q && writeback_entry_q == 3'(e)) begin
          entry_dirty[e] <= 1'b0;
        end
        if (commit_q && stage_entry[10] == 3'(e)) begin
          entry_dirty[e] <= 1'b1;
        end
        if (transfer && checked_entry == 3'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_age[e] <= 4'd1;
        end
        if (writeback_active_q && writeback_entry_q == 3'(e)) begin
          dirty_age[e] <= '0;
        end else if (entry_dirty[e] && dirty_age[e] != 5'd31) begin
          dirty_age[e] <= dirty_age[e] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (transfer && checked_entry == 3'(e)) begin
        entry_account[e] <= checked_account;
      end
      if (fill_valid && fill_entry == 3'(e)) begin
        entry_limit[e] <= fill_limit;
        entry_tier[e] <= fill_tier;
      end
    end
  end

  // REGISTER ACCESS TO AN ACCOUNT
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hold_match[e] = entry_valid[e] && entry_account[e] == hold_account;
    end
  end

  assign hold_account_busy = |(hold_match & (entry_busy | entry_dirty));
  assign hold_account_transfer = transfer && checked_account == hold_account;
  assign account_cleared = hold_waiting && !hold_account_busy && !hold_account_transfer;

  // BANK SCHEDULE
  // Decided one cycle ahead, so that every macro pin is driven from a flop.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read_next[b] = transfer && !checked_hit && checked_account[0] == 1'(b);
    end
  end

  // Oldest unwritten commit first. Each bank's oldest dirty entry is chosen a cycle ahead by a tree of
  // pairwise choices (a tie goes to the lower index), leaving out the entry being picked now and the one
  // being written now, so that only a short choice between the two banks remains in front of the lanes.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      prefer_want[e] = entry_valid[e] && entry_dirty[e]
                       && !(writeback_active_q && writeback_entry_q == 3'(e))
                       && !(writeback_go && writeback_pick == 3'(e));
    end
    pick_valid = '0;
    pick_age = '0;
    pick_entry = '0;
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pick_valid[b][0][e] = prefer_want[e] && entry_account[e][0] == 1'(b);
        pick_age[b][0][e] = dirty_age[e];
        pick_entry[b][0][e] = 3'(e);
      end
      for (int level = 1; level <= 3; level++) begin
        for (int e = 0; e < (ENTRIES >> level); e++) begin
          if (pick_valid[b][level-1][2*e]
              && (!pick_valid[b][level-1][2*e+1] || pick_age[b][level-1][2*e] >= pick_age[b][level-1][2*e+1])) begin
            pick_valid[b][level][e] = 1'b1;
            pick_age[b][level][e] = pick_age[b][level-1][2*e];
            pick_entry[b][level][e] = pick_entry[b][level-1][2*e];
          end else begin
            pick_valid[b][level][e] = pick_valid[b][level-1][2*e+1];
            pick_age[b][level][e] = pick_age[b][level-1][2*e+1];
            pick_entry[b][level][e] = pick_entry[b][level-1][2*e+1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preferred_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        preferred_valid[b] <= pick_valid[b][3][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      preferred_entry[b] <= pick_entry[b][3][0];
      preferred_age[b] <= pick_age[b][3][0];
    end
  end

  assign bank_writeback_want = preferred_valid & ~bank_read_next;

  // Register operations and write-backs take turns on a bank when both wait. A register read also keeps
  // clear of an issue read on the other bank, because both banks share the fill registers.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_register_go[b] = bank_request && bank_request_account[0] == 1'(b) && !bank_read_next[b]
                            && (bank_request_write || !(|bank_read_next))
                            && (!bank_writeback_want[b] || last_was_writeback[b]);
    end
  end

  assign bank_grant = |bank_register_go;
  assign bank_candidate = bank_writeback_want & ~bank_register_go;

  // Read port 2 is a single port, so the older of the two banks' choices goes.
  always_comb begin
    if (bank_candidate[0] && (!bank_candidate[1] || preferred_age[0] >= preferred_age[1])) begin
      writeback_bank = 1'b0;
    end else begin
      writeback_bank = 1'b1;
    end
  end

  assign writeback_go = |bank_candidate;
  assign writeback_pick = preferred_entry[writeback_bank];
  assign writeback_entry = writeback_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active_q <= 1'b0;
      last_was_writeback <= '0;
      bank_enable <= '0;
      bank_write <= '0;
      bank_from_register <= '0;
    end else begin
      writeback_active_q <= writeback_go;
      for (int b = 0; b < 2; b++) begin
        bank_enable[b] <= bank_read_next[b] || bank_register_go[b] || (writeback_go && writeback_bank == 1'(b));
        bank_write[b] <= (bank_register_go[b] && bank_request_write) || (writeback_go && writeback_bank == 1'(b));
        bank_from_register[b] <= bank_register_go[b];
        if (bank_register_go[b]) begin
          last_was_writeback[b] <= 1'b0;
        end else if (writeback_go && writeback_bank == 1'(b)) begin
          last_was_writeback[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    writeback_entry_q <= writeback_pick;
    for (int b = 0; b < 2; b++) begin
      if (bank_read_next[b]) begin
        bank_address[b] <= checked_account[8:1];
      end else if (bank_register_go[b]) begin
        bank_address[b] <= bank_request_account[8:1];
      end else begin
        bank_address[b] <= entry_account[writeback_pick][8:1];
      end
    end
  end

  assign writeback_limit = entry_limit[writeback_entry_q];
  assign writeback_tier = entry_tier[writeback_entry_q];

  // RISK PORT
  // Orders read in the cycle after their transfer, so a register operation goes when no transfer is under way.
  assign risk_register_go = risk_request && !transfer;
  assign risk_grant = risk_register_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      risk_enable <= 1'b0;
      risk_write <= 1'b0;
    end else begin
      risk_enable <= transfer || risk_register_go;
      risk_write <= risk_register_go && risk_request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      risk_address <= ord_data[16:9];
    end else begin
      risk_address <= risk_request_row;
    end
  end

  // CREDIT PORT
  // Orders read at their tier in cycle 3, straight from the fill register or the entry.
  assign credit_register_go = credit_request && !stage_valid[2];
  assign credit_grant = credit_register_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_register_q <= 1'b0;
      credit_register_write_q <= 1'b0;
    end else begin
      credit_register_q <= credit_register_go;
      credit_register_write_q <= credit_register_go && credit_request_write;
    end
  end

  always_ff @(posedge clk) begin
    credit_register_row_q <= credit_request_row;
  end

  assign credit_enable = stage_valid[3] || credit_register_q;
  assign credit_write = !stage_valid[3] && credit_register_write_q;
  assign credit_address = stage_valid[3] ? tier_now : credit_register_row_q;

  // COUNTER EVENTS
  assign count_order = transfer;
  assign count_accept = decided && accept;
  assign count_reject = decided && !accept;
  assign count_cancel = decided && stage_cancel[10];
  // A stall is a cycle in which an order waits at the pins, no transfer is under way and the check fails. The
  // check's result is already registered as ready_q, so the candidate cycle is registered without it, and the
  // event is the candidate with ready_q low one cycle later: for a candidate, ready_q then equals check_ok of the
  // cycle before. The pins so reach one flop through the AND of three terms, and not through the check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_candidate <= 1'b0;
    end else begin
      stall_candidate <= ord_valid && !ready_q && !stage_valid[1];
    end
  end

  assign count_stall = stall_candidate && !ready_q;

endmodule
