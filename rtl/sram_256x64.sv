// 256x64 SRAM wrapper
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_men;
  logic [63:0] macro_dout;
  logic        bist_read;
  logic        read_done;
  logic        read_clk;
  logic        check_stage1;
  logic        check_stage2;
  logic        expect_stage1;
  logic        expect_stage2;

  // Keep the functional port off while MBIST owns the macro
  assign macro_men = men & ~bist_hold;

  // The BIST bit mask matters only on a write, so bist_wen drives it instead of 64 ties
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_value}}),
    .A_BIST_BM   ({64{bist_wen}})
  );

  // Note a read on either port
  assign bist_read = bist_en & bist_men & bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= (macro_men & ren) | bist_read;
    end
  end

  // Register read data beside the pins
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

  // Delay the expected background to the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1  <= 1'b0;
      check_stage2  <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
    end else begin
      check_stage1  <= bist_read;
      check_stage2  <= check_stage1;
      expect_stage1 <= bist_value;
      expect_stage2 <= expect_stage1;
    end
  end

  // Compare and keep the fail bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_stage2 && (dout != {64{expect_stage2}})) begin
      bist_fail <= 1'b1;
    end
  end

  // Check quiet enables around every A_BIST_EN change
  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en == $past(bist_en)) || (!macro_men && !bist_men && !$past(macro_men) && !$past(bist_men)));

  // Check that the two ports are never both enabled
  assert property (@(posedge clk) disable iff (!rst_n)
    !(macro_men && (bist_en || bist_men)));

endmodule
