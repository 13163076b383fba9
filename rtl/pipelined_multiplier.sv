// Two-stage signed multiplier
module pipelined_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int A_LOW = A_WIDTH / 2;
  localparam int A_HIGH = A_WIDTH - A_LOW;
  localparam int B_LOW = B_WIDTH / 2;
  localparam int B_HIGH = B_WIDTH - B_LOW;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Split operands into unsigned low and signed high halves
  logic signed [A_LOW:0]    a_low;
  logic signed [A_HIGH-1:0] a_high;
  logic signed [B_LOW:0]    b_low;
  logic signed [B_HIGH-1:0] b_high;

  assign a_low = {1'b0, a[A_LOW-1:0]};
  assign a_high = a[A_WIDTH-1:A_LOW];
  assign b_low = {1'b0, b[B_LOW-1:0]};
  assign b_high = b[B_WIDTH-1:B_LOW];

  // Quarter products, registered
  logic signed [A_LOW+B_LOW+1:0]  low_low;
  logic signed [A_LOW+B_HIGH:0]   low_high;
  logic signed [A_HIGH+B_LOW:0]   high_low;
  logic signed [A_HIGH+B_HIGH-1:0] high_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_low <= '0;
      low_high <= '0;
      high_low <= '0;
      high_high <= '0;
    end else begin
      low_low <= a_low * b_low;
      low_high <= a_low * b_high;
      high_low <= a_high * b_low;
      high_high <= a_high * b_high;
    end
  end

  // Sum the quarters at their weights
  logic signed [WIDTH-1:0] sum;

  assign sum = WIDTH'(low_low)
             + (WIDTH'(low_high) <<< B_LOW)
             + (WIDTH'(high_low) <<< A_LOW)
             + (WIDTH'(high_high) <<< (A_LOW + B_LOW));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) product <= '0;
    else product <= sum;
  end

endmodule
