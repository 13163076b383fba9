// Strip capture
module strip_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [63:0]  pix_data,
  input  logic [15:0]  pix_tag,

  input  logic         capture_en,
  input  logic         capture_block,
  input  logic [127:0] applied,

  output logic         wr_en,
  output logic         wr_half,
  output logic [1:0]   wr_slot,
  output logic         wr_search,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_data,

  output logic [1:0]   half_full,
  input  logic [1:0]   half_release,
  output logic [119:0] slot_meta,

  output logic         capture_seek,
  output logic         capture_busy,
  output logic [7:0]   capture_index,
  output logic         tag_error_pulse
);

  localparam int LastAddr = 215;
  localparam int LastCol  = 8;
  localparam int LastPair = 239;

  // Port registers
  logic        accept;
  logic        beat_valid;
  logic        beat_clk;
  logic [63:0] beat_data;
  logic [15:0] beat_tag;

  assign accept = pix_valid & pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_tag  <= '0;
    end else begin
      beat_data <= pix_data;
      beat_tag  <= pix_tag;
    end
  end

  // Beat position
  logic       seek;
  logic       fill_half;
  logic [1:0] fill_slot;
  logic       strip;
  logic [7:0] addr;
  logic [3:0] col;
  logic [4:0] row;

  logic       start_beat;
  logic       write;
  logic       first_beat;
  logic       strip_end;
  logic       pair_end;
  logic       half_end;

  assign start_beat = beat_tag[15] && (beat_tag[4:0] == 5'd0);
  assign write      = beat_valid && capture_en && (!seek || start_beat);
  assign first_beat = !strip && (addr == 8'd0);
  assign strip_end  = (addr == 8'(LastAddr));
  assign pair_end   = strip && strip_end;
  assign half_end   = pair_end && (fill_slot == 2'd2);

  // Drop a partly captured pair while capture is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek <= 1'b1;
    end else if (!capture_en) begin
      seek <= 1'b1;
    end else if (write) begin
      seek <= 1'b0;
    end
  end

  logic position_clk;

  clock_gate u_position_gate (
    .clk     (clk),
    .enable  (write | !capture_en),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      fill_slot <= 2'd0;
      strip     <= 1'b0;
      addr      <= 8'd0;
      col       <= 4'd0;
      row       <= 5'd0;
    end else if (!capture_en) begin
      strip <= 1'b0;
      addr  <= 8'd0;
      col   <= 4'd0;
      row   <= 5'd0;
    end else if (strip_end) begin
      strip <= ~strip;
      addr  <= 8'd0;
      col   <= 4'd0;
      row   <= 5'd0;
      if (half_end) begin
        fill_half <= ~fill_half;
        fill_slot <= 2'd0;
      end else if (pair_end) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end else begin
      addr <= addr + 8'd1;
      if (col == 4'(LastCol)) begin
        col <= 4'd0;
        row <= row + 5'd1;
      end else begin
        col <= col + 4'd1;
      end
    end
  end

  // Base matrix of the pair
  // The applied matrix at the first beat goes over reference row 0, words 1 and 2, which the
  // reader never reads, so that it stays with the pair until the estimator has read it.
  logic         base_clk;
  logic [127:0] base;
  logic         base_word;

  clock_gate u_base_gate (
    .clk     (clk),
    .enable  (write & first_beat),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= applied;
    end
  end

  // Write port
  assign base_word = !strip && ((addr == 8'd1) || (addr == 8'd2));

  assign wr_en     = write;
  assign wr_half   = fill_half;
  assign wr_slot   = fill_slot;
  assign wr_search = strip;
  assign wr_addr   = addr;
  assign wr_data   = !base_word ? beat_data : (addr[1] ? base[127:64] : base[63:0]);

  // Pair index
  logic [7:0] pair_index;
  logic [7:0] next_index;
  logic       index_error;
  logic       index_clk;

  assign next_index  = (beat_tag[15] || (pair_index == 8'(LastPair))) ? 8'd0 : pair_index + 8'd1;
  assign index_error = !beat_tag[15] && (pair_index == 8'(LastPair));

  clock_gate u_index_gate (
    .clk     (clk),
    .enable  (write & first_beat),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= 8'd0;
    end else begin
      pair_index <= next_index;
    end
  end

  assign capture_index = pair_index;

  // Tag checks against the first beat of the pair
  logic [19:0] meta [2][3];
  logic [19:0] pair_meta;
  logic        beat_error;

  assign pair_meta  = meta[fill_half][fill_slot];
  assign beat_error = (beat_tag[4:0] != row)
                      || (first_beat ? index_error
                                     : (beat_tag[15] != pair_meta[19]) || (beat_tag[14:5] != pair_meta[17:8]));

  // Slot metadata
  generate
    for (genvar H = 0; H < 2; H++) begin : g_meta_half
      for (genvar S = 0; S < 3; S++) begin : g_meta_slot
        logic        slot_write;
        logic        meta_clk;
        logic [19:0] value;

        assign slot_write = write && (fill_half == 1'(H)) && (fill_slot == 2'(S));

        clock_gate u_meta_gate (
          .clk     (clk),
          .enable  (slot_write & (first_beat | beat_error)),
          .scan_en (scan_en),
          .gclk    (meta_clk)
        );

        always_ff @(posedge meta_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else if (first_beat) begin
            value <= {beat_tag[15], beat_error, beat_tag[14:5], next_index};
          end else begin
            value[18] <= 1'b1;
          end
        end

        assign meta[H][S] = value;
        assign slot_meta[(H * 3 + S) * 20 +: 20] = value;
      end
    end
  endgenerate

  // Half handover
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (write && half_end && (fill_half == 1'(h))) begin
          half_full[h] <= 1'b1;
        end else if (half_release[h]) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // Stop a cycle early near the end of a half, because a beat may be in the port register
  logic near_end;
  logic ready_next;

  assign near_end   = strip && (fill_slot == 2'd2) && (addr >= 8'(LastAddr - 1));
  assign ready_next = capture_en && !capture_block && !half_full[fill_half]
                      && !(near_end && half_full[~fill_half]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next;
    end
  end

  // Pair events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_error_pulse <= 1'b0;
    end else begin
      tag_error_pulse <= write && pair_end && (pair_meta[18] || beat_error);
    end
  end

  assign capture_seek = seek;
  // Register the busy flag
  // It feeds only status and the MBIST start check, which can take it a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
    end else begin
      capture_busy <= (|half_full) || (fill_slot != 2'd0) || strip || (addr != 8'd0) || write;
    end
  end

endmodule
