// Register file and table windows
module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,
  output logic         irq,

  output logic         otab_req,
  output logic         otab_write,
  output logic [8:0]   otab_addr,
  output logic [31:0]  otab_wdata,
  input  logic         otab_ack,
  input  logic [31:0]  otab_rdata,

  output logic         btab_req,
  output logic         btab_write,
  output logic [7:0]   btab_addr,
  output logic [31:0]  btab_wdata,
  input  logic         btab_ack,
  input  logic [31:0]  btab_rdata,

  output logic         capture_en,
  output logic         capture_block,
  output logic [15:0]  pitch,
  output logic [15:0]  threshold,
  output logic [15:0]  forget,
  output logic [31:0]  p_init,
  input  logic         capture_seek,
  input  logic         capture_busy,
  input  logic [7:0]   capture_index,
  input  logic         tag_error_pulse,
  input  logic         correlator_busy,

  output logic         cmd_rerun,
  output logic         cmd_clear,
  output logic         est_wr_en,
  output logic [3:0]   est_wr_sel,
  output logic [31:0]  est_wr_data,
  input  logic [127:0] terms,
  input  logic [95:0]  p_matrix,
  input  logic [127:0] base,
  input  logic [31:0]  mag_delta,
  input  logic [31:0]  rotation,
  input  logic [15:0]  pitch_est,
  input  logic         update_done,
  input  logic         rerun_active,
  input  logic         est_busy,
  input  logic         est_fault,

  output logic         cmd_send_set,
  output logic         set_wr_en,
  output logic [1:0]   set_wr_sel,
  output logic [31:0]  set_wr_data,
  input  logic [127:0] applied,
  input  logic         set_active,
  input  logic         set_done,
  input  logic         overrun,

  output logic         mbist_start,
  input  logic         mbist_active,
  input  logic         mbist_done,
  input  logic [13:0]  mbist_result
);

  // Register word indices
  localparam logic [7:0] ID_INDEX         = 8'd0;
  localparam logic [7:0] CTRL_INDEX       = 8'd1;
  localparam logic [7:0] STATUS_INDEX     = 8'd2;
  localparam logic [7:0] COMMAND_INDEX    = 8'd3;
  localparam logic [7:0] PITCH_INDEX      = 8'd4;
  localparam logic [7:0] THRESHOLD_INDEX  = 8'd5;
  localparam logic [7:0] FORGET_INDEX     = 8'd6;
  localparam logic [7:0] P_INIT_INDEX     = 8'd7;
  localparam logic [7:0] MAG_DELTA_INDEX  = 8'd16;
  localparam logic [7:0] ROTATION_INDEX   = 8'd17;
  localparam logic [7:0] PITCH_EST_INDEX  = 8'd18;
  localparam logic [7:0] UPDATES_INDEX    = 8'd19;
  localparam logic [7:0] CAPTURE_INDEX    = 8'd20;
  localparam logic [7:0] TAG_ERRORS_INDEX = 8'd21;
  localparam logic [7:0] MBIST_INDEX      = 8'd22;

  localparam logic [31:0] BLOCK_ID = 32'h4250_5431;

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    COMMAND
  } state_t;

  state_t state;

  // Decode the request
  logic       start;
  logic       is_otab;
  logic       is_btab;
  logic       is_reg;
  logic [7:0] index;
  logic       is_term;
  logic       is_applied;
  logic       is_p;
  logic       is_base;

  assign start      = (state == IDLE) & req_valid;
  assign is_otab    = req_addr[9];
  assign is_btab    = (req_addr[9:8] == 2'b01);
  assign is_reg     = (req_addr[9:8] == 2'b00);
  assign index      = req_addr[7:0];
  assign is_term    = (index[7:2] == 6'd2);
  assign is_applied = (index[7:2] == 6'd3);
  assign is_p       = (index == 8'd23) | (index == 8'd24) | (index == 8'd25);
  assign is_base    = (index[7:2] == 6'd7);

  logic reg_write;

  assign reg_write = start & is_reg & req_write;

  // Estimator and applied matrix loads
  logic est_target;

  assign est_target = is_term | is_p | is_base;

  always_comb begin
    est_wr_sel = index[3:0] - 4'd8;
    if (is_p) begin
      est_wr_sel = index[3:0] - 4'd3;
    end else if (is_base) begin
      est_wr_sel = index[3:0] - 4'd5;
    end
  end

  assign est_wr_en   = reg_write & est_target & ~est_busy;
  assign est_wr_data = req_wdata;
  assign set_wr_en   = reg_write & is_applied & ~set_active;
  assign set_wr_sel  = index[1:0];
  assign set_wr_data = req_wdata;

  // Command acceptance
  // Bits act in the order EST_CLEAR, RERUN, SEND_SET, MBIST_START. An
  // MBIST_START is refused beside RERUN or SEND_SET because those leave the
  // estimator or the deflection unit busy when its turn comes. An update that
  // ends in the cycle of the check starts a set, so a SEND_SET behind another
  // bit and an MBIST_START are refused then too. A RERUN behind EST_CLEAR can
  // meet a pair taken in the cycle of the check, and the estimator keeps it.
  logic       pipeline_busy;
  logic [3:0] command_bits;
  logic       command_refused;

  // Capture and correlator flags come from across the block, so they are registered here.
  // With capture stopped both can only rise after a command through this file, and commands
  // arrive several cycles apart, so a flag one cycle old refuses the same commands.
  logic stream_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy <= 1'b1;
    end else begin
      stream_busy <= capture_busy | correlator_busy;
    end
  end

  assign pipeline_busy = stream_busy | est_busy;
  assign command_bits  = {req_wdata[3], req_wdata[1], req_wdata[0], req_wdata[2]};

  assign command_refused =
      (req_wdata[2] & est_busy)
    | (req_wdata[0] & (est_busy | mbist_active))
    | (req_wdata[1] & (set_active | mbist_active | (update_done & (req_wdata[0] | req_wdata[2]))))
    | (req_wdata[3] & (mbist_active | pipeline_busy | capture_en | set_active | update_done | req_wdata[0] | req_wdata[1]));

  // Write refusals
  logic write_refused;

  always_comb begin
    write_refused = 1'b0;
    if (index == CTRL_INDEX) begin
      write_refused = mbist_active & req_wdata[0];
    end
    if (index == COMMAND_INDEX) begin
      write_refused = command_refused;
    end
    if (index == PITCH_INDEX || index == FORGET_INDEX) begin
      write_refused = (req_wdata[15:0] == 16'd0);
    end
    if (est_target) begin
      write_refused = est_busy;
    end
    if (is_applied) begin
      write_refused = set_active;
    end
  end

  logic write_ok;
  logic command_write;

  assign write_ok      = reg_write & ~write_refused;
  assign command_write = write_ok & (index == COMMAND_INDEX);

  // Command sequence
  // The first command goes out in the cycle of its check, the others in the
  // following cycles, one each.
  logic [3:0] pending;
  logic [3:0] issue_from;
  logic [3:0] issue;

  assign issue_from = (state == COMMAND) ? pending : (command_write ? command_bits : 4'd0);
  assign issue      = issue_from & (~issue_from + 4'd1);

  assign cmd_clear    = issue[0];
  assign cmd_rerun    = issue[1];
  assign cmd_send_set = issue[2];
  assign mbist_start  = issue[3];

  // Control and status
  logic [3:0] ctrl;
  logic [3:0] ctrl_next;
  logic [4:0] sticky;
  logic [4:0] sticky_next;
  logic       restore_needed;
  logic       ctrl_write;
  logic       status_write;

  assign ctrl_write   = write_ok & (index == CTRL_INDEX);
  assign status_write = write_ok & (index == STATUS_INDEX);

  assign capture_en    = ctrl[0];
  assign capture_block = restore_needed | mbist_active;

  // Sticky bits {EST_FAULT, MBIST_DONE, OVERRUN, TAG_ERROR, UPDATE_DONE}
  // An event in the cycle of a clearing write wins.
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set   = {est_fault, mbist_done, overrun, tag_error_pulse, update_done};
  assign sticky_clear = status_write ? {req_wdata[5], req_wdata[3:0]} : 5'd0;
  assign sticky_next  = (sticky & ~sticky_clear) | sticky_set;
  assign ctrl_next    = ctrl_write ? req_wdata[3:0] : ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl           <= 4'd0;
      sticky         <= 5'd0;
      restore_needed <= 1'b1;
      irq            <= 1'b0;
    end else begin
      ctrl   <= ctrl_next;
      sticky <= sticky_next;
      if (set_done) begin
        restore_needed <= 1'b0;
      end
      irq <= (sticky_next[0] & ctrl_next[1])
           | ((sticky_next[1] | sticky_next[2] | sticky_next[4]) & ctrl_next[2])
           | (sticky_next[3] & ctrl_next[3]);
    end
  end

  // Configuration, one gated group each
  // Each gate also opens while the reset is low, so that a simulator applies
  // the reset value even when the reset never has a falling edge.
  logic pitch_load;
  logic threshold_load;
  logic forget_load;
  logic p_init_load;
  logic pitch_clk;
  logic threshold_clk;
  logic forget_clk;
  logic p_init_clk;

  assign pitch_load     = write_ok & (index == PITCH_INDEX);
  assign threshold_load = write_ok & (index == THRESHOLD_INDEX);
  assign forget_load    = write_ok & (index == FORGET_INDEX);
  assign p_init_load    = write_ok & (index == P_INIT_INDEX);

  clock_gate u_pitch_gate (
    .clk     (clk),
    .enable  (pitch_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pitch_clk)
  );

  clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (threshold_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  clock_gate u_forget_gate (
    .clk     (clk),
    .enable  (forget_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (forget_clk)
  );

  clock_gate u_p_init_gate (
    .clk     (clk),
    .enable  (p_init_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (p_init_clk)
  );

  always_ff @(posedge pitch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch <= 16'h3E80;
    end else begin
      pitch <= req_wdata[15:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h4000;
    end else begin
      threshold <= req_wdata[15:0];
    end
  end

  always_ff @(posedge forget_clk or negedge rst_n) begin
    if (!rst_n) begin
      forget <= 16'h7EB8;
    end else begin
      forget <= req_wdata[15:0];
    end
  end

  always_ff @(posedge p_init_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_init <= 32'h0100_0000;
    end else begin
      p_init <= req_wdata;
    end
  end

  // Count updates and tag errors
  logic [15:0] update_count;
  logic [15:0] tag_errors;
  logic        tag_count;
  logic        update_clk;
  logic        tag_clk;

  assign tag_count = tag_error_pulse & (tag_errors != 16'hFFFF);

  clock_gate u_update_gate (
    .clk     (clk),
    .enable  (update_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (tag_count | ~rst_n),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= 16'd0;
    end else begin
      update_count <= update_count + 16'd1;
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_errors <= 16'd0;
    end else begin
      tag_errors <= tag_errors + 16'd1;
    end
  end

  // Read mux
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {18'd0, capture_seek, rerun_active, set_active, restore_needed,
                        mbist_active, pipeline_busy, 2'd0, sticky[4], (|mbist_result),
                        sticky[3:0]};

  always_comb begin
    read_word = 32'd0;
    case (index)
      ID_INDEX:         read_word = BLOCK_ID;
      CTRL_INDEX:       read_word = {28'd0, ctrl};
      STATUS_INDEX:     read_word = status_word;
      PITCH_INDEX:      read_word = {16'd0, pitch};
      THRESHOLD_INDEX:  read_word = {16'd0, threshold};
      FORGET_INDEX:     read_word = {16'd0, forget};
      P_INIT_INDEX:     read_word = p_init;
      8'd8:             read_word = terms[31:0];
      8'd9:             read_word = terms[63:32];
      8'd10:            read_word = terms[95:64];
      8'd11:            read_word = terms[127:96];
      8'd12:            read_word = applied[31:0];
      8'd13:            read_word = applied[63:32];
      8'd14:            read_word = applied[95:64];
      8'd15:            read_word = applied[127:96];
      MAG_DELTA_INDEX:  read_word = mag_delta;
      ROTATION_INDEX:   read_word = rotation;
      PITCH_EST_INDEX:  read_word = {16'd0, pitch_est};
      UPDATES_INDEX:    read_word = {16'd0, update_count};
      CAPTURE_INDEX:    read_word = {24'd0, capture_index};
      TAG_ERRORS_INDEX: read_word = {16'd0, tag_errors};
      MBIST_INDEX:      read_word = {18'd0, mbist_result};
      8'd23:            read_word = p_matrix[31:0];
      8'd24:            read_word = p_matrix[63:32];
      8'd25:            read_word = p_matrix[95:64];
      8'd28:            read_word = base[31:0];
      8'd29:            read_word = base[63:32];
      8'd30:            read_word = base[95:64];
      8'd31:            read_word = base[127:96];
      default:          read_word = 32'd0;
    endcase
  end

  // Table windows
  assign otab_write = req_write;
  assign otab_addr  = req_addr[8:0];
  assign otab_wdata = req_wdata;
  assign btab_write = req_write;
  assign btab_addr  = req_addr[7:0];
  assign btab_wdata = req_wdata;

  logic table_ack;

  assign table_ack = (otab_req & otab_ack) | (btab_req & btab_ack);

  // Response sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pending    <= 4'd0;
      otab_req   <= 1'b0;
      btab_req   <= 1'b0;
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (!is_reg && mbist_active) begin
              resp_valid <= 1'b1;
              resp_error <= 1'b1;
            end else if (!is_reg) begin
              otab_req <= is_otab;
              btab_req <= is_btab;
              state    <= TABLE;
            end else if (command_write && (command_bits & ~issue) != 4'd0) begin
              pending <= command_bits & ~issue;
              state   <= COMMAND;
            end else begin
              resp_valid <= 1'b1;
              resp_error <= req_write & write_refused;
            end
          end
        end
        TABLE: begin
          if (table_ack) begin
            otab_req   <= 1'b0;
            btab_req   <= 1'b0;
            resp_valid <= 1'b1;
            resp_error <= 1'b0;
            state      <= IDLE;
          end
        end
        default: begin
          pending <= pending & ~issue;
          if ((pending & ~issue) == 4'd0) begin
            resp_valid <= 1'b1;
            resp_error <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // Response data
  logic read_load;
  logic table_read_load;
  logic rdata_clk;

  assign read_load       = start & is_reg & ~req_write;
  assign table_read_load = table_ack & ~req_write;

  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_load | table_read_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_rdata <= 32'd0;
    end else if (table_read_load) begin
      resp_rdata <= otab_req ? otab_rdata : btab_rdata;
    end else begin
      resp_rdata <= read_word;
    end
  end

  // Acceptance checks
  a_no_table_during_mbist: assert property (@(posedge clk) disable iff (!rst_n)
    !(mbist_active && (otab_req || btab_req)));
  a_no_command_during_mbist: assert property (@(posedge clk) disable iff (!rst_n)
    !(mbist_active && (cmd_rerun || cmd_send_set || mbist_start)));
  a_capture_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(mbist_active && ctrl_write && req_wdata[0]));
  a_restore_blocks: assert property (@(posedge clk) disable iff (!rst_n)
    !restore_needed || capture_block);
  a_estimator_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(cmd_clear && est_busy));
  a_set_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(cmd_send_set && set_active));
  a_mbist_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(mbist_start && (set_active || est_busy || update_done)));

endmodule
