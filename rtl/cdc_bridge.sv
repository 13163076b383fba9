// AHB bridge between the fabric and core clocks
module cdc_bridge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_n_raw,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_rst_n_raw,

  input  logic        fab_req_valid,
  input  logic        fab_req_write,
  input  logic [9:0]  fab_req_addr,
  input  logic [31:0] fab_req_wdata,
  output logic        fab_resp_valid,
  output logic        fab_resp_error,
  output logic [31:0] fab_resp_rdata,

  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [9:0]  core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_resp_valid,
  input  logic        core_resp_error,
  input  logic [31:0] core_resp_rdata,

  input  logic        core_irq,
  output logic        fab_irq
);

  // Handshake levels and the held response
  logic        fab_req;
  logic        core_ack;
  logic        core_resp_error_held;
  logic [31:0] core_resp_rdata_held;

  // Synchronize acknowledge, core reset and interrupt
  logic ack_seen;
  logic core_alive;

  // An acknowledge is taken as high until seen low after a fabric reset, so
  // a handshake left over from before the reset is never mistaken for a new
  // one. The core is taken as alive, so a transfer just after a fabric reset
  // goes ahead.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_rst_n_raw),
    .q     (core_alive)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_irq),
    .q     (fab_irq)
  );

  typedef enum logic [2:0] {
    F_IDLE,
    F_START,
    F_REQ,
    F_HOLD1,
    F_HOLD2,
    F_RESP
  } fab_state_t;

  fab_state_t  fab_state;
  logic        fab_error;
  logic [31:0] fab_rdata;

  // Fabric handshake
  // A response captured at edge E is released only when the core is still
  // seen alive two synchronizer edges later. A core reset that cleared the
  // response bundle around E is then certain to be seen, and the transfer
  // ends with ERROR instead of returning a partly cleared bundle.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_state <= F_IDLE;
      fab_req   <= 1'b0;
      fab_error <= 1'b0;
    end else begin
      case (fab_state)
        F_IDLE: begin
          // Refuse only from F_START, a cycle later, so that a transfer
          // right after a core reset ends finds the core seen alive.
          if (fab_req_valid) begin
            if (core_alive && !ack_seen) begin
              fab_req   <= 1'b1;
              fab_state <= F_REQ;
            end else begin
              fab_state <= F_START;
            end
          end
        end
        F_START: begin
          if (!core_alive) begin
            fab_error <= 1'b1;
            fab_state <= F_RESP;
          end else if (!ack_seen) begin
            fab_req   <= 1'b1;
            fab_state <= F_REQ;
          end
        end
        F_REQ: begin
          if (!core_alive) begin
            fab_req   <= 1'b0;
            fab_error <= 1'b1;
            fab_state <= F_RESP;
          end else if (ack_seen) begin
            fab_req   <= 1'b0;
            fab_error <= core_resp_error_held;
            fab_state <= F_HOLD1;
          end
        end
        F_HOLD1: begin
          fab_state <= F_HOLD2;
        end
        F_HOLD2: begin
          fab_state <= F_RESP;
        end
        default: begin
          fab_state <= F_IDLE;
        end
      endcase
    end
  end

  // Capture the response bundle
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_rdata <= 32'd0;
    end else if (fab_state == F_REQ && core_alive && ack_seen) begin
      fab_rdata <= core_resp_rdata_held;
    end
  end

  assign fab_resp_valid = (fab_state == F_RESP);
  assign fab_resp_error = fab_error | ~core_alive;
  assign fab_resp_rdata = fab_rdata;

  // Synchronize request and fabric reset
  logic req_seen;
  logic fab_alive;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fab_req),
    .q     (req_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_fab_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fab_rst_n_raw),
    .q     (fab_alive)
  );

  typedef enum logic [2:0] {
    C_IDLE,
    C_HOLD1,
    C_HOLD2,
    C_ISSUE,
    C_BUSY,
    C_DROPPED,
    C_END
  } core_state_t;

  core_state_t core_state;
  logic        req_live;

  assign req_live = req_seen & fab_alive;

  // Core handshake
  // A write is acted on only when the request is still seen two edges after
  // its capture, so a fabric reset that cleared the bundle around the
  // capture drops it. A read has no side effect and goes at once, because a
  // fabric reset only clears bits and so never turns a read into a write.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= C_IDLE;
      core_ack   <= 1'b0;
    end else begin
      case (core_state)
        C_IDLE: begin
          if (req_live) begin
            core_state <= C_HOLD1;
          end
        end
        C_HOLD1: begin
          if (core_req_write) begin
            core_state <= C_HOLD2;
          end else if (req_live) begin
            core_state <= C_BUSY;
          end else begin
            core_state <= C_END;
          end
        end
        C_HOLD2: begin
          core_state <= C_ISSUE;
        end
        C_ISSUE: begin
          if (req_live) begin
            core_state <= C_BUSY;
          end else begin
            core_state <= C_END;
          end
        end
        C_BUSY: begin
          if (core_resp_valid) begin
            core_ack   <= req_live;
            core_state <= C_END;
          end else if (!req_seen) begin
            core_state <= C_DROPPED;
          end
        end
        C_DROPPED: begin
          if (core_resp_valid) begin
            core_state <= C_IDLE;
          end
        end
        default: begin
          if (!req_live) begin
            core_ack <= 1'b0;
          end
          if (!req_seen) begin
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request bundle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req_write <= 1'b0;
      core_req_addr  <= 10'd0;
      core_req_wdata <= 32'd0;
    end else if (core_state == C_IDLE && req_live) begin
      core_req_write <= fab_req_write;
      core_req_addr  <= fab_req_addr;
      core_req_wdata <= fab_req_wdata;
    end
  end

  // Issue a read at once, a write after its check
  assign core_req_valid = req_live & ((core_state == C_ISSUE) | ((core_state == C_HOLD1) & ~core_req_write));

  // Hold the response under the acknowledge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_resp_error_held <= 1'b0;
      core_resp_rdata_held <= 32'd0;
    end else if (core_state == C_BUSY && core_resp_valid) begin
      core_resp_error_held <= core_resp_error;
      core_resp_rdata_held <= core_resp_rdata;
    end
  end

  // Handshake checks
  a_request_held: assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
    fab_req == (fab_state == F_REQ));
  a_request_captured: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !core_req_valid || (core_state == C_ISSUE) || (core_state == C_HOLD1));
  a_acknowledge_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !core_ack || (core_state == C_END));

endmodule
