// Chautauqua-BPT testbench
`timescale 1ns/1ps

module bpt_tb;

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_COMMAND       = 12'h00C;
  localparam logic [11:0] ADDR_PITCH         = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD     = 12'h014;
  localparam logic [11:0] ADDR_FORGET        = 12'h018;
  localparam logic [11:0] ADDR_P_INIT        = 12'h01C;
  localparam logic [11:0] ADDR_T11           = 12'h020;
  localparam logic [11:0] ADDR_T12           = 12'h024;
  localparam logic [11:0] ADDR_T21           = 12'h028;
  localparam logic [11:0] ADDR_T22           = 12'h02C;
  localparam logic [11:0] ADDR_S11           = 12'h030;
  localparam logic [11:0] ADDR_S12           = 12'h034;
  localparam logic [11:0] ADDR_S21           = 12'h038;
  localparam logic [11:0] ADDR_S22           = 12'h03C;
  localparam logic [11:0] ADDR_MAG_DELTA     = 12'h040;
  localparam logic [11:0] ADDR_ROTATION      = 12'h044;
  localparam logic [11:0] ADDR_PITCH_EST     = 12'h048;
  localparam logic [11:0] ADDR_UPDATE_COUNT  = 12'h04C;
  localparam logic [11:0] ADDR_CAPTURE_INDEX = 12'h050;
  localparam logic [11:0] ADDR_TAG_ERRORS    = 12'h054;
  localparam logic [11:0] ADDR_MBIST_RESULT  = 12'h058;
  localparam logic [11:0] ADDR_P11           = 12'h05C;
  localparam logic [11:0] ADDR_P12           = 12'h060;
  localparam logic [11:0] ADDR_P22           = 12'h064;
  localparam logic [11:0] ADDR_B11           = 12'h070;
  localparam logic [11:0] ADDR_B12           = 12'h074;
  localparam logic [11:0] ADDR_B21           = 12'h078;
  localparam logic [11:0] ADDR_B22           = 12'h07C;
  localparam logic [11:0] ADDR_BEAMS         = 12'h400;
  localparam logic [11:0] ADDR_ENTRIES       = 12'h800;

  // Control, status and command bits
  localparam logic [31:0] CTRL_CAPTURE_EN    = 32'h1;
  localparam logic [31:0] CTRL_IRQ_UPDATE_EN = 32'h2;
  localparam logic [31:0] CTRL_IRQ_ERROR_EN  = 32'h4;
  localparam logic [31:0] CTRL_IRQ_MBIST_EN  = 32'h8;
  localparam int UPDATE_DONE    = 0;
  localparam int TAG_ERROR      = 1;
  localparam int OVERRUN        = 2;
  localparam int MBIST_DONE     = 3;
  localparam int MBIST_FAIL     = 4;
  localparam int EST_FAULT      = 5;
  localparam int BUSY           = 8;
  localparam int MBIST_ACTIVE   = 9;
  localparam int RESTORE_NEEDED = 10;
  localparam int SET_ACTIVE     = 11;
  localparam int RERUN_ACTIVE   = 12;
  localparam int CAPTURE_SEEK   = 13;
  localparam logic [31:0] CMD_RERUN       = 32'h1;
  localparam logic [31:0] CMD_SEND_SET    = 32'h2;
  localparam logic [31:0] CMD_EST_CLEAR   = 32'h4;
  localparam logic [31:0] CMD_MBIST_START = 32'h8;
  localparam logic [31:0] ID_VALUE        = 32'h42505431;

  // Stream geometry
  localparam int BEATS_PER_STRIP = 216;
  localparam int BEATS_PER_PAIR  = 432;
  localparam int BEATS_PER_HALF  = 1296;
  localparam int BEAMS           = 91;
  localparam int PAIRS_PER_UPDATE = 240;

  // AHB codes
  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_BUSY   = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  // Clocks
  localparam real FAB_PERIOD = 13.333;
  localparam real RESET_MIN  = 8.0 * FAB_PERIOD;
  real core_period = 7.299;

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n  = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.299;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Start the fabric clock off any multiple of the core period
  initial begin
    #3.217;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Ports
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [63:0] pix_data = '0;
  logic [15:0] pix_tag = '0;
  logic        dfl_valid;
  logic        dfl_ready = 1'b0;
  logic [39:0] dfl_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Single slave, so its own ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  bpt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_tag       (pix_tag),
    .dfl_valid     (dfl_valid),
    .dfl_ready     (dfl_ready),
    .dfl_data      (dfl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Check reporting
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("CHECK FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d checks failed)", error_count);
    end
    $finish;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  function automatic int core_cycles_since(input realtime start);
    return int'(($realtime - start) / core_period);
  endfunction

  // ------------------------------------------------------------------
  // AHB master

  bit ahb_lock = 1'b0;

  // Track the last two rising fabric edges and the last rise of the fabric reset pin
  // The fabric reset ends on the second rising edge after its pin rises. An edge at the same
  // instant as the pin is not counted, because the synchronizer may take it either way.
  realtime fab_edge_last = 0;
  realtime fab_edge_before = 0;
  realtime fab_reset_rise = -1.0;

  always @(posedge fab_clk) begin
    fab_edge_before = fab_edge_last;
    fab_edge_last = $realtime;
  end

  always @(posedge fab_rst_n) begin
    fab_reset_rise = $realtime;
  end

  bit ahb_aligned = 1'b0;
  int ahb_last_waits = 0;
  realtime ahb_last_end = 0;
  logic [31:0] beam_shadow [0:255];

  // Run one transfer with an idle data-phase address, so transfers never overlap
  task automatic ahb_transfer_run(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                                  input logic [2:0] size, input logic [1:0] trans, input bit select,
                                  output int resp, output logic [31:0] rdata);
    int waits;
    if (!ahb_aligned) begin
      @(negedge fab_clk);
    end
    ahb_aligned = 1'b0;
    while (!fab_rst_n || fab_edge_before <= fab_reset_rise) begin
      @(negedge fab_clk);
    end

    // Address phase
    ahb_hsel   = select;
    ahb_haddr  = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(negedge fab_clk);

    // Data phase
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'($urandom);
    ahb_hwdata = write ? wdata : 32'($urandom);
    waits = 0;
    rdata = '0;
    resp = RESP_ABORT;
    forever begin
      if (!fab_rst_n) begin
        resp = RESP_ABORT;
        break;
      end
      if (ahb_hreadyout) begin
        resp = ahb_hresp ? RESP_ERROR : RESP_OKAY;
        rdata = ahb_hrdata;
        break;
      end
      waits++;
      if (waits > 3000) begin
        fail($sformatf("AHB transfer to 0x%03h never completed", address));
        break;
      end
      @(negedge fab_clk);
    end

    // Complete on the next rising edge, unless the fabric reset comes first
    // The master is reset with the slave, so a reset in the last half cycle abandons the transfer.
    if (resp == RESP_ABORT) begin
      ahb_last_end = $realtime + FAB_PERIOD / 2.0;
    end else begin
      @(posedge fab_clk);
      ahb_last_end = $realtime;
      if (!fab_rst_n) begin
        resp = RESP_ABORT;
      end
    end
    ahb_last_waits = waits;
    if (resp == RESP_OKAY && write && select && trans == HTRANS_NONSEQ && size == 3'd2
        && address[11:10] == 2'b01) begin
      beam_shadow[address[9:2]] = wdata;
    end
  endtask

  // Transfer server
  // One process runs every transfer, and callers only hand over their arguments. Verilator
  // inlines each call of a task, so this keeps the bench's code small and quick to compile.
  logic [11:0] server_address;
  bit          server_write;
  logic [31:0] server_wdata;
  logic [2:0]  server_size;
  logic [1:0]  server_trans;
  bit          server_select;
  int          server_resp;
  logic [31:0] server_rdata;
  bit          server_request = 1'b0;

  initial begin
    forever begin
      wait (server_request);
      ahb_transfer_run(server_address, server_write, server_wdata, server_size, server_trans,
                       server_select, server_resp, server_rdata);
      server_request = 1'b0;
    end
  end

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans, input bit select,
                              output int resp, output logic [31:0] rdata);
    while (ahb_lock) begin
      @(negedge fab_clk);
    end
    ahb_lock = 1'b1;
    server_address = address;
    server_write   = write;
    server_wdata   = wdata;
    server_size    = size;
    server_trans   = trans;
    server_select  = select;
    server_request = 1'b1;
    wait (!server_request);
    resp  = server_resp;
    rdata = server_rdata;
    ahb_lock = 1'b0;
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "ABORTED";
    endcase
  endfunction

  task automatic ahb_read_resp(input logic [11:0] address, output int resp, output logic [31:0] data);
    ahb_transfer(address, 1'b0, '0, 3'd2, HTRANS_NONSEQ, 1'b1, resp, data);
  endtask

  task automatic ahb_write_resp(input logic [11:0] address, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, 3'd2, HTRANS_NONSEQ, 1'b1, resp, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int resp;
    ahb_read_resp(address, resp, data);
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of 0x%03h ended %s, expected OKAY", address, resp_name(resp)));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    int resp;
    ahb_write_resp(address, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended %s, expected OKAY", data, address, resp_name(resp)));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic expect_write_error(input logic [11:0] address, input logic [31:0] data, input string what);
    int resp;
    ahb_write_resp(address, data, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h ended %s, expected ERROR", what, data, address, resp_name(resp)));
    end
  endtask

  task automatic expect_read_error(input logic [11:0] address, input string what);
    int resp;
    logic [31:0] data;
    ahb_read_resp(address, resp, data);
    if (resp != RESP_ERROR) begin
      fail($sformatf("%s: read of 0x%03h ended %s, expected ERROR", what, address, resp_name(resp)));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // Poll one status bit until it has the wanted value
  task automatic wait_status(input int bit_index, input bit value, input int max_cycles, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[bit_index] == value) begin
        break;
      end
      if (core_cycles_since(start) > max_cycles) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d core cycles (STATUS 0x%08h)",
                       what, bit_index, value, max_cycles, status));
        break;
      end
    end
  endtask

  // AHB protocol monitor, sampled at the rising edge as the slave samples
  // The bench drives the bus at the falling edge, so a monitor there would race the driver.
  bit monitor_phase = 1'b0;
  bit monitor_real = 1'b0;
  bit monitor_read = 1'b0;
  bit monitor_error_first = 1'b0;
  bit monitor_fab_reset_seen = 1'b0;

  bit monitor_started = 1'b0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      monitor_started = 1'b1;
      if (monitor_fab_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("slave outputs not cleared during the fabric reset");
      end
      monitor_fab_reset_seen = 1'b1;
      monitor_phase = 1'b0;
      monitor_error_first = 1'b0;
    end else if (monitor_started) begin
      monitor_fab_reset_seen = 1'b0;
      if (ahb_hresp && !ahb_hreadyout) begin
        if (monitor_error_first) begin
          fail("ERROR response longer than two cycles");
        end
      end
      if (ahb_hresp && ahb_hreadyout && !monitor_error_first) begin
        fail("ERROR response without its first cycle");
      end
      if (monitor_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("first ERROR cycle not followed by the second");
      end
      monitor_error_first = ahb_hresp && !ahb_hreadyout;
      if (monitor_phase && !monitor_real && (!ahb_hreadyout || ahb_hresp)) begin
        fail("IDLE, BUSY or unselected transfer did not get a zero-wait OKAY");
      end
      if (!monitor_phase && (!ahb_hreadyout || ahb_hresp)) begin
        fail("slave not ready with no transfer in progress");
      end
      if (ahb_hrdata !== 32'h0 && !(monitor_phase && monitor_real && monitor_read && ahb_hreadyout)) begin
        fail($sformatf("ahb_hrdata 0x%08h outside the last cycle of a read", ahb_hrdata));
      end
      if (!monitor_phase || ahb_hreadyout) begin
        monitor_phase = 1'b1;
        monitor_real = ahb_hsel && ahb_htrans[1];
        monitor_read = !ahb_hwrite;
      end
    end
  end

  // ------------------------------------------------------------------
  // Core edges
  // Processes on the falling edges read the count of the rising edge before them.

  longint core_edges = 0;
  realtime core_edge_time = 0;
  realtime core_edge_period = 0;

  always @(posedge core_clk) begin
    if (core_edges > 0) begin
      core_edge_period = $realtime - core_edge_time;
    end
    core_edges++;
    core_edge_time = $realtime;
  end

  // Rising edges of pix_ready, by the core edge that raised it
  longint ready_rises [$];
  bit ready_seen_high = 1'b0;

  always @(negedge core_clk) begin
    if (pix_ready === 1'b1 && !ready_seen_high) begin
      ready_rises.push_back(core_edges);
    end
    ready_seen_high = pix_ready === 1'b1;
  end

  // ------------------------------------------------------------------
  // Pixel source

  logic [79:0] source_queue [$];
  int unsigned source_gap_percent = 0;
  bit source_ready_seen = 1'b0;
  bit source_abandon = 1'b0;
  bit source_withdrawn = 1'b0;
  int beats_accepted = 0;
  realtime beat_time [$];
  longint beat_edge [$];

  always @(negedge core_clk) begin
    bit consumed;
    consumed = pix_valid && source_ready_seen;
    if (consumed) begin
      void'(source_queue.pop_front());
      beat_time.push_back($realtime - core_period / 2.0);
      beat_edge.push_back(core_edges);
      beats_accepted++;
    end

    // Sample the ready that the next rising edge will see
    source_ready_seen = pix_ready;
    if (source_abandon) begin
      source_queue.delete();
      pix_valid = 1'b0;
    end
    if (!pix_valid || consumed || source_abandon) begin
      if (source_queue.size() > 0 && ($urandom_range(99) >= source_gap_percent)) begin
        pix_valid = 1'b1;
        {pix_tag, pix_data} = source_queue[0];
      end else begin
        pix_valid = 1'b0;
        pix_data = {$urandom, $urandom};
        pix_tag = 16'($urandom);
      end
    end
    source_withdrawn = source_abandon;
    source_abandon = 1'b0;
  end

  // Drop the beats in flight, as the upstream does after a core reset
  task automatic source_flush();
    source_abandon = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic source_wait_empty(input int max_cycles, input string what);
    realtime start;
    start = $realtime;
    while (source_queue.size() > 0) begin
      @(negedge core_clk);
      if (core_cycles_since(start) > max_cycles) begin
        fail($sformatf("%s: %0d beats still waiting after %0d cycles", what, source_queue.size(), max_cycles));
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Deflection sink

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;
  localparam int SINK_LAST   = 3;
  logic [39:0] dfl_queue [$];
  int sink_mode = SINK_READY;
  int unsigned sink_stall_percent = 50;
  bit sink_valid_seen = 1'b0;

  // In SINK_LAST the sink stalls at random, and takes the last word of a set only on the core edge
  // sink_release_edge or later
  longint sink_release_edge = 0;
  longint last_word_edge = -1;

  // Words are collected only from the first core reset on: before it the block's state is
  // undefined, and a netlist started from any value may present words.
  bit first_core_reset = 1'b0;
  always @(negedge core_rst_n) first_core_reset = 1'b1;

  always @(negedge core_clk) begin
    if (first_core_reset && sink_valid_seen && dfl_ready && core_rst_n) begin
      dfl_queue.push_back(dfl_data);
      if (dfl_data[32]) last_word_edge = core_edges;
    end
    sink_valid_seen = dfl_valid;
    case (sink_mode)
      SINK_READY:  dfl_ready = 1'b1;
      SINK_RANDOM: dfl_ready = ($urandom_range(99) >= sink_stall_percent);
      SINK_LAST:   dfl_ready = dfl_valid === 1'b1 && dfl_data[32] ? core_edges + 1 >= sink_release_edge
                                                                  : $urandom_range(99) >= sink_stall_percent;
      default:     dfl_ready = 1'b0;
    endcase
  end

  // Stream rules and reset behaviour
  // A beat withdrawn after a core reset is exempt up to the rising edge that follows the withdrawal.
  // Before the first core reset the block's state is undefined (a netlist may start from any
  // value), so the rules hold from the first reset on (first_core_reset, declared with the sink).

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !first_core_reset || source_abandon || source_withdrawn)
                   pix_valid && !pix_ready |=> pix_valid && $stable(pix_data) && $stable(pix_tag))
    else fail("pixel beat changed while stalled");

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !first_core_reset)
                   dfl_valid && !dfl_ready |=> dfl_valid && $stable(dfl_data))
    else fail("dfl_valid fell or dfl_data changed while stalled");

  bit core_reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_seen && (pix_ready !== 1'b0 || dfl_valid !== 1'b0)) begin
        fail("pix_ready or dfl_valid high during the core reset");
      end
      core_reset_seen = 1'b1;
    end else begin
      core_reset_seen = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Case vectors

  string case_dir = "tests/cases";
  localparam int MAX_BEATS = 8192;
  logic [79:0]  case_pix [0:MAX_BEATS-1];
  logic [63:0]  case_entries [0:255];
  logic [223:0] case_est [0:255];
  logic [43:0]  case_config [0:63];
  logic [31:0]  case_beams [0:255];
  logic [39:0]  case_dfl [0:2047];
  logic [63:0]  case_table [0:255];
  logic [223:0] case_final [0:255];
  logic [7:0]   case_index [0:255];
  logic [127:0] case_matrix [0:15];
  logic [127:0] case_base [0:255];
  int case_beat_count;
  int case_lead;
  int case_pair_count;
  int case_entry_count;
  int case_est_count;
  int case_config_count;
  int case_beam_count;
  int case_dfl_count;
  int case_table_count;
  int case_final_count;
  int case_matrix_count;
  int case_base_count;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load the files of a case; lines left at all ones mark the end
  task automatic load_case(input string name, input bit required);
    string base;
    base = {case_dir, "/", name};
    foreach (case_pix[i]) case_pix[i] = '1;
    foreach (case_entries[i]) case_entries[i] = '1;
    foreach (case_est[i]) case_est[i] = '1;
    foreach (case_config[i]) case_config[i] = '1;
    foreach (case_beams[i]) case_beams[i] = '1;
    foreach (case_dfl[i]) case_dfl[i] = '1;
    foreach (case_table[i]) case_table[i] = '1;
    foreach (case_final[i]) case_final[i] = '1;
    foreach (case_index[i]) case_index[i] = '1;
    foreach (case_matrix[i]) case_matrix[i] = '1;
    foreach (case_base[i]) case_base[i] = '1;
    if (file_exists({base, "_pix.hex"})) $readmemh({base, "_pix.hex"}, case_pix);
    if (file_exists({base, "_entries.hex"})) $readmemh({base, "_entries.hex"}, case_entries);
    if (file_exists({base, "_est.hex"})) $readmemh({base, "_est.hex"}, case_est);
    if (file_exists({base, "_config.hex"})) $readmemh({base, "_config.hex"}, case_config);
    if (file_exists({base, "_beams.hex"})) $readmemh({base, "_beams.hex"}, case_beams);
    if (file_exists({base, "_dfl.hex"})) $readmemh({base, "_dfl.hex"}, case_dfl);
    if (file_exists({base, "_table.hex"})) $readmemh({base, "_table.hex"}, case_table);
    if (file_exists({base, "_final.hex"})) $readmemh({base, "_final.hex"}, case_final);
    if (file_exists({base, "_index.hex"})) $readmemh({base, "_index.hex"}, case_index);
    if (file_exists({base, "_matrix.hex"})) $readmemh({base, "_matrix.hex"}, case_matrix);
    if (file_exists({base, "_base.hex"})) $readmemh({base, "_base.hex"}, case_base);
    case_beat_count = 0;
    while (case_beat_count < MAX_BEATS && case_pix[case_beat_count] !== '1) case_beat_count++;
    case_entry_count = 0;
    while (case_entry_count < 256 && case_entries[case_entry_count] !== '1) case_entry_count++;
    case_est_count = 0;
    while (case_est_count < 256 && case_est[case_est_count] !== '1) case_est_count++;
    case_config_count = 0;
    while (case_config_count < 64 && case_config[case_config_count] !== '1) case_config_count++;
    case_beam_count = 0;
    while (case_beam_count < 256 && case_beams[case_beam_count] !== '1) case_beam_count++;
    case_dfl_count = 0;
    while (case_dfl_count < 2048 && case_dfl[case_dfl_count] !== '1) case_dfl_count++;
    case_table_count = 0;
    while (case_table_count < 256 && case_table[case_table_count] !== '1) case_table_count++;
    case_final_count = 0;
    while (case_final_count < 256 && case_final[case_final_count] !== '1) case_final_count++;
    case_matrix_count = 0;
    while (case_matrix_count < 16 && case_matrix[case_matrix_count] !== '1) case_matrix_count++;
    case_base_count = 0;
    while (case_base_count < 256 && case_base[case_base_count] !== '1) case_base_count++;
    case_pair_count = case_beat_count / BEATS_PER_PAIR;
    case_lead = case_beat_count % BEATS_PER_PAIR;
    note($sformatf("case %s: %0d beats (%0d pairs), %0d entries, %0d estimator states, %0d config lines, %0d beam words, %0d dfl words, %0d table entries",
                   name, case_beat_count, case_pair_count, case_entry_count, case_est_count,
                   case_config_count, case_beam_count, case_dfl_count, case_table_count));
    if (required && case_beat_count == 0 && case_table_count == 0) begin
      fail($sformatf("no vectors found for case %s in %s", name, case_dir));
    end
  endtask

  task automatic apply_config();
    for (int i = 0; i < case_config_count; i++) begin
      ahb_write(case_config[i][43:32], case_config[i][31:0]);
    end
  endtask

  task automatic load_beams_from_case();
    for (int i = 0; i < 182; i++) begin
      ahb_write(ADDR_BEAMS + 12'(4 * i), case_beam_count >= 182 ? case_beams[i] : 32'($urandom));
    end
  endtask

  // Beats ahead of the first whole pair are junk that seek must discard
  task automatic push_case_beats(input int first_pair, input int pairs);
    if (first_pair == 0) begin
      for (int i = 0; i < case_lead; i++) begin
        source_queue.push_back(case_pix[i]);
      end
    end
    for (int i = case_lead + first_pair * BEATS_PER_PAIR; i < case_lead + (first_pair + pairs) * BEATS_PER_PAIR; i++) begin
      source_queue.push_back(case_pix[i]);
    end
  endtask

  // ------------------------------------------------------------------
  // Estimator state and correction sets

  function automatic logic [223:0] pack_state(input logic [31:0] values [7]);
    return {values[6], values[5], values[4], values[3], values[2], values[1], values[0]};
  endfunction

  // Read {p22, p12, p11, t22, t21, t12, t11}
  task automatic read_state(output logic [223:0] state);
    logic [31:0] values [7];
    ahb_read(ADDR_T11, values[0]);
    ahb_read(ADDR_T12, values[1]);
    ahb_read(ADDR_T21, values[2]);
    ahb_read(ADDR_T22, values[3]);
    ahb_read(ADDR_P11, values[4]);
    ahb_read(ADDR_P12, values[5]);
    ahb_read(ADDR_P22, values[6]);
    state = pack_state(values);
  endtask

  function automatic string state_text(input logic [223:0] state);
    return $sformatf("t11 %0d t12 %0d t21 %0d t22 %0d p11 %0d p12 %0d p22 %0d",
                     $signed(state[31:0]), $signed(state[63:32]), $signed(state[95:64]),
                     $signed(state[127:96]), $signed(state[159:128]), $signed(state[191:160]),
                     $signed(state[223:192]));
  endfunction

  task automatic read_matrix(input logic [11:0] base, output logic signed [31:0] matrix [4]);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      ahb_read(base + 12'(4 * i), value);
      matrix[i] = value;
    end
  endtask

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [39:0] correction_word(input int beam, input logic signed [31:0] matrix [4]);
    longint nx;
    longint ny;
    longint tx;
    longint ty;
    longint cx;
    longint cy;
    nx = longint'($signed(beam_shadow[2 * beam][15:0]));
    ny = longint'($signed(beam_shadow[2 * beam][31:16]));
    tx = longint'($signed(beam_shadow[2 * beam + 1][15:0]));
    ty = longint'($signed(beam_shadow[2 * beam + 1][31:16]));
    cx = ((longint'(matrix[0]) * nx + longint'(matrix[1]) * ny) >>> 20) + tx;
    cy = ((longint'(matrix[2]) * nx + longint'(matrix[3]) * ny) >>> 20) + ty;
    return {7'(beam), beam == BEAMS - 1, saturate16(cx), saturate16(cy)};
  endfunction

  // Take one set of 91 words from the sink and check it against a matrix
  task automatic check_set(input logic signed [31:0] matrix [4], input int max_cycles, input string what,
                           input int file_first);
    realtime start;
    int mismatches;
    start = $realtime;
    while (dfl_queue.size() < BEAMS) begin
      @(negedge core_clk);
      if (core_cycles_since(start) > max_cycles) begin
        fail($sformatf("%s: only %0d of %0d correction words after %0d cycles", what, dfl_queue.size(), BEAMS, max_cycles));
        dfl_queue.delete();
        return;
      end
    end
    mismatches = 0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      logic [39:0] got;
      logic [39:0] expected;
      got = dfl_queue.pop_front();
      expected = correction_word(beam, matrix);
      if (got !== expected) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: beam %0d word 0x%010h, expected 0x%010h (S %0d %0d %0d %0d)", what, beam,
                         got, expected, matrix[0], matrix[1], matrix[2], matrix[3]));
        end
      end
      if (file_first >= 0 && file_first + beam < case_dfl_count && got !== case_dfl[file_first + beam]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: beam %0d word 0x%010h, model file gives 0x%010h", what, beam, got,
                         case_dfl[file_first + beam]));
        end
      end
    end
    note($sformatf("%s: 91 correction words checked, %0d mismatches", what, mismatches));
  endtask

  // Send a correction set and check it against the applied matrix it reports
  task automatic send_set_checked(input string what, input int file_first);
    logic signed [31:0] applied [4];
    if (dfl_queue.size() != 0) begin
      fail($sformatf("%s: %0d unexpected correction words before the set", what, dfl_queue.size()));
      dfl_queue.delete();
    end
    ahb_write(ADDR_COMMAND, CMD_SEND_SET);
    read_matrix(ADDR_S11, applied);
    check_set(applied, 20000, what, file_first);
    wait_status(SET_ACTIVE, 1'b0, 2000, what);
  endtask

  // ------------------------------------------------------------------
  // Resets and bring-up

  task automatic power_on_reset();
    // Run both clocks with the resets released first
    // A simulated flop behind a closed clock gate resets only on a falling edge of its reset, and
    // the reset synchronizers start at 0, so their outputs must rise before the resets fall.
    #(6.0 * FAB_PERIOD);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_MIN + 20.0);
    fab_rst_n = 1'b1;
    #(2.3);
    core_rst_n = 1'b1;
    wait_fab(6);
  endtask

  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input real length);
    fab_rst_n = 1'b0;
    #(length);
    fab_rst_n = 1'b1;
  endtask

  // Wait until the fabric side sees the core out of reset
  task automatic wait_core_visible(input string what);
    int resp;
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read_resp(ADDR_ID, resp, data);
      if (resp == RESP_OKAY) begin
        if (data !== ID_VALUE) begin
          fail($sformatf("%s: ID reads 0x%08h", what, data));
        end
        break;
      end
      if ($realtime - start > 40.0 * FAB_PERIOD) begin
        fail($sformatf("%s: registers still refused %0.1f ns after the reset ended", what, $realtime - start));
        break;
      end
    end
  endtask

  // Load beams and settings, send the restoring set and enable capture
  task automatic bring_up(input logic [31:0] ctrl, input string what);
    load_beams_from_case();
    apply_config();
    send_set_checked({what, ": restoring set"}, case_dfl_count >= BEAMS ? 0 : -1);
    expect_status_bit(RESTORE_NEEDED, 1'b0, {what, ": after the restoring set"});
    ahb_write(ADDR_CTRL, ctrl);
  endtask

  task automatic expect_status_bit(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== value) begin
      fail($sformatf("%s: STATUS bit %0d is %0d (STATUS 0x%08h)", what, bit_index, status[bit_index], status));
    end
  endtask

  // ------------------------------------------------------------------
  // Offset-table watch

  logic [63:0] table_prior [0:255];
  realtime entry_seen [0:511];
  realtime state_last_old [0:511];
  realtime state_seen [0:511];
  int pair_index [0:511];
  bit check_states = 1'b1;

  // Index of every pair from the first beat of its reference strip, checked against the model's list
  task automatic compute_pair_indices(input int first_pair, input int pairs, input int start_index);
    int index;
    index = start_index;
    for (int pair = first_pair; pair < first_pair + pairs; pair++) begin
      if (case_pix[case_lead + pair * BEATS_PER_PAIR][79]) begin
        index = 0;
      end else begin
        index = (index + 1) % PAIRS_PER_UPDATE;
      end
      pair_index[pair] = index;
      if (case_index[pair] !== '1 && case_index[pair] != 8'(index)) begin
        fail($sformatf("bench and model disagree on the index of pair %0d (%0d, %0d)", pair, index, case_index[pair]));
      end
    end
  endtask

  task automatic write_sentinels(input int first_pair, input int pairs);
    for (int pair = first_pair; pair < first_pair + pairs; pair++) begin
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair]), 32'hFFFFFFFF);
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair] + 4), 32'hFFFFFFFF);
      table_prior[pair_index[pair]] = '1;
    end
  endtask

  task automatic read_entry(input int index, output logic [63:0] entry, output int resp);
    logic [31:0] low;
    logic [31:0] high;
    int resp_high;
    ahb_read_resp(ADDR_ENTRIES + 12'(8 * index + 4), resp_high, high);
    ahb_read_resp(ADDR_ENTRIES + 12'(8 * index), resp, low);
    if (resp_high != RESP_OKAY) begin
      resp = resp_high;
    end
    entry = {high, low};
  endtask

  // Wait for a pair's entry, check it, then follow the estimator to the model's state
  task automatic watch_pair(input int pair, input int expected_entry_line, input int est_line,
                            input int max_cycles, input string what);
    logic [63:0] entry;
    logic [63:0] expected;
    logic [223:0] state;
    int index;
    int resp;
    realtime start;
    index = pair_index[pair];
    expected = case_entries[expected_entry_line];
    start = $realtime;
    forever begin
      read_entry(index, entry, resp);
      if (resp == RESP_OKAY && entry !== table_prior[index]) begin
        // Read again, since the two halves of one read can straddle the pipeline's write
        read_entry(index, entry, resp);
        break;
      end
      if (core_cycles_since(start) > max_cycles) begin
        fail($sformatf("%s: entry %0d of pair %0d not written after %0d cycles", what, index, pair, max_cycles));
        return;
      end
    end
    entry_seen[pair] = ahb_last_end;
    table_prior[index] = entry;
    if (entry !== expected) begin
      fail($sformatf("%s: pair %0d entry %0d is 0x%016h, expected 0x%016h", what, pair, index, entry, expected));
    end else begin
      note($sformatf("%s: pair %0d entry %0d = 0x%016h as expected", what, pair, index, entry));
    end
    if (est_line < 0 || est_line >= case_est_count || !check_states) begin
      return;
    end
    start = $realtime;
    state_last_old[pair] = start;
    forever begin
      realtime poll_start;
      poll_start = $realtime;
      read_state(state);
      if (state === case_est[est_line]) begin
        break;
      end
      state_last_old[pair] = poll_start;
      if (core_cycles_since(start) > 4000) begin
        fail($sformatf("%s: estimator after pair %0d: %s, expected %s", what, pair, state_text(state),
                       state_text(case_est[est_line])));
        return;
      end
    end
    state_seen[pair] = $realtime;
  endtask

  // Stream a range of case pairs and follow each entry and estimator state
  task automatic stream_and_watch(input int first_pair, input int pairs, input int first_est_line,
                                  input string what);
    int est_line;
    est_line = first_est_line;
    push_case_beats(first_pair, pairs);
    for (int pair = first_pair; pair < first_pair + pairs; pair++) begin
      bit updates;
      updates = case_entries[pair][61:58] == 4'b0000;
      watch_pair(pair, pair, updates ? est_line : -1, 60000, what);
      if (updates) begin
        est_line++;
      end
    end
  endtask

  task automatic wait_idle(input string what);
    wait_status(BUSY, 1'b0, 60000, what);
  endtask

  task automatic check_final_state(input int est_line, input string what);
    logic [223:0] state;
    if (est_line < 0 || est_line >= case_est_count) begin
      return;
    end
    read_state(state);
    if (state !== case_est[est_line]) begin
      fail($sformatf("%s: final estimator %s, expected %s", what, state_text(state), state_text(case_est[est_line])));
    end else begin
      note($sformatf("%s: final estimator state matches the model (%s)", what, state_text(state)));
    end
  endtask

  function automatic int updating_pairs(input int first_pair, input int pairs);
    int count;
    count = 0;
    for (int pair = first_pair; pair < first_pair + pairs; pair++) begin
      if (case_entries[pair][61:58] == 4'b0000) count++;
    end
    return count;
  endfunction

  // Common start of the streaming runs
  task automatic start_case(input string name, input logic [31:0] ctrl);
    load_case(name, 1'b1);
    power_on_reset();
    wait_core_visible("power-on");
    bring_up(ctrl, name);
    compute_pair_indices(0, case_pair_count, 0);
    write_sentinels(0, case_pair_count);
  endtask

  // ------------------------------------------------------------------
  // workload

  task automatic test_workload();
    realtime half_two;
    realtime half_three;
    int last;
    start_case("workload", CTRL_CAPTURE_EN);
    stream_and_watch(0, case_pair_count, 0, "workload");
    wait_idle("workload");
    check_final_state(updating_pairs(0, case_pair_count) - 1, "workload");
    last = case_pair_count - 1;
    if (case_pair_count < 9) begin
      fail("workload needs at least nine pairs to measure pair_cycles");
    end else begin
      // Entry writes are seen by polling the offset table, at most about 30 core cycles late each
      int pair_cycles;
      pair_cycles = int'((entry_seen[last] - entry_seen[3]) / real'(last - 3) / core_period);
      $display("FIGURE pair_cycles %0d", pair_cycles);
      // Allow for the resolution of the table polls
      if (pair_cycles > 9400) begin
        fail($sformatf("pair_cycles %0d above the specification's 9,360 at 9 lag units", pair_cycles));
      end
    end

    // Cross-check with the capture handovers, three pairs apart
    if (beat_time.size() > 3 * BEATS_PER_HALF) begin
      half_two = beat_time[2 * BEATS_PER_HALF];
      half_three = beat_time[3 * BEATS_PER_HALF];
      note($sformatf("capture handover interval %0.1f cycles per pair (halves 2 to 3)",
                     (half_three - half_two) / 3.0 / core_period));
    end
    expect_status_bit(TAG_ERROR, 1'b0, "workload");
    expect_status_bit(EST_FAULT, 1'b0, "workload");
  endtask

  // ------------------------------------------------------------------
  // virus

  task automatic test_virus();
    realtime stream_start;
    realtime stream_end;
    realtime window_start;
    realtime window_end;
    start_case("virus", CTRL_CAPTURE_EN);
    stream_and_watch(0, case_pair_count, 0, "virus");
    wait_idle("virus");
    check_final_state(updating_pairs(0, case_pair_count) - 1, "virus");

    // Window: capture refills half 0 with pairs 6 to 8 as soon as the reader leaves pair 2,
    // so the reader is in pair 3 and the estimator takes pair 2 from its entry write until
    // its state is final. The window runs from the start of that stream, while the normalizer
    // and the peak finder still drain pair 2, to the end of the estimator's interval.
    if (case_pair_count < 9 || beat_time.size() < 3 * BEATS_PER_HALF) begin
      fail("virus needs nine pairs to place its window");
    end else begin
      stream_start = beat_time[2 * BEATS_PER_HALF];
      stream_end = beat_time[3 * BEATS_PER_HALF - 1];
      window_start = stream_start;
      window_end = state_last_old[2] < stream_end ? state_last_old[2] : stream_end;
      note($sformatf("half 2 streamed from %0.1f to %0.1f ns (%0.1f cycles for %0d beats)", stream_start,
                     stream_end, (stream_end - stream_start) / core_period, BEATS_PER_HALF));
      note($sformatf("pair 2 entry seen at %0.1f ns, its estimator state last old at %0.1f and final at %0.1f ns",
                     entry_seen[2], state_last_old[2], state_seen[2]));
      if ((stream_end - stream_start) / core_period > BEATS_PER_HALF + 2) begin
        fail("half 2 did not stream at one beat a cycle");
      end
      if (window_end <= entry_seen[2] || window_end <= window_start) begin
        fail("no interval with capture streaming while the estimator works");
      end
      if ((window_end - beat_time[2 * BEATS_PER_HALF]) / core_period > 4 * 1040) begin
        fail("virus window reaches past the fourth pass of pair 3");
      end
      $display("FIGURE virus_start_ns %0d", int'(window_start));
      $display("FIGURE virus_end_ns %0d", int'(window_end));
    end
  endtask

  // ------------------------------------------------------------------
  // corr

  task automatic test_corr();
    start_case("corr", CTRL_CAPTURE_EN);
    stream_and_watch(0, case_pair_count, 0, "corr");
    wait_idle("corr");
    check_final_state(updating_pairs(0, case_pair_count) - 1, "corr");
  endtask

  // ------------------------------------------------------------------
  // stalls

  task automatic test_stalls();
    logic signed [31:0] applied [4];
    logic signed [31:0] terms_after [4];
    int est_line;
    start_case("workload", CTRL_CAPTURE_EN);
    source_gap_percent = 35;
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 60;
    push_case_beats(0, case_pair_count);
    est_line = 0;
    for (int pair = 0; pair < case_pair_count; pair++) begin
      bit updates;
      updates = case_entries[pair][61:58] == 4'b0000;
      watch_pair(pair, pair, updates ? est_line : -1, 80000, "stalls");
      if (updates) begin
        est_line++;
      end

      // Hold a set across the next estimator update, so it must keep its first matrix
      if (pair == 4) begin
        sink_mode = SINK_HOLD;
        ahb_write(ADDR_COMMAND, CMD_SEND_SET);
        read_matrix(ADDR_S11, applied);
        expect_status_bit(SET_ACTIVE, 1'b1, "stalls: set held by dfl_ready");
      end
      if (pair == 5) begin
        read_matrix(ADDR_T11, terms_after);
        if (terms_after == applied) begin
          fail("stalls: terms did not change while the set was held, the test proves nothing");
        end
        sink_mode = SINK_RANDOM;
        check_set(applied, 20000, "stalls: set held across an estimator update", -1);
        wait_status(SET_ACTIVE, 1'b0, 2000, "stalls");
        expect_status_bit(OVERRUN, 1'b0, "stalls: no update ended during the set");
      end
    end
    wait_idle("stalls");
    check_final_state(updating_pairs(0, case_pair_count) - 1, "stalls");

    // A set with random stalls and the newest terms
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 80;
    send_set_checked("stalls: set under random dfl_ready", -1);
  endtask

  // ------------------------------------------------------------------
  // tags

  task automatic test_tags();
    logic [31:0] value;
    int flagged;
    start_case("tags", CTRL_CAPTURE_EN | CTRL_IRQ_ERROR_EN);
    stream_and_watch(0, case_pair_count, 0, "tags");
    wait_idle("tags");
    check_final_state(updating_pairs(0, case_pair_count) - 1, "tags");
    flagged = 0;
    for (int pair = 0; pair < case_pair_count; pair++) begin
      if (case_entries[pair][61]) flagged++;
    end
    if (flagged == 0) begin
      fail("tags: the model's entries carry no tag error flag");
    end
    expect_read(ADDR_TAG_ERRORS, 32'(flagged), "tags: TAG_ERRORS");
    expect_status_bit(TAG_ERROR, 1'b1, "tags");
    wait_fab(4);
    if (ahb_irq !== 1'b1) fail("tags: ahb_irq low with TAG_ERROR and IRQ_ERROR_EN set");
    ahb_write(ADDR_STATUS, 32'h1 << TAG_ERROR);
    expect_status_bit(TAG_ERROR, 1'b0, "tags: after W1C");
    wait_fab(5);
    if (ahb_irq !== 1'b0) fail("tags: ahb_irq still high after TAG_ERROR was cleared");

    // Seek: stop and restart capture, offer a broken update, then a whole half of a new one
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN);
    expect_status_bit(CAPTURE_SEEK, 1'b1, "tags: after CAPTURE_EN rose");
    load_case("workload", 1'b1);
    for (int i = 9; i < BEATS_PER_STRIP; i++) begin
      source_queue.push_back(case_pix[i]);
    end
    push_case_beats(1, 1);
    source_wait_empty(5000, "tags: beats offered in seek");
    expect_status_bit(CAPTURE_SEEK, 1'b1, "tags: still seeking after the broken update");
    expect_status_bit(BUSY, 1'b0, "tags: discarded beats hold no pair");
    compute_pair_indices(0, 3, 0);
    check_states = 1'b0;
    stream_and_watch(0, 3, 0, "tags: after seek");
    expect_status_bit(CAPTURE_SEEK, 1'b0, "tags: seek ended");
    wait_idle("tags");
    ahb_read(ADDR_CAPTURE_INDEX, value);
    note($sformatf("tags: CAPTURE_INDEX reads %0d after the new update's first half", value));
    expect_read(ADDR_TAG_ERRORS, 32'(flagged), "tags: TAG_ERRORS after seek");
  endtask

  // ------------------------------------------------------------------
  // replay and closed loop

  task automatic write_table_from_case();
    for (int n = 0; n < PAIRS_PER_UPDATE; n++) begin
      ahb_write(ADDR_ENTRIES + 12'(8 * n), case_table[n][31:0]);
      ahb_write(ADDR_ENTRIES + 12'(8 * n + 4), case_table[n][63:32]);
    end
  endtask

  // Compare {pitch_est, rotation, mag_delta, t22, t21, t12, t11} with a final line
  task automatic check_final_figures(input logic [223:0] expected, input string what);
    logic [31:0] values [7];
    logic [223:0] got;
    ahb_read(ADDR_T11, values[0]);
    ahb_read(ADDR_T12, values[1]);
    ahb_read(ADDR_T21, values[2]);
    ahb_read(ADDR_T22, values[3]);
    ahb_read(ADDR_MAG_DELTA, values[4]);
    ahb_read(ADDR_ROTATION, values[5]);
    ahb_read(ADDR_PITCH_EST, values[6]);
    got = pack_state(values);
    if (got !== expected) begin
      fail($sformatf("%s: terms %0d %0d %0d %0d MAG_DELTA %0d ROTATION %0d PITCH_EST %0d, expected %0d %0d %0d %0d / %0d %0d %0d",
                     what, $signed(values[0]), $signed(values[1]), $signed(values[2]), $signed(values[3]),
                     $signed(values[4]), $signed(values[5]), values[6],
                     $signed(expected[31:0]), $signed(expected[63:32]), $signed(expected[95:64]),
                     $signed(expected[127:96]), $signed(expected[159:128]), $signed(expected[191:160]),
                     expected[223:192]));
    end else begin
      note($sformatf("%s: terms and final figures match the model (MAG_DELTA %0d ROTATION %0d PITCH_EST %0d)",
                     what, $signed(values[4]), $signed(values[5]), values[6]));
    end
  endtask

  task automatic rerun_and_wait(input string what);
    ahb_write(ADDR_COMMAND, CMD_RERUN);
    wait_status(RERUN_ACTIVE, 1'b0, 400000, what);
  endtask

  task automatic test_replay();
    logic [31:0] count;
    load_case("replay", 1'b1);
    power_on_reset();
    wait_core_visible("power-on");
    apply_config();
    write_table_from_case();
    ahb_write(ADDR_COMMAND, CMD_EST_CLEAR);
    rerun_and_wait("replay");
    check_final_state(case_est_count - 1, "replay");
    if (case_final_count == 0) begin
      fail("replay: no final line from the model");
    end else begin
      check_final_figures(case_final[0], "replay");
    end
    expect_read(ADDR_UPDATE_COUNT, 32'h0, "replay: a re-run is not an update");
    ahb_read(ADDR_STATUS, count);
    note($sformatf("replay: STATUS 0x%08h after the re-run", count));
  endtask

  task automatic test_closed();
    logic signed [31:0] applied [4];
    logic [223:0] previous;
    for (int k = 0; k < 6; k++) begin
      load_case($sformatf("closed_%0d", k), 1'b0);
      if (k == 0) begin
        logic [223:0] final_line;
        load_case("closed", 1'b0);
        power_on_reset();
        wait_core_visible("power-on");
        load_beams_from_case();
        apply_config();
        load_case("closed_0", 1'b1);
      end
      if (case_table_count < PAIRS_PER_UPDATE) begin
        fail($sformatf("closed: iteration %0d has %0d table entries", k, case_table_count));
        return;
      end
      write_table_from_case();
      read_matrix(ADDR_S11, applied);
      if (k > 0 && {applied[3], applied[2], applied[1], applied[0]} !== previous[127:0]) begin
        fail($sformatf("closed: applied matrix before iteration %0d differs from the terms of iteration %0d", k, k - 1));
      end
      for (int i = 0; i < 4; i++) begin
        ahb_write(ADDR_B11 + 12'(4 * i), applied[i]);
      end
      if (k == 0) begin
        ahb_write(ADDR_COMMAND, CMD_EST_CLEAR);
      end
      rerun_and_wait($sformatf("closed %0d", k));
      if (case_final_count == 0) begin
        fail($sformatf("closed: no final line for iteration %0d", k));
      end else begin
        check_final_figures(case_final[0], $sformatf("closed %0d", k));
        previous = case_final[0];
      end
      send_set_checked($sformatf("closed %0d: set", k), 0);
    end
  endtask

  // ------------------------------------------------------------------
  // mbist

  task automatic test_mbist();
    logic [31:0] status;
    realtime start;
    start_case("workload", CTRL_CAPTURE_EN);

    // Refused starts
    expect_write_error(ADDR_COMMAND, CMD_MBIST_START, "mbist: start with CAPTURE_EN set");
    push_case_beats(0, 3);
    source_wait_empty(5000, "mbist");
    ahb_write(ADDR_CTRL, 32'h0);
    expect_status_bit(BUSY, 1'b1, "mbist: pairs in the buffer");
    expect_write_error(ADDR_COMMAND, CMD_MBIST_START, "mbist: start with pairs in the pipeline");
    expect_status_bit(MBIST_ACTIVE, 1'b0, "mbist: refused start");
    check_states = 1'b0;
    for (int pair = 0; pair < 3; pair++) begin
      watch_pair(pair, pair, -1, 60000, "mbist: before the test");
    end
    wait_idle("mbist");

    // Accepted start and refusals while it runs
    ahb_write(ADDR_CTRL, CTRL_IRQ_MBIST_EN);
    start = $realtime;
    ahb_write(ADDR_COMMAND, CMD_MBIST_START);
    expect_status_bit(MBIST_ACTIVE, 1'b1, "mbist: running");
    if (pix_ready !== 1'b0) fail("mbist: pix_ready high while MBIST runs");
    expect_read_error(ADDR_BEAMS + 12'h10, "mbist: beam-table read");
    expect_write_error(ADDR_BEAMS + 12'h10, 32'h1234, "mbist: beam-table write");
    expect_read_error(ADDR_ENTRIES + 12'h20, "mbist: offset-table read");
    expect_write_error(ADDR_ENTRIES + 12'h24, 32'h1234, "mbist: offset-table write");
    expect_write_error(ADDR_COMMAND, CMD_RERUN, "mbist: RERUN");
    expect_write_error(ADDR_COMMAND, CMD_SEND_SET, "mbist: SEND_SET");
    expect_write_error(ADDR_COMMAND, CMD_MBIST_START, "mbist: second start");
    expect_write_error(ADDR_CTRL, CTRL_CAPTURE_EN | CTRL_IRQ_MBIST_EN, "mbist: setting CAPTURE_EN");
    expect_read(ADDR_CTRL, CTRL_IRQ_MBIST_EN, "mbist: CTRL after the refused write");
    expect_read(ADDR_PITCH, case_config_pitch(), "mbist: registers stay open");
    if (pix_ready !== 1'b0 || dfl_valid !== 1'b0) fail("mbist: a stream port active during MBIST");
    wait_status(MBIST_DONE, 1'b1, 20000, "mbist");
    note($sformatf("mbist: done after about %0d core cycles", core_cycles_since(start)));

    // Check the length against March C-, ten operations on each of 256 words
    if (core_cycles_since(start) < 2560 || core_cycles_since(start) > 2700) begin
      fail($sformatf("mbist: done after %0d core cycles, expected 2,560 to 2,700", core_cycles_since(start)));
    end
    read_status(status);
    if (status[MBIST_ACTIVE] || status[MBIST_FAIL]) begin
      fail($sformatf("mbist: STATUS 0x%08h after the test", status));
    end
    expect_read(ADDR_MBIST_RESULT, 32'h0, "mbist: every SRAM passes");
    wait_fab(5);
    if (ahb_irq !== 1'b1) fail("mbist: ahb_irq low with MBIST_DONE and IRQ_MBIST_EN");
    ahb_write(ADDR_STATUS, 32'h1 << MBIST_DONE);
    expect_status_bit(MBIST_DONE, 1'b0, "mbist: after W1C");
    wait_fab(5);
    if (ahb_irq !== 1'b0) fail("mbist: ahb_irq still high after MBIST_DONE was cleared");

    // Reload the beam table and run a half again
    for (int i = 0; i < 182; i++) begin
      ahb_write(ADDR_BEAMS + 12'(4 * i), case_beams[181 - i]);
    end
    send_set_checked("mbist: set after reloading the beam table", -1);
    write_sentinels(0, 3);
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN);
    push_case_beats(0, 3);
    for (int pair = 0; pair < 3; pair++) begin
      watch_pair(pair, pair, -1, 60000, "mbist: after the test");
    end
    wait_idle("mbist");
  endtask

  function automatic logic [31:0] case_config_pitch();
    logic [31:0] pitch;
    pitch = 32'h3E80;
    for (int i = 0; i < case_config_count; i++) begin
      if (case_config[i][43:32] == ADDR_PITCH) pitch = {16'h0, case_config[i][15:0]};
    end
    return pitch;
  endfunction

  // ------------------------------------------------------------------
  // ahb

  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    bit writable;
  } register_t;

  register_t registers [$];

  task automatic build_register_list();
    registers = {};
    registers.push_back('{ADDR_ID,            ID_VALUE,      32'hFFFFFFFF, 1'b0});
    registers.push_back('{ADDR_CTRL,          32'h0,         32'h0000000F, 1'b1});
    registers.push_back('{ADDR_STATUS,        32'h2400,      32'h0,        1'b0});
    registers.push_back('{ADDR_COMMAND,       32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_PITCH,         32'h3E80,      32'h0000FFFF, 1'b1});
    registers.push_back('{ADDR_THRESHOLD,     32'h4000,      32'h0000FFFF, 1'b1});
    registers.push_back('{ADDR_FORGET,        32'h7EB8,      32'h0000FFFF, 1'b1});
    registers.push_back('{ADDR_P_INIT,        32'h01000000,  32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_T11,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_T12,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_T21,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_T22,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_S11,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_S12,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_S21,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_S22,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_MAG_DELTA,     32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_ROTATION,      32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_PITCH_EST,     32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_UPDATE_COUNT,  32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_CAPTURE_INDEX, 32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_TAG_ERRORS,    32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_MBIST_RESULT,  32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_P11,           32'h01000000,  32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_P12,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_P22,           32'h01000000,  32'hFFFFFFFF, 1'b1});
    registers.push_back('{12'h068,            32'h0,         32'h0,        1'b0});
    registers.push_back('{12'h06C,            32'h0,         32'h0,        1'b0});
    registers.push_back('{ADDR_B11,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_B12,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_B21,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{ADDR_B22,           32'h0,         32'hFFFFFFFF, 1'b1});
    registers.push_back('{12'h080,            32'h0,         32'h0,        1'b0});
    registers.push_back('{12'h200,            32'h0,         32'h0,        1'b0});
    registers.push_back('{12'h3FC,            32'h0,         32'h0,        1'b0});
  endtask

  task automatic check_reset_values(input string what);
    foreach (registers[i]) begin
      expect_read(registers[i].address, registers[i].value, {what, ": reset value"});
    end
  endtask

  task automatic transfer_expect(input logic [11:0] address, input bit write, input logic [2:0] size,
                                 input logic [1:0] trans, input bit select, input int expected_resp,
                                 input int expected_waits, input string what);
    int resp;
    logic [31:0] data;
    ahb_transfer(address, write, 32'h5A5A5A5A, size, trans, select, resp, data);
    if (resp != expected_resp) begin
      fail($sformatf("%s: ended %s, expected %s", what, resp_name(resp), resp_name(expected_resp)));
    end
    if (expected_waits >= 0 && ahb_last_waits != expected_waits) begin
      fail($sformatf("%s: %0d wait cycles, expected %0d", what, ahb_last_waits, expected_waits));
    end
  endtask

  task automatic fill_valid_table();
    for (int n = 0; n < PAIRS_PER_UPDATE; n++) begin
      logic [63:0] entry;
      entry = {2'b00, 4'b0000, 3'(n % 6), 7'(n % 91), 16'hF000, 16'($urandom_range(1024) - 512),
               16'($urandom_range(1024) - 512)};
      ahb_write(ADDR_ENTRIES + 12'(8 * n), entry[31:0]);
      ahb_write(ADDR_ENTRIES + 12'(8 * n + 4), entry[63:32]);
    end
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] words [0:255];
    logic [63:0] entries [0:255];
    logic signed [31:0] applied [4];
    logic signed [31:0] zero_matrix [4];
    logic [223:0] state;
    logic [223:0] state_after;
    int resp;
    bit set_checked;
    build_register_list();
    power_on_reset();
    wait_core_visible("power-on");
    check_reset_values("ahb");

    // Read-write registers
    foreach (registers[i]) begin
      if (registers[i].writable) begin
        logic [31:0] pattern;
        pattern = 32'hA5C3_5A3C ^ 32'(i * 32'h01010101);
        ahb_write(registers[i].address, pattern);
        expect_read(registers[i].address, pattern & registers[i].mask, "ahb: read-write register");
        ahb_write(registers[i].address, ~pattern);
        expect_read(registers[i].address, ~pattern & registers[i].mask, "ahb: read-write register");
        ahb_write(registers[i].address, registers[i].value);
      end
    end
    ahb_write(ADDR_CTRL, 32'hF);
    expect_read(ADDR_CTRL, 32'hF, "ahb: CTRL with CAPTURE_EN");
    ahb_write(ADDR_CTRL, 32'h0);

    // Read-only and unlisted addresses ignore writes
    foreach (registers[i]) begin
      if (!registers[i].writable && registers[i].address != ADDR_COMMAND && registers[i].address != ADDR_STATUS) begin
        ahb_write(registers[i].address, 32'hFFFF_FFFF);
        expect_read(registers[i].address, registers[i].value, "ahb: write to a read-only or unlisted address");
      end
    end
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h2400, "ahb: STATUS after writing ones");
    expect_read(ADDR_COMMAND, 32'h0, "ahb: COMMAND reads 0");

    // Sizes, alignment and transfer types
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer_expect(ADDR_PITCH, 1'b1, 3'(size), HTRANS_NONSEQ, 1'b1, RESP_ERROR, 1, $sformatf("ahb: write of size %0d", size));
        transfer_expect(ADDR_PITCH, 1'b0, 3'(size), HTRANS_NONSEQ, 1'b1, RESP_ERROR, 1, $sformatf("ahb: read of size %0d", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      transfer_expect(ADDR_PITCH + 12'(offset), 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, RESP_ERROR, 1, "ahb: unaligned register write");
      transfer_expect(ADDR_BEAMS + 12'(offset), 1'b0, 3'd2, HTRANS_NONSEQ, 1'b1, RESP_ERROR, 1, "ahb: unaligned beam-table read");
      transfer_expect(ADDR_ENTRIES + 12'(offset + 4), 1'b1, 3'd2, HTRANS_NONSEQ, 1'b1, RESP_ERROR, 1, "ahb: unaligned offset-table write");
    end
    transfer_expect(ADDR_PITCH, 1'b1, 3'd2, HTRANS_IDLE, 1'b1, RESP_OKAY, 0, "ahb: IDLE write");
    transfer_expect(ADDR_PITCH, 1'b1, 3'd2, HTRANS_BUSY, 1'b1, RESP_OKAY, 0, "ahb: BUSY write");
    transfer_expect(ADDR_PITCH, 1'b1, 3'd2, HTRANS_NONSEQ, 1'b0, RESP_OKAY, 0, "ahb: unselected write");
    transfer_expect(ADDR_PITCH, 1'b0, 3'd2, HTRANS_IDLE, 1'b1, RESP_OKAY, 0, "ahb: IDLE read");
    expect_read(ADDR_PITCH, 32'h3E80, "ahb: PITCH after refused and idle writes");
    ahb_read(ADDR_ID, data);
    note($sformatf("ahb: a register read takes %0d wait cycles", ahb_last_waits));

    // Beam table, every word
    for (int w = 0; w < 256; w++) begin
      words[w] = $urandom;
      ahb_write(ADDR_BEAMS + 12'(4 * w), words[w]);
    end
    for (int w = 0; w < 256; w++) begin
      expect_read(ADDR_BEAMS + 12'(4 * w), words[w], $sformatf("ahb: beam-table word %0d", w));
    end

    // Offset table, every entry, then half-entry writes
    for (int n = 0; n < 256; n++) begin
      entries[n] = {$urandom, $urandom};
      ahb_write(ADDR_ENTRIES + 12'(8 * n), entries[n][31:0]);
      ahb_write(ADDR_ENTRIES + 12'(8 * n + 4), entries[n][63:32]);
    end
    for (int n = 0; n < 256; n++) begin
      expect_read(ADDR_ENTRIES + 12'(8 * n), entries[n][31:0], $sformatf("ahb: entry %0d low", n));
      expect_read(ADDR_ENTRIES + 12'(8 * n + 4), entries[n][63:32], $sformatf("ahb: entry %0d high", n));
    end
    ahb_write(ADDR_ENTRIES + 12'(8 * 5), 32'h1111_2222);
    expect_read(ADDR_ENTRIES + 12'(8 * 5 + 4), entries[5][63:32], "ahb: high half after a low-half write");
    expect_read(ADDR_ENTRIES + 12'(8 * 5), 32'h1111_2222, "ahb: low-half write");
    ahb_write(ADDR_ENTRIES + 12'(8 * 7 + 4), 32'h3333_4444);
    expect_read(ADDR_ENTRIES + 12'(8 * 7), entries[7][31:0], "ahb: low half after a high-half write");
    expect_read(ADDR_ENTRIES + 12'(8 * 7 + 4), 32'h3333_4444, "ahb: high-half write");

    // Command order: the clear acts before the set copies the terms
    for (int w = 0; w < 182; w++) begin
      ahb_write(ADDR_BEAMS + 12'(4 * w), {16'($urandom_range(16384) - 8192), 16'($urandom_range(16384) - 8192)});
    end
    ahb_write(ADDR_T11, 32'h0001_2345);
    ahb_write(ADDR_T22, 32'hFFFE_1234);
    ahb_write(ADDR_COMMAND, CMD_EST_CLEAR | CMD_SEND_SET);
    zero_matrix = '{0, 0, 0, 0};
    check_set(zero_matrix, 20000, "ahb: EST_CLEAR and SEND_SET in one write", -1);
    read_matrix(ADDR_S11, applied);
    if (applied != zero_matrix) fail("ahb: SEND_SET acted before EST_CLEAR");
    wait_status(SET_ACTIVE, 1'b0, 2000, "ahb");
    expect_status_bit(RESTORE_NEEDED, 1'b0, "ahb: after the first set");

    // Refusals while a set is held
    ahb_write(ADDR_T11, 32'h0000_8000);
    ahb_write(ADDR_T21, 32'hFFFF_9000);
    sink_mode = SINK_HOLD;
    ahb_write(ADDR_COMMAND, CMD_SEND_SET);
    read_matrix(ADDR_S11, applied);
    expect_status_bit(SET_ACTIVE, 1'b1, "ahb: held set");
    expect_write_error(ADDR_COMMAND, CMD_SEND_SET, "ahb: SEND_SET during a set");
    expect_write_error(ADDR_S12, 32'h7777, "ahb: S12 write during a set");
    expect_read(ADDR_S12, applied[1], "ahb: S12 after the refused write");
    expect_write_error(ADDR_COMMAND, CMD_EST_CLEAR | CMD_SEND_SET, "ahb: EST_CLEAR with a refused SEND_SET");
    expect_read(ADDR_T11, 32'h0000_8000, "ahb: EST_CLEAR acted although the write was refused");
    sink_mode = SINK_RANDOM;

    // Read the beam table while the set runs, so that reads land between the set's own
    set_checked = 1'b0;
    fork
      begin
        check_set(applied, 20000, "ahb: held set", -1);
        set_checked = 1'b1;
      end
      while (!set_checked) begin
        int w;
        w = $urandom_range(181);
        expect_read(ADDR_BEAMS + 12'(4 * w), beam_shadow[w], "ahb: beam-table read during a set");
      end
    join
    wait_status(SET_ACTIVE, 1'b0, 2000, "ahb");
    sink_mode = SINK_READY;

    // Refusals during a re-run
    fill_valid_table();
    ahb_write(ADDR_COMMAND, CMD_EST_CLEAR);
    ahb_write(ADDR_COMMAND, CMD_RERUN);
    expect_status_bit(RERUN_ACTIVE, 1'b1, "ahb: re-run");
    expect_write_error(ADDR_T12, 32'h7777, "ahb: T12 write during a re-run");
    expect_write_error(ADDR_P12, 32'h7777, "ahb: P12 write during a re-run");
    expect_write_error(ADDR_B12, 32'h7777, "ahb: B12 write during a re-run");
    expect_write_error(ADDR_COMMAND, CMD_RERUN, "ahb: RERUN during a re-run");
    expect_write_error(ADDR_COMMAND, CMD_EST_CLEAR, "ahb: EST_CLEAR during a re-run");
    ahb_write(ADDR_S12, 32'h0000_0100);
    expect_status_bit(RERUN_ACTIVE, 1'b1, "ahb: re-run still active after the refusals");
    wait_status(RERUN_ACTIVE, 1'b0, 400000, "ahb: re-run");
    expect_read(ADDR_B12, 32'h0, "ahb: B12 after the refused write");
    read_state(state);
    if (state[63:32] == 32'h7777 || state[191:160] == 32'h7777) fail("ahb: a refused write reached the estimator");
    ahb_write(ADDR_T12, 32'h0000_0010);
    expect_read(ADDR_T12, 32'h0000_0010, "ahb: T12 writable after the re-run");

    // Run EST_CLEAR, RERUN and SEND_SET from one write
    // The set copies the cleared terms, and the re-run repeats the one above from the same start.
    ahb_write(ADDR_COMMAND, CMD_EST_CLEAR | CMD_RERUN | CMD_SEND_SET);
    expect_status_bit(RERUN_ACTIVE, 1'b1, "ahb: re-run of a three-command write");
    read_matrix(ADDR_S11, applied);
    if (applied != zero_matrix) fail("ahb: the set of a three-command write did not copy the cleared terms");
    check_set(zero_matrix, 20000, "ahb: EST_CLEAR, RERUN and SEND_SET in one write", -1);
    wait_status(SET_ACTIVE, 1'b0, 2000, "ahb");
    wait_status(RERUN_ACTIVE, 1'b0, 400000, "ahb: re-run of a three-command write");
    read_state(state_after);
    if (state_after !== state) begin
      fail($sformatf("ahb: three-command re-run gave %s, expected %s", state_text(state_after), state_text(state)));
    end

    // Estimator fault: a negative P makes s negative for every entry
    ahb_write(ADDR_CTRL, CTRL_IRQ_ERROR_EN);
    ahb_write(ADDR_P11, 32'h8000_0000);
    ahb_write(ADDR_P22, 32'h8000_0000);
    ahb_write(ADDR_P12, 32'h0);
    read_state(state);
    rerun_and_wait("ahb: faulting re-run");
    read_state(state_after);
    if (state_after !== state) fail($sformatf("ahb: skipped entries changed the estimator (%s)", state_text(state_after)));
    expect_status_bit(EST_FAULT, 1'b1, "ahb: s <= 0");
    wait_fab(5);
    if (ahb_irq !== 1'b1) fail("ahb: ahb_irq low with EST_FAULT and IRQ_ERROR_EN");
    ahb_write(ADDR_CTRL, 32'h0);
    wait_fab(5);
    if (ahb_irq !== 1'b0) fail("ahb: ahb_irq high with IRQ_ERROR_EN clear");
    ahb_write(ADDR_STATUS, 32'h1 << EST_FAULT);
    expect_status_bit(EST_FAULT, 1'b0, "ahb: after W1C");

    // W1C with MBIST_DONE and the interrupt enable
    ahb_write(ADDR_COMMAND, CMD_MBIST_START);
    wait_status(MBIST_DONE, 1'b1, 20000, "ahb: MBIST");
    ahb_write(ADDR_STATUS, 32'h0);
    expect_status_bit(MBIST_DONE, 1'b1, "ahb: W1C with no bits");
    ahb_write(ADDR_STATUS, ~(32'h1 << MBIST_DONE));
    expect_status_bit(MBIST_DONE, 1'b1, "ahb: W1C of other bits");
    if (ahb_irq !== 1'b0) fail("ahb: ahb_irq high with no enable");
    ahb_write(ADDR_CTRL, CTRL_IRQ_MBIST_EN);
    wait_fab(5);
    if (ahb_irq !== 1'b1) fail("ahb: ahb_irq low with MBIST_DONE and IRQ_MBIST_EN");
    ahb_write(ADDR_STATUS, 32'h1 << MBIST_DONE);
    expect_status_bit(MBIST_DONE, 1'b0, "ahb: W1C of MBIST_DONE");
    wait_fab(5);
    if (ahb_irq !== 1'b0) fail("ahb: ahb_irq high after W1C");
    ahb_write_resp(ADDR_CTRL, 32'h0, resp);
  endtask

  // ------------------------------------------------------------------
  // resets

  // Start one transfer, assert a reset after a delay, and return the outcome
  task automatic reset_during_transfer(input bit core, input bit write, input real delay,
                                       input logic [11:0] address, input logic [31:0] wdata,
                                       output int resp, output logic [31:0] rdata,
                                       output realtime reset_time, output realtime end_time);
    int local_resp;
    logic [31:0] local_data;
    realtime asserted;
    asserted = 0;
    @(negedge fab_clk);
    ahb_aligned = 1'b1;
    fork
      begin
        ahb_transfer(address, write, wdata, 3'd2, HTRANS_NONSEQ, 1'b1, local_resp, local_data);
      end
      begin
        #(delay);
        asserted = $realtime;
        if (core) begin
          pulse_core_reset(RESET_MIN);
        end else begin
          pulse_fab_reset(RESET_MIN);
        end
      end
    join
    resp = local_resp;
    rdata = local_data;
    reset_time = asserted;
    end_time = ahb_last_end;
  endtask

  task automatic reset_sweep(input bit core, input bit write, input int span_cycles);
    int resp;
    logic [31:0] rdata;
    realtime reset_time;
    realtime end_time;
    logic [31:0] threshold;
    logic [31:0] written;
    logic [31:0] t11_before;
    string what;
    int errors_seen;
    int okay_seen;
    errors_seen = 0;
    okay_seen = 0;
    for (real delay = 0.0; delay < span_cycles * FAB_PERIOD; delay += core_period) begin
      what = $sformatf("resets: %s reset %0.1f ns into a %s", core ? "core" : "fabric", delay, write ? "write" : "read");
      ahb_write(ADDR_PITCH, 32'h1111);
      ahb_read(ADDR_THRESHOLD, threshold);
      ahb_read(ADDR_T11, t11_before);
      written = 32'h2000 + 32'($urandom_range(4095));
      reset_during_transfer(core, write, delay, write ? ADDR_THRESHOLD : ADDR_PITCH, written, resp, rdata,
                            reset_time, end_time);
      if (core) begin
        // A transfer still open when the core reset came ends with ERROR. The fabric learns of the
        // reset through its two-flop synchronizer, so a transfer whose response was already crossing
        // may still end OKAY within three fabric cycles of the reset, with data from before it.
        if (end_time > reset_time) begin
          if (resp == RESP_OKAY) begin
            if (end_time - reset_time > 3.0 * FAB_PERIOD) begin
              fail($sformatf("%s: ended OKAY %0.1f ns after the core reset", what, end_time - reset_time));
            end else if (!write && rdata !== 32'h1111) begin
              fail($sformatf("%s: ended OKAY with 0x%08h", what, rdata));
            end
            okay_seen++;
          end else if (resp == RESP_ERROR) begin
            errors_seen++;
          end else begin
            fail($sformatf("%s: ended %s", what, resp_name(resp)));
          end
        end else if (resp != RESP_OKAY || (!write && rdata !== 32'h1111)) begin
          fail($sformatf("%s: completed before the reset but ended %s with 0x%08h", what, resp_name(resp), rdata));
        end
        wait_core_visible(what);
        expect_read(ADDR_PITCH, 32'h3E80, {what, ": PITCH after the core reset"});
        expect_read(ADDR_STATUS, 32'h2400, {what, ": STATUS after the core reset"});
        expect_read(ADDR_THRESHOLD, 32'h4000, {what, ": THRESHOLD after the core reset"});
      end else begin
        if (resp == RESP_ERROR) begin
          fail($sformatf("%s: ended ERROR", what));
        end
        if (end_time > reset_time && resp == RESP_OKAY) begin
          fail($sformatf("%s: completed OKAY after the fabric reset was asserted", what));
        end
        wait_fab(3);
        expect_read(ADDR_ID, ID_VALUE, {what, ": first read after the fabric reset"});
        expect_read(ADDR_PITCH, 32'h1111, {what, ": PITCH kept by the core"});
        ahb_read(ADDR_THRESHOLD, rdata);
        if (write ? (rdata !== threshold && rdata !== written) : (rdata !== threshold)) begin
          fail($sformatf("%s: THRESHOLD 0x%08h, expected 0x%08h or the written 0x%08h", what, rdata, threshold, written));
        end
        expect_read(ADDR_FORGET, 32'h7EB8, {what, ": FORGET untouched"});
        expect_read(ADDR_T11, t11_before, {what, ": T11 untouched"});
      end
    end
    note($sformatf("resets: %s reset sweep over %s: %0d ERROR, %0d OKAY within the synchronizer latency",
                   core ? "core" : "fabric", write ? "writes" : "reads", errors_seen, okay_seen));
  endtask

  task automatic check_core_reset_state(input string what);
    expect_read(ADDR_STATUS, 32'h2400, {what, ": STATUS"});
    expect_read(ADDR_PITCH, 32'h3E80, {what, ": PITCH"});
    expect_read(ADDR_CTRL, 32'h0, {what, ": CTRL"});
    expect_read(ADDR_T11, 32'h0, {what, ": T11"});
    expect_read(ADDR_S11, 32'h0, {what, ": S11"});
  endtask

  // After a core reset: capture stays stopped until a set is sent, then a new update runs
  task automatic restore_and_stream(input int pairs, input string what);
    int accepted;
    source_flush();
    accepted = beats_accepted;
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN);
    push_case_beats(0, pairs);
    wait_core(1500);
    if (beats_accepted != accepted || pix_ready !== 1'b0) begin
      fail($sformatf("%s: capture accepted beats before the restoring set", what));
    end
    expect_status_bit(RESTORE_NEEDED, 1'b1, what);
    load_beams_from_case();
    apply_config();
    send_set_checked({what, ": restoring set"}, case_dfl_count >= BEAMS ? 0 : -1);
    expect_status_bit(RESTORE_NEEDED, 1'b0, what);
    compute_pair_indices(0, pairs, 0);
    write_sentinels(0, pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      watch_pair(pair, pair, case_entries[pair][61:58] == 0 ? pair : -1, 60000, what);
    end
    wait_idle(what);
  endtask

  task automatic test_resets();
    int resp;
    logic [31:0] data;
    int transfer_cycles;
    realtime start;
    int delay;
    start_case("workload", CTRL_CAPTURE_EN);
    check_states = 1'b1;

    // Fabric reset of minimum length at a random time in mid-traffic
    push_case_beats(0, case_pair_count);
    watch_pair(0, 0, 0, 60000, "resets");
    watch_pair(1, 1, 1, 60000, "resets");
    delay = $urandom_range(3000);
    note($sformatf("resets: fabric reset %0d cycles after pair 1, while traffic runs", delay));
    fork
      begin
        wait_core(delay);
        pulse_fab_reset(RESET_MIN);
      end
      watch_pair(2, 2, 2, 60000, "resets: across a fabric reset");
    join
    for (int pair = 3; pair < 6; pair++) begin
      watch_pair(pair, pair, pair, 60000, "resets: after a fabric reset");
    end
    expect_read(ADDR_CTRL, CTRL_CAPTURE_EN, "resets: CTRL kept over the fabric reset");

    // Core reset in mid-traffic, with a read in flight
    delay = $urandom_range(2000);
    note($sformatf("resets: core reset %0d cycles after pair 5", delay));
    wait_core(delay);
    sink_mode = SINK_RANDOM;
    fork
      begin
        ahb_read_resp(ADDR_ENTRIES + 12'h40, resp, data);
      end
      begin
        wait_fab(2);
        pulse_core_reset(RESET_MIN + real'($urandom_range(100)));
      end
    join
    if (resp != RESP_ERROR) begin
      fail($sformatf("resets: read in flight over a core reset ended %s", resp_name(resp)));
    end
    transfer_cycles = 0;
    ahb_read_resp(ADDR_ID, resp, data);
    note($sformatf("resets: first read after the core reset ended %s", resp_name(resp)));
    transfer_expect(ADDR_ID, 1'b0, 3'd2, HTRANS_IDLE, 1'b1, RESP_OKAY, 0, "resets: IDLE just after the core reset");
    wait_core_visible("resets: mid-traffic core reset");
    check_core_reset_state("resets: after the mid-traffic core reset");
    sink_mode = SINK_READY;
    dfl_queue.delete();
    check_states = 1'b1;
    restore_and_stream(6, "resets: new update after the core reset");

    // A set cut by a core reset
    sink_mode = SINK_HOLD;
    ahb_write(ADDR_COMMAND, CMD_SEND_SET);
    wait_core(100);
    pulse_core_reset(RESET_MIN);
    sink_mode = SINK_READY;
    wait_core(200);
    if (dfl_valid !== 1'b0) fail("resets: dfl_valid high after a core reset cut a set");
    dfl_queue.delete();
    wait_core_visible("resets: core reset during a set");
    check_core_reset_state("resets: core reset during a set");

    // An access in the first cycle after each reset ends
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    wait_fab(8);
    fab_rst_n = 1'b1;

    // Wait for the reset synchronizer, whose release ends the fabric reset
    wait_fab(2);
    ahb_aligned = 1'b1;
    ahb_read_resp(ADDR_ID, resp, data);
    if (resp != RESP_OKAY || data !== ID_VALUE) begin
      fail($sformatf("resets: read in the first cycle after the fabric reset ended %s with 0x%08h", resp_name(resp), data));
    end
    ahb_write(ADDR_PITCH, 32'h2222);
    expect_read(ADDR_PITCH, 32'h2222, "resets: write right after the fabric reset");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    wait_fab(8);
    fab_rst_n = 1'b1;

    // Wait for the reset synchronizer, whose release ends the fabric reset
    wait_fab(2);
    ahb_aligned = 1'b1;
    ahb_write_resp(ADDR_PITCH, 32'h3333, resp);
    if (resp != RESP_OKAY) fail($sformatf("resets: write in the first cycle after the fabric reset ended %s", resp_name(resp)));
    expect_read(ADDR_PITCH, 32'h3333, "resets: write in the first cycle after the fabric reset");
    @(negedge fab_clk);
    core_rst_n = 1'b0;
    wait_fab(8);
    core_rst_n = 1'b1;
    ahb_aligned = 1'b1;
    ahb_read_resp(ADDR_ID, resp, data);
    if (resp == RESP_OKAY && data !== ID_VALUE) fail($sformatf("resets: read right after the core reset gave 0x%08h", data));
    if (resp == RESP_ABORT) fail("resets: read right after the core reset aborted");
    note($sformatf("resets: read in the first cycle after the core reset ended %s", resp_name(resp)));
    wait_core_visible("resets: first cycle after the core reset");
    expect_read(ADDR_PITCH, 32'h3E80, "resets: PITCH after the core reset");
    ahb_write(ADDR_PITCH, 32'h4444);
    expect_read(ADDR_PITCH, 32'h4444, "resets: write after the core reset");

    // Both resets together at minimum length, from a random point in traffic
    restore_and_stream(3, "resets: before the joint reset");
    push_case_beats(0, 3);
    delay = $urandom_range(4000);
    wait_core(delay);
    note($sformatf("resets: both resets together, %0d cycles into a half", delay));
    fork
      pulse_core_reset(RESET_MIN);
      pulse_fab_reset(RESET_MIN);
    join
    ahb_aligned = 1'b0;
    wait_core_visible("resets: joint reset");
    check_core_reset_state("resets: after the joint reset");

    // Overlapping resets, core first and released last
    fork
      pulse_core_reset(RESET_MIN + 60.0);
      begin
        #(23.0);
        pulse_fab_reset(RESET_MIN);
      end
    join
    wait_core_visible("resets: overlapping resets");
    check_core_reset_state("resets: after overlapping resets");
    restore_and_stream(3, "resets: after the joint resets");

    // Each reset in each cycle of a bridge transfer
    start = $realtime;
    ahb_read(ADDR_PITCH, data);
    transfer_cycles = ahb_last_waits + 2;
    note($sformatf("resets: a register read spans %0d fabric cycles", transfer_cycles));
    reset_sweep(1'b0, 1'b0, transfer_cycles + 1);
    reset_sweep(1'b0, 1'b1, transfer_cycles + 1);
    ahb_write(ADDR_THRESHOLD, 32'h4000);
    reset_sweep(1'b1, 1'b0, transfer_cycles + 1);
    reset_sweep(1'b1, 1'b1, transfer_cycles + 1);
    restore_and_stream(3, "resets: after the sweeps");
  endtask

  // ------------------------------------------------------------------
  // update: a full update of procedural pairs

  localparam int UPDATE_TRUE [4] = '{2, -1, 1, 2};

  function automatic int texture(input int x, input int y);
    int unsigned hash;
    hash = x * 374761393 + y * 668265263 + 32'h9E3779B9;
    hash = (hash ^ (hash >> 13)) * 1274126177;
    return int'((hash ^ (hash >> 16)) & 255);
  endfunction

  function automatic int pair_origin_x(input int pair);
    return 40 + 97 * pair;
  endfunction

  function automatic int pair_origin_y(input int pair);
    return 11 * pair;
  endfunction

  // Offsets of a pair from the true matrix (in pixels) and the edge's unit vector
  function automatic int true_offset(input int pair, input bit y_axis);
    real u1;
    real u2;
    real value;
    int edge_index;
    edge_index = pair % 6;
    u1 = $cos(edge_index * 3.14159265358979 / 3.0);
    u2 = $sin(edge_index * 3.14159265358979 / 3.0);
    value = y_axis ? UPDATE_TRUE[2] * u1 + UPDATE_TRUE[3] * u2 : UPDATE_TRUE[0] * u1 + UPDATE_TRUE[1] * u2;
    return $rtoi(value + (value >= 0 ? 0.5 : -0.5));
  endfunction

  function automatic int strip_pixel(input int pair, input bit search, input int x, input int y);
    if (search) begin
      return texture(pair_origin_x(pair) + x - true_offset(pair, 1'b0), pair_origin_y(pair) + y - true_offset(pair, 1'b1));
    end
    return texture(pair_origin_x(pair) + x, pair_origin_y(pair) + y);
  endfunction

  function automatic int unsigned score_at(input int pair, input int dx, input int dy);
    longint c;
    longint ss;
    longint sq;
    longint sr;
    longint srr;
    longint num;
    longint vs;
    longint vr;
    logic [127:0] top;
    logic [127:0] bottom;
    logic [127:0] quotient;
    c = 0;
    ss = 0;
    sq = 0;
    sr = 0;
    srr = 0;
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 64; x++) begin
        longint r;
        longint s;
        r = strip_pixel(pair, 1'b0, 4 + x, 4 + y);
        s = strip_pixel(pair, 1'b1, 4 + x + dx, 4 + y + dy);
        c += r * s;
        ss += s;
        sq += s * s;
        sr += r;
        srr += r * r;
      end
    end
    num = 1024 * c - sr * ss;
    vs = 1024 * sq - ss * ss;
    vr = 1024 * srr - sr * sr;
    if (num <= 0 || vs == 0 || vr == 0) begin
      return 0;
    end
    top = (128'(num) * 128'(num)) << 16;
    bottom = 128'(vr) * 128'(vs);
    quotient = top / bottom;
    return quotient > 65535 ? 65535 : int'(quotient[31:0]);
  endfunction

  function automatic int fit(input int unsigned left, input int unsigned centre, input int unsigned right);
    int d;
    d = 2 * int'(centre) - int'(left) - int'(right);
    if (d == 0) return 0;
    return (128 * (int'(right) - int'(left))) / d;
  endfunction

  function automatic logic [63:0] update_entry(input int pair);
    int dx;
    int dy;
    int unsigned centre;
    int fx;
    int fy;
    dx = true_offset(pair, 1'b0);
    dy = true_offset(pair, 1'b1);
    centre = score_at(pair, dx, dy);
    fx = fit(score_at(pair, dx - 1, dy), centre, score_at(pair, dx + 1, dy));
    fy = fit(score_at(pair, dx, dy - 1), centre, score_at(pair, dx, dy + 1));
    return {2'b00, 4'b0000, 3'(pair % 6), 7'(pair % 91), 16'(centre), 16'(256 * dy + fy), 16'(256 * dx + fx)};
  endfunction

  task automatic push_update_pair(input int pair);
    for (int strip = 0; strip < 2; strip++) begin
      for (int beat = 0; beat < BEATS_PER_STRIP; beat++) begin
        logic [63:0] data;
        logic [15:0] tag;
        int row;
        row = beat / 9;
        for (int i = 0; i < 8; i++) begin
          data[8 * i +: 8] = 8'(strip_pixel(pair, strip == 1, 8 * (beat % 9) + i, row));
        end
        tag = {pair == 0, 7'(pair % 91), 3'(pair % 6), 5'(row)};
        source_queue.push_back({tag, data});
      end
    end
  endtask

  // Fit the sent offsets by least squares
  function automatic void offset_fit(output longint fit [4]);
    for (int i = 0; i < 4; i++) fit[i] = 0;
    for (int e = 0; e < 6; e++) begin
      real u1;
      real u2;
      u1 = $cos(e * 3.14159265358979 / 3.0);
      u2 = $sin(e * 3.14159265358979 / 3.0);
      fit[0] += longint'(true_offset(e, 1'b0) * u1 * 65536.0 / 3.0);
      fit[1] += longint'(true_offset(e, 1'b0) * u2 * 65536.0 / 3.0);
      fit[2] += longint'(true_offset(e, 1'b1) * u1 * 65536.0 / 3.0);
      fit[3] += longint'(true_offset(e, 1'b1) * u2 * 65536.0 / 3.0);
    end
  endfunction

  task automatic test_update();
    logic [63:0] entry;
    logic [31:0] value;
    logic signed [31:0] applied [4];
    logic signed [31:0] terms [4];
    longint expected_term [4];
    int resp;
    int mismatches;
    realtime start;
    realtime end_time;
    power_on_reset();
    wait_core_visible("power-on");
    for (int w = 0; w < 182; w++) begin
      ahb_write(ADDR_BEAMS + 12'(4 * w), {16'($urandom_range(24576) - 12288), 16'($urandom_range(24576) - 12288)});
    end
    send_set_checked("update: restoring set", -1);
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN | CTRL_IRQ_UPDATE_EN);
    start = $realtime;

    // Feed the source a pair at a time
    fork
      begin
        for (int pair = 0; pair < PAIRS_PER_UPDATE; pair++) begin
          while (source_queue.size() > BEATS_PER_PAIR) @(negedge core_clk);
          push_update_pair(pair);
          if (pair % 40 == 39) begin
            note($sformatf("update: %0d pairs queued, %0d beats accepted", pair + 1, beats_accepted));
          end
        end
      end
    join
    source_wait_empty(100000, "update");
    note("update: all beats accepted, holding a set across the end of the update");

    // Hold a set across the update end, so the update's own set is an overrun and follows it
    sink_mode = SINK_HOLD;
    ahb_write(ADDR_COMMAND, CMD_SEND_SET);
    read_matrix(ADDR_S11, applied);
    wait_status(UPDATE_DONE, 1'b1, 80000, "update: end of the update");
    end_time = $realtime;
    note($sformatf("update: ended after %0d core cycles", core_cycles_since(start)));
    expect_status_bit(OVERRUN, 1'b1, "update: update ended during a held set");
    expect_read(ADDR_UPDATE_COUNT, 32'h1, "update: UPDATE_COUNT");
    wait_fab(4);
    if (ahb_irq !== 1'b1) fail("update: ahb_irq low with UPDATE_DONE and IRQ_UPDATE_EN");
    wait_status(BUSY, 1'b0, 2000, "update: pipeline idle after the last pair");
    read_matrix(ADDR_T11, terms);

    // Final figures follow the terms
    ahb_read(ADDR_MAG_DELTA, value);
    check_figure("MAG_DELTA", value, divide_pitch((longint'(terms[0]) + longint'(terms[3])) <<< 11, 16000));
    ahb_read(ADDR_ROTATION, value);
    check_figure("ROTATION", value, divide_pitch((longint'(terms[2]) - longint'(terms[1])) <<< 11, 16000));
    begin
      logic [31:0] mag;
      ahb_read(ADDR_MAG_DELTA, mag);
      ahb_read(ADDR_PITCH_EST, value);
      check_figure("PITCH_EST", value, 32'(16'(16000 + ((longint'(16000) * longint'($signed(mag))) >>> 24))));
    end

    // Terms near the least-squares fit of the offsets sent, with base matrix zero
    offset_fit(expected_term);
    for (int i = 0; i < 4; i++) begin
      if (terms[i] - expected_term[i] > 8192 || expected_term[i] - terms[i] > 8192) begin
        fail($sformatf("update: term %0d is %0d, the fit of the sent offsets gives about %0d", i, terms[i], expected_term[i]));
      end
    end
    note($sformatf("update: terms %0d %0d %0d %0d, least-squares fit %0d %0d %0d %0d", terms[0], terms[1], terms[2],
                   terms[3], expected_term[0], expected_term[1], expected_term[2], expected_term[3]));

    // Every entry, the last one included
    mismatches = 0;
    for (int pair = 0; pair < PAIRS_PER_UPDATE; pair++) begin
      logic [63:0] expected;
      read_entry(pair, entry, resp);
      expected = update_entry(pair);
      if (entry !== expected) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("update: entry %0d is 0x%016h, expected 0x%016h", pair, entry, expected));
      end
    end
    note($sformatf("update: 240 entries checked, %0d mismatches", mismatches));

    // Release the held set while a re-run writes a pair's terms
    follow_up_across_writes(applied);
    ahb_write(ADDR_STATUS, (32'h1 << UPDATE_DONE) | (32'h1 << OVERRUN));
    expect_status_bit(UPDATE_DONE, 1'b0, "update: W1C");
    wait_fab(5);
    if (ahb_irq !== 1'b0) fail("update: ahb_irq high after UPDATE_DONE was cleared");
  endtask

  function automatic logic [31:0] divide_pitch(input longint dividend, input longint pitch);
    longint magnitude;
    magnitude = (dividend < 0 ? -dividend : dividend) / pitch;
    return 32'(dividend < 0 ? -magnitude : magnitude);
  endfunction

  task automatic check_figure(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("update: %s is %0d, the terms give %0d", name, $signed(got), $signed(expected)));
    end
  endtask

  // ------------------------------------------------------------------
  // commands: EST_CLEAR and RERUN in one write around the cycle of a take

  // Latencies of the register path and the pipeline, in rising edges
  // The register file acts on a write at the core edge REQUEST_CORE_EDGES after the first one
  // that follows the fabric edge REQUEST_FAB_EDGES after the one that samples the address phase.
  // With pairs back to back at 9 lag units, the estimator takes the first pair TAKE_AFTER_HALF
  // edges after the last beat of half 0, the last pair of a half TAKE_AFTER_RELEASE edges after
  // pix_ready rises as that half is released, and each further pair PAIR_CYCLES later.
  localparam int REQUEST_FAB_EDGES  = 2;
  localparam int REQUEST_CORE_EDGES = 4;
  localparam int TAKE_AFTER_HALF    = 9684;
  localparam int TAKE_AFTER_RELEASE = 299;
  localparam int PAIR_CYCLES        = 9360;
  localparam int SWEEP_LOW          = -2;
  localparam int SWEEP_HIGH         = 2;

  // Outcomes of one write
  localparam int OUTCOME_REFUSED      = 0;
  localparam int OUTCOME_RERUN_AFTER  = 1;
  localparam int OUTCOME_RERUN_BEFORE = 2;
  localparam int OUTCOME_CLEAR_ONLY   = 3;
  localparam int OUTCOME_UNKNOWN      = 4;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_REFUSED:      return "refused (the pair from the loaded state)";
      OUTCOME_RERUN_AFTER:  return "clear, the pair, then the re-run";
      OUTCOME_RERUN_BEFORE: return "clear and re-run, then the pair";
      OUTCOME_CLEAR_ONLY:   return "clear and the pair, re-run lost";
      default:              return "none of the model's states";
    endcase
  endfunction

  // Core edge at which the register file acts on a transfer whose address phase starts a given
  // number of fabric cycles after the present falling fabric edge, or -1 when the fabric edge
  // that launches it lies within 2% of a core period of a core edge
  function automatic longint request_edge(input int fab_cycles_ahead);
    realtime fab_period;
    realtime launch;
    real ahead;
    longint whole;
    fab_period = fab_edge_last - fab_edge_before;
    launch = fab_edge_last + real'(fab_cycles_ahead + 1 + REQUEST_FAB_EDGES) * fab_period;
    ahead = (launch - core_edge_time) / core_edge_period;
    whole = longint'($floor(ahead));
    if (ahead - real'(whole) < 0.02 || ahead - real'(whole) > 0.98) begin
      return -1;
    end
    return core_edges + whole + 1 + REQUEST_CORE_EDGES;
  endfunction

  task automatic wait_edge(input longint edge_count);
    while (core_edges < edge_count) begin
      @(negedge core_clk);
    end
  endtask

  // Load the config's terms and P into the estimator
  task automatic load_config_state();
    for (int i = 0; i < case_config_count; i++) begin
      logic [11:0] address;
      address = case_config[i][43:32];
      if ((address >= ADDR_T11 && address <= ADDR_T22) || (address >= ADDR_P11 && address <= ADDR_P22)) begin
        ahb_write(address, case_config[i][31:0]);
      end
    end
  endtask

  int sweep_outcome [SWEEP_LOW:SWEEP_HIGH];

  // Write EST_CLEAR and RERUN so that EST_CLEAR issues at an offset from a predicted take
  // Returns the offset used, or SWEEP_HIGH + 1 when none of the wanted ones can be reached.
  task automatic clear_rerun_attempt(input int pair, input longint take, input bit stall_allowed,
                                     output int offset, output int outcome);
    longint reach [SWEEP_LOW:SWEEP_HIGH];
    int wait_fab_cycles [SWEEP_LOW:SWEEP_HIGH];
    int preference [5];
    int resp;
    bit rerun_seen;
    logic [31:0] status;
    logic [223:0] state;
    logic [63:0] entry;
    int entry_resp;
    string what;

    // Find the fabric edges that reach each offset
    foreach (reach[j]) reach[j] = -1;
    @(negedge fab_clk);
    for (int i = 0; i < 4000; i++) begin
      longint edge_count;
      edge_count = request_edge(i);
      if (edge_count >= 0 && edge_count - take > SWEEP_HIGH) break;
      if (edge_count >= 0 && edge_count - take >= SWEEP_LOW) begin
        reach[int'(edge_count - take)] = edge_count;
        wait_fab_cycles[int'(edge_count - take)] = i;
      end
    end
    // Offsets that hold the pipeline come only where the next take is placed afresh
    if (stall_allowed) begin
      preference = '{-1, -2, 0, 1, 2};
    end else begin
      preference = '{0, 1, 2, 0, 0};
    end
    offset = SWEEP_HIGH + 1;
    foreach (preference[n]) begin
      int j;
      j = preference[n];
      if (offset > SWEEP_HIGH && reach[j] >= 0 && sweep_outcome[j] < 0) begin
        offset = j;
      end
    end
    if (offset > SWEEP_HIGH) begin
      note($sformatf("commands: pair %0d, no wanted offset reachable, the pair passes", pair));
      outcome = OUTCOME_UNKNOWN;
      return;
    end
    what = $sformatf("commands: pair %0d, EST_CLEAR %0d cycles from its take", pair, offset);
    note($sformatf("%s: take expected at core edge %0d, write placed for edge %0d", what, take, reach[offset]));

    // Start the write on its fabric edge
    repeat (wait_fab_cycles[offset]) @(negedge fab_clk);
    if (request_edge(0) != reach[offset]) begin
      fail($sformatf("%s: transfer placement moved from core edge %0d to %0d", what, reach[offset], request_edge(0)));
    end
    ahb_aligned = 1'b1;
    ahb_write_resp(ADDR_COMMAND, CMD_EST_CLEAR | CMD_RERUN, resp);

    // Watch for the re-run until the estimator is surely done with the pair
    rerun_seen = 1'b0;
    while (core_edges < take + 3500) begin
      read_status(status);
      rerun_seen |= status[RERUN_ACTIVE];
    end
    read_status(status);
    if (status[RERUN_ACTIVE]) begin
      fail($sformatf("%s: re-run still active 3,500 cycles after the take", what));
      wait_status(RERUN_ACTIVE, 1'b0, 4000, what);
    end

    // Classify the outcome by the model's states
    read_entry(pair_index[pair], entry, entry_resp);
    if (entry !== case_entries[pair]) begin
      fail($sformatf("%s: entry %0d is 0x%016h, expected 0x%016h", what, pair_index[pair], entry, case_entries[pair]));
    end
    read_state(state);
    outcome = OUTCOME_UNKNOWN;
    for (int n = 0; n < 4; n++) begin
      if (outcome == OUTCOME_UNKNOWN && state === case_est[4 * pair + n]) outcome = n;
    end
    note($sformatf("%s: %s, STATUS.RERUN_ACTIVE %s, estimator: %s", what, resp_name(resp),
                   rerun_seen ? "seen" : "never seen", outcome_name(outcome)));

    // Judge it against the command rules
    if (resp == RESP_ERROR) begin
      if (outcome != OUTCOME_REFUSED || rerun_seen) begin
        fail($sformatf("%s: write ended ERROR, yet a bit acted (%s, %s)", what, outcome_name(outcome),
                       state_text(state)));
      end
    end else if (resp == RESP_OKAY) begin
      if (!rerun_seen) begin
        fail($sformatf("%s: write ended OKAY but STATUS.RERUN_ACTIVE never rose", what));
      end
      if (outcome == OUTCOME_RERUN_AFTER) begin
        check_final_figures(case_final[2 * pair], what);
      end else if (outcome == OUTCOME_RERUN_BEFORE) begin
        check_final_figures(case_final[2 * pair + 1], what);
      end else begin
        fail($sformatf("%s: write ended OKAY, estimator %s (%s), expected %s or %s", what,
                       outcome_name(outcome), state_text(state), state_text(case_est[4 * pair + 1]),
                       state_text(case_est[4 * pair + 2])));
      end
    end else begin
      fail($sformatf("%s: write ended %s", what, resp_name(resp)));
    end
    sweep_outcome[offset] = outcome;
  endtask

  // Whether the take of a pair follows the release of a half that capture waits for
  function automatic bit released_before(input int pair);
    return pair % 3 == 2 && (pair / 3 + 2) * BEATS_PER_HALF <= case_beat_count;
  endfunction

  task automatic test_commands();
    longint take;
    longint release_edge;
    bit anchored;
    int offset;
    int outcome;
    int take_offset;
    bit found;
    load_case("commands", 1'b1);
    foreach (sweep_outcome[j]) sweep_outcome[j] = -1;
    power_on_reset();
    wait_core_visible("power-on");

    // Sentinels everywhere but the marker
    // A re-run reads the flags in the high half, so the low half is written only where the
    // bench compares whole entries.
    compute_pair_indices(0, case_pair_count, 0);
    for (int n = 0; n < PAIRS_PER_UPDATE; n++) begin
      if (case_table[n][61:58] == 4'b0000 || n < case_pair_count) begin
        ahb_write(ADDR_ENTRIES + 12'(8 * n), case_table[n][31:0]);
      end
      ahb_write(ADDR_ENTRIES + 12'(8 * n + 4), case_table[n][63:32]);
      table_prior[n] = case_table[n];
    end
    bring_up(CTRL_CAPTURE_EN, "commands");
    push_case_beats(0, case_pair_count);

    // Place each write from the stream's own timing
    // The first take follows the fill of half 0, and the last take of a half follows the rise of
    // pix_ready as the half is released. A re-run ahead of a pair holds the pipeline, so the
    // takes after it are placed again only from the next release.
    while (beat_edge.size() < BEATS_PER_HALF) @(negedge core_clk);
    take = beat_edge[BEATS_PER_HALF - 1] + TAKE_AFTER_HALF;
    anchored = 1'b1;
    for (int pair = 0; pair < case_pair_count; pair++) begin
      bit next_anchored;
      if (released_before(pair)) begin
        wait (beat_edge.size() >= (pair / 3 + 2) * BEATS_PER_HALF);
        release_edge = -1;
        while (release_edge < 0) begin
          foreach (ready_rises[n]) begin
            if (release_edge < 0 && ready_rises[n] > beat_edge[(pair / 3 + 2) * BEATS_PER_HALF - 1]) begin
              release_edge = ready_rises[n];
            end
          end
          if (release_edge < 0) @(negedge core_clk);
        end
        if (anchored && take != release_edge + TAKE_AFTER_RELEASE) begin
          note($sformatf("commands: take of pair %0d predicted at edge %0d from the pair before, %0d from the release",
                         pair, take, release_edge + TAKE_AFTER_RELEASE));
        end
        take = release_edge + TAKE_AFTER_RELEASE;
        anchored = 1'b1;
      end
      offset = SWEEP_HIGH + 1;
      if (anchored) begin
        next_anchored = pair == case_pair_count - 1 || released_before(pair + 1);
        wait_edge(take - 1200);
        clear_rerun_attempt(pair, take, next_anchored, offset, outcome);
      end
      if (offset > SWEEP_HIGH) begin
        if (!anchored) note($sformatf("commands: pair %0d passes, its take is not placed", pair));
        watch_pair(pair, pair, 4 * pair, 60000, "commands: pair without a write");
      end else begin
        anchored = outcome == OUTCOME_REFUSED || outcome == OUTCOME_RERUN_AFTER || outcome == OUTCOME_CLEAR_ONLY;
      end

      // Restore the table and the estimator for the next pair
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair]), 32'hFFFFFFFF);
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair] + 4), 32'hFFFFFFFF);
      table_prior[pair_index[pair]] = '1;
      load_config_state();
      take += PAIR_CYCLES;
    end

    // The take lies between the last offset that was accepted and the first that was refused
    found = 1'b0;
    for (int j = SWEEP_LOW; j < SWEEP_HIGH; j++) begin
      if (sweep_outcome[j] >= 0 && sweep_outcome[j] != OUTCOME_REFUSED && sweep_outcome[j + 1] == OUTCOME_REFUSED) begin
        found = 1'b1;
        take_offset = j;
      end
      for (int k = j + 1; k <= SWEEP_HIGH; k++) begin
        if (sweep_outcome[j] == OUTCOME_REFUSED && sweep_outcome[k] >= 0 && sweep_outcome[k] != OUTCOME_REFUSED) begin
          fail($sformatf("commands: write refused at offset %0d but accepted at the later %0d", j, k));
        end
      end
    end
    for (int j = SWEEP_LOW; j <= SWEEP_HIGH; j++) begin
      note($sformatf("commands: offset %0d: %s", j, sweep_outcome[j] < 0 ? "not tried" : outcome_name(sweep_outcome[j])));
    end
    if (!found) begin
      fail("commands: no accepted write next to a refused one, so the sweep did not meet the take cycle");
    end else begin
      note($sformatf("commands: EST_CLEAR met the take at offset %0d", take_offset));
    end
    wait_idle("commands");
  endtask

  // ------------------------------------------------------------------
  // bases: base matrices of updates whose pairs wait in the buffer

  localparam int BASES_PARTIAL_BEATS = 100;

  task automatic push_beats(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      source_queue.push_back(case_pix[i]);
    end
  endtask

  task automatic read_base(output logic [127:0] base);
    logic signed [31:0] matrix [4];
    read_matrix(ADDR_B11, matrix);
    base = {matrix[3], matrix[2], matrix[1], matrix[0]};
  endtask

  function automatic string matrix_text(input logic [127:0] matrix);
    return $sformatf("%0d %0d %0d %0d", $signed(matrix[31:0]), $signed(matrix[63:32]),
                     $signed(matrix[95:64]), $signed(matrix[127:96]));
  endfunction

  // Write the terms and send a set, which makes them the applied matrix
  task automatic set_applied(input int line, input string what);
    logic signed [31:0] applied [4];
    for (int i = 0; i < 4; i++) begin
      ahb_write(ADDR_T11 + 12'(4 * i), case_matrix[line][32 * i +: 32]);
    end
    send_set_checked(what, -1);
    read_matrix(ADDR_S11, applied);
    if ({applied[3], applied[2], applied[1], applied[0]} !== case_matrix[line]) begin
      fail($sformatf("%s: S reads %0d %0d %0d %0d, expected %s", what, applied[0], applied[1], applied[2],
                     applied[3], matrix_text(case_matrix[line])));
    end
  endtask

  task automatic test_bases();
    logic [127:0] base;
    logic [63:0] entry;
    int resp;
    int first;
    load_case("bases", 1'b1);
    power_on_reset();
    wait_core_visible("power-on");
    bring_up(CTRL_CAPTURE_EN, "bases");
    for (int pair = 0; pair < 6; pair++) begin
      pair_index[pair] = case_index[pair];
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair]), 32'hFFFFFFFF);
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair] + 4), 32'hFFFFFFFF);
      table_prior[pair_index[pair]] = '1;
    end

    // Update A: one pair waits in half 0, which is not full
    first = 0;
    push_beats(first, BEATS_PER_PAIR);
    first += BEATS_PER_PAIR;
    source_wait_empty(5000, "bases: update A");
    ahb_write(ADDR_CTRL, 32'h0);
    expect_status_bit(BUSY, 1'b1, "bases: pair A waits in the buffer");
    set_applied(1, "bases: set after update A");

    // Update E: its first pair is dropped part way
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN);
    expect_status_bit(CAPTURE_SEEK, 1'b1, "bases: seek after CAPTURE_EN rose");
    push_beats(first, BASES_PARTIAL_BEATS);
    first += BASES_PARTIAL_BEATS;
    source_wait_empty(5000, "bases: update E");
    ahb_write(ADDR_CTRL, 32'h0);
    set_applied(2, "bases: set after update E was dropped");

    // Update B: two pairs fill half 0, so the reader starts
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN);
    push_beats(first, 2 * BEATS_PER_PAIR);
    first += 2 * BEATS_PER_PAIR;
    source_wait_empty(5000, "bases: update B");

    // Updates C and D in half 1, with a set between their first beats and no stop
    set_applied(3, "bases: set before update C");
    push_beats(first, 2 * BEATS_PER_PAIR);
    first += 2 * BEATS_PER_PAIR;
    source_wait_empty(5000, "bases: update C");
    set_applied(4, "bases: set before update D");
    push_beats(first, BEATS_PER_PAIR);
    first += BEATS_PER_PAIR;
    source_wait_empty(5000, "bases: update D");
    read_entry(pair_index[0], entry, resp);
    if (entry !== table_prior[pair_index[0]]) begin
      fail("bases: pair A was taken before the last set, so the case does not hold");
    end
    note("bases: all beats sent, pair A not yet taken");

    // Follow each pair's entry, terms and base matrix
    for (int pair = 0; pair < 6; pair++) begin
      watch_pair(pair, pair, pair, 60000, "bases");
      read_base(base);
      if (base !== case_base[pair]) begin
        fail($sformatf("bases: B11 to B22 after pair %0d read %s, expected %s", pair, matrix_text(base),
                       matrix_text(case_base[pair])));
      end else begin
        note($sformatf("bases: B11 to B22 after pair %0d read %s as expected", pair, matrix_text(base)));
      end

      // Write the base between the pairs of update B, for its second pair
      if (pair == 1) begin
        for (int i = 0; i < 4; i++) begin
          ahb_write(ADDR_B11 + 12'(4 * i), case_matrix[5][32 * i +: 32]);
        end
      end
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair]), 32'hFFFFFFFF);
      ahb_write(ADDR_ENTRIES + 12'(8 * pair_index[pair] + 4), 32'hFFFFFFFF);
      table_prior[pair_index[pair]] = '1;
    end
    wait_idle("bases");
    expect_status_bit(TAG_ERROR, 1'b0, "bases");
  endtask

  // ------------------------------------------------------------------
  // update_commands: command writes in the cycle an update ends

  // The update ends UPDATE_END_AFTER_TAKE edges after the estimator takes its pair 239
  localparam int UPDATE_END_AFTER_TAKE = 610;

  // First rising edges of dfl_valid after a given core edge
  longint dfl_rises [$];
  bit dfl_seen_high = 1'b0;

  always @(negedge core_clk) begin
    if (dfl_valid === 1'b1 && !dfl_seen_high) begin
      dfl_rises.push_back(core_edges);
    end
    dfl_seen_high = dfl_valid === 1'b1;
  end

  function automatic longint first_dfl_rise(input longint after_edge);
    foreach (dfl_rises[n]) begin
      if (dfl_rises[n] > after_edge) return dfl_rises[n];
    end
    return -1;
  endfunction

  // Send the restoring set from a known core edge, which gives the delay to its first word
  task automatic placed_set(output longint set_latency);
    logic signed [31:0] applied [4];
    longint issue;
    int resp;
    issue = -1;
    while (issue < 0) begin
      @(negedge fab_clk);
      issue = request_edge(0);
    end
    ahb_aligned = 1'b1;
    ahb_write_resp(ADDR_COMMAND, CMD_SEND_SET, resp);
    if (resp != RESP_OKAY) fail($sformatf("update_commands: restoring SEND_SET ended %s", resp_name(resp)));
    read_matrix(ADDR_S11, applied);
    check_set(applied, 20000, "update_commands: restoring set", -1);
    wait_status(SET_ACTIVE, 1'b0, 2000, "update_commands");
    set_latency = first_dfl_rise(issue - 1) - issue;
    note($sformatf("update_commands: SEND_SET at core edge %0d, first word %0d edges later", issue, set_latency));
  endtask

  // Feed the pairs of an update and hold back its last beat
  task automatic feed_update(output logic [79:0] last_beat);
    for (int pair = 0; pair < PAIRS_PER_UPDATE; pair++) begin
      while (source_queue.size() > BEATS_PER_PAIR) @(negedge core_clk);
      push_update_pair(pair);
      if (pair % 60 == 59) begin
        note($sformatf("update_commands: %0d pairs queued, %0d beats accepted", pair + 1, beats_accepted));
      end
    end
    last_beat = source_queue.pop_back();
  endtask

  // Write a command so that its first bit issues in the cycle in which an update ends
  // The last beat of the update is held until the reader has left the half before, and is then
  // sent in the cycle that makes the update end on a core edge that a fabric edge reaches.
  task automatic command_at_update_end(input int update, input logic [31:0] command, input longint set_latency,
                                       inout longint end_latency, output int resp, output bit hit);
    logic [79:0] last_beat;
    longint half_end;
    longint release_edge;
    longint earliest;
    longint issue;
    longint last_edge;
    longint update_end;
    realtime plan_time;
    realtime fab_period;
    int ahead;
    string what;
    what = $sformatf("update_commands: update %0d, COMMAND 0x%0h", update, command);
    feed_update(last_beat);
    source_wait_empty(3000000, what);

    // The reader leaves half 78 three pairs after pix_ready rises as half 77 is released
    // The last beat comes 600 edges later, once the results of pair 236 have left the lag
    // array, so that the reader starts half 79 as it started half 0.
    half_end = beat_edge[(80 * update + 79) * BEATS_PER_HALF - 1];
    release_edge = -1;
    while (release_edge < 0) begin
      foreach (ready_rises[n]) begin
        if (release_edge < 0 && ready_rises[n] > half_end) release_edge = ready_rises[n];
      end
      if (release_edge < 0) @(negedge core_clk);
    end
    earliest = release_edge + 3 * PAIR_CYCLES + 600;
    wait_edge(earliest - 3000);

    // Pick the fabric edge, then the last beat's edge that ends the update there
    @(negedge fab_clk);
    plan_time = $realtime;
    fab_period = fab_edge_last - fab_edge_before;
    ahead = 0;
    issue = request_edge(ahead);
    while (issue < 0 || issue - end_latency < earliest) begin
      ahead++;
      issue = request_edge(ahead);
    end
    last_edge = issue - end_latency;
    note($sformatf("%s: last beat at core edge %0d, update end and the first bit at edge %0d", what, last_edge, issue));

    // Send the last beat in its cycle
    forever begin
      @(posedge core_clk);
      #0.1;
      if (core_edges >= last_edge - 1) break;
    end
    if (core_edges != last_edge - 1) fail($sformatf("%s: last beat placed late", what));
    source_queue.push_back(last_beat);
    repeat (3) @(negedge core_clk);
    if (beat_edge[beat_edge.size() - 1] != last_edge) begin
      fail($sformatf("%s: last beat taken at edge %0d, planned %0d", what, beat_edge[beat_edge.size() - 1], last_edge));
    end
    if (update == 1) begin
      ahb_write(ADDR_CTRL, 32'h0);
    end

    // Start the command on its fabric edge
    while ($realtime < plan_time + real'(ahead) * fab_period - fab_period / 2.0) @(negedge fab_clk);
    if (request_edge(0) != issue) fail($sformatf("%s: transfer placement moved to edge %0d", what, request_edge(0)));
    ahb_aligned = 1'b1;
    ahb_write_resp(ADDR_COMMAND, command, resp);

    // The update's set starts where the update ends, so its first word dates the end
    wait_edge(issue + set_latency + 2);
    update_end = first_dfl_rise(issue - 100) - set_latency;
    hit = update_end == issue;
    if (!hit) begin
      fail($sformatf("%s: update ended at core edge %0d, the first bit issued at %0d, so the case did not hold (UPDATE_END_AFTER_TAKE off by %0d)",
                     what, update_end, issue, update_end - issue));
    end else begin
      note($sformatf("%s: the first bit issued in the cycle the update ended (edge %0d), write ended %s", what, issue,
                     resp_name(resp)));
    end
    end_latency = update_end - last_edge;
  endtask

  // A second set would start within a few hundred edges, so this window is generous
  localparam int SECOND_SET_WINDOW = 20000;

  // Check a write refused at an update end: no bit acts, and only the update's own set is sent
  task automatic check_refused_at_end(input string what, input int resp, output logic [223:0] state);
    logic signed [31:0] terms [4];
    logic signed [31:0] applied [4];
    logic [223:0] later;
    logic [31:0] status;
    bit rerun_seen;
    if (resp != RESP_ERROR) fail($sformatf("%s: write ended %s, expected ERROR", what, resp_name(resp)));

    // Watch for a re-run while the update's set goes out
    rerun_seen = 1'b0;
    repeat (20) begin
      read_status(status);
      rerun_seen |= status[RERUN_ACTIVE];
    end
    if (rerun_seen) fail($sformatf("%s: a re-run started although the write was refused", what));
    wait_status(SET_ACTIVE, 1'b0, 4000, what);

    // Check the one set against the terms
    read_state(state);
    for (int i = 0; i < 4; i++) terms[i] = state[32 * i +: 32];
    read_matrix(ADDR_S11, applied);
    if (applied != terms) begin
      fail($sformatf("%s: S %0d %0d %0d %0d after the update's set, terms %0d %0d %0d %0d", what,
                     applied[0], applied[1], applied[2], applied[3], terms[0], terms[1], terms[2], terms[3]));
    end
    check_set(terms, 20000, {what, ": the update's set"}, -1);

    // Wait for a second set or a late action
    repeat (SECOND_SET_WINDOW) @(negedge core_clk);
    if (dfl_queue.size() != 0) begin
      fail($sformatf("%s: %0d correction words within %0d cycles after the update's set", what, dfl_queue.size(),
                     SECOND_SET_WINDOW));
      dfl_queue.delete();
    end
    read_status(status);
    if (status[SET_ACTIVE] || status[RERUN_ACTIVE] || status[OVERRUN]) begin
      fail($sformatf("%s: STATUS 0x%08h after the window, expected SET_ACTIVE, RERUN_ACTIVE and OVERRUN clear", what, status));
    end
    read_state(later);
    if (later !== state) begin
      fail($sformatf("%s: estimator %s after the window, %s after the set", what, state_text(later), state_text(state)));
    end
    note($sformatf("%s: one set of the update's terms, nothing within %0d cycles after it, estimator %s", what,
                   SECOND_SET_WINDOW, state_text(state)));
  endtask

  task automatic test_update_commands();
    logic signed [31:0] zero_matrix [4];
    logic signed [31:0] terms [4];
    logic signed [31:0] applied [4];
    logic [223:0] state;
    logic [31:0] status;
    logic [31:0] p_init;
    longint fit [4];
    longint set_latency;
    longint end_latency;
    int resp;
    bit hit;
    bit mbist_seen;
    power_on_reset();
    wait_core_visible("power-on");
    for (int w = 0; w < 182; w++) begin
      ahb_write(ADDR_BEAMS + 12'(4 * w), {16'($urandom_range(24576) - 12288), 16'($urandom_range(24576) - 12288)});
    end
    placed_set(set_latency);
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN);
    end_latency = TAKE_AFTER_HALF + 2 * PAIR_CYCLES + UPDATE_END_AFTER_TAKE;
    zero_matrix = '{0, 0, 0, 0};

    // EST_CLEAR and SEND_SET: refused, so the update's set sends the update's terms
    command_at_update_end(0, CMD_EST_CLEAR | CMD_SEND_SET, set_latency, end_latency, resp, hit);
    check_refused_at_end("update_commands: EST_CLEAR and SEND_SET at an update end", resp, state);

    // Check that the clear did not act
    // Update 0 starts from reset with base matrix zero, so its terms lie near the fit of the sent offsets.
    ahb_read(ADDR_P_INIT, p_init);
    if (state[223:128] === {p_init, 32'h0, p_init}) fail("update_commands: P holds the EST_CLEAR values after a refused write");
    offset_fit(fit);
    for (int i = 0; i < 4; i++) begin
      longint term;
      term = longint'($signed(state[32 * i +: 32]));
      if (term - fit[i] > 8192 || fit[i] - term > 8192) begin
        fail($sformatf("update_commands: term %0d is %0d after EST_CLEAR was refused, the fit of the sent offsets gives about %0d",
                       i, term, fit[i]));
      end
    end
    note($sformatf("update_commands: terms near the fit of the sent offsets (%0d %0d %0d %0d), P_INIT %0d", fit[0], fit[1],
                   fit[2], fit[3], $signed(p_init)));
    read_status(status);
    if (!status[UPDATE_DONE]) fail("update_commands: UPDATE_DONE not set after update 0");
    ahb_write(ADDR_STATUS, 32'h1 << UPDATE_DONE);

    // EST_CLEAR and MBIST_START: refused, so the update's set sends the update's terms
    command_at_update_end(1, CMD_EST_CLEAR | CMD_MBIST_START, set_latency, end_latency, resp, hit);
    mbist_seen = 1'b0;
    repeat (20) begin
      read_status(status);
      mbist_seen |= status[MBIST_ACTIVE] | status[MBIST_DONE];
    end
    if (resp != RESP_ERROR) fail($sformatf("update_commands: EST_CLEAR and MBIST_START at an update end ended %s, expected ERROR", resp_name(resp)));
    if (mbist_seen) fail("update_commands: MBIST ran after EST_CLEAR and MBIST_START met an update end");
    wait_status(SET_ACTIVE, 1'b0, 4000, "update_commands");
    read_matrix(ADDR_T11, terms);
    read_matrix(ADDR_S11, applied);
    if (terms == zero_matrix) fail("update_commands: EST_CLEAR acted although the write was refused");
    if (applied != terms) begin
      fail($sformatf("update_commands: S %0d %0d %0d %0d after the update's set, terms %0d %0d %0d %0d",
                     applied[0], applied[1], applied[2], applied[3], terms[0], terms[1], terms[2], terms[3]));
    end
    check_set(terms, 20000, "update_commands: the update's set after the refused write", -1);
    if (dfl_queue.size() != 0) fail($sformatf("update_commands: %0d words beyond the update's set", dfl_queue.size()));
    read_status(status);
    if (status[OVERRUN]) fail("update_commands: OVERRUN set after update 1");
    wait_idle("update_commands");

    // RERUN and SEND_SET: refused, so nothing re-runs and the update's set sends the update's terms
    ahb_write(ADDR_STATUS, 32'h1 << UPDATE_DONE);
    ahb_write(ADDR_CTRL, CTRL_CAPTURE_EN);
    command_at_update_end(2, CMD_RERUN | CMD_SEND_SET, set_latency, end_latency, resp, hit);
    check_refused_at_end("update_commands: RERUN and SEND_SET at an update end", resp, state);
    read_status(status);
    if (!status[UPDATE_DONE]) fail("update_commands: UPDATE_DONE not set after update 2");
    wait_idle("update_commands");
  endtask

  // ------------------------------------------------------------------
  // set_copy: correction sets asked for while a re-run writes a pair's terms

  // A register transfer of the bench takes about 12 fabric cycles, so a placed transfer starts
  // PLACE_GAP fabric cycles after the one before it. Offsets count core edges from the RERUN.
  localparam int PLACE_GAP          = 16;
  localparam int COPY_SEARCH_LOW    = 40;
  localparam int COPY_SEARCH_HIGH   = 4000;
  localparam int COPY_SEARCH_SPREAD = 16;
  localparam int COPY_MARGIN        = 4;
  localparam int TERM_WRITE_SPAN    = 45;

  // Matrices that a set can copy
  localparam int COPY_BEFORE = 0;
  localparam int COPY_AFTER  = 1;
  localparam int COPY_MIXED  = 2;

  logic [223:0] copy_state;
  logic signed [31:0] copy_before [4];
  logic signed [31:0] copy_after [4];
  int copy_first_new [4];

  function automatic string copy_name(input int outcome);
    case (outcome)
      COPY_BEFORE: return "the terms before the pair";
      COPY_AFTER:  return "the terms after the pair";
      default:     return "a matrix that the estimator never held";
    endcase
  endfunction

  function automatic int copy_outcome(input logic signed [31:0] matrix [4]);
    if (matrix == copy_before) return COPY_BEFORE;
    if (matrix == copy_after) return COPY_AFTER;
    return COPY_MIXED;
  endfunction

  function automatic logic [31:0] config_value(input logic [11:0] address);
    for (int i = 0; i < case_config_count; i++) begin
      if (case_config[i][43:32] == address) return case_config[i][31:0];
    end
    fail($sformatf("no config line for 0x%03h", address));
    return '0;
  endfunction

  // Write the terms and P of a state
  task automatic load_state(input logic [223:0] state);
    ahb_write(ADDR_T11, state[31:0]);
    ahb_write(ADDR_T12, state[63:32]);
    ahb_write(ADDR_T21, state[95:64]);
    ahb_write(ADDR_T22, state[127:96]);
    ahb_write(ADDR_P11, state[159:128]);
    ahb_write(ADDR_P12, state[191:160]);
    ahb_write(ADDR_P22, state[223:192]);
  endtask

  // Place a RERUN and further transfers at core-edge offsets from it
  // Called on a falling fabric edge. Returns the RERUN's core edge and each transfer's start in
  // fabric cycles from that edge, or -1 when no start within 60 fabric cycles fits.
  function automatic longint plan_transfers(input int count, input int offsets [3], output int ahead [4]);
    for (int first = 0; first < 60; first++) begin
      longint base;
      int next;
      bit fits;
      base = request_edge(first);
      if (base < 0) continue;
      ahead[0] = first;
      next = first + PLACE_GAP;
      fits = 1'b1;
      for (int n = 0; n < count && fits; n++) begin
        fits = 1'b0;
        for (int i = next; i < next + offsets[n]; i++) begin
          longint edge_count;
          edge_count = request_edge(i);
          if (edge_count == base + offsets[n]) begin
            ahead[n + 1] = i;
            next = i + PLACE_GAP;
            fits = 1'b1;
            break;
          end
          if (edge_count > base + offsets[n]) break;
        end
      end
      if (fits) return base;
    end
    return -1;
  endfunction

  // Restore the state before the pair, then run a RERUN and up to three transfers placed after it
  // A release offset of zero or more sets the edge on which the sink takes a held last word.
  task automatic placed_rerun(input int count, input int offsets [3], input logic [11:0] address [3],
                              input bit write [3], input logic [31:0] wdata [3], input int release_offset,
                              input string what, output logic [31:0] rdata [3], output longint rerun_edge);
    int ahead [4];
    int resp;
    realtime plan_time;
    realtime fab_period;
    load_state(copy_state);
    @(negedge fab_clk);
    plan_time = $realtime;
    fab_period = fab_edge_last - fab_edge_before;
    rerun_edge = plan_transfers(count, offsets, ahead);
    if (rerun_edge < 0) begin
      fail($sformatf("%s: no fabric edges reach offsets %0d %0d %0d", what, offsets[0], offsets[1], offsets[2]));
      return;
    end
    if (release_offset >= 0) sink_release_edge = rerun_edge + release_offset;
    for (int n = 0; n <= count; n++) begin
      longint planned;
      logic [31:0] data;
      planned = n == 0 ? rerun_edge : rerun_edge + offsets[n - 1];
      while ($realtime < plan_time + real'(ahead[n]) * fab_period - fab_period / 2.0) @(negedge fab_clk);
      if (request_edge(0) != planned) begin
        fail($sformatf("%s: transfer %0d placed for core edge %0d moved to %0d", what, n, planned, request_edge(0)));
      end
      ahb_aligned = 1'b1;
      if (n == 0) begin
        ahb_write_resp(ADDR_COMMAND, CMD_RERUN, resp);
      end else begin
        ahb_transfer(address[n - 1], write[n - 1], wdata[n - 1], 3'd2, HTRANS_NONSEQ, 1'b1, resp, data);
        rdata[n - 1] = data;
      end
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s: transfer %0d to 0x%03h ended %s", what, n, n == 0 ? ADDR_COMMAND : address[n - 1],
                       resp_name(resp)));
      end
    end
    wait_status(RERUN_ACTIVE, 1'b0, 20000, what);
  endtask

  // Run the pair once and take the terms after it
  task automatic rerun_once(input int est_line, input string what);
    logic [223:0] state;
    load_state(copy_state);
    rerun_and_wait(what);
    read_state(state);
    for (int i = 0; i < 4; i++) begin
      copy_before[i] = copy_state[32 * i +: 32];
      copy_after[i] = state[32 * i +: 32];
      if (copy_after[i] == copy_before[i]) begin
        fail($sformatf("%s: term %0d is %0d before and after the pair, so a mixed copy would not show", what, i,
                       copy_before[i]));
      end
    end
    if (est_line >= 0 && state !== case_est[est_line]) begin
      fail($sformatf("%s: estimator after the pair %s, expected %s", what, state_text(state), state_text(case_est[est_line])));
    end
    note($sformatf("%s: terms %0d %0d %0d %0d before the pair, %0d %0d %0d %0d after it", what, copy_before[0],
                   copy_before[1], copy_before[2], copy_before[3], copy_after[0], copy_after[1], copy_after[2],
                   copy_after[3]));
  endtask

  // Read one term at an offset from the RERUN, as its old or its new value
  task automatic probe_term(input int term, input int offset, input string what, output bit written);
    int offsets [3];
    logic [11:0] address [3];
    bit write [3];
    logic [31:0] wdata [3];
    logic [31:0] rdata [3];
    longint rerun_edge;
    offsets = '{offset, 0, 0};
    address = '{ADDR_T11 + 12'(4 * term), 12'h0, 12'h0};
    write = '{1'b0, 1'b0, 1'b0};
    wdata = '{32'h0, 32'h0, 32'h0};
    placed_rerun(1, offsets, address, write, wdata, -1, what, rdata, rerun_edge);
    written = $signed(rdata[0]) == copy_after[term];
    if (!written && $signed(rdata[0]) != copy_before[term]) begin
      fail($sformatf("%s: term %0d reads %0d at offset %0d, neither %0d nor %0d", what, term, $signed(rdata[0]), offset,
                     copy_before[term], copy_after[term]));
    end
  endtask

  // Find the first offset from the RERUN at which a term reads its new value
  task automatic locate_term_write(input int term, input int low, input int high, input string what);
    bit written;
    probe_term(term, low, what, written);
    if (written) fail($sformatf("%s: term %0d already new at offset %0d", what, term, low));
    probe_term(term, high, what, written);
    if (!written) fail($sformatf("%s: term %0d still old at offset %0d", what, term, high));

    // Halve the interval
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      probe_term(term, middle, what, written);
      if (written) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    copy_first_new[term] = high;
    note($sformatf("%s: t%0d reads its new value from offset %0d on", what, term == 0 ? 11 : term == 1 ? 12 : term == 2 ? 21 : 22,
                   high));
  endtask

  // Find the writes of t11 and t22 and check the span between them
  task automatic locate_term_writes(input string what);
    locate_term_write(0, COPY_SEARCH_LOW, COPY_SEARCH_HIGH, what);
    locate_term_write(3, copy_first_new[0], copy_first_new[0] + 4 * TERM_WRITE_SPAN, what);
    if (copy_first_new[3] - copy_first_new[0] != TERM_WRITE_SPAN) begin
      fail($sformatf("%s: t22 written %0d cycles after t11, expected %0d", what, copy_first_new[3] - copy_first_new[0],
                     TERM_WRITE_SPAN));
    end
  endtask

  // Ask for a set at an offset from the RERUN and judge the matrix that it copies
  task automatic copy_trial(input int offset, output int outcome, output longint latency);
    int offsets [3];
    logic [11:0] address [3];
    bit write [3];
    logic [31:0] wdata [3];
    logic [31:0] rdata [3];
    logic signed [31:0] applied [4];
    longint rerun_edge;
    string what;
    what = $sformatf("set_copy: SEND_SET %0d edges after RERUN", offset);
    if (dfl_queue.size() != 0) begin
      fail($sformatf("%s: %0d correction words before the set", what, dfl_queue.size()));
      dfl_queue.delete();
    end

    // Mark S, so that a set that never copies shows
    for (int i = 0; i < 4; i++) ahb_write(ADDR_S11 + 12'(4 * i), ~copy_before[i]);

    offsets = '{offset, 0, 0};
    address = '{ADDR_COMMAND, 12'h0, 12'h0};
    write = '{1'b1, 1'b0, 1'b0};
    wdata = '{CMD_SEND_SET, 32'h0, 32'h0};
    placed_rerun(1, offsets, address, write, wdata, -1, what, rdata, rerun_edge);
    wait_status(SET_ACTIVE, 1'b0, 6000, what);
    read_matrix(ADDR_S11, applied);
    outcome = copy_outcome(applied);
    latency = first_dfl_rise(rerun_edge + offset - 1) - (rerun_edge + offset);
    if (outcome == COPY_MIXED) begin
      fail($sformatf("%s: S %0d %0d %0d %0d, %s (before %0d %0d %0d %0d, after %0d %0d %0d %0d)", what, applied[0],
                     applied[1], applied[2], applied[3], copy_name(outcome), copy_before[0], copy_before[1],
                     copy_before[2], copy_before[3], copy_after[0], copy_after[1], copy_after[2], copy_after[3]));
    end else begin
      note($sformatf("%s: S holds %s, first word %0d edges after the request", what, copy_name(outcome), latency));
    end
    check_set(applied, 6000, what, outcome == COPY_BEFORE ? 0 : outcome == COPY_AFTER ? BEAMS : -1);
  endtask

  // Find the first offset from the RERUN at which a set asked for does not copy the old terms
  // Reads see a register some cycles after a command acts, so this is placed by sets alone.
  task automatic locate_copy_change(output int first_changed);
    int low;
    int high;
    int outcome;
    longint latency;
    low = copy_first_new[0] - 2 * COPY_SEARCH_SPREAD;
    high = copy_first_new[0] + COPY_SEARCH_SPREAD;
    copy_trial(low, outcome, latency);
    if (outcome != COPY_BEFORE) fail($sformatf("set_copy: a set asked for at offset %0d already took new terms", low));
    copy_trial(high, outcome, latency);
    if (outcome == COPY_BEFORE) fail($sformatf("set_copy: a set asked for at offset %0d still took the old terms", high));

    // Halve the interval
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      copy_trial(middle, outcome, latency);
      if (outcome == COPY_BEFORE) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    first_changed = high;
    note($sformatf("set_copy: sets asked for from offset %0d on do not take the old terms", high));
  endtask

  task automatic test_set_copy();
    int outcome [];
    longint latency [];
    int first_changed;
    int span;
    int low;
    int high;
    load_case("set_copy", 1'b1);
    power_on_reset();
    wait_core_visible("power-on");
    bring_up(32'h0, "set_copy");
    write_table_from_case();

    // Run the pair once, then find its writes of t11 and t22 and the first set that they reach
    copy_state = {config_value(ADDR_P22), config_value(ADDR_P12), config_value(ADDR_P11), config_value(ADDR_T22),
                  config_value(ADDR_T21), config_value(ADDR_T12), config_value(ADDR_T11)};
    rerun_once(0, "set_copy");
    locate_term_writes("set_copy");
    locate_copy_change(first_changed);

    // Ask for a set in each cycle from before the write of t11 to after that of t22
    span = copy_first_new[3] - copy_first_new[0];
    low = first_changed - COPY_MARGIN;
    high = first_changed + span + COPY_MARGIN;
    outcome = new[high - low + 1];
    latency = new[high - low + 1];
    for (int offset = low; offset <= high; offset++) begin
      copy_trial(offset, outcome[offset - low], latency[offset - low]);
    end

    // Sets asked for between the writes start together, where a set asked for after them starts
    for (int offset = low; offset <= high; offset++) begin
      longint expected;
      expected = offset >= first_changed && offset < first_changed + span ? first_changed + span - offset + latency[0]
                                                                          : latency[0];
      if (latency[offset - low] != expected) begin
        fail($sformatf("set_copy: the first word of the set asked for at offset %0d came %0d edges after it, expected %0d",
                       offset, latency[offset - low], expected));
      end
    end

    // Check the sweep's ends and the order of the copies
    if (outcome[0] != COPY_BEFORE) fail("set_copy: the first set of the sweep already took new terms");
    if (outcome[high - low] != COPY_AFTER) fail("set_copy: the last set of the sweep did not take the new terms");
    for (int n = 1; n <= high - low; n++) begin
      if (outcome[n] == COPY_BEFORE && outcome[n - 1] == COPY_AFTER) begin
        fail($sformatf("set_copy: the set asked for at offset %0d copied older terms than the one before it", low + n));
      end
    end

    // Count the outcomes
    begin
      int count [3];
      count = '{0, 0, 0};
      foreach (outcome[n]) count[outcome[n]]++;
      note($sformatf("set_copy: of %0d sets asked for at offsets %0d to %0d, %0d took the terms before the pair, %0d those after it and %0d a mix",
                     high - low + 1, low, high, count[COPY_BEFORE], count[COPY_AFTER], count[COPY_MIXED]));
    end
  endtask

  // Take a held set's last word while a re-run writes a pair's terms
  // The update's own set follows the held one, so it is asked for between the writes of t11 and
  // t22. The terms before the pair are those that the update left.
  task automatic follow_up_across_writes(input logic signed [31:0] held [4]);
    int offsets [3];
    logic [11:0] address [3];
    bit write [3];
    logic [31:0] wdata [3];
    logic [31:0] rdata [3];
    logic signed [31:0] applied [4];
    longint rerun_edge;
    int release_offset;
    int outcome;
    realtime start;

    // Run the pair of the set_copy table from the update's state, and find its writes
    read_state(copy_state);
    load_case("set_copy", 1'b1);
    write_table_from_case();
    rerun_once(-1, "update: re-run against the follow-up set");
    locate_term_writes("update: re-run against the follow-up set");

    // Let the held set go up to its last word
    sink_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    sink_stall_percent = 30;
    sink_mode = SINK_LAST;
    start = $realtime;
    while (dfl_queue.size() < BEAMS - 1 && core_cycles_since(start) < 6000) @(negedge core_clk);
    if (dfl_queue.size() != BEAMS - 1) fail($sformatf("update: %0d words of the held set before its last", dfl_queue.size()));

    // Release the last word halfway between the writes, with t11 read after its write and t22 before its own
    release_offset = (copy_first_new[0] + copy_first_new[3]) / 2;
    offsets = '{copy_first_new[0], copy_first_new[3] - 1, 0};
    address = '{ADDR_T11, ADDR_T22, 12'h0};
    write = '{1'b0, 1'b0, 1'b0};
    wdata = '{32'h0, 32'h0, 32'h0};
    placed_rerun(2, offsets, address, write, wdata, release_offset, "update: follow-up set", rdata, rerun_edge);
    if ($signed(rdata[0]) != copy_after[0] || $signed(rdata[1]) != copy_before[3]) begin
      fail($sformatf("update: t11 %0d and t22 %0d around the release, so the terms were not mixed and the case did not hold",
                     $signed(rdata[0]), $signed(rdata[1])));
    end
    if (last_word_edge != rerun_edge + release_offset) begin
      fail($sformatf("update: held word taken at core edge %0d, planned %0d", last_word_edge, rerun_edge + release_offset));
    end else begin
      note($sformatf("update: held word taken %0d edges after RERUN, while t11 was new and t22 old", release_offset));
    end
    check_set(held, 20000, "update: held set keeps its matrix", -1);

    // The update's set follows with the terms from before the pair or after it
    wait_status(SET_ACTIVE, 1'b0, 6000, "update: follow-up set");
    read_matrix(ADDR_S11, applied);
    outcome = copy_outcome(applied);
    if (outcome == COPY_MIXED) begin
      fail($sformatf("update: follow-up set S %0d %0d %0d %0d, %s (before %0d %0d %0d %0d, after %0d %0d %0d %0d)",
                     applied[0], applied[1], applied[2], applied[3], copy_name(outcome), copy_before[0], copy_before[1],
                     copy_before[2], copy_before[3], copy_after[0], copy_after[1], copy_after[2], copy_after[3]));
    end else begin
      note($sformatf("update: follow-up set holds %s", copy_name(outcome)));
    end
    check_set(applied, 20000, "update: the update's set follows", -1);
    sink_mode = SINK_READY;
  endtask

  // ------------------------------------------------------------------
  // Run selection and watchdog

  bit run_ready = 1'b0;
  bit commands_done = 1'b0;

  initial begin
    real limit_ns;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    void'($urandom(seed));
    foreach (beam_shadow[i]) beam_shadow[i] = '0;
    limit_ns = test_name == "update" ? 20.0e6 : test_name == "update_commands" ? 60.0e6 : test_name == "closed" ? 7.0e6 : 3.0e6;
    note($sformatf("run %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns", test_name, seed, core_period, FAB_PERIOD));
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none
    run_ready = 1'b1;
  end

  // Start the selected run
  // Each run is a process of its own, so that Verilator compiles it as a function of its own.
  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "virus") begin
      test_virus();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "mbist") begin
      test_mbist();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "ahb") begin
      test_ahb();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "stalls") begin
      test_stalls();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "tags") begin
      test_tags();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "replay") begin
      test_replay();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "closed") begin
      test_closed();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "corr") begin
      test_corr();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "commands") begin
      test_commands();
      commands_done = 1'b1;
    end
  end

  // The commands run goes on with the set_copy sweep, because sign-off takes at most twelve runs
  initial begin
    wait (run_ready);
    if (test_name inside {"commands", "set_copy"}) begin
      if (test_name == "commands") wait (commands_done);
      test_set_copy();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bases") begin
      test_bases();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "update_commands") begin
      test_update_commands();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "update") begin
      test_update();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (!(test_name inside {"workload", "virus", "mbist", "resets", "ahb", "stalls", "tags", "replay", "closed", "corr", "commands", "set_copy", "bases", "update", "update_commands"})) begin
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
  end

  task automatic end_run();
    note($sformatf("run %s finished", test_name));
    finish_run();
  endtask

endmodule
