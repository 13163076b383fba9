// March C- memory test controller
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        active,
  output logic        done,
  output logic [13:0] result,

  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_clear,
  input  logic [13:0] bist_fail
);

  // Enter, Settle, Finish and Quiet keep both SRAM enables low for a cycle on each side of a BIST_EN change, as the SRAM datasheet requires
  typedef enum logic [2:0] {
    Idle,
    Enter,
    Settle,
    March,
    Finish,
    Quiet,
    Leave
  } state_t;

  localparam logic [2:0] LastElement = 3'd5;

  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] count;
  logic       test_clk;

  // Stop the controller when idle
  clock_gate u_test_gate (
    .clk     (clk),
    .enable  (start | (state != Idle)),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // Decode the next operation of up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  logic       single_op;
  logic       op_read;
  logic       op_value;
  logic       down;
  logic       element_end;
  logic       last_op;

  assign single_op   = (element == 3'd0) || (element == LastElement);
  assign op_read     = !second_op && (element != 3'd0);
  assign op_value    = second_op ? element[0] : ((element == 3'd2) || (element == 3'd4));
  assign down        = (element >= 3'd3);
  assign element_end = (count == 8'hFF) && (single_op || second_op);
  assign last_op     = element_end && (element == LastElement);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= Idle;
      element    <= 3'd0;
      second_op  <= 1'b0;
      count      <= 8'd0;
      bist_hold  <= 1'b0;
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 8'd0;
      bist_value <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state      <= Enter;
            element    <= 3'd0;
            second_op  <= 1'b0;
            count      <= 8'd0;
            bist_hold  <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        Enter: begin
          state      <= Settle;
          bist_en    <= 1'b1;
          bist_clear <= 1'b0;
        end

        Settle, March: begin
          if (last_op) begin
            state <= Finish;
          end else begin
            state <= March;
          end
          bist_men   <= 1'b1;
          bist_wen   <= !op_read;
          bist_ren   <= op_read;
          bist_addr  <= down ? ~count : count;
          bist_value <= op_value;
          if (single_op || second_op) begin
            count     <= count + 8'd1;
            second_op <= 1'b0;
          end else begin
            second_op <= 1'b1;
          end
          if (element_end) begin
            element <= element + 3'd1;
          end
        end

        Finish: begin
          state    <= Quiet;
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
        end

        Quiet: begin
          state   <= Leave;
          bist_en <= 1'b0;
        end

        default: begin
          state     <= Idle;
          bist_hold <= 1'b0;
        end
      endcase
    end
  end

  // Report when the last compare has reached the fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == Leave);
    end
  end

  assign active = (state != Idle);
  assign result = bist_fail;

endmodule
