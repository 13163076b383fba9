// AHB-Lite slave
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;

  // Address phase decode
  logic take;
  logic legal;

  assign take  = hsel & htrans[1] & hready;
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  // Transfer sequence
  // IDLE is also the last cycle of a response, so a new address phase is
  // sampled there, including the second cycle of an ERROR response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          hresp     <= 1'b0;
          hreadyout <= 1'b1;
          if (take) begin
            hreadyout <= 1'b0;
            if (!legal) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else if (hwrite) begin
              state <= DATA;
            end else begin
              req_valid <= 1'b1;
              state     <= WAIT;
            end
          end
        end
        DATA: begin
          req_valid <= 1'b1;
          state     <= WAIT;
        end
        WAIT: begin
          if (resp_valid) begin
            if (resp_error) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              hreadyout <= 1'b1;
              state     <= IDLE;
            end
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

  // Request bundle, held until the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= 10'd0;
    end else if (state == IDLE && take && legal) begin
      req_write <= hwrite;
      req_addr  <= haddr[11:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= 32'd0;
    end else if (state == DATA) begin
      req_wdata <= hwdata;
    end
  end

  // Read data only in the last cycle of a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if (state == WAIT && resp_valid && !resp_error && !req_write) begin
      hrdata <= resp_rdata;
    end else begin
      hrdata <= 32'd0;
    end
  end

  // Protocol checks
  a_error_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    (state != ERROR) || (hresp && !hreadyout));
  a_wait_low: assert property (@(posedge clk) disable iff (!rst_n)
    (state == IDLE) == hreadyout);
  a_rdata_last: assert property (@(posedge clk) disable iff (!rst_n)
    (hrdata == 32'd0) || (hreadyout && !hresp));

endmodule
