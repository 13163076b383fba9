// Parallel-prefix adder
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Keep every level, so that mapping cannot fold the tree back into a ripple chain
  (* keep *) logic [LEVELS:0][WIDTH:0] group_generate;
  (* keep *) logic [LEVELS:0][WIDTH:0] group_propagate;

  // Seed the groups, position 0 holding the carry in
  assign group_generate[0] = {a & b, carry_in};
  assign group_propagate[0] = {a ^ b, 1'b0};

  // Merge groups at doubling spans (Kogge-Stone), which keeps every fanout at two
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    localparam logic [WIDTH:0] LOW_MASK = ~({(WIDTH + 1){1'b1}} << SPAN);

    assign group_generate[level] = group_generate[level-1]
                                 | (group_propagate[level-1] & (group_generate[level-1] << SPAN));
    assign group_propagate[level] = group_propagate[level-1]
                                  & ((group_propagate[level-1] << SPAN) | LOW_MASK);
  end

  assign sum = (a ^ b) ^ group_generate[LEVELS][WIDTH-1:0];
  assign carry_out = group_generate[LEVELS][WIDTH];

endmodule
