// Core side of the register port: request take, table read-modify-write and counters.
module prc_cfg_core
  import prc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // HANDSHAKE FROM THE CFG DOMAIN
  input  logic                        request_async,     // level, from cfg_clk flops
  input  logic                        request_parity,    // held with the request
  input  logic                        request_write,
  input  logic [15:0]                 request_address,
  input  logic [31:0]                 request_wdata,
  output logic                        busy,
  output logic                        done,
  output logic                        done_parity,
  output logic [31:0]                 read_data,         // held while done

  // ISSUE UNIT
  output logic                        hold_active,
  output logic [8:0]                  hold_account,
  output logic                        hold_waiting,
  input  logic                        account_cleared,
  output logic                        bank_request,
  output logic                        bank_request_write,
  output logic [8:0]                  bank_request_account,
  input  logic                        bank_grant,
  output logic                        risk_request,
  output logic                        risk_request_write,
  output logic [7:0]                  risk_request_row,
  input  logic                        risk_grant,
  output logic                        credit_request,
  output logic                        credit_request_write,
  output logic [5:0]                  credit_request_row,
  input  logic                        credit_grant,

  // TABLE ROWS
  input  logic [ROW_BITS-1:0]         fill_row,
  input  logic [RISK_BITS-1:0]        risk_row,
  input  logic [CREDIT_ROW_BITS-1:0]  credit_row,
  output logic [ROW_BITS-1:0]         register_row,

  // COUNTER EVENTS
  input  logic                        count_order,
  input  logic                        count_accept,
  input  logic                        count_reject,
  input  logic                        count_cancel,
  input  logic                        count_stall
);

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    READ,
    READ_WAIT,
    EXTRACT,
    WRITE,
    WRITE_WAIT,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    TABLE_RISK,
    TABLE_CREDIT,
    TABLE_ACCOUNT
  } table_t;

  // Three cfg_clk cycles (30 ns) in core_clk cycles, with margin: 36 x 914 ps = 32.9 ns.
  localparam int GUARD_CYCLES = 36;

  state_t                             state;
  state_t                             state_next;
  logic [5:0]                         guard;             // no take until the cfg side has seen done fall

  logic                               request_sync;
  logic                               parity_sync;
  logic                               take;

  logic                               latched_parity;
  logic                               latched_write;
  logic [15:0]                        latched_address;
  logic [31:0]                        latched_wdata;
  table_t                             latched_table;
  logic [16:0]                        word_select;       // one-hot word of the row, decoded at take

  logic                               is_control;
  logic                               is_risk;
  logic                               is_credit;
  logic                               is_account;
  logic [31:0]                        control_data;
  logic                               counter_clear;

  logic [1:0]                         read_wait;
  logic [ROW_BITS-1:0]                source_row;
  logic [ROW_BITS-1:0]                merged_row;
  logic [31:0]                        word_read;

  logic [4:0][31:0]                   counter;
  logic [4:0]                         counter_event;

  // SYNCHRONIZERS
  prc_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_async),
    .sync_out (request_sync)
  );

  prc_sync #(.RESET_VALUE(1'b0)) u_parity_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_parity),
    .sync_out (parity_sync)
  );

  // ADDRESS DECODE
  assign is_control = request_address[15:12] == 4'h0;
  assign is_risk = request_address[15:11] == 5'b00010;
  assign is_credit = request_address[15:9] == 7'b0010000;
  assign is_account = request_address[15:14] == 2'b01 && request_address[4:0] <= 5'd16;

  assign take = state == IDLE && request_sync && guard == '0;

  // Address and data are stable while the synchronized request is high.
  // The word is decoded once at take, so that the row's word select and merge start from flops.
  always_ff @(posedge clk) begin
    if (take) begin
      for (int w = 0; w < 17; w++) begin
        if (is_risk || is_credit) begin
          word_select[w] <= w < 8 && request_address[2:0] == 3'(w);
        end else begin
          word_select[w] <= request_address[4:0] == 5'(w);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      latched_parity <= request_parity;
      latched_write <= request_write;
      latched_address <= request_address;
      latched_wdata <= request_wdata;
      if (is_risk) begin
        latched_table <= TABLE_RISK;
      end else if (is_credit) begin
        latched_table <= TABLE_CREDIT;
      end else begin
        latched_table <= TABLE_ACCOUNT;
      end
    end
  end

  // STATE MACHINE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          if (is_account) begin
            state_next = HOLD;
          end else if (is_risk || is_credit) begin
            state_next = READ;
          end else begin
            state_next = DONE;
          end
        end
      end
      HOLD: begin
        if (account_cleared) begin
          state_next = READ;
        end
      end
      READ: begin
        if (bank_grant || risk_grant || credit_grant) begin
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (read_wait == 2'd2) begin
          if (latched_write) begin
            state_next = WRITE;
          end else begin
            state_next = EXTRACT;
          end
        end
      end
      EXTRACT: begin
        state_next = DONE;
      end
      WRITE: begin
        if (bank_grant || risk_grant || credit_grant) begin
          state_next = WRITE_WAIT;
        end
      end
      WRITE_WAIT: begin
        state_next = DONE;
      end
      DONE: begin
        // A differing parity is a newer request whose low phase was not seen across a core reset.
        if (!request_sync || parity_sync != latched_parity) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // For up to three cfg_clk cycles after done falls, or after a core reset, the cfg side can still act on
  // a done level of the last request, so a new take could change the parity and read data under it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= 6'(GUARD_CYCLES);
    end else if (state == DONE && state_next == IDLE) begin
      guard <= 6'(GUARD_CYCLES);
    end else if (guard != '0) begin
      guard <= guard - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      read_wait <= '0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      done <= state_next == DONE;
      if (state == READ_WAIT) begin
        read_wait <= read_wait + 2'd1;
      end else begin
        read_wait <= '0;
      end
    end
  end

  // REQUESTS TO THE ISSUE UNIT
  assign hold_active = latched_table == TABLE_ACCOUNT && (state == HOLD || state == READ || state == READ_WAIT
                       || state == WRITE || state == WRITE_WAIT);
  assign hold_account = latched_address[13:5];
  assign hold_waiting = state == HOLD;

  assign bank_request = latched_table == TABLE_ACCOUNT && (state == READ || state == WRITE);
  assign bank_request_write = state == WRITE;
  assign bank_request_account = latched_address[13:5];
  assign risk_request = latched_table == TABLE_RISK && (state == READ || state == WRITE);
  assign risk_request_write = state == WRITE;
  assign risk_request_row = latched_address[10:3];
  assign credit_request = latched_table == TABLE_CREDIT && (state == READ || state == WRITE);
  assign credit_request_write = state == WRITE;
  assign credit_request_row = latched_address[8:3];

  // ROW SOURCE
  always_comb begin
    case (latched_table)
      TABLE_RISK: source_row = {{(ROW_BITS - RISK_BITS){1'b0}}, risk_row};
      TABLE_CREDIT: source_row = {{(ROW_BITS - CREDIT_ROW_BITS){1'b0}}, credit_row};
      default: source_row = fill_row;
    endcase
  end

  // WORD MERGE
  always_comb begin
    merged_row = source_row;
    case (latched_table)
      TABLE_RISK: begin
        for (int w = 0; w < 8; w++) begin
          if (word_select[w]) begin
            merged_row[24*w +: 12] = latched_wdata[11:0];
            merged_row[24*w+12 +: 12] = latched_wdata[27:16];
          end
        end
      end
      TABLE_CREDIT: begin
        for (int w = 0; w < 8; w++) begin
          if (word_select[w]) begin
            merged_row[32*w +: 32] = latched_wdata;
          end
        end
      end
      default: begin
        for (int w = 0; w < 16; w++) begin
          if (word_select[w]) begin
            merged_row[22*w +: 22] = latched_wdata[21:0];
          end
        end
        if (word_select[16]) begin
          merged_row[LIMIT_LSB +: 28] = latched_wdata[27:0];
        end
      end
    endcase
  end

  // WORD SELECT
  // From the holding register, a cycle after the row arrived, because the tables' output registers lie far apart.
  always_comb begin
    word_read = '0;
    case (latched_table)
      TABLE_RISK: begin
        for (int w = 0; w < 8; w++) begin
          if (word_select[w]) begin
            word_read = {4'b0, register_row[24*w+12 +: 12], 4'b0, register_row[24*w +: 12]};
          end
        end
      end
      TABLE_CREDIT: begin
        for (int w = 0; w < 8; w++) begin
          if (word_select[w]) begin
            word_read = register_row[32*w +: 32];
          end
        end
      end
      default: begin
        for (int w = 0; w < 16; w++) begin
          if (word_select[w]) begin
            word_read = {10'b0, register_row[22*w +: 22]};
          end
        end
        if (word_select[16]) begin
          word_read = {4'b0, register_row[LIMIT_LSB +: 28]};
        end
      end
    endcase
  end

  // HOLDING REGISTER
  // Owned by the register port alone, so order reads between the read and the write cannot disturb it.
  always_ff @(posedge clk) begin
    if (state == READ_WAIT && read_wait == 2'd2) begin
      register_row <= latched_write ? merged_row : source_row;
    end
  end

  // CONTROL WORDS
  always_comb begin
    case (request_address[11:0])
      12'h000: control_data = 32'h5052_4301;
      12'h001: control_data = {8'd0, 8'(SLOTS), 8'(ENTRIES), 8'(LANES)};
      12'h002: control_data = counter[0];
      12'h003: control_data = counter[1];
      12'h004: control_data = counter[2];
      12'h005: control_data = counter[3];
      12'h006: control_data = counter[4];
      default: control_data = '0;
    endcase
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (take) begin
      done_parity <= request_parity;
      read_data <= (is_control && !request_write) ? control_data : '0;
    end else if (state == EXTRACT) begin
      read_data <= word_read;
    end
  end

  // COUNTERS
  assign counter_event = {count_stall, count_cancel, count_reject, count_accept, count_order};
  assign counter_clear = take && is_control && request_write && request_address[11:0] == 12'h007 && request_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        if (counter_event[c]) begin
          counter[c] <= counter[c] + 32'd1;
        end
      end
    end
  end

endmodule
