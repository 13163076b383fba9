// Placement matrix estimator
module estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_entry,
  input  logic [7:0]   res_index,
  input  logic         res_update_start,
  input  logic [2:0]   res_slot,

  output logic         base_req,
  output logic [2:0]   base_slot,
  input  logic         base_rvalid,
  input  logic         base_rword,
  input  logic [63:0]  base_rdata,
  output logic         pair_retire,
  output logic [2:0]   retire_slot,

  input  logic [15:0]  pitch,
  input  logic [15:0]  forget,
  input  logic [31:0]  p_init,
  input  logic         cmd_rerun,
  input  logic         cmd_clear,
  input  logic         wr_en,
  input  logic [3:0]   wr_sel,
  input  logic [31:0]  wr_data,

  output logic         tbl_req,
  input  logic         tbl_gnt,
  output logic [7:0]   tbl_addr,
  input  logic         tbl_rvalid,
  input  logic [63:0]  tbl_rdata,

  output logic [127:0] terms,
  output logic         terms_settling,
  output logic [95:0]  p_matrix,
  output logic [127:0] base,
  output logic [31:0]  mag_delta,
  output logic [31:0]  rotation,
  output logic [15:0]  pitch_est,
  output logic         update_done,
  output logic         rerun_active,
  output logic         busy,
  output logic         fault
);

  typedef enum logic [3:0] {
    IDLE,
    BASE,
    FETCH,
    WAIT_ENTRY,
    DECIDE,
    MULTIPLY,
    POST,
    COMBINE_LOW,
    COMBINE_HIGH,
    WRITE,
    DIV_SOURCE,
    DIV_LOAD,
    DIV_RUN,
    DIV_WRITE,
    NEXT_PAIR,
    DONE
  } state_t;

  // Operation sequence of one pair, then of the end of an update
  localparam logic [4:0] OP_YX   = 5'd0;
  localparam logic [4:0] OP_YY   = 5'd1;
  localparam logic [4:0] OP_G1   = 5'd2;
  localparam logic [4:0] OP_G2   = 5'd3;
  localparam logic [4:0] OP_S    = 5'd4;
  localparam logic [4:0] OP_EX   = 5'd5;
  localparam logic [4:0] OP_EY   = 5'd6;
  localparam logic [4:0] OP_K1   = 5'd7;
  localparam logic [4:0] OP_K2   = 5'd8;
  localparam logic [4:0] OP_T11  = 5'd9;
  localparam logic [4:0] OP_T12  = 5'd10;
  localparam logic [4:0] OP_T21  = 5'd11;
  localparam logic [4:0] OP_T22  = 5'd12;
  localparam logic [4:0] OP_Y11  = 5'd13;
  localparam logic [4:0] OP_P11  = 5'd14;
  localparam logic [4:0] OP_Y12  = 5'd15;
  localparam logic [4:0] OP_P12  = 5'd16;
  localparam logic [4:0] OP_Y22  = 5'd17;
  localparam logic [4:0] OP_P22  = 5'd18;
  localparam logic [4:0] OP_MAG  = 5'd19;
  localparam logic [4:0] OP_ROT  = 5'd20;
  localparam logic [4:0] OP_PEST = 5'd21;

  localparam logic [7:0] LAST_INDEX = 8'd239;
  localparam logic [5:0] LAST_STEP = 6'd55;

  state_t      state;
  logic [4:0]  op;
  logic [7:0]  index;
  logic        ready;
  logic        rerun_pending;

  // Architectural registers
  logic signed [31:0] t11, t12, t21, t22;
  logic signed [31:0] p11, p12, p22;
  logic signed [31:0] b11, b12, b21, b22;
  logic signed [31:0] mag;
  logic signed [31:0] rot;
  logic [15:0]        pest;

  // Pair registers
  logic signed [15:0] ox, oy;
  logic [2:0]         edge_code;
  logic               skip;
  logic signed [33:0] yx, yy;
  logic signed [32:0] g1, g2;
  logic signed [56:0] k1, k2;

  // Multiplier pipeline
  logic [2:0]          pp;
  logic                issue_done;
  logic signed [17:0]  operand_a, operand_b;
  logic signed [35:0]  product;
  logic [2:0]          stage_valid;
  logic [2:0]          stage_first;
  logic [2:0]          stage_column;
  logic [2:0]          stage_last;
  logic signed [37:0]  acc;
  logic [43:0]         low;
  logic signed [45:0]  post;
  logic [22:0]         post_low;
  logic [22:0]         post_high;

  // Divider
  logic [55:0] dividend;
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic        quotient_negative;
  logic [5:0]  step;

  // Handshake decode
  logic take;
  logic rerun_start;

  assign take = res_valid & ready;
  assign rerun_start = (state == IDLE) & !take & cmd_rerun;

  // Gate the unit clock while idle
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = (state != IDLE) | take | cmd_rerun;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Decode operation kinds
  function automatic logic is_divide(input logic [4:0] code);
    return (code == OP_K1) | (code == OP_K2) | (code == OP_P11) | (code == OP_P12)
         | (code == OP_P22) | (code == OP_MAG) | (code == OP_ROT);
  endfunction

  logic op_long;
  logic op_k;
  logic op_p;
  logic [4:0] op_next;
  logic       op_next_divide;

  assign op_k = (op == OP_K1) | (op == OP_K2);
  assign op_p = (op == OP_P11) | (op == OP_P12) | (op == OP_P22);
  assign op_long = (op >= OP_T11) & (op <= OP_Y22) & !op_p;
  assign op_next = op + 5'd1;
  assign op_next_divide = is_divide(op_next);

  // Regressor of the pair's edge
  logic signed [15:0] u1, u2;

  always_comb begin
    case (edge_code)
      3'd0: begin u1 = 16'sd16384; u2 = 16'sd0; end
      3'd1: begin u1 = 16'sd8192; u2 = 16'sd14189; end
      3'd2: begin u1 = -16'sd8192; u2 = 16'sd14189; end
      3'd3: begin u1 = -16'sd16384; u2 = 16'sd0; end
      3'd4: begin u1 = -16'sd8192; u2 = -16'sd14189; end
      3'd5: begin u1 = 16'sd8192; u2 = -16'sd14189; end
      default: begin u1 = 16'sd0; u2 = 16'sd0; end
    endcase
  end

  // Select dot product words
  logic signed [34:0] word_a1, word_a2;
  logic signed [17:0] word_b1, word_b2;

  always_comb begin
    word_b1 = 18'(u1);
    word_b2 = 18'(u2);
    case (op)
      OP_YX: begin word_a1 = 35'(b11); word_a2 = 35'(b12); end
      OP_YY: begin word_a1 = 35'(b21); word_a2 = 35'(b22); end
      OP_G1: begin word_a1 = 35'(p11); word_a2 = 35'(p12); end
      OP_G2: begin word_a1 = 35'(p12); word_a2 = 35'(p22); end
      OP_S: begin word_a1 = 35'(g1); word_a2 = 35'(g2); end
      OP_EX: begin word_a1 = 35'(t11); word_a2 = 35'(t12); end
      OP_EY: begin word_a1 = 35'(t21); word_a2 = 35'(t22); end
      default: begin
        word_a1 = 35'(mag);
        word_a2 = 35'sd0;
        word_b1 = {2'b00, pitch};
        word_b2 = 18'sd0;
      end
    endcase
  end

  // Select long product words
  logic signed [68:0] word_k;
  logic signed [34:0] word_e;

  always_comb begin
    case (op)
      OP_T11: begin word_k = 69'(k1); word_e = 35'(yx); end
      OP_T12: begin word_k = 69'(k2); word_e = 35'(yx); end
      OP_T21: begin word_k = 69'(k1); word_e = 35'(yy); end
      OP_T22: begin word_k = 69'(k2); word_e = 35'(yy); end
      OP_Y11: begin word_k = 69'(k1); word_e = 35'(g1); end
      OP_Y12: begin word_k = 69'(k1); word_e = 35'(g2); end
      default: begin word_k = 69'(k2); word_e = 35'(g2); end
    endcase
  end

  // Order partial products by column
  logic [1:0]  chunk_k;
  logic        chunk_e;
  logic        issue_first;
  logic        issue_column;
  logic        issue_last;
  logic [2:0]  pp_last;

  assign pp_last = op_long ? 3'd7 : 3'd3;
  assign issue_first = (pp == 3'd0);
  assign issue_last = (pp == pp_last);

  always_comb begin
    chunk_k = 2'd0;
    chunk_e = 1'b0;
    issue_column = 1'b0;
    if (op_long) begin
      case (pp)
        3'd0: begin chunk_k = 2'd0; chunk_e = 1'b0; end
        3'd1: begin chunk_k = 2'd1; chunk_e = 1'b0; issue_column = 1'b1; end
        3'd2: begin chunk_k = 2'd0; chunk_e = 1'b1; end
        3'd3: begin chunk_k = 2'd2; chunk_e = 1'b0; issue_column = 1'b1; end
        3'd4: begin chunk_k = 2'd1; chunk_e = 1'b1; end
        3'd5: begin chunk_k = 2'd3; chunk_e = 1'b0; issue_column = 1'b1; end
        3'd6: begin chunk_k = 2'd2; chunk_e = 1'b1; end
        default: begin chunk_k = 2'd3; chunk_e = 1'b1; issue_column = 1'b1; end
      endcase
    end else begin
      issue_column = (pp == 3'd2);
    end
  end

  // Cut operands into 17-bit chunks, the top chunk signed
  logic signed [34:0] word_short;
  logic signed [17:0] chunk_short_a;
  logic signed [17:0] chunk_short_b;
  logic signed [17:0] chunk_long_a;
  logic signed [17:0] chunk_long_b;

  assign word_short = pp[0] ? word_a2 : word_a1;
  assign chunk_short_a = pp[1] ? word_short[34:17] : {1'b0, word_short[16:0]};
  assign chunk_short_b = pp[0] ? word_b2 : word_b1;

  always_comb begin
    case (chunk_k)
      2'd0: chunk_long_a = {1'b0, word_k[16:0]};
      2'd1: chunk_long_a = {1'b0, word_k[33:17]};
      2'd2: chunk_long_a = {1'b0, word_k[50:34]};
      default: chunk_long_a = word_k[68:51];
    endcase
  end

  assign chunk_long_b = chunk_e ? word_e[34:17] : {1'b0, word_e[16:0]};

  // Load multiplier operands
  logic issue;
  logic operand_clk;

  assign issue = (state == MULTIPLY) & !issue_done;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (unit_enable & issue),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= op_long ? chunk_long_a : chunk_short_a;
      operand_b <= op_long ? chunk_long_b : chunk_short_b;
    end
  end

  pipelined_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_multiplier (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // Track partial products through the multiplier
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_column <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_first <= {stage_first[1:0], issue_first};
      stage_column <= {stage_column[1:0], issue_column};
      stage_last <= {stage_last[1:0], issue_last};
    end
  end

  // Accumulate column by column, shifting out finished digits. The low
  // register keeps only the 44 digit bits that the shifted results use.
  logic accumulate;
  logic shift_column;
  logic acc_clk;
  logic low_clk;

  assign accumulate = stage_valid[2];
  assign shift_column = stage_valid[2] & stage_column[2];

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (unit_enable & accumulate),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (unit_enable & shift_column),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  logic signed [37:0] acc_base;

  always_comb begin
    if (stage_first[2]) acc_base = 38'sd0;
    else if (stage_column[2]) acc_base = acc >>> 17;
    else acc_base = acc;
  end

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) acc <= '0;
    else acc <= acc_base + 38'(product);
  end

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) low <= '0;
    else low <= {acc[16:0], low[43:17]};
  end

  // Shift and clamp the accumulated sum
  logic               acc_small;
  logic signed [45:0] result_short;
  logic signed [45:0] result_pitch;
  logic signed [45:0] result_long;
  logic signed [45:0] result;

  assign result_short = {{5{acc[37]}}, acc, low[43:41]};
  assign result_pitch = 46'(acc >>> 7);

  assign acc_small = (acc == 38'sd0) | (acc == -38'sd1);

  always_comb begin
    if (acc_small) result_long = {{2{acc[37]}}, low};
    else if (acc[37]) result_long = {2'b11, 44'd0};
    else result_long = {2'b00, {44{1'b1}}};
  end

  // Select the partner term
  logic signed [45:0] addend;
  logic               subtract;

  always_comb begin
    subtract = 1'b0;
    case (op)
      OP_YX: addend = {{22{ox[15]}}, ox, 8'd0};
      OP_YY: addend = {{22{oy[15]}}, oy, 8'd0};
      OP_S: addend = 46'({forget, 9'd0});
      OP_EX: begin addend = 46'(yx); subtract = 1'b1; end
      OP_EY: begin addend = 46'(yy); subtract = 1'b1; end
      OP_T11: addend = 46'(t11);
      OP_T12: addend = 46'(t12);
      OP_T21: addend = 46'(t21);
      OP_T22: addend = 46'(t22);
      OP_Y11: begin addend = 46'(p11); subtract = 1'b1; end
      OP_Y12: begin addend = 46'(p12); subtract = 1'b1; end
      OP_Y22: begin addend = 46'(p22); subtract = 1'b1; end
      OP_PEST: addend = 46'({1'b0, pitch});
      default: addend = 46'sd0;
    endcase
  end

  // Decode the shape and sign while the operation is steady
  logic shape_long;
  logic shape_pitch;
  logic subtract_late;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_long <= 1'b0;
      shape_pitch <= 1'b0;
      subtract_late <= 1'b0;
    end else begin
      shape_long <= op_long;
      shape_pitch <= (op == OP_PEST);
      subtract_late <= subtract;
    end
  end

  always_comb begin
    if (shape_long) result = result_long;
    else if (shape_pitch) result = result_pitch;
    else result = result_short;
  end

  // Hold the shifted sum, inverted for a subtraction, while the partner
  // term loads
  logic signed [45:0] result_late;
  logic               result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (unit_enable & (state == POST)),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) result_late <= '0;
    else result_late <= result ^ {46{subtract_late}};
  end

  // Load the partner term, then add the shifted sum to it in two halves.
  // The post register also holds the signed dividend of a division.
  logic [23:0] sum_low;
  logic [22:0] sum_high;
  logic        carry;

  assign sum_low = {1'b0, post_low} + {1'b0, result_late[22:0]} + {23'd0, subtract_late};
  assign sum_high = post_high + result_late[45:23] + {22'd0, carry};

  // Form the figures' dividends a cycle ahead
  // The terms are last written many cycles before a figure is computed, so the registered sums are
  // current when they are used, and the 33-bit adds leave the post register's path.
  // Each add is a prefix adder, since the ripple carry that synthesis builds for a 33-bit add
  // takes most of the period at the slow corner.
  logic signed [32:0] term_sum;
  logic signed [32:0] term_difference;
  logic [32:0]        term_sum_next;
  logic [32:0]        term_difference_next;

  prefix_adder #(.WIDTH(33)) u_term_sum_adder (
    .a         (33'(t11)),
    .b         (33'(t22)),
    .carry_in  (1'b0),
    .sum       (term_sum_next),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(33)) u_term_difference_adder (
    .a         (33'(t21)),
    .b         (~33'(t12)),
    .carry_in  (1'b1),
    .sum       (term_difference_next),
    .carry_out ()
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_sum <= '0;
      term_difference <= '0;
    end else begin
      term_sum <= term_sum_next;
      term_difference <= term_difference_next;
    end
  end

  logic signed [45:0] post_next;
  logic               post_low_load;
  logic               post_high_load;
  logic               post_low_clk;
  logic               post_high_clk;

  always_comb begin
    if (state == DIV_SOURCE) begin
      case (op)
        OP_K1: post_next = 46'(g1);
        OP_K2: post_next = 46'(g2);
        OP_MAG: post_next = 46'(term_sum);
        default: post_next = 46'(term_difference);
      endcase
    end else if (state == POST) begin
      post_next = addend;
    end else begin
      post_next = {sum_high, sum_low[22:0]};
    end
  end

  assign post_low_load = (state == POST) | (state == COMBINE_LOW) | ((state == DIV_SOURCE) & !op_p);
  assign post_high_load = (state == POST) | (state == COMBINE_HIGH) | ((state == DIV_SOURCE) & !op_p);

  clock_gate u_post_low_gate (
    .clk     (clk),
    .enable  (unit_enable & post_low_load),
    .scan_en (scan_en),
    .gclk    (post_low_clk)
  );

  clock_gate u_post_high_gate (
    .clk     (clk),
    .enable  (unit_enable & post_high_load),
    .scan_en (scan_en),
    .gclk    (post_high_clk)
  );

  always_ff @(posedge post_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_low <= '0;
      carry <= 1'b0;
    end else begin
      post_low <= post_next[22:0];
      carry <= sum_low[23];
    end
  end

  always_ff @(posedge post_high_clk or negedge rst_n) begin
    if (!rst_n) post_high <= '0;
    else post_high <= post_next[45:23];
  end

  assign post = {post_high, post_low};

  // Saturate the post register
  logic signed [31:0] post_saturated;
  logic [15:0]        post_pitch;
  logic               s_positive;

  always_comb begin
    if (post[45:31] == {15{post[45]}}) post_saturated = post[31:0];
    else if (post[45]) post_saturated = 32'sh8000_0000;
    else post_saturated = 32'sh7fff_ffff;
  end

  always_comb begin
    if (post[45]) post_pitch = 16'd0;
    else if (post[44:16] != 29'd0) post_pitch = 16'hffff;
    else post_pitch = post[15:0];
  end

  assign s_positive = !post[45] & (post != 46'sd0);

  // Write pair registers
  logic write;
  logic yx_load, yy_load, g1_load, g2_load;
  logic yx_clk, yy_clk, g1_clk, g2_clk;

  assign write = (state == WRITE);
  assign yx_load = write & ((op == OP_YX) | (op == OP_EX));
  assign yy_load = write & ((op == OP_YY) | (op == OP_EY));
  assign g1_load = write & (op == OP_G1);
  assign g2_load = write & (op == OP_G2);

  clock_gate u_yx_gate (.clk(clk), .enable(unit_enable & yx_load), .scan_en(scan_en), .gclk(yx_clk));
  clock_gate u_yy_gate (.clk(clk), .enable(unit_enable & yy_load), .scan_en(scan_en), .gclk(yy_clk));
  clock_gate u_g1_gate (.clk(clk), .enable(unit_enable & g1_load), .scan_en(scan_en), .gclk(g1_clk));
  clock_gate u_g2_gate (.clk(clk), .enable(unit_enable & g2_load), .scan_en(scan_en), .gclk(g2_clk));

  always_ff @(posedge yx_clk or negedge rst_n) begin
    if (!rst_n) yx <= '0;
    else yx <= post[33:0];
  end

  always_ff @(posedge yy_clk or negedge rst_n) begin
    if (!rst_n) yy <= '0;
    else yy <= post[33:0];
  end

  always_ff @(posedge g1_clk or negedge rst_n) begin
    if (!rst_n) g1 <= '0;
    else g1 <= post[32:0];
  end

  always_ff @(posedge g2_clk or negedge rst_n) begin
    if (!rst_n) g2 <= '0;
    else g2 <= post[32:0];
  end

  // Take the magnitude of the dividend and scale it
  // Negate only the low 33 bits and decide the clamp from the post register itself, so that no
  // carry runs through all 46 bits.
  logic [32:0] negated_low;
  logic        clamp;
  logic [32:0] magnitude_clamped;
  logic [55:0] dividend_scaled;

  prefix_adder #(.WIDTH(33)) u_negate_adder (
    .a         (~post[32:0]),
    .b         (33'd0),
    .carry_in  (1'b1),
    .sum       (negated_low),
    .carry_out ()
  );

  assign clamp = post[45] ? ((post[45:33] != 13'h1fff) | (post[32:0] == 33'd0))
                          : (post[45:33] != 13'd0);
  assign magnitude_clamped = clamp ? {33{1'b1}} : (post[45] ? negated_low : post[32:0]);

  always_comb begin
    if (op_k) dividend_scaled = {magnitude_clamped[31:0], 24'd0};
    else if (op_p) dividend_scaled = {8'd0, magnitude_clamped, 15'd0};
    else dividend_scaled = {12'd0, magnitude_clamped, 11'd0};
  end

  // Restoring division, one quotient bit a cycle
  logic [32:0] partial;
  logic [32:0] difference;
  logic        quotient_bit;

  assign partial = {remainder, dividend[55]};
  prefix_adder #(.WIDTH(33)) u_divide_adder (
    .a         (partial),
    .b         (~{1'b0, divisor}),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (quotient_bit)
  );

  logic divide_load;
  logic divide_step;
  logic divide_clk;

  assign divide_load = (state == DIV_LOAD);
  assign divide_step = divide_load | (state == DIV_RUN);

  clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (unit_enable & divide_step),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend <= '0;
      remainder <= '0;
      quotient_negative <= 1'b0;
    end else if (divide_load) begin
      dividend <= dividend_scaled;
      remainder <= '0;
      quotient_negative <= post[45];
    end else begin
      dividend <= {dividend[54:0], quotient_bit};
      remainder <= quotient_bit ? difference[31:0] : partial[31:0];
    end
  end

  // Hold s between the two gain divisions
  logic divisor_load;
  logic divisor_clk;

  assign divisor_load = (write & (op == OP_S)) | (divide_load & !op_k);

  clock_gate u_divisor_gate (
    .clk     (clk),
    .enable  (unit_enable & divisor_load),
    .scan_en (scan_en),
    .gclk    (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) divisor <= '0;
    else if (write) divisor <= post[31:0];
    else if (op_p) divisor <= {16'd0, forget};
    else divisor <= {16'd0, pitch};
  end

  // Apply the quotient sign
  logic [56:0]        quotient_signed;
  logic               quotient_over;
  logic signed [31:0] quotient_saturated;

  // Negate by inverting and adding the sign, in a prefix adder so that the carry into the top bits
  // does not ripple through the whole quotient.
  prefix_adder #(.WIDTH(57)) u_quotient_adder (
    .a         ({1'b0, dividend} ^ {57{quotient_negative}}),
    .b         (57'd0),
    .carry_in  (quotient_negative),
    .sum       (quotient_signed),
    .carry_out ()
  );

  assign quotient_over = quotient_negative
                       ? ((dividend[55:32] != 24'd0) | (dividend[31] & (dividend[30:0] != 31'd0)))
                       : (dividend[55:31] != 25'd0);

  always_comb begin
    if (!quotient_over) quotient_saturated = quotient_signed[31:0];
    else if (quotient_negative) quotient_saturated = 32'sh8000_0000;
    else quotient_saturated = 32'sh7fff_ffff;
  end

  // Write gains
  logic divide_write;
  logic k1_load, k2_load;
  logic k1_clk, k2_clk;

  assign divide_write = (state == DIV_WRITE);
  assign k1_load = divide_write & (op == OP_K1);
  assign k2_load = divide_write & (op == OP_K2);

  clock_gate u_k1_gate (.clk(clk), .enable(unit_enable & k1_load), .scan_en(scan_en), .gclk(k1_clk));
  clock_gate u_k2_gate (.clk(clk), .enable(unit_enable & k2_load), .scan_en(scan_en), .gclk(k2_clk));

  always_ff @(posedge k1_clk or negedge rst_n) begin
    if (!rst_n) k1 <= '0;
    else k1 <= quotient_signed;
  end

  always_ff @(posedge k2_clk or negedge rst_n) begin
    if (!rst_n) k2 <= '0;
    else k2 <= quotient_signed;
  end

  // Latch the pair's entry
  logic        entry_load;
  logic        entry_clk;
  logic [63:0] entry;

  assign entry_load = take | ((state == WAIT_ENTRY) & tbl_rvalid);
  assign entry = (state == IDLE) ? res_entry : tbl_rdata;

  clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (unit_enable & entry_load),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      ox <= '0;
      oy <= '0;
      edge_code <= '0;
      skip <= 1'b0;
    end else begin
      ox <= entry[15:0];
      oy <= entry[31:16];
      edge_code <= entry[57:55];
      skip <= (entry[61:58] != 4'd0) | (entry[57:55] > 3'd5);
    end
  end

  // Control sequence
  logic finish;
  logic restart;

  assign finish = ((state == NEXT_PAIR) & (index != LAST_INDEX) & !rerun_active) | (state == DONE);
  assign restart = finish & (rerun_pending | cmd_rerun);

  logic index_load;
  logic index_clk;

  assign index_load = take | rerun_start | restart
                    | ((state == NEXT_PAIR) & rerun_active & (index != LAST_INDEX));

  clock_gate u_index_gate (
    .clk     (clk),
    .enable  (unit_enable & index_load),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) index <= '0;
    else if (take) index <= res_index;
    else if (rerun_start | restart) index <= '0;
    else index <= index + 8'd1;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      op <= OP_YX;
      pp <= '0;
      issue_done <= 1'b0;
      step <= '0;
      ready <= 1'b1;
      busy <= 1'b0;
      rerun_active <= 1'b0;
      rerun_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            if (res_update_start) state <= BASE;
            else state <= DECIDE;
            ready <= 1'b0;
            busy <= 1'b1;
            rerun_pending <= cmd_rerun;
          end else if (cmd_rerun) begin
            state <= FETCH;
            ready <= 1'b0;
            busy <= 1'b1;
            rerun_active <= 1'b1;
          end
        end
        BASE: begin
          if (base_rvalid & base_rword) state <= DECIDE;
        end
        FETCH: begin
          if (tbl_gnt) state <= WAIT_ENTRY;
        end
        WAIT_ENTRY: begin
          if (tbl_rvalid) state <= DECIDE;
        end
        DECIDE: begin
          op <= OP_YX;
          pp <= '0;
          issue_done <= 1'b0;
          if (skip) state <= NEXT_PAIR;
          else state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (issue) begin
            pp <= pp + 3'd1;
            issue_done <= issue_last;
          end
          if (stage_valid[2] & stage_last[2]) state <= POST;
        end
        POST: begin
          state <= COMBINE_LOW;
        end
        COMBINE_LOW: begin
          state <= COMBINE_HIGH;
        end
        COMBINE_HIGH: begin
          state <= WRITE;
        end
        WRITE: begin
          op <= op_next;
          pp <= '0;
          issue_done <= 1'b0;
          if ((op == OP_S) & !s_positive) state <= NEXT_PAIR;
          else if (op == OP_PEST) state <= DONE;
          else if (op_next_divide) state <= DIV_SOURCE;
          else state <= MULTIPLY;
        end
        DIV_SOURCE: begin
          state <= DIV_LOAD;
        end
        DIV_LOAD: begin
          step <= '0;
          state <= DIV_RUN;
        end
        DIV_RUN: begin
          step <= step + 6'd1;
          if (step == LAST_STEP) state <= DIV_WRITE;
        end
        DIV_WRITE: begin
          op <= op_next;
          pp <= '0;
          issue_done <= 1'b0;
          if (op == OP_P22) state <= NEXT_PAIR;
          else if (op_next_divide) state <= DIV_SOURCE;
          else state <= MULTIPLY;
        end
        NEXT_PAIR: begin
          if (index == LAST_INDEX) begin
            op <= OP_MAG;
            state <= DIV_SOURCE;
          end else if (rerun_active) begin
            state <= FETCH;
          end
        end
        DONE: begin
          rerun_active <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Keep a RERUN that arrives while the estimator works, as the later bit of a command write
      if ((state != IDLE) & cmd_rerun) begin
        rerun_pending <= 1'b1;
      end

      // End a pair or an update, or start the re-run asked for meanwhile
      if (restart) begin
        state <= FETCH;
        rerun_active <= 1'b1;
        rerun_pending <= 1'b0;
      end else if (finish) begin
        state <= IDLE;
        ready <= 1'b1;
        busy <= 1'b0;
      end
    end
  end

  assign res_ready = ready;
  assign tbl_req = (state == FETCH);
  assign tbl_addr = index;

  // Pulse outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      fault <= 1'b0;
    end else begin
      update_done <= (state == DONE) & !rerun_active;
      fault <= write & (op == OP_S) & !s_positive;
    end
  end

  // Terms
  logic [3:0] term_write;
  logic [3:0] term_load;
  logic [3:0] term_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term_write[i] = write & (op == OP_T11 + 5'(i));
      term_load[i] = term_write[i] | cmd_clear | (wr_en & (wr_sel == 4'(i)));
    end
  end

  // Step 6 writes t11, t12, t21 and t22 in four operations, so from the write of t11 to that of t22
  // the terms mix the pair's old and new values. terms_settling is high in each cycle after which
  // they will hold such a mix, so that a correction set defers its copy past it.
  assign terms_settling = term_write[0]
                        | ((state != IDLE) & ((op == OP_T12) | (op == OP_T21) | (op == OP_T22))
                           & !term_write[3]);

  clock_gate u_t11_gate (.clk(clk), .enable(term_load[0]), .scan_en(scan_en), .gclk(term_clk[0]));
  clock_gate u_t12_gate (.clk(clk), .enable(term_load[1]), .scan_en(scan_en), .gclk(term_clk[1]));
  clock_gate u_t21_gate (.clk(clk), .enable(term_load[2]), .scan_en(scan_en), .gclk(term_clk[2]));
  clock_gate u_t22_gate (.clk(clk), .enable(term_load[3]), .scan_en(scan_en), .gclk(term_clk[3]));

  always_ff @(posedge term_clk[0] or negedge rst_n) begin
    if (!rst_n) t11 <= '0;
    else if (term_write[0]) t11 <= post_saturated;
    else if (cmd_clear) t11 <= '0;
    else t11 <= wr_data;
  end

  always_ff @(posedge term_clk[1] or negedge rst_n) begin
    if (!rst_n) t12 <= '0;
    else if (term_write[1]) t12 <= post_saturated;
    else if (cmd_clear) t12 <= '0;
    else t12 <= wr_data;
  end

  always_ff @(posedge term_clk[2] or negedge rst_n) begin
    if (!rst_n) t21 <= '0;
    else if (term_write[2]) t21 <= post_saturated;
    else if (cmd_clear) t21 <= '0;
    else t21 <= wr_data;
  end

  always_ff @(posedge term_clk[3] or negedge rst_n) begin
    if (!rst_n) t22 <= '0;
    else if (term_write[3]) t22 <= post_saturated;
    else if (cmd_clear) t22 <= '0;
    else t22 <= wr_data;
  end

  // Covariance
  logic [2:0] cov_write;
  logic [2:0] cov_load;
  logic [2:0] cov_clk;

  assign cov_write[0] = divide_write & (op == OP_P11);
  assign cov_write[1] = divide_write & (op == OP_P12);
  assign cov_write[2] = divide_write & (op == OP_P22);
  assign cov_load[0] = cov_write[0] | cmd_clear | (wr_en & (wr_sel == 4'd4));
  assign cov_load[1] = cov_write[1] | cmd_clear | (wr_en & (wr_sel == 4'd5));
  assign cov_load[2] = cov_write[2] | cmd_clear | (wr_en & (wr_sel == 4'd6));

  clock_gate u_p11_gate (.clk(clk), .enable(cov_load[0]), .scan_en(scan_en), .gclk(cov_clk[0]));
  clock_gate u_p12_gate (.clk(clk), .enable(cov_load[1]), .scan_en(scan_en), .gclk(cov_clk[1]));
  clock_gate u_p22_gate (.clk(clk), .enable(cov_load[2]), .scan_en(scan_en), .gclk(cov_clk[2]));

  always_ff @(posedge cov_clk[0] or negedge rst_n) begin
    if (!rst_n) p11 <= 32'sh0100_0000;
    else if (cov_write[0]) p11 <= quotient_saturated;
    else if (cmd_clear) p11 <= p_init;
    else p11 <= wr_data;
  end

  always_ff @(posedge cov_clk[1] or negedge rst_n) begin
    if (!rst_n) p12 <= '0;
    else if (cov_write[1]) p12 <= quotient_saturated;
    else if (cmd_clear) p12 <= '0;
    else p12 <= wr_data;
  end

  always_ff @(posedge cov_clk[2] or negedge rst_n) begin
    if (!rst_n) p22 <= 32'sh0100_0000;
    else if (cov_write[2]) p22 <= quotient_saturated;
    else if (cmd_clear) p22 <= p_init;
    else p22 <= wr_data;
  end

  // Base matrix of the update
  logic [3:0] base_load;
  logic [3:0] base_clk;

  logic base_low;
  logic base_high;

  assign base_low  = (state == BASE) & base_rvalid & !base_rword;
  assign base_high = (state == BASE) & base_rvalid & base_rword;

  always_comb begin
    base_load[0] = base_low | (wr_en & (wr_sel == 4'd7));
    base_load[1] = base_low | (wr_en & (wr_sel == 4'd8));
    base_load[2] = base_high | (wr_en & (wr_sel == 4'd9));
    base_load[3] = base_high | (wr_en & (wr_sel == 4'd10));
  end

  clock_gate u_b11_gate (.clk(clk), .enable(base_load[0]), .scan_en(scan_en), .gclk(base_clk[0]));
  clock_gate u_b12_gate (.clk(clk), .enable(base_load[1]), .scan_en(scan_en), .gclk(base_clk[1]));
  clock_gate u_b21_gate (.clk(clk), .enable(base_load[2]), .scan_en(scan_en), .gclk(base_clk[2]));
  clock_gate u_b22_gate (.clk(clk), .enable(base_load[3]), .scan_en(scan_en), .gclk(base_clk[3]));

  always_ff @(posedge base_clk[0] or negedge rst_n) begin
    if (!rst_n) b11 <= '0;
    else if (base_low) b11 <= base_rdata[31:0];
    else b11 <= wr_data;
  end

  always_ff @(posedge base_clk[1] or negedge rst_n) begin
    if (!rst_n) b12 <= '0;
    else if (base_low) b12 <= base_rdata[63:32];
    else b12 <= wr_data;
  end

  always_ff @(posedge base_clk[2] or negedge rst_n) begin
    if (!rst_n) b21 <= '0;
    else if (base_high) b21 <= base_rdata[31:0];
    else b21 <= wr_data;
  end

  always_ff @(posedge base_clk[3] or negedge rst_n) begin
    if (!rst_n) b22 <= '0;
    else if (base_high) b22 <= base_rdata[63:32];
    else b22 <= wr_data;
  end

  // Fetch the base matrix that capture stored with the update's first pair
  logic [2:0] pair_slot;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) pair_slot <= '0;
    else if (take) pair_slot <= res_slot;
  end

  assign base_req = (state == BASE);
  assign base_slot = pair_slot;

  // Hand each pair's slot back once its entry and base are read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_retire <= 1'b0;
      retire_slot <= '0;
    end else begin
      pair_retire <= (take & !res_update_start) | base_high;
      retire_slot <= take ? res_slot : pair_slot;
    end
  end

  // Update results
  logic mag_load, rot_load, pest_load;
  logic mag_clk, rot_clk, pest_clk;

  assign mag_load = divide_write & (op == OP_MAG);
  assign rot_load = divide_write & (op == OP_ROT);
  assign pest_load = write & (op == OP_PEST);

  clock_gate u_mag_gate (.clk(clk), .enable(mag_load), .scan_en(scan_en), .gclk(mag_clk));
  clock_gate u_rot_gate (.clk(clk), .enable(rot_load), .scan_en(scan_en), .gclk(rot_clk));
  clock_gate u_pest_gate (.clk(clk), .enable(pest_load), .scan_en(scan_en), .gclk(pest_clk));

  always_ff @(posedge mag_clk or negedge rst_n) begin
    if (!rst_n) mag <= '0;
    else mag <= quotient_saturated;
  end

  always_ff @(posedge rot_clk or negedge rst_n) begin
    if (!rst_n) rot <= '0;
    else rot <= quotient_saturated;
  end

  always_ff @(posedge pest_clk or negedge rst_n) begin
    if (!rst_n) pest <= '0;
    else pest <= post_pitch;
  end

  assign terms = {t22, t21, t12, t11};
  assign p_matrix = {p22, p12, p11};
  assign base = {b22, b21, b12, b11};
  assign mag_delta = mag;
  assign rotation = rot;
  assign pitch_est = pest;

  // Command checks
  logic rerun_met;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rerun_met <= 1'b0;
    else rerun_met <= cmd_rerun && (state != IDLE);
  end

  a_rerun_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !rerun_met || rerun_pending || rerun_active);
  a_base_fetch: assert property (@(posedge clk) disable iff (!rst_n)
    !base_rvalid || (state == BASE));

endmodule
