// Peak finder and sub-pixel fit
module peak_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        score_valid,
  output logic        score_ready,
  input  logic [15:0] score,
  input  logic        zero_variance,
  input  logic [22:0] pair_meta,
  input  logic [15:0] threshold,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_entry,
  output logic [7:0]  res_index,
  output logic        res_update_start,
  output logic [2:0]  res_slot,
  output logic        busy
);

  typedef enum logic [1:0] {
    COLLECT,
    FIT,
    OUTPUT
  } state_t;

  state_t state;
  logic [3:0]       column;
  logic [3:0]       row;
  logic [8:0][15:0] line;
  logic [15:0]      best;
  logic [3:0]       best_x;
  logic [3:0]       best_y;
  logic             best_zero;
  logic [15:0]      left;
  logic [15:0]      up;
  logic [15:0]      right;
  logic [15:0]      down;
  logic [22:0]      meta;
  logic             axis;
  logic [3:0]       fit_step;
  logic [17:0]      remainder;
  logic [17:0]      divisor;
  logic [7:0]       fraction;
  logic             negative;
  logic [15:0]      offset_x;
  logic [15:0]      offset_y;
  logic             low_score;

  logic accept;
  logic first;
  logic new_best;
  logic take_right;
  logic take_down;
  logic last_score;

  assign score_ready = (state == COLLECT);
  assign accept      = score_valid && score_ready;
  assign first       = (column == 4'd0) && (row == 4'd0);
  assign new_best    = first || (score > best);
  assign take_right  = !new_best && (row == best_y) && (column == best_x + 4'd1);
  assign take_down   = !new_best && (row == best_y + 4'd1) && (column == best_x);
  assign last_score  = (column == 4'd8) && (row == 4'd8);
  assign busy        = (state != COLLECT) || !first;

  // Gates of the register groups
  logic control_clk;
  logic line_clk;
  logic best_clk;
  logic right_clk;
  logic down_clk;
  logic meta_clk;
  logic divide_clk;
  logic offset_x_clk;
  logic offset_y_clk;
  logic fit_done;

  assign fit_done = (state == FIT) && (fit_step == 4'd9);

  clock_gate u_control_gate (
    .clk     (clk),
    .enable  (accept | (state != COLLECT)),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  clock_gate u_best_gate (
    .clk     (clk),
    .enable  (accept & new_best),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  clock_gate u_right_gate (
    .clk     (clk),
    .enable  (accept & take_right),
    .scan_en (scan_en),
    .gclk    (right_clk)
  );

  clock_gate u_down_gate (
    .clk     (clk),
    .enable  (accept & take_down),
    .scan_en (scan_en),
    .gclk    (down_clk)
  );

  clock_gate u_meta_gate (
    .clk     (clk),
    .enable  (accept & first),
    .scan_en (scan_en),
    .gclk    (meta_clk)
  );

  clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (state == FIT),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  clock_gate u_offset_x_gate (
    .clk     (clk),
    .enable  (fit_done & !axis),
    .scan_en (scan_en),
    .gclk    (offset_x_clk)
  );

  clock_gate u_offset_y_gate (
    .clk     (clk),
    .enable  (fit_done & axis),
    .scan_en (scan_en),
    .gclk    (offset_y_clk)
  );

  // Last nine scores, so the score above arrives with the current one
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line[0] <= score;
      for (int i = 1; i < 9; i++)
        line[i] <= line[i - 1];
    end
  end

  // Best score with its left and upper neighbors
  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best      <= '0;
      best_x    <= '0;
      best_y    <= '0;
      best_zero <= 1'b0;
      left      <= '0;
      up        <= '0;
    end else begin
      best      <= score;
      best_x    <= column;
      best_y    <= row;
      best_zero <= zero_variance;
      left      <= line[0];
      up        <= line[8];
    end
  end

  always_ff @(posedge right_clk or negedge rst_n) begin
    if (!rst_n)
      right <= '0;
    else
      right <= score;
  end

  always_ff @(posedge down_clk or negedge rst_n) begin
    if (!rst_n)
      down <= '0;
    else
      down <= score;
  end

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n)
      meta <= '0;
    else
      meta <= pair_meta;
  end

  // Parabola of one axis: 128 (high - low) / (2 best - low - high), toward zero
  logic [15:0] low_side;
  logic [15:0] high_side;
  logic [16:0] difference;
  logic [16:0] magnitude;
  logic [17:0] curvature;
  logic [16:0] trial;
  logic [3:0]  best_axis;
  logic        axis_edge;
  logic [8:0]  signed_fraction;
  logic [3:0]  whole;
  logic [15:0] offset;

  assign low_side        = axis ? up : left;
  assign high_side       = axis ? down : right;
  assign difference      = {1'b0, high_side} - {1'b0, low_side};
  assign magnitude       = difference[16] ? -difference : difference;
  assign curvature       = {1'b0, best, 1'b0} - 18'(low_side) - 18'(high_side);
  assign trial           = 17'(remainder - divisor);
  assign best_axis       = axis ? best_y : best_x;
  assign axis_edge       = (best_axis == 4'd0) || (best_axis == 4'd8);
  assign signed_fraction = axis_edge ? 9'd0 : (negative ? -{1'b0, fraction} : {1'b0, fraction});
  assign whole           = best_axis - 4'd4;
  assign offset          = {{4{whole[3]}}, whole, 8'd0} + {{7{signed_fraction[8]}}, signed_fraction};

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor   <= '0;
      fraction  <= '0;
      negative  <= 1'b0;
    end else if (fit_step == 4'd0) begin
      remainder <= 18'(magnitude);
      divisor   <= curvature;
      fraction  <= '0;
      negative  <= difference[16];
    end else begin
      remainder <= (remainder < divisor) ? {remainder[16:0], 1'b0} : {trial, 1'b0};
      fraction  <= {fraction[6:0], remainder >= divisor};
    end
  end

  always_ff @(posedge offset_x_clk or negedge rst_n) begin
    if (!rst_n)
      offset_x <= '0;
    else
      offset_x <= offset;
  end

  always_ff @(posedge offset_y_clk or negedge rst_n) begin
    if (!rst_n)
      offset_y <= '0;
    else
      offset_y <= offset;
  end

  // Collect 81 scores, fit both axes, hold the entry until taken
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= COLLECT;
      column    <= '0;
      row       <= '0;
      axis      <= 1'b0;
      fit_step  <= '0;
      low_score <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (accept) begin
            column <= (column == 4'd8) ? 4'd0 : column + 4'd1;
            if (column == 4'd8)
              row <= (row == 4'd8) ? 4'd0 : row + 4'd1;
            if (last_score) begin
              state    <= FIT;
              axis     <= 1'b0;
              fit_step <= '0;
            end
          end
        end
        FIT: begin
          fit_step <= fit_step + 4'd1;
          if (fit_done) begin
            fit_step <= '0;
            axis     <= 1'b1;
            if (axis) begin
              state     <= OUTPUT;
              res_valid <= 1'b1;
              low_score <= (best < threshold);
            end
          end
        end
        default: begin
          if (res_ready) begin
            state     <= COLLECT;
            res_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Offset table entry
  logic edge_peak;

  assign edge_peak = (best_x == 4'd0) || (best_x == 4'd8) || (best_y == 4'd0) || (best_y == 4'd8);

  assign res_entry        = {2'b00, meta[18], best_zero, low_score, edge_peak, meta[10:8], meta[17:11], best, offset_y, offset_x};
  assign res_index        = meta[7:0];
  assign res_update_start = meta[19];
  assign res_slot         = meta[22:20];

endmodule
