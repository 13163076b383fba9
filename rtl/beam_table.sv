// Beam table and its access arbiter
module beam_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pipe_req,
  output logic        pipe_gnt,
  input  logic [7:0]  pipe_addr,
  output logic        pipe_rvalid,
  output logic [31:0] pipe_rdata,

  input  logic        ahb_req,
  input  logic        ahb_write,
  input  logic [7:0]  ahb_addr,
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

  logic [1:0] pipe_pending;
  logic [1:0] ahb_pending;
  logic       ahb_waited;

  // Arbitrate: deflection reads first, except that an AHB request that lost
  // a cycle wins the next one
  logic ahb_open;
  logic pipe_go;
  logic ahb_go;

  assign ahb_open = ahb_req & (ahb_pending == 2'b00);
  assign pipe_go = pipe_req & !(ahb_open & ahb_waited);
  assign ahb_go = ahb_open & !pipe_go;
  assign pipe_gnt = pipe_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_pending <= '0;
      ahb_pending <= '0;
      ahb_waited <= 1'b0;
    end else begin
      pipe_pending <= {pipe_pending[0], pipe_go};
      ahb_pending <= {ahb_pending[0], ahb_go};
      ahb_waited <= ahb_open & !ahb_go;
    end
  end

  // Drive the SRAM port
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [31:0] dout;

  assign men = pipe_go | ahb_go;
  assign wen = ahb_go & ahb_write;
  assign ren = pipe_go | (ahb_go & !ahb_write);
  assign addr = pipe_go ? pipe_addr : ahb_addr;

  sram_256x32 u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .din        (ahb_wdata),
    .bm         ({32{1'b1}}),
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
  assign pipe_rvalid = pipe_pending[1];
  assign pipe_rdata = dout;
  assign ahb_ack = ahb_pending[1];
  assign ahb_rdata = dout;

endmodule
