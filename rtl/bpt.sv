// Beam pitch tracker top
module bpt #(
  parameter int LAG_UNITS = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic [15:0] pix_tag,

  output logic        dfl_valid,
  input  logic        dfl_ready,
  output logic [39:0] dfl_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Reset synchronizers
  logic core_reset_n;
  logic fab_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_reset_n)
  );

  // MBIST bus
  logic        bist_hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_clear;
  logic [13:0] bist_fail;

  // Strip buffer ports
  logic        wr_en;
  logic        wr_half;
  logic [1:0]  wr_slot;
  logic        wr_search;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_half;
  logic [1:0]  rd_slot;
  logic        ref_rd_en;
  logic [7:0]  ref_rd_addr;
  logic        search_rd_en;
  logic [7:0]  search_rd_addr;
  logic [63:0] ref_rd_data;
  logic [63:0] search_rd_data;

  // Half handover and pair tags
  logic [1:0]   half_full;
  logic [1:0]   half_release;
  logic [119:0] slot_meta;

  // Capture status
  logic        capture_block;
  logic        capture_seek;
  logic        capture_busy;
  logic [7:0]  capture_index;
  logic        tag_error_pulse;

  // Pair results
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_entry;
  logic [7:0]  res_index;
  logic        res_update_start;
  logic [2:0]  res_slot;
  logic        correlator_busy;

  // Base matrix reads and slot hand-back
  logic        base_req;
  logic [2:0]  base_slot;
  logic        base_rvalid;
  logic        base_rword;
  logic        pair_retire;
  logic [2:0]  retire_slot;

  // Offset table ports
  logic        est_tbl_req;
  logic        est_tbl_gnt;
  logic [7:0]  est_tbl_addr;
  logic        est_tbl_rvalid;
  logic [63:0] est_tbl_rdata;
  logic        otab_req;
  logic        otab_write;
  logic [8:0]  otab_addr;
  logic [31:0] otab_wdata;
  logic        otab_ack;
  logic [31:0] otab_rdata;

  // Beam table ports
  logic        dfl_tbl_req;
  logic        dfl_tbl_gnt;
  logic [7:0]  dfl_tbl_addr;
  logic        dfl_tbl_rvalid;
  logic [31:0] dfl_tbl_rdata;
  logic        btab_req;
  logic        btab_write;
  logic [7:0]  btab_addr;
  logic [31:0] btab_wdata;
  logic        btab_ack;
  logic [31:0] btab_rdata;

  // Configuration
  logic        capture_en;
  logic [15:0] pitch;
  logic [15:0] threshold;
  logic [15:0] forget;
  logic [31:0] p_init;

  // Estimator
  logic         cmd_rerun;
  logic         cmd_clear;
  logic         est_wr_en;
  logic [3:0]   est_wr_sel;
  logic [31:0]  est_wr_data;
  logic [127:0] terms;
  logic         terms_settling;
  logic [95:0]  p_matrix;
  logic [127:0] base;
  logic [31:0]  mag_delta;
  logic [31:0]  rotation;
  logic [15:0]  pitch_est;
  logic         update_done;
  logic         rerun_active;
  logic         est_busy;
  logic         est_fault;

  // Correction sets
  logic         cmd_send_set;
  logic         set_wr_en;
  logic [1:0]   set_wr_sel;
  logic [31:0]  set_wr_data;
  logic [127:0] applied;
  logic         set_active;
  logic         set_done;
  logic         overrun;

  // MBIST control
  logic        mbist_start;
  logic        mbist_active;
  logic        mbist_done;
  logic [13:0] mbist_result;

  // Bridge, core side
  logic        core_req_valid;
  logic        core_req_write;
  logic [9:0]  core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_resp_valid;
  logic        core_resp_error;
  logic [31:0] core_resp_rdata;
  logic        core_irq;

  // Bridge, fabric side
  logic        fab_req_valid;
  logic        fab_req_write;
  logic [9:0]  fab_req_addr;
  logic [31:0] fab_req_wdata;
  logic        fab_resp_valid;
  logic        fab_resp_error;
  logic [31:0] fab_resp_rdata;

  strip_capture u_strip_capture (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_tag         (pix_tag),
    .capture_en      (capture_en),
    .capture_block   (capture_block),
    .applied         (applied),
    .wr_en           (wr_en),
    .wr_half         (wr_half),
    .wr_slot         (wr_slot),
    .wr_search       (wr_search),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .half_full       (half_full),
    .half_release    (half_release),
    .slot_meta       (slot_meta),
    .capture_seek    (capture_seek),
    .capture_busy    (capture_busy),
    .capture_index   (capture_index),
    .tag_error_pulse (tag_error_pulse)
  );

  strip_buffer u_strip_buffer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_slot        (wr_slot),
    .wr_search      (wr_search),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_half        (rd_half),
    .rd_slot        (rd_slot),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .search_rd_en   (search_rd_en),
    .search_rd_addr (search_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .search_rd_data (search_rd_data),
    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[11:0])
  );

  correlator #(
    .LAG_UNITS (LAG_UNITS)
  ) u_correlator (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .half_full        (half_full),
    .half_release     (half_release),
    .slot_meta        (slot_meta),
    .rd_half          (rd_half),
    .rd_slot          (rd_slot),
    .ref_rd_en        (ref_rd_en),
    .ref_rd_addr      (ref_rd_addr),
    .search_rd_en     (search_rd_en),
    .search_rd_addr   (search_rd_addr),
    .ref_rd_data      (ref_rd_data),
    .search_rd_data   (search_rd_data),
    .threshold        (threshold),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_entry        (res_entry),
    .res_index        (res_index),
    .res_update_start (res_update_start),
    .res_slot         (res_slot),
    .base_req         (base_req),
    .base_slot        (base_slot),
    .base_rvalid      (base_rvalid),
    .base_rword       (base_rword),
    .pair_retire      (pair_retire),
    .retire_slot      (retire_slot),
    .busy             (correlator_busy)
  );

  offset_table u_offset_table (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .pipe_write   (res_valid & res_ready),
    .pipe_addr    (res_index),
    .pipe_wdata   (res_entry),
    .est_req      (est_tbl_req),
    .est_gnt      (est_tbl_gnt),
    .est_addr     (est_tbl_addr),
    .est_rvalid   (est_tbl_rvalid),
    .est_rdata    (est_tbl_rdata),
    .ahb_req      (otab_req),
    .ahb_write    (otab_write),
    .ahb_addr     (otab_addr),
    .ahb_wdata    (otab_wdata),
    .ahb_ack      (otab_ack),
    .ahb_rdata    (otab_rdata),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[12])
  );

  estimator u_estimator (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_entry        (res_entry),
    .res_index        (res_index),
    .res_update_start (res_update_start),
    .res_slot         (res_slot),
    .base_req         (base_req),
    .base_slot        (base_slot),
    .base_rvalid      (base_rvalid),
    .base_rword       (base_rword),
    .base_rdata       (ref_rd_data),
    .pair_retire      (pair_retire),
    .retire_slot      (retire_slot),
    .pitch            (pitch),
    .forget           (forget),
    .p_init           (p_init),
    .cmd_rerun        (cmd_rerun),
    .cmd_clear        (cmd_clear),
    .wr_en            (est_wr_en),
    .wr_sel           (est_wr_sel),
    .wr_data          (est_wr_data),
    .tbl_req          (est_tbl_req),
    .tbl_gnt          (est_tbl_gnt),
    .tbl_addr         (est_tbl_addr),
    .tbl_rvalid       (est_tbl_rvalid),
    .tbl_rdata        (est_tbl_rdata),
    .terms            (terms),
    .terms_settling   (terms_settling),
    .p_matrix         (p_matrix),
    .base             (base),
    .mag_delta        (mag_delta),
    .rotation         (rotation),
    .pitch_est        (pitch_est),
    .update_done      (update_done),
    .rerun_active     (rerun_active),
    .busy             (est_busy),
    .fault            (est_fault)
  );

  deflection_out u_deflection_out (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .dfl_valid    (dfl_valid),
    .dfl_ready    (dfl_ready),
    .dfl_data     (dfl_data),
    .terms          (terms),
    .terms_settling (terms_settling),
    .update_done  (update_done),
    .cmd_send_set (cmd_send_set),
    .wr_en        (set_wr_en),
    .wr_sel       (set_wr_sel),
    .wr_data      (set_wr_data),
    .applied      (applied),
    .set_active   (set_active),
    .set_done     (set_done),
    .overrun      (overrun),
    .tbl_req      (dfl_tbl_req),
    .tbl_gnt      (dfl_tbl_gnt),
    .tbl_addr     (dfl_tbl_addr),
    .tbl_rvalid   (dfl_tbl_rvalid),
    .tbl_rdata    (dfl_tbl_rdata)
  );

  beam_table u_beam_table (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .pipe_req     (dfl_tbl_req),
    .pipe_gnt     (dfl_tbl_gnt),
    .pipe_addr    (dfl_tbl_addr),
    .pipe_rvalid  (dfl_tbl_rvalid),
    .pipe_rdata   (dfl_tbl_rdata),
    .ahb_req      (btab_req),
    .ahb_write    (btab_write),
    .ahb_addr     (btab_addr),
    .ahb_wdata    (btab_wdata),
    .ahb_ack      (btab_ack),
    .ahb_rdata    (btab_rdata),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[13])
  );

  mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .start      (mbist_start),
    .active     (mbist_active),
    .done       (mbist_done),
    .result     (mbist_result),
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

  reg_file u_reg_file (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .req_valid       (core_req_valid),
    .req_write       (core_req_write),
    .req_addr        (core_req_addr),
    .req_wdata       (core_req_wdata),
    .resp_valid      (core_resp_valid),
    .resp_error      (core_resp_error),
    .resp_rdata      (core_resp_rdata),
    .irq             (core_irq),
    .otab_req        (otab_req),
    .otab_write      (otab_write),
    .otab_addr       (otab_addr),
    .otab_wdata      (otab_wdata),
    .otab_ack        (otab_ack),
    .otab_rdata      (otab_rdata),
    .btab_req        (btab_req),
    .btab_write      (btab_write),
    .btab_addr       (btab_addr),
    .btab_wdata      (btab_wdata),
    .btab_ack        (btab_ack),
    .btab_rdata      (btab_rdata),
    .capture_en      (capture_en),
    .capture_block   (capture_block),
    .pitch           (pitch),
    .threshold       (threshold),
    .forget          (forget),
    .p_init          (p_init),
    .capture_seek    (capture_seek),
    .capture_busy    (capture_busy),
    .capture_index   (capture_index),
    .tag_error_pulse (tag_error_pulse),
    .correlator_busy (correlator_busy),
    .cmd_rerun       (cmd_rerun),
    .cmd_clear       (cmd_clear),
    .est_wr_en       (est_wr_en),
    .est_wr_sel      (est_wr_sel),
    .est_wr_data     (est_wr_data),
    .terms           (terms),
    .p_matrix        (p_matrix),
    .base            (base),
    .mag_delta       (mag_delta),
    .rotation        (rotation),
    .pitch_est       (pitch_est),
    .update_done     (update_done),
    .rerun_active    (rerun_active),
    .est_busy        (est_busy),
    .est_fault       (est_fault),
    .cmd_send_set    (cmd_send_set),
    .set_wr_en       (set_wr_en),
    .set_wr_sel      (set_wr_sel),
    .set_wr_data     (set_wr_data),
    .applied         (applied),
    .set_active      (set_active),
    .set_done        (set_done),
    .overrun         (overrun),
    .mbist_start     (mbist_start),
    .mbist_active    (mbist_active),
    .mbist_done      (mbist_done),
    .mbist_result    (mbist_result)
  );

  cdc_bridge u_cdc_bridge (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_rst_n_raw  (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_reset_n),
    .fab_rst_n_raw   (fab_rst_n),
    .fab_req_valid   (fab_req_valid),
    .fab_req_write   (fab_req_write),
    .fab_req_addr    (fab_req_addr),
    .fab_req_wdata   (fab_req_wdata),
    .fab_resp_valid  (fab_resp_valid),
    .fab_resp_error  (fab_resp_error),
    .fab_resp_rdata  (fab_resp_rdata),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_resp_valid (core_resp_valid),
    .core_resp_error (core_resp_error),
    .core_resp_rdata (core_resp_rdata),
    .core_irq        (core_irq),
    .fab_irq         (ahb_irq)
  );

  ahb_slave u_ahb_slave (
    .clk            (fab_clk),
    .rst_n          (fab_reset_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .req_valid      (fab_req_valid),
    .req_write      (fab_req_write),
    .req_addr       (fab_req_addr),
    .req_wdata      (fab_req_wdata),
    .resp_valid     (fab_resp_valid),
    .resp_error     (fab_resp_error),
    .resp_rdata     (fab_resp_rdata)
  );

endmodule
