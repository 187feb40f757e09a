package prc_model;

  // SIZES
  localparam int LANES = 16;
  localparam int RISK_ROWS = 256;
  localparam int CREDIT_ROWS = 64;
  localparam int ACCOUNTS = 512;
  localparam int FILE_ENTRIES = 8;
  localparam int DECISION_SLOTS = 8;
  localparam int ACCOUNT_WORDS = 17;              // 16 losses, then limit and tier

  localparam logic signed [21:0] MAX22 = 22'sh1FFFFF;
  localparam logic signed [21:0] MIN22 = -22'sh200000;

  localparam logic [31:0] ID_WORD = 32'h5052_4301;
  localparam logic [31:0] CONFIGURATION_WORD = {8'd0, 8'(DECISION_SLOTS), 8'(FILE_ENTRIES), 8'(LANES)};

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIGURATION = 16'h0001;
  localparam logic [15:0] ADDRESS_ORDERS = 16'h0002;
  localparam logic [15:0] ADDRESS_ACCEPTS = 16'h0003;
  localparam logic [15:0] ADDRESS_REJECTS = 16'h0004;
  localparam logic [15:0] ADDRESS_CANCELS = 16'h0005;
  localparam logic [15:0] ADDRESS_STALLS = 16'h0006;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0007;
  localparam logic [15:0] RISK_BASE = 16'h1000;
  localparam logic [15:0] CREDIT_BASE = 16'h2000;
  localparam logic [15:0] ACCOUNT_BASE = 16'h4000;

  localparam int COUNTERS = 5;                    // orders, accepts, rejects, cancels, stall cycles

  // REASONS
  localparam logic [2:0] REASON_WITHIN_LIMIT = 3'd0;
  localparam logic [2:0] REASON_RELEASE = 3'd1;
  localparam logic [2:0] REASON_OVER_LIMIT = 3'd2;

  // WORDS AND ROWS
  typedef struct packed {
    logic [2:0] flags;
    logic [31:0] tag;
    logic signed [11:0] quantity;
    logic [7:0] instrument;
    logic [8:0] account;
  } order_t;

  typedef struct packed {
    logic [2:0] zero;
    logic [2:0] flags;
    logic [2:0] reason;
    logic signed [21:0] margin;
    logic accept;
    logic [31:0] tag;
  } decision_t;

  typedef logic [LANES-1:0][11:0] risk_row_t;
  typedef logic [LANES-1:0][15:0] credit_row_t;

  typedef struct packed {
    logic [3:0] zero;
    logic [5:0] tier;
    logic signed [21:0] limit;
    logic [LANES-1:0][21:0] loss;
  } account_row_t;

  // TABLES
  risk_row_t risk_table [RISK_ROWS];
  credit_row_t credit_table [CREDIT_ROWS];
  account_row_t account_table [ACCOUNTS];

  // Rows start unknown, because the macros power up with any content. A word is known once written.
  logic [7:0] risk_known [RISK_ROWS];
  logic [7:0] credit_known [CREDIT_ROWS];
  logic [ACCOUNT_WORDS-1:0] account_known [ACCOUNTS];

  function automatic void forget_tables();
    for (int i = 0; i < RISK_ROWS; i++) begin
      risk_table[i] = '0;
      risk_known[i] = '0;
    end
    for (int t = 0; t < CREDIT_ROWS; t++) begin
      credit_table[t] = '0;
      credit_known[t] = '0;
    end
    for (int a = 0; a < ACCOUNTS; a++) begin
      account_table[a] = '0;
      account_known[a] = '0;
    end
  endfunction

  // ARITHMETIC
  function automatic logic signed [21:0] sat22(longint value);
    if (value > longint'(MAX22))
      return MAX22;
    if (value < longint'(MIN22))
      return MIN22;
    return 22'(value);
  endfunction

  // One order against one account row. Returns the decision and the row as it stands after the order.
  function automatic decision_t decide(order_t order, risk_row_t risk_row, credit_row_t credit_row,
                                       account_row_t row, output account_row_t next_row);
    decision_t decision;
    logic signed [21:0] fill;
    logic signed [21:0] updated;
    logic signed [21:0] worst;
    logic signed [21:0] margin;
    logic raises;
    account_row_t moved;

    moved = row;
    raises = 1'b0;
    margin = MIN22;
    for (int s = 0; s < LANES; s++) begin
      fill = sat22(longint'($signed(order.quantity)) * longint'($signed(risk_row[s])));
      updated = sat22(longint'($signed(row.loss[s])) + longint'(fill));
      worst = sat22(longint'(updated) + longint'($signed(credit_row[s])));
      if (fill > 0)
        raises = 1'b1;
      if (s == 0 || worst > margin)
        margin = worst;
      moved.loss[s] = updated;
    end

    decision = '0;
    decision.tag = order.tag;
    decision.flags = order.flags;
    decision.margin = margin;
    if (!raises) begin
      decision.accept = 1'b1;
      decision.reason = REASON_RELEASE;
    end
    else if (margin <= row.limit) begin
      decision.accept = 1'b1;
      decision.reason = REASON_WITHIN_LIMIT;
    end
    else begin
      decision.accept = 1'b0;
      decision.reason = REASON_OVER_LIMIT;
    end

    next_row = decision.accept ? moved : row;
    return decision;
  endfunction

  function automatic bit order_known(order_t order);
    account_row_t row;
    row = account_table[order.account];
    return risk_known[order.instrument] == '1 && account_known[order.account] == '1
           && credit_known[row.tier] == '1;
  endfunction

  // Decision on the current tables. Accept commits the new vector.
  function automatic decision_t apply_order(order_t order);
    account_row_t next_row;
    decision_t decision;
    account_row_t row;
    row = account_table[order.account];
    decision = decide(order, risk_table[order.instrument], credit_table[row.tier], row, next_row);
    account_table[order.account] = next_row;
    return decision;
  endfunction

  // Decision without commit
  function automatic decision_t preview_order(order_t order, account_row_t row);
    account_row_t next_row;
    return decide(order, risk_table[order.instrument], credit_table[row.tier], row, next_row);
  endfunction

  // ACCOUNT ROW WORDS
  function automatic logic [31:0] account_word(account_row_t row, int word);
    if (word < LANES)
      return {10'd0, row.loss[word]};
    if (word == LANES)
      return {4'd0, row.tier, row.limit};
    return '0;
  endfunction

  function automatic account_row_t merge_account_word(account_row_t row, int word, logic [31:0] data);
    account_row_t merged;
    merged = row;
    if (word < LANES)
      merged.loss[word] = data[21:0];
    else if (word == LANES) begin
      merged.limit = data[21:0];
      merged.tier = data[27:22];
    end
    return merged;
  endfunction

  // ADDRESS DECODE
  function automatic bit is_risk(logic [15:0] address);
    return address >= RISK_BASE && address < RISK_BASE + 16'(8 * RISK_ROWS);
  endfunction

  function automatic bit is_credit(logic [15:0] address);
    return address >= CREDIT_BASE && address < CREDIT_BASE + 16'(8 * CREDIT_ROWS);
  endfunction

  function automatic bit is_account(logic [15:0] address);
    return address[15:14] == 2'b01;
  endfunction

  function automatic bit is_counter(logic [15:0] address);
    return address >= ADDRESS_ORDERS && address <= ADDRESS_STALLS;
  endfunction

  function automatic int counter_index(logic [15:0] address);
    return int'(address - ADDRESS_ORDERS);
  endfunction

  function automatic bit is_table(logic [15:0] address);
    return is_risk(address) || is_credit(address) || is_account(address);
  endfunction

  function automatic bit word_known(logic [15:0] address);
    if (is_risk(address))
      return risk_known[address[10:3]][address[2:0]];
    if (is_credit(address))
      return credit_known[address[8:3]][address[2:0]];
    if (is_account(address) && address[4:0] < ACCOUNT_WORDS)
      return account_known[address[13:5]][address[4:0]];
    return 1'b1;
  endfunction

  // REGISTER READ, every address but the counters
  function automatic logic [31:0] register_read(logic [15:0] address);
    logic [31:0] data;
    data = '0;
    if (address == ADDRESS_ID)
      data = ID_WORD;
    else if (address == ADDRESS_CONFIGURATION)
      data = CONFIGURATION_WORD;
    else if (is_risk(address)) begin
      data[11:0] = risk_table[address[10:3]][2 * address[2:0]];
      data[27:16] = risk_table[address[10:3]][2 * address[2:0] + 1];
    end
    else if (is_credit(address)) begin
      data[15:0] = credit_table[address[8:3]][2 * address[2:0]];
      data[31:16] = credit_table[address[8:3]][2 * address[2:0] + 1];
    end
    else if (is_account(address))
      data = account_word(account_table[address[13:5]], int'(address[4:0]));
    return data;
  endfunction

  // REGISTER WRITE, tables only; the bench applies the counter clear
  function automatic void register_write(logic [15:0] address, logic [31:0] data);
    int row;
    int word;
    if (is_risk(address)) begin
      row = int'(address[10:3]);
      word = int'(address[2:0]);
      risk_table[row][2 * word] = data[11:0];
      risk_table[row][2 * word + 1] = data[27:16];
      risk_known[row][word] = 1'b1;
    end
    else if (is_credit(address)) begin
      row = int'(address[8:3]);
      word = int'(address[2:0]);
      credit_table[row][2 * word] = data[15:0];
      credit_table[row][2 * word + 1] = data[31:16];
      credit_known[row][word] = 1'b1;
    end
    else if (is_account(address)) begin
      row = int'(address[13:5]);
      word = int'(address[4:0]);
      if (word < ACCOUNT_WORDS) begin
        account_table[row] = merge_account_word(account_table[row], word, data);
        account_known[row][word] = 1'b1;
      end
    end
  endfunction

  // ADDRESSES
  function automatic logic [15:0] risk_address(int row, int word);
    return RISK_BASE + 16'(8 * row + word);
  endfunction

  function automatic logic [15:0] credit_address(int row, int word);
    return CREDIT_BASE + 16'(8 * row + word);
  endfunction

  function automatic logic [15:0] account_address(int account, int word);
    return ACCOUNT_BASE + 16'(32 * account + word);
  endfunction

  // Words that load a whole row
  function automatic logic [31:0] risk_row_word(risk_row_t row, int word);
    return {4'd0, row[2 * word + 1], 4'd0, row[2 * word]};
  endfunction

  function automatic logic [31:0] credit_row_word(credit_row_t row, int word);
    return {row[2 * word + 1], row[2 * word]};
  endfunction

endpackage
