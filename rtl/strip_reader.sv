// Strip reader and search windows
module strip_reader #(
  parameter int ROWS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         half_full,
  output logic [1:0]         half_release,
  input  logic [119:0]       slot_meta,

  output logic               rd_half,
  output logic [1:0]         rd_slot,
  output logic               ref_rd_en,
  output logic [7:0]         ref_rd_addr,
  output logic               search_rd_en,
  output logic [7:0]         search_rd_addr,
  input  logic [63:0]        ref_rd_data,
  input  logic [63:0]        search_rd_data,

  output logic [7:0]         ref_pixel,
  output logic [ROWS*72-1:0] search_taps,
  output logic [ROWS*144-1:0] square_taps,
  output logic [ROWS-1:0]    tap_valid,
  output logic               pass_last,
  output logic               pass_first,
  output logic [1:0]         pass_rows,
  output logic [17:0]        pair_sr,
  output logic [25:0]        pair_srr,
  output logic [22:0]        pair_meta,
  input  logic               chain_free,

  input  logic               base_req,
  input  logic [2:0]         base_slot,
  output logic               base_rvalid,
  output logic               base_rword,
  input  logic               pair_retire,
  input  logic [2:0]         retire_slot,

  output logic               busy
);

  localparam int PASSES = (9 + ROWS - 1) / ROWS;

  // Row period: cycles 0 to 63 stream pixels, cycle 64 changes rows
  // Row j's shadow word lands at the end of cycle T_SHADOW + 2 + j, and the squares read the
  // shadow from cycle T_SQUARE - 1 on, so T_SQUARE waits for the last row's shadow.
  localparam int         SquareStart = (ROWS + 47 > 49) ? ROWS + 47 : 49;
  localparam logic [6:0] T_DECIDE  = 7'd43;
  localparam logic [6:0] T_SHADOW  = 7'd44;
  localparam logic [6:0] T_SQUARE  = 7'(SquareStart);
  localparam logic [6:0] T_SECOND  = 7'd59;
  localparam logic [6:0] T_CHANGE  = 7'd64;

  logic       reader_clk;
  logic       streaming;
  logic       priming;
  logic       tail;
  logic       prefetch_go;
  logic [6:0] t;
  logic [3:0] cur_y;
  logic [3:0] cur_p;
  logic       cur_h;
  logic [1:0] cur_s;
  logic [3:0] pf_y;
  logic [3:0] pf_p;
  logic       pf_h;
  logic [1:0] pf_s;

  logic       active;
  logic       pair_ready;
  logic       start;
  logic       stream_cycle;
  logic       row_change;
  logic       pair_end;

  // Row existence in the current and the prefetched pass
  logic [3:0] cur_exists;
  logic [3:0] pf_exists;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cur_exists[j] = (j < ROWS) && ((32'(cur_p) * ROWS + j) <= 8);
      pf_exists[j]  = (j < ROWS) && ((32'(pf_p) * ROWS + j) <= 8);
    end
  end

  assign active       = streaming | priming;
  assign pair_ready   = (pf_p != 4'd0) | half_full[pf_h];
  assign start        = !active && pair_ready && chain_free;
  assign stream_cycle = streaming && (t < T_CHANGE);
  assign row_change   = active && (t == T_CHANGE);
  assign pair_end     = (cur_y == 4'd15) && (cur_p == 4'(PASSES - 1));
  assign busy         = active | (pf_p != 4'd0);

  // Coarse gate of the reader
  logic reader_enable;
  logic base_busy;
  assign reader_enable = active | start | tail | base_busy;
  clock_gate u_reader_gate (
    .clk     (clk),
    .enable  (reader_enable),
    .scan_en (scan_en),
    .gclk    (reader_clk)
  );

  // Sequence rows, passes and pairs
  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming    <= 1'b0;
      priming      <= 1'b0;
      tail         <= 1'b0;
      prefetch_go  <= 1'b0;
      t            <= '0;
      cur_y        <= '0;
      cur_p        <= '0;
      cur_h        <= 1'b0;
      cur_s        <= '0;
      pf_y         <= '0;
      pf_p         <= '0;
      pf_h         <= 1'b0;
      pf_s         <= '0;
    end else begin
      tail         <= active;
      if (start) begin
        priming     <= 1'b1;
        prefetch_go <= 1'b1;
        t           <= T_SHADOW;
      end else if (row_change) begin
        priming <= 1'b0;
        if (prefetch_go) begin
          streaming <= 1'b1;
          t         <= '0;
          cur_y     <= pf_y;
          cur_p     <= pf_p;
          cur_h     <= pf_h;
          cur_s     <= pf_s;
          pf_y      <= pf_y + 4'd1;
          if (pf_y == 4'd15) begin
            if (pf_p == 4'(PASSES - 1)) begin
              pf_p <= '0;
              pf_s <= (pf_s == 2'd2) ? 2'd0 : pf_s + 2'd1;
              pf_h <= (pf_s == 2'd2) ? !pf_h : pf_h;
            end else begin
              pf_p <= pf_p + 4'd1;
            end
          end
        end else begin
          streaming <= 1'b0;
        end
      end else if (active) begin
        t <= t + 7'd1;
        // Decide whether the next row follows without a break
        if (t == T_DECIDE)
          prefetch_go <= (pf_y != 4'd0) || (chain_free && pair_ready);
      end
    end
  end

  // Pair tags, latched when the pair starts streaming
  logic meta_load;
  assign meta_load = row_change && prefetch_go && (pf_y == 4'd0) && (pf_p == 4'd0);

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n)
      pair_meta <= '0;
    else if (meta_load)
      pair_meta <= {pf_h, pf_s, slot_meta[(32'(pf_h) * 3 + 32'(pf_s)) * 20 +: 20]};
  end

  // Release a half once the estimator is done with its last pair
  // The pair's base matrix lies in its slot until the estimator has read it, so capture
  // must not refill the half before then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_release <= '0;
    end else begin
      half_release[0] <= pair_retire && (retire_slot == 3'b0_10);
      half_release[1] <= pair_retire && (retire_slot == 3'b1_10);
    end
  end

  // Read schedule
  logic       cur_word_cycle;
  logic [2:0] phase;
  logic [2:0] word_index;
  logic       pf_first;
  logic       pf_second;
  logic [1:0] pf_row;
  logic [1:0] cur_row;
  logic       search_cur;
  logic       search_pf;
  logic [4:0] search_row;
  logic [3:0] search_word;
  logic [4:0] ref_row;
  logic [3:0] ref_word;
  logic       ref_cur;
  logic       ref_pf;

  assign phase          = t[2:0];
  assign word_index     = t[5:3];
  assign cur_word_cycle = stream_cycle && (t < 7'd56);
  assign pf_first       = active && prefetch_go && (t >= T_SHADOW) && (t < T_SHADOW + 7'(ROWS));
  assign pf_second      = active && prefetch_go && (t >= T_SECOND) && (t < T_SECOND + 7'(ROWS));
  assign pf_row         = pf_first ? 2'(t - T_SHADOW) : 2'(t - T_SECOND);
  assign cur_row        = 2'(phase - 3'd1);

  always_comb begin
    search_cur = cur_word_cycle && (phase >= 3'd1) && (phase <= 3'(ROWS)) && cur_exists[cur_row];
    search_pf  = (pf_first || pf_second) && pf_exists[pf_row];
    ref_cur    = cur_word_cycle && (phase == 3'd1);
    ref_pf     = (t == T_SHADOW || t == T_SECOND) && active && prefetch_go;
    if (pf_first || pf_second) begin
      search_row  = 5'(pf_y) + 5'(pf_p) * 5'(ROWS) + 5'(pf_row);
      search_word = pf_first ? 4'd0 : 4'd1;
      ref_row     = 5'(pf_y) + 5'd4;
      ref_word    = search_word;
    end else begin
      search_row  = 5'(cur_y) + 5'(cur_p) * 5'(ROWS) + 5'(cur_row);
      search_word = 4'(word_index) + 4'd2;
      ref_row     = 5'(cur_y) + 5'd4;
      ref_word    = search_word;
    end
  end

  // Read the base words of a pair for the estimator in cycles free of strip reads
  // Capture writes them over the unread reference row 0, words 1 and 2.
  logic       strip_read;
  logic       base_read;
  logic [1:0] base_issued;
  logic [1:0] base_tag_valid;
  logic [1:0] base_tag_word;

  assign strip_read = search_cur | search_pf | ref_cur | ref_pf;
  assign base_read  = base_req && (base_issued != 2'd2) && !strip_read;
  assign base_busy  = base_req | (|base_issued) | (|base_tag_valid);

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n)
      base_issued <= '0;
    else if (!base_req)
      base_issued <= '0;
    else if (base_read)
      base_issued <= base_issued + 2'd1;
  end

  assign rd_half        = base_read ? base_slot[2] : (pf_first || pf_second) ? pf_h : cur_h;
  assign rd_slot        = base_read ? base_slot[1:0] : (pf_first || pf_second) ? pf_s : cur_s;
  assign search_rd_en   = search_cur | search_pf;
  assign search_rd_addr = {search_row, 3'b000} + 8'(search_row) + 8'(search_word);
  assign ref_rd_en      = ref_cur | ref_pf | base_read;
  assign ref_rd_addr    = base_read ? 8'(base_issued) + 8'd1 : {ref_row, 3'b000} + 8'(ref_row) + 8'(ref_word);

  // Read tags, two cycles to the read register
  logic [1:0] search_tag_valid;
  logic [1:0] search_tag_shadow;
  logic [1:0] search_tag_row [2];
  logic [1:0] ref_tag_valid;
  logic [1:0] ref_tag_shadow;

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_tag_valid  <= '0;
      search_tag_shadow <= '0;
      search_tag_row[0] <= '0;
      search_tag_row[1] <= '0;
      ref_tag_valid     <= '0;
      ref_tag_shadow    <= '0;
      base_tag_valid    <= '0;
      base_tag_word     <= '0;
    end else begin
      search_tag_valid  <= {search_tag_valid[0], search_rd_en};
      search_tag_shadow <= {search_tag_shadow[0], search_pf & pf_first};
      search_tag_row[0] <= search_pf ? pf_row : cur_row;
      search_tag_row[1] <= search_tag_row[0];
      ref_tag_valid     <= {ref_tag_valid[0], ref_cur | ref_pf};
      ref_tag_shadow    <= {ref_tag_shadow[0], ref_pf && (t == T_SHADOW)};
      base_tag_valid    <= {base_tag_valid[0], base_read};
      base_tag_word     <= {base_tag_word[0], base_issued[0]};
    end
  end

  assign base_rvalid = base_tag_valid[1];
  assign base_rword  = base_tag_word[1];

  // Window transfers
  logic window_load;
  logic word_step;
  logic load_delay;
  logic ref_window_en;

  assign window_load   = row_change && prefetch_go;
  assign word_step     = (phase == 3'd7);
  assign ref_window_en = window_load | stream_cycle;

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n)
      load_delay <= 1'b0;
    else
      load_delay <= window_load;
  end

  // Reference channel, shadow and window
  logic            ref_channel_clk;
  logic            ref_shadow_clk;
  logic            ref_window_clk;
  logic [7:0][7:0] ref_channel;
  logic [3:0][7:0] ref_shadow;
  logic [15:4][7:0] ref_window;

  clock_gate u_ref_channel_gate (
    .clk     (clk),
    .enable  (reader_enable & (ref_tag_valid[1] & !ref_tag_shadow[1])),
    .scan_en (scan_en),
    .gclk    (ref_channel_clk)
  );

  clock_gate u_ref_shadow_gate (
    .clk     (clk),
    .enable  (reader_enable & (ref_tag_valid[1] & ref_tag_shadow[1])),
    .scan_en (scan_en),
    .gclk    (ref_shadow_clk)
  );

  clock_gate u_ref_window_gate (
    .clk     (clk),
    .enable  (reader_enable & ref_window_en),
    .scan_en (scan_en),
    .gclk    (ref_window_clk)
  );

  always_ff @(posedge ref_channel_clk or negedge rst_n) begin
    if (!rst_n)
      ref_channel <= '0;
    else
      ref_channel <= ref_rd_data;
  end

  always_ff @(posedge ref_shadow_clk or negedge rst_n) begin
    if (!rst_n)
      ref_shadow <= '0;
    else
      ref_shadow <= ref_rd_data[63:32];
  end

  always_ff @(posedge ref_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_window <= '0;
    end else if (window_load) begin
      ref_window <= {ref_channel, ref_shadow};
    end else begin
      for (int i = 4; i < 8; i++)
        ref_window[i] <= ref_window[i + 1];
      for (int i = 8; i < 15; i++)
        ref_window[i] <= word_step ? ref_channel[i - 8] : ref_window[i + 1];
      ref_window[15] <= ref_channel[7];
    end
  end

  assign ref_pixel = ref_window[4];

  // Reference sums, first pass only
  logic        sum_stage_clk;
  logic        sum_clk;
  logic        sum_valid;
  logic        sum_first;
  logic [7:0]  ref_delay;
  logic [15:0] ref_square;
  logic        sum_take;

  assign sum_take = stream_cycle && (cur_p == 4'd0);

  clock_gate u_sum_stage_gate (
    .clk     (clk),
    .enable  (reader_enable & sum_take),
    .scan_en (scan_en),
    .gclk    (sum_stage_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (reader_enable & sum_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= sum_take;
      sum_first <= (t == 7'd0) && (cur_y == 4'd0);
    end
  end

  always_ff @(posedge sum_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_delay  <= '0;
      ref_square <= '0;
    end else begin
      ref_delay  <= ref_pixel;
      ref_square <= ref_pixel * ref_pixel;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sr  <= '0;
      pair_srr <= '0;
    end else begin
      pair_sr  <= (sum_first ? 18'd0 : pair_sr) + 18'(ref_delay);
      pair_srr <= (sum_first ? 26'd0 : pair_srr) + 26'(ref_square);
    end
  end

  // Search rows
  for (genvar j = 0; j < ROWS; j++) begin : g_row
    logic             channel_clk;
    logic             shadow_clk;
    logic             window_clk;
    logic             square_clk;
    logic             square_shadow_clk;
    logic             window_en;
    logic             window_en_delay;
    logic             square_shadow_en;
    logic [7:0][7:0]  channel;
    logic [7:0][7:0]  shadow;
    logic [15:0][7:0] window;
    logic [8:0][15:0] square;
    logic [7:0][15:0] square_shadow;
    logic [7:0]       shadow_pixel;
    logic             tag_here;

    assign tag_here         = search_tag_valid[1] && (search_tag_row[1] == 2'(j));
    assign window_en        = (window_load && pf_exists[j]) || (stream_cycle && cur_exists[j]);
    assign square_shadow_en = active && prefetch_go && pf_exists[j] && (t >= T_SQUARE) && (t < T_SQUARE + 7'd8);

    clock_gate u_channel_gate (
      .clk     (clk),
      .enable  (reader_enable & (tag_here & !search_tag_shadow[1])),
      .scan_en (scan_en),
      .gclk    (channel_clk)
    );

    clock_gate u_shadow_gate (
      .clk     (clk),
      .enable  (reader_enable & (tag_here & search_tag_shadow[1])),
      .scan_en (scan_en),
      .gclk    (shadow_clk)
    );

    clock_gate u_window_gate (
      .clk     (clk),
      .enable  (reader_enable & window_en),
      .scan_en (scan_en),
      .gclk    (window_clk)
    );

    clock_gate u_square_gate (
      .clk     (clk),
      .enable  (reader_enable & window_en_delay),
      .scan_en (scan_en),
      .gclk    (square_clk)
    );

    clock_gate u_square_shadow_gate (
      .clk     (clk),
      .enable  (reader_enable & square_shadow_en),
      .scan_en (scan_en),
      .gclk    (square_shadow_clk)
    );

    always_ff @(posedge reader_clk or negedge rst_n) begin
      if (!rst_n)
        window_en_delay <= 1'b0;
      else
        window_en_delay <= window_en;
    end

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n)
        channel <= '0;
      else
        channel <= search_rd_data;
    end

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n)
        shadow <= '0;
      else
        shadow <= search_rd_data;
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window <= '0;
      end else if (window_load) begin
        window <= {channel, shadow};
      end else begin
        for (int i = 0; i < 8; i++)
          window[i] <= window[i + 1];
        for (int i = 8; i < 15; i++)
          window[i] <= word_step ? channel[i - 8] : window[i + 1];
        window[15] <= channel[7];
      end
    end

    // Squares follow the window one cycle late
    always_ff @(posedge square_clk or negedge rst_n) begin
      if (!rst_n) begin
        square <= '0;
      end else begin
        for (int i = 0; i < 8; i++)
          square[i] <= load_delay ? square_shadow[i] : square[i + 1];
        square[8] <= window[8] * window[8];
      end
    end

    // Select the next shadow pixel a cycle ahead of its square
    always_ff @(posedge reader_clk or negedge rst_n) begin
      if (!rst_n)
        shadow_pixel <= '0;
      else
        shadow_pixel <= shadow[3'(t - T_SQUARE + 7'd1)];
    end

    // Square the first word of the next row, one pixel a cycle
    always_ff @(posedge square_shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        square_shadow <= '0;
      end else begin
        for (int i = 0; i < 7; i++)
          square_shadow[i] <= square_shadow[i + 1];
        square_shadow[7] <= shadow_pixel * shadow_pixel;
      end
    end

    for (genvar i = 0; i < 9; i++) begin : g_tap
      assign search_taps[(j * 9 + i) * 8 +: 8]   = window[i];
      assign square_taps[(j * 9 + i) * 16 +: 16] = square[i];
    end

    assign tap_valid[j] = stream_cycle && cur_exists[j];
  end

  // Pass markers for the lag array
  assign pass_last  = stream_cycle && (t == 7'd63) && (cur_y == 4'd15);
  assign pass_first = (cur_p == 4'd0);

  always_comb begin
    pass_rows = 2'd0;
    for (int j = 0; j < ROWS; j++)
      if (cur_exists[j])
        pass_rows = pass_rows + 2'd1;
  end

endmodule
