// Lag array and result hold chain
module lag_array #(
  parameter int LAG_UNITS = 18
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [7:0]                ref_pixel,
  input  logic [LAG_UNITS*8-1:0]    search_taps,
  input  logic [LAG_UNITS*16-1:0]   square_taps,
  input  logic [LAG_UNITS/9-1:0]    tap_valid,
  input  logic                      pass_last,
  input  logic                      pass_first,
  input  logic [1:0]                pass_rows,
  input  logic [17:0]               pair_sr,
  input  logic [25:0]               pair_srr,
  input  logic [22:0]               pair_meta,
  output logic                      chain_free,

  output logic                      head_valid,
  output logic [69:0]               head,
  input  logic                      pop,
  output logic [17:0]               chain_sr,
  output logic [25:0]               chain_srr,
  output logic [22:0]               chain_meta,
  output logic                      busy
);

  localparam int ROWS = LAG_UNITS / 9;

  logic [ROWS-1:0] op_valid;
  logic [ROWS-1:0] product_valid;
  logic [1:0]      last_stage;
  logic            load_pending;
  logic [4:0]      pending_count;
  logic            pending_first;
  logic [4:0]      chain_count;
  logic            load;
  logic            chain_clk;
  logic            control_clk;
  logic            sums_clk;

  assign load       = load_pending && (chain_count == 5'd0);
  assign chain_free = !load_pending && (chain_count == 5'd0);
  assign head_valid = (chain_count != 5'd0);
  assign busy       = (|op_valid) | (|product_valid) | (|last_stage) | load_pending | head_valid;

  // Control runs while pixels or results are in flight
  clock_gate u_control_gate (
    .clk     (clk),
    .enable  ((|tap_valid) | busy),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // Follow the pixels to the accumulators and wait for an empty chain
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid      <= '0;
      product_valid <= '0;
      last_stage    <= '0;
      load_pending  <= 1'b0;
      pending_count <= '0;
      pending_first <= 1'b0;
      chain_count   <= '0;
    end else begin
      op_valid      <= tap_valid;
      product_valid <= op_valid;
      last_stage    <= {last_stage[0], pass_last};
      if (pass_last) begin
        pending_count <= 5'(pass_rows) * 5'd9;
        pending_first <= pass_first;
      end
      if (last_stage[1])
        load_pending <= 1'b1;
      else if (load)
        load_pending <= 1'b0;
      if (load)
        chain_count <= pending_count;
      else if (pop)
        chain_count <= chain_count - 5'd1;
    end
  end

  // Pair sums and tags of the results in the chain
  clock_gate u_sums_gate (
    .clk     (clk),
    .enable  (load & pending_first),
    .scan_en (scan_en),
    .gclk    (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_sr   <= '0;
      chain_srr  <= '0;
      chain_meta <= '0;
    end else begin
      chain_sr   <= pair_sr;
      chain_srr  <= pair_srr;
      chain_meta <= pair_meta;
    end
  end

  // Hold chain clock, open for loads and shifts
  clock_gate u_chain_gate (
    .clk     (clk),
    .enable  (load | pop),
    .scan_en (scan_en),
    .gclk    (chain_clk)
  );

  // Units, row by row, dx ascending
  logic [LAG_UNITS:0][69:0] link;

  assign link[LAG_UNITS] = '0;

  for (genvar u = 0; u < LAG_UNITS; u++) begin : g_unit
    localparam int ROW = u / 9;

    lag_unit u_lag_unit (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .chain_clk     (chain_clk),
      .unit_on       (tap_valid[ROW] | op_valid[ROW] | product_valid[ROW] | load),
      .accumulate    (product_valid[ROW]),
      .load          (load),
      .ref_pixel     (ref_pixel),
      .search_pixel  (search_taps[u * 8 +: 8]),
      .search_square (square_taps[u * 16 +: 16]),
      .hold_in       (link[u + 1]),
      .hold_out      (link[u])
    );
  end

  assign head = link[0];

endmodule
