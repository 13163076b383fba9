// Offset table and its access arbiter
module offset_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pipe_write,
  input  logic [7:0]  pipe_addr,
  input  logic [63:0] pipe_wdata,

  input  logic        est_req,
  output logic        est_gnt,
  input  logic [7:0]  est_addr,
  output logic        est_rvalid,
  output logic [63:0] est_rdata,

  input  logic        ahb_req,
  input  logic        ahb_write,
  input  logic [8:0]  ahb_addr,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_ack,
  output logic [31:0] ahb_rdata,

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

  logic [1:0] est_pending;
  logic [1:0] ahb_pending;
  logic       ahb_waited;
  logic [1:0] ahb_half;

  // Arbitrate: pipeline write, then estimator, then AHB, except that an AHB
  // request that lost a cycle wins the next one over the estimator
  logic ahb_open;
  logic est_go;
  logic ahb_go;

  assign ahb_open = ahb_req & (ahb_pending == 2'b00);
  assign est_go = est_req & !pipe_write & !(ahb_open & ahb_waited);
  assign ahb_go = ahb_open & !pipe_write & !est_go;
  assign est_gnt = est_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_pending <= '0;
      ahb_pending <= '0;
      ahb_waited <= 1'b0;
      ahb_half <= '0;
    end else begin
      est_pending <= {est_pending[0], est_go};
      ahb_pending <= {ahb_pending[0], ahb_go};
      ahb_waited <= ahb_open & !ahb_go;
      ahb_half <= {ahb_half[0], ahb_addr[0]};
    end
  end

  // Drive the SRAM port
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;
  logic [63:0] dout;

  assign men = pipe_write | est_go | ahb_go;
  assign wen = pipe_write | (ahb_go & ahb_write);
  assign ren = est_go | (ahb_go & !ahb_write);

  always_comb begin
    if (pipe_write) begin
      addr = pipe_addr;
      din = pipe_wdata;
      bm = {64{1'b1}};
    end else if (est_go) begin
      addr = est_addr;
      din = pipe_wdata;
      bm = {64{1'b1}};
    end else begin
      addr = ahb_addr[8:1];
      din = {ahb_wdata, ahb_wdata};
      bm = ahb_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  sram_256x64 u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .din        (din),
    .bm         (bm),
    .dout       (dout),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // Return read data two cycles after the grant
  assign est_rvalid = est_pending[1];
  assign est_rdata = dout;
  assign ahb_ack = ahb_pending[1];
  assign ahb_rdata = ahb_half[1] ? dout[63:32] : dout[31:0];

endmodule
