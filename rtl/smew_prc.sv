// Portfolio-margin pre-trade risk checker for one order-entry port.
module smew_prc
  import prc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        cfg_clk,
  input  logic                        core_rst_n,
  input  logic                        cfg_rst_n,

  // ORDER PORT
  input  logic [63:0]                 ord_data,
  input  logic                        ord_valid,
  output logic                        ord_ready,

  // DECISION PORT
  output logic [63:0]                 dec_data,
  output logic                        dec_valid,
  input  logic                        dec_ready,

  // REGISTER PORT
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  // SCAN
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out
);

  logic                               rst_n;
  logic                               cfg_reset_n;

  // DATAPATH CONTROL
  logic [11:0]                        mul_quantity;
  logic                               fill_valid;
  logic [2:0]                         fill_entry;
  logic [2:0]                         add_entry;
  logic                               decide_valid;
  logic [21:0]                        decide_limit;
  logic [2:0]                         commit_entry;
  logic                               commit_accept;
  logic                               decided;
  logic                               accept;
  logic [21:0]                        margin;
  logic [2:0]                         reason;
  logic                               decision_valid;
  logic [63:0]                        decision_data;
  logic                               handed_out;

  // TABLES
  logic [1:0]                         bank_enable;
  logic [1:0]                         bank_write;
  logic [1:0][7:0]                    bank_address;
  logic [1:0]                         bank_from_register;
  logic [ROW_BITS-1:0]                bank0_data;
  logic [ROW_BITS-1:0]                bank1_data;
  logic [ROW_BITS-1:0]                fill_row;
  logic                               risk_enable;
  logic                               risk_write;
  logic [7:0]                         risk_address;
  logic [RISK_BITS-1:0]               risk_row;
  logic                               credit_enable;
  logic                               credit_write;
  logic [5:0]                         credit_address;
  logic [CREDIT_ROW_BITS-1:0]         credit_row;

  // WRITE-BACK
  logic [2:0]                         writeback_entry;
  logic [21:0]                        writeback_limit;
  logic [5:0]                         writeback_tier;
  logic [LANES-1:0][21:0]             writeback_vector;
  logic [ROW_BITS-1:0]                writeback_row;

  // LANES AND REDUCTION
  logic [LANES-1:0]                   positive;
  logic [LANES-1:0][21:0]             total;
  logic [3:0][21:0]                   quad_maximum;

  // REGISTER PORT
  logic                               request;
  logic                               request_parity;
  logic                               request_write;
  logic [15:0]                        request_address;
  logic [31:0]                        request_wdata;
  logic                               core_busy;
  logic                               core_done;
  logic                               done_parity;
  logic [31:0]                        read_data;
  logic                               hold_active;
  logic [8:0]                         hold_account;
  logic                               hold_waiting;
  logic                               account_cleared;
  logic                               bank_request;
  logic                               bank_request_write;
  logic [8:0]                         bank_request_account;
  logic                               bank_grant;
  logic                               risk_request;
  logic                               risk_request_write;
  logic [7:0]                         risk_request_row;
  logic                               risk_grant;
  logic                               credit_request;
  logic                               credit_request_write;
  logic [5:0]                         credit_request_row;
  logic                               credit_grant;
  logic [ROW_BITS-1:0]                register_row;
  logic                               count_order;
  logic                               count_accept;
  logic                               count_reject;
  logic                               count_cancel;
  logic                               count_stall;

  // Driven by the chains once scan is stitched in layout.
  assign scan_out = '0;

  // RESETS
  prc_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (rst_n)
  );

  prc_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (cfg_reset_n)
  );

  // ISSUE AND FILE CONTROL
  prc_issue u_issue (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .ord_data             (ord_data),
    .ord_valid            (ord_valid),
    .ord_ready            (ord_ready),
    .mul_quantity         (mul_quantity),
    .fill_valid           (fill_valid),
    .fill_entry           (fill_entry),
    .fill_limit           (fill_row[LIMIT_LSB +: 22]),
    .fill_tier            (fill_row[TIER_LSB +: 6]),
    .add_entry            (add_entry),
    .decide_valid         (decide_valid),
    .decide_limit         (decide_limit),
    .commit_entry         (commit_entry),
    .commit_accept        (commit_accept),
    .decided              (decided),
    .accept               (accept),
    .margin               (margin),
    .reason               (reason),
    .decision_valid       (decision_valid),
    .decision_data        (decision_data),
    .handed_out           (handed_out),
    .writeback_entry      (writeback_entry),
    .writeback_limit      (writeback_limit),
    .writeback_tier       (writeback_tier),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_from_register   (bank_from_register),
    .risk_enable          (risk_enable),
    .risk_write           (risk_write),
    .risk_address         (risk_address),
    .credit_enable        (credit_enable),
    .credit_write         (credit_write),
    .credit_address       (credit_address),
    .hold_active          (hold_active),
    .hold_account         (hold_account),
    .hold_waiting         (hold_waiting),
    .account_cleared      (account_cleared),
    .bank_request         (bank_request),
    .bank_request_write   (bank_request_write),
    .bank_request_account (bank_request_account),
    .bank_grant           (bank_grant),
    .risk_request         (risk_request),
    .risk_request_write   (risk_request_write),
    .risk_request_row     (risk_request_row),
    .risk_grant           (risk_grant),
    .credit_request       (credit_request),
    .credit_request_write (credit_request_write),
    .credit_request_row   (credit_request_row),
    .credit_grant         (credit_grant),
    .count_order          (count_order),
    .count_accept         (count_accept),
    .count_reject         (count_reject),
    .count_cancel         (count_cancel),
    .count_stall          (count_stall)
  );

  // ACCOUNT BANKS
  assign writeback_row = {4'b0, writeback_tier, writeback_limit, writeback_vector};

  prc_bank u_bank0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .enable        (bank_enable[0]),
    .write         (bank_write[0]),
    .address       (bank_address[0]),
    .from_register (bank_from_register[0]),
    .writeback_row (writeback_row),
    .register_row  (register_row),
    .read_data     (bank0_data)
  );

  prc_bank u_bank1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .enable        (bank_enable[1]),
    .write         (bank_write[1]),
    .address       (bank_address[1]),
    .from_register (bank_from_register[1]),
    .writeback_row (writeback_row),
    .register_row  (register_row),
    .read_data     (bank1_data)
  );

  // FILL REGISTERS, ONE PER BANK PART CHANNEL
  prc_fill_register u_fill0 (
    .clk         (core_clk),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank0_data  (bank0_data[127:0]),
    .bank1_data  (bank1_data[127:0]),
    .fill_part   (fill_row[127:0])
  );

  prc_fill_register u_fill1 (
    .clk         (core_clk),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank0_data  (bank0_data[255:128]),
    .bank1_data  (bank1_data[255:128]),
    .fill_part   (fill_row[255:128])
  );

  prc_fill_register u_fill2 (
    .clk         (core_clk),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank0_data  (bank0_data[383:256]),
    .bank1_data  (bank1_data[383:256]),
    .fill_part   (fill_row[383:256])
  );

  // RISK ARRAY AND CREDIT TABLE
  prc_risk_array u_risk (
    .clk        (core_clk),
    .enable     (risk_enable),
    .write      (risk_write),
    .address    (risk_address),
    .write_data (register_row[RISK_BITS-1:0]),
    .risk_row   (risk_row)
  );

  prc_credit_table u_credit (
    .clk        (core_clk),
    .enable     (credit_enable),
    .write      (credit_write),
    .address    (credit_address),
    .write_data (register_row[CREDIT_ROW_BITS-1:0]),
    .credit_row (credit_row)
  );

  // SCENARIO LANES
  for (genvar s = 0; s < LANES; s++) begin : lane
    prc_lane #(.LANE(s)) u_lane (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .quantity         (mul_quantity),
      .loss             (risk_row[12*s +: 12]),
      .fill_valid       (fill_valid),
      .fill_entry       (fill_entry),
      .fill_vector      (fill_row[22*s +: 22]),
      .add_entry        (add_entry),
      .credit           (credit_row[16*s +: 16]),
      .positive         (positive[s]),
      .total            (total[s]),
      .commit_accept    (commit_accept),
      .commit_entry     (commit_entry),
      .writeback_entry  (writeback_entry),
      .writeback_vector (writeback_vector[s])
    );
  end

  // REDUCTION AND DECISION
  for (genvar q = 0; q < 4; q++) begin : quad
    prc_max4 u_max (
      .clk     (core_clk),
      .total   (total[4*q +: 4]),
      .maximum (quad_maximum[q])
    );
  end

  prc_reduce #(.LANES(LANES)) u_reduce (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .quad_maximum  (quad_maximum),
    .positive      (positive),
    .valid         (decide_valid),
    .limit         (decide_limit),
    .commit_accept (commit_accept),
    .decided       (decided),
    .accept        (accept),
    .margin        (margin),
    .reason        (reason)
  );

  prc_decision_out u_decision (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_valid   (decision_valid),
    .in_data    (decision_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .handed_out (handed_out)
  );

  // REGISTER PORT
  prc_cfg_port u_cfg_port (
    .clk             (cfg_clk),
    .rst_n           (cfg_reset_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .request_parity  (request_parity),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .busy_async      (core_busy),
    .done_async      (core_done),
    .done_parity     (done_parity),
    .read_data       (read_data)
  );

  prc_cfg_core u_cfg_core (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .request_async        (request),
    .request_parity       (request_parity),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .busy                 (core_busy),
    .done                 (core_done),
    .done_parity          (done_parity),
    .read_data            (read_data),
    .hold_active          (hold_active),
    .hold_account         (hold_account),
    .hold_waiting         (hold_waiting),
    .account_cleared      (account_cleared),
    .bank_request         (bank_request),
    .bank_request_write   (bank_request_write),
    .bank_request_account (bank_request_account),
    .bank_grant           (bank_grant),
    .risk_request         (risk_request),
    .risk_request_write   (risk_request_write),
    .risk_request_row     (risk_request_row),
    .risk_grant           (risk_grant),
    .credit_request       (credit_request),
    .credit_request_write (credit_request_write),
    .credit_request_row   (credit_request_row),
    .credit_grant         (credit_grant),
    .fill_row             (fill_row),
    .risk_row             (risk_row),
    .credit_row           (credit_row),
    .register_row         (register_row),
    .count_order          (count_order),
    .count_accept         (count_accept),
    .count_reject         (count_reject),
    .count_cancel         (count_cancel),
    .count_stall          (count_stall)
  );

endmodule
