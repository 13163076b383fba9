// Correction set sender
module deflection_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         dfl_valid,
  input  logic         dfl_ready,
  output logic [39:0]  dfl_data,

  input  logic [127:0] terms,
  input  logic         terms_settling,
  input  logic         update_done,
  input  logic         cmd_send_set,
  input  logic         wr_en,
  input  logic [1:0]   wr_sel,
  input  logic [31:0]  wr_data,
  output logic [127:0] applied,
  output logic         set_active,
  output logic         set_done,
  output logic         overrun,

  output logic         tbl_req,
  input  logic         tbl_gnt,
  output logic [7:0]   tbl_addr,
  input  logic         tbl_rvalid,
  input  logic [31:0]  tbl_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT_READ,
    MULTIPLY,
    SEND
  } state_t;

  localparam logic [6:0] LAST_BEAM = 7'd90;

  state_t     state;
  logic [6:0] beam;
  logic       set_pending;

  // Start sets and chain one that an update asked for meanwhile. A set that is asked for while
  // the estimator is between its writes of a pair's first and last term waits, active, until the
  // four terms are the pair's new ones, so that its copy never takes a mix of old and new terms.
  logic transfer;
  logic finishing;
  logic request;
  logic start;
  logic start_waiting;

  assign transfer = dfl_valid & dfl_ready;
  assign finishing = transfer & dfl_data[32];
  assign request = (!set_active & (update_done | cmd_send_set))
                 | (finishing & (set_pending | update_done));
  assign start = (request | start_waiting) & !terms_settling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_active <= 1'b0;
      set_pending <= 1'b0;
      start_waiting <= 1'b0;
      set_done <= 1'b0;
      overrun <= 1'b0;
    end else begin
      set_active <= request | (set_active & !finishing);
      start_waiting <= (request | start_waiting) & terms_settling;
      set_pending <= set_active & !finishing & (set_pending | update_done);
      set_done <= finishing;
      overrun <= set_active & update_done;
    end
  end

  // Applied matrix, copied from the terms in the cycle after the start of each set (after the
  // estimator's write of a pair's last term, where the set waited for it)
  // The copy waits one cycle so that the port and command paths into start do not also drive
  // the 128 applied registers and their gates. The first multiply of a set comes at least five
  // cycles after its start, and register writes are refused while the set is active.
  logic [31:0] s11, s12, s21, s22;
  logic [3:0] applied_load;
  logic [3:0] applied_clk;
  logic copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) copy <= 1'b0;
    else copy <= start;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      applied_load[i] = copy | (wr_en & (wr_sel == 2'(i)));
    end
  end

  clock_gate u_s11_gate (.clk(clk), .enable(applied_load[0]), .scan_en(scan_en), .gclk(applied_clk[0]));
  clock_gate u_s12_gate (.clk(clk), .enable(applied_load[1]), .scan_en(scan_en), .gclk(applied_clk[1]));
  clock_gate u_s21_gate (.clk(clk), .enable(applied_load[2]), .scan_en(scan_en), .gclk(applied_clk[2]));
  clock_gate u_s22_gate (.clk(clk), .enable(applied_load[3]), .scan_en(scan_en), .gclk(applied_clk[3]));

  always_ff @(posedge applied_clk[0] or negedge rst_n) begin
    if (!rst_n) s11 <= '0;
    else s11 <= copy ? terms[31:0] : wr_data;
  end

  always_ff @(posedge applied_clk[1] or negedge rst_n) begin
    if (!rst_n) s12 <= '0;
    else s12 <= copy ? terms[63:32] : wr_data;
  end

  always_ff @(posedge applied_clk[2] or negedge rst_n) begin
    if (!rst_n) s21 <= '0;
    else s21 <= copy ? terms[95:64] : wr_data;
  end

  always_ff @(posedge applied_clk[3] or negedge rst_n) begin
    if (!rst_n) s22 <= '0;
    else s22 <= copy ? terms[127:96] : wr_data;
  end

  assign applied = {s22, s21, s12, s11};

  // Gate the unit clock while no set runs
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = set_active | start;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Beam table words of the current beam
  logic        word;
  logic [31:0] nominal;
  logic [15:0] trim_x;
  logic [15:0] trim_y;
  logic        nominal_load;
  logic        trim_load;
  logic        nominal_clk;
  logic        trim_clk;

  assign nominal_load = (state == WAIT_READ) & tbl_rvalid & !word;
  assign trim_load = (state == WAIT_READ) & tbl_rvalid & word;

  clock_gate u_nominal_gate (.clk(clk), .enable(unit_enable & nominal_load), .scan_en(scan_en), .gclk(nominal_clk));
  clock_gate u_trim_gate (.clk(clk), .enable(unit_enable & trim_load), .scan_en(scan_en), .gclk(trim_clk));

  always_ff @(posedge nominal_clk or negedge rst_n) begin
    if (!rst_n) nominal <= '0;
    else nominal <= tbl_rdata;
  end

  always_ff @(posedge trim_clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_x <= '0;
      trim_y <= '0;
    end else begin
      trim_x <= tbl_rdata[15:0];
      trim_y <= tbl_rdata[31:16];
    end
  end

  // Select the partial product: coordinate, half of the term, then term
  logic [2:0]         pp;
  logic               issue_done;
  logic               issue;
  logic signed [31:0] term;
  logic signed [16:0] chunk_s;
  logic signed [15:0] chunk_n;

  assign issue = (state == MULTIPLY) & !issue_done;

  always_comb begin
    case ({pp[2], pp[0]})
      2'b00: term = s11;
      2'b01: term = s12;
      2'b10: term = s21;
      default: term = s22;
    endcase
  end

  assign chunk_s = pp[1] ? {term[31], term[31:16]} : {1'b0, term[15:0]};
  assign chunk_n = pp[0] ? nominal[31:16] : nominal[15:0];

  // Multiply and accumulate each coordinate
  logic signed [16:0] operand_s;
  logic signed [15:0] operand_n;
  logic signed [32:0] product;
  logic [2:0]         stage_valid;
  logic [2:0]         stage_high;
  logic [2:0]         stage_first;
  logic [2:0]         stage_last;
  logic [2:0]         stage_y;
  logic               operand_clk;

  clock_gate u_operand_gate (.clk(clk), .enable(unit_enable & issue), .scan_en(scan_en), .gclk(operand_clk));

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_s <= '0;
      operand_n <= '0;
    end else begin
      operand_s <= chunk_s;
      operand_n <= chunk_n;
    end
  end

  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_multiplier (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .a       (operand_s),
    .b       (operand_n),
    .product (product)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_high <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_y <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_high <= {stage_high[1:0], pp[1]};
      stage_first <= {stage_first[1:0], pp[1:0] == 2'b00};
      stage_last <= {stage_last[1:0], pp[1:0] == 2'b11};
      stage_y <= {stage_y[1:0], pp[2]};
    end
  end

  logic signed [48:0] acc;
  logic signed [48:0] acc_base;
  logic signed [48:0] product_shifted;
  logic               acc_clk;

  assign acc_base = stage_first[2] ? 49'sd0 : acc;
  assign product_shifted = stage_high[2] ? (49'(product) <<< 16) : 49'(product);

  clock_gate u_acc_gate (.clk(clk), .enable(unit_enable & (stage_valid[2])), .scan_en(scan_en), .gclk(acc_clk));

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) acc <= '0;
    else acc <= acc_base + product_shifted;
  end

  // Add the trim and saturate
  logic               coordinate_ready;
  logic               coordinate_y;
  logic signed [29:0] coordinate;
  logic signed [15:0] coordinate_saturated;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      coordinate_ready <= 1'b0;
      coordinate_y <= 1'b0;
    end else begin
      coordinate_ready <= stage_valid[2] & stage_last[2];
      coordinate_y <= stage_y[2];
    end
  end

  assign coordinate = 30'(acc >>> 20) + 30'(coordinate_y ? $signed(trim_y) : $signed(trim_x));

  always_comb begin
    if (coordinate[29:15] == {15{coordinate[29]}}) coordinate_saturated = coordinate[15:0];
    else if (coordinate[29]) coordinate_saturated = 16'sh8000;
    else coordinate_saturated = 16'sh7fff;
  end

  logic [15:0] correction_x;
  logic        correction_x_load;
  logic        correction_x_clk;

  assign correction_x_load = coordinate_ready & !coordinate_y;

  clock_gate u_x_gate (.clk(clk), .enable(unit_enable & correction_x_load), .scan_en(scan_en), .gclk(correction_x_clk));

  always_ff @(posedge correction_x_clk or negedge rst_n) begin
    if (!rst_n) correction_x <= '0;
    else correction_x <= coordinate_saturated;
  end

  // Output register, held until the transfer
  logic output_load;
  logic output_clk;

  assign output_load = coordinate_ready & coordinate_y;

  clock_gate u_output_gate (.clk(clk), .enable(unit_enable & output_load), .scan_en(scan_en), .gclk(output_clk));

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) dfl_data <= '0;
    else dfl_data <= {beam, beam == LAST_BEAM, correction_x, coordinate_saturated};
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) dfl_valid <= 1'b0;
    else dfl_valid <= output_load | (dfl_valid & !dfl_ready);
  end

  // Beam sequence
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beam <= '0;
      word <= 1'b0;
      pp <= '0;
      issue_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) state <= READ;
        end
        READ: begin
          if (tbl_gnt) state <= WAIT_READ;
        end
        WAIT_READ: begin
          if (tbl_rvalid) begin
            word <= !word;
            pp <= '0;
            issue_done <= 1'b0;
            if (word) state <= MULTIPLY;
            else state <= READ;
          end
        end
        MULTIPLY: begin
          if (issue) begin
            pp <= pp + 3'd1;
            issue_done <= (pp == 3'd7);
          end
          if (output_load) state <= SEND;
        end
        default: begin
          if (transfer) begin
            if (!finishing) begin
              beam <= beam + 7'd1;
              state <= READ;
            end else begin
              beam <= '0;
              if (start) state <= READ;
              else state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign tbl_req = (state == READ);
  assign tbl_addr = {beam, word};

endmodule
