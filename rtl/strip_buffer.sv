// Strip buffer of twelve SRAMs
module strip_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [1:0]  wr_slot,
  input  logic        wr_search,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_half,
  input  logic [1:0]  rd_slot,
  input  logic        ref_rd_en,
  input  logic [7:0]  ref_rd_addr,
  input  logic        search_rd_en,
  input  logic [7:0]  search_rd_addr,
  output logic [63:0] ref_rd_data,
  output logic [63:0] search_rd_data,

  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic [11:0] bist_fail
);

  logic [63:0] ref_dout    [2][3];
  logic [63:0] search_dout [2][3];

  generate
    for (genvar H = 0; H < 2; H++) begin : g_half
      for (genvar S = 0; S < 3; S++) begin : g_slot
        logic slot_write;
        logic ref_write;
        logic search_write;
        logic slot_read;
        logic ref_read;
        logic search_read;

        // Decode the write and read selects
        assign slot_write   = wr_en && (wr_half == 1'(H)) && (wr_slot == 2'(S));
        assign ref_write    = slot_write & ~wr_search;
        assign search_write = slot_write & wr_search;
        assign slot_read    = (rd_half == 1'(H)) && (rd_slot == 2'(S));
        assign ref_read     = slot_read & ref_rd_en;
        assign search_read  = slot_read & search_rd_en;

        // The bit mask matters only on a write, so the write select drives it instead of 64 ties
        sram_256x64 u_ref (
          .clk        (clk),
          .rst_n      (rst_n),
          .scan_en    (scan_en),
          .men        (ref_write | ref_read),
          .wen        (ref_write),
          .ren        (ref_read),
          .addr       (ref_write ? wr_addr : ref_rd_addr),
          .din        (wr_data),
          .bm         ({64{ref_write}}),
          .dout       (ref_dout[H][S]),
          .bist_hold  (bist_hold),
          .bist_en    (bist_en),
          .bist_men   (bist_men),
          .bist_wen   (bist_wen),
          .bist_ren   (bist_ren),
          .bist_addr  (bist_addr),
          .bist_value (bist_value),
          .bist_clear (bist_clear),
          .bist_fail  (bist_fail[H * 6 + S * 2])
        );

        sram_256x64 u_search (
          .clk        (clk),
          .rst_n      (rst_n),
          .scan_en    (scan_en),
          .men        (search_write | search_read),
          .wen        (search_write),
          .ren        (search_read),
          .addr       (search_write ? wr_addr : search_rd_addr),
          .din        (wr_data),
          .bm         ({64{search_write}}),
          .dout       (search_dout[H][S]),
          .bist_hold  (bist_hold),
          .bist_en    (bist_en),
          .bist_men   (bist_men),
          .bist_wen   (bist_wen),
          .bist_ren   (bist_ren),
          .bist_addr  (bist_addr),
          .bist_value (bist_value),
          .bist_clear (bist_clear),
          .bist_fail  (bist_fail[H * 6 + S * 2 + 1])
        );
      end
    end
  endgenerate

  // Follow each side's slot to its read register
  logic       ref_half_stage1;
  logic [1:0] ref_slot_stage1;
  logic       ref_half_stage2;
  logic [1:0] ref_slot_stage2;
  logic       search_half_stage1;
  logic [1:0] search_slot_stage1;
  logic       search_half_stage2;
  logic [1:0] search_slot_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_half_stage1 <= 1'b0;
      ref_slot_stage1 <= 2'd0;
    end else if (ref_rd_en) begin
      ref_half_stage1 <= rd_half;
      ref_slot_stage1 <= rd_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_half_stage1 <= 1'b0;
      search_slot_stage1 <= 2'd0;
    end else if (search_rd_en) begin
      search_half_stage1 <= rd_half;
      search_slot_stage1 <= rd_slot;
    end
  end

  // Change the select when the read register loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_half_stage2    <= 1'b0;
      ref_slot_stage2    <= 2'd0;
      search_half_stage2 <= 1'b0;
      search_slot_stage2 <= 2'd0;
    end else begin
      ref_half_stage2    <= ref_half_stage1;
      ref_slot_stage2    <= ref_slot_stage1;
      search_half_stage2 <= search_half_stage1;
      search_slot_stage2 <= search_slot_stage1;
    end
  end

  // Select the read data
  always_comb begin
    ref_rd_data    = '0;
    search_rd_data = '0;
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < 3; s++) begin
        if ((ref_half_stage2 == 1'(h)) && (ref_slot_stage2 == 2'(s))) begin
          ref_rd_data = ref_dout[h][s];
        end
        if ((search_half_stage2 == 1'(h)) && (search_slot_stage2 == 2'(s))) begin
          search_rd_data = search_dout[h][s];
        end
      end
    end
  end

  // Check that reads never meet the half being written
  assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && (ref_rd_en || search_rd_en) && (wr_half == rd_half)));

endmodule
