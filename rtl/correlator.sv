// Correlation datapath
module correlator #(
  parameter int LAG_UNITS = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   half_full,
  output logic [1:0]   half_release,
  input  logic [119:0] slot_meta,

  output logic         rd_half,
  output logic [1:0]   rd_slot,
  output logic         ref_rd_en,
  output logic [7:0]   ref_rd_addr,
  output logic         search_rd_en,
  output logic [7:0]   search_rd_addr,
  input  logic [63:0]  ref_rd_data,
  input  logic [63:0]  search_rd_data,

  input  logic [15:0]  threshold,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_entry,
  output logic [7:0]   res_index,
  output logic         res_update_start,
  output logic [2:0]   res_slot,

  input  logic         base_req,
  input  logic [2:0]   base_slot,
  output logic         base_rvalid,
  output logic         base_rword,
  input  logic         pair_retire,
  input  logic [2:0]   retire_slot,

  output logic         busy
);

  localparam int ROWS = LAG_UNITS / 9;

  // Reader to lag array
  logic [7:0]              ref_pixel;
  logic [LAG_UNITS*8-1:0]  search_taps;
  logic [LAG_UNITS*16-1:0] square_taps;
  logic [ROWS-1:0]         tap_valid;
  logic                    pass_last;
  logic                    pass_first;
  logic [1:0]              pass_rows;
  logic [17:0]             pair_sr;
  logic [25:0]             pair_srr;
  logic [22:0]             pair_meta;
  logic                    chain_free;
  logic                    reader_busy;

  // Lag array to normalizer and peak finder
  logic        head_valid;
  logic [69:0] head;
  logic        pop;
  logic [17:0] chain_sr;
  logic [25:0] chain_srr;
  logic [22:0] chain_meta;
  logic        array_busy;

  // Normalizer to peak finder
  logic        score_valid;
  logic        score_ready;
  logic [15:0] score;
  logic        zero_variance;
  logic        norm_busy;
  logic        peak_busy;

  strip_reader #(
    .ROWS (ROWS)
  ) u_strip_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .half_full      (half_full),
    .half_release   (half_release),
    .slot_meta      (slot_meta),
    .rd_half        (rd_half),
    .rd_slot        (rd_slot),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .search_rd_en   (search_rd_en),
    .search_rd_addr (search_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .search_rd_data (search_rd_data),
    .ref_pixel      (ref_pixel),
    .search_taps    (search_taps),
    .square_taps    (square_taps),
    .tap_valid      (tap_valid),
    .pass_last      (pass_last),
    .pass_first     (pass_first),
    .pass_rows      (pass_rows),
    .pair_sr        (pair_sr),
    .pair_srr       (pair_srr),
    .pair_meta      (pair_meta),
    .chain_free     (chain_free),
    .base_req       (base_req),
    .base_slot      (base_slot),
    .base_rvalid    (base_rvalid),
    .base_rword     (base_rword),
    .pair_retire    (pair_retire),
    .retire_slot    (retire_slot),
    .busy           (reader_busy)
  );

  lag_array #(
    .LAG_UNITS (LAG_UNITS)
  ) u_lag_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ref_pixel   (ref_pixel),
    .search_taps (search_taps),
    .square_taps (square_taps),
    .tap_valid   (tap_valid),
    .pass_last   (pass_last),
    .pass_first  (pass_first),
    .pass_rows   (pass_rows),
    .pair_sr     (pair_sr),
    .pair_srr    (pair_srr),
    .pair_meta   (pair_meta),
    .chain_free  (chain_free),
    .head_valid  (head_valid),
    .head        (head),
    .pop         (pop),
    .chain_sr    (chain_sr),
    .chain_srr   (chain_srr),
    .chain_meta  (chain_meta),
    .busy        (array_busy)
  );

  normalizer u_normalizer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head          (head),
    .pop           (pop),
    .sum_r         (chain_sr),
    .sum_rr        (chain_srr),
    .score_valid   (score_valid),
    .score_ready   (score_ready),
    .score         (score),
    .zero_variance (zero_variance),
    .busy          (norm_busy)
  );

  peak_finder u_peak_finder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .score_valid      (score_valid),
    .score_ready      (score_ready),
    .score            (score),
    .zero_variance    (zero_variance),
    .pair_meta        (chain_meta),
    .threshold        (threshold),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_entry        (res_entry),
    .res_index        (res_index),
    .res_update_start (res_update_start),
    .res_slot         (res_slot),
    .busy             (peak_busy)
  );

  assign busy = reader_busy | array_busy | norm_busy | peak_busy;

endmodule
