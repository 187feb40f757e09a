// Register port on cfg_clk: request holding and the four-phase handshake toward the core.
module prc_cfg_port (
  input  logic                        clk,
  input  logic                        rst_n,

  // REGISTER PORT
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  // HANDSHAKE TOWARD THE CORE
  output logic                        request,
  output logic                        request_parity,
  output logic                        request_write,
  output logic [15:0]                 request_address,
  output logic [31:0]                 request_wdata,
  input  logic                        busy_async,
  input  logic                        done_async,
  input  logic                        done_parity,       // held while done
  input  logic [31:0]                 read_data          // held while done
);

  typedef enum logic [1:0] {
    WAIT,
    IDLE,
    REQUEST
  } state_t;

  state_t                             state;
  logic                               busy_sync;
  logic                               done_sync;
  logic                               finished;
  logic                               ack_q;
  logic                               ack_q_d;

  // SYNCHRONIZERS
  // Busy resets to busy, so that after a cfg reset no request starts before the core has let the last one go.
  prc_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (busy_async),
    .sync_out (busy_sync)
  );

  prc_sync #(.RESET_VALUE(1'b0)) u_done_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (done_async),
    .sync_out (done_sync)
  );

  assign finished = state == REQUEST && done_sync && done_parity == request_parity;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      request <= 1'b0;
      request_parity <= 1'b0;
      ack_q <= 1'b0;
      ack_q_d <= 1'b0;
    end else begin
      ack_q <= finished;
      ack_q_d <= ack_q;
      case (state)
        // A core reset can drop busy before the core has seen the request fall, so the wait also lasts through
        // the ack cycle and the cycle after it: the next request edge ends cycle A + 3 at the earliest.
        WAIT: begin
          if (!busy_sync && !ack_q && !ack_q_d) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (cfg_req) begin
            state <= REQUEST;
            request <= 1'b1;
            request_parity <= !request_parity;
          end
        end
        REQUEST: begin
          if (finished) begin
            state <= WAIT;
            request <= 1'b0;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // REQUEST HOLDING
  always_ff @(posedge clk) begin
    if (state == IDLE && cfg_req) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (finished) begin
      cfg_rdata <= read_data;
    end
  end

  // The flop alone would acknowledge in the cycle in which the synchronized reset first acts.
  assign cfg_ack = ack_q && rst_n;

endmodule
