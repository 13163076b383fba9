// Lag-unit count testbench
`timescale 1ns/1ps

module lag_units_tb #(
  parameter int LAG_UNITS = 27
);

  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_COMMAND   = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_BEAMS     = 12'h400;
  localparam logic [11:0] ADDR_ENTRIES   = 12'h800;
  localparam int SET_ACTIVE  = 11;
  localparam int BUSY        = 8;
  localparam int PAIRS       = 81;
  localparam int BEATS_PER_STRIP = 216;
  localparam int BEAM        = 20;
  localparam int EDGE        = 2;
  localparam real CORE_PERIOD = 7.299;
  localparam real FAB_PERIOD  = 13.333;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [63:0] pix_data = '0;
  logic [15:0] pix_tag = '0;
  logic        dfl_valid;
  logic [39:0] dfl_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [7:0]  scan_out;

  bpt #(
    .LAG_UNITS (LAG_UNITS)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_tag       (pix_tag),
    .dfl_valid     (dfl_valid),
    .dfl_ready     (1'b1),
    .dfl_data      (dfl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // AHB master, one transfer at a time
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > 3000) begin
        fail($sformatf("transfer to 0x%03h never completed", address));
        break;
      end
      @(negedge fab_clk);
    end
    if (ahb_hresp) begin
      fail($sformatf("transfer to 0x%03h ended ERROR", address));
    end
    rdata = ahb_hrdata;
  endtask

  // Read the identifier until the fabric side sees the core out of reset
  task automatic wait_core_visible();
    for (int attempt = 0; attempt < 40; attempt++) begin
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h000;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b0;
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      while (!ahb_hreadyout) @(negedge fab_clk);
      if (!ahb_hresp && ahb_hrdata == 32'h42505431) return;
    end
    fail("registers still refused after the resets");
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, '0, data);
  endtask

  // Pixels, computed as the case generator computes them
  function automatic int unsigned mix(input int a, input int b, input int c);
    int unsigned value;
    value = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D + 32'h27D4EB2F;
    value ^= value >> 15;
    value = value * 32'h2C1B3C6D;
    value ^= value >> 12;
    value = value * 32'h297A2D39;
    value ^= value >> 15;
    return value;
  endfunction

  function automatic int field(input int pair, input int x, input int y);
    return int'(((mix(pair, x, y) & 255) + (mix(pair, x + 1, y) & 255) + (mix(pair, x, y + 1) & 255)
                 + (mix(pair, x + 1, y + 1) & 255)) >> 2);
  endfunction

  function automatic logic [7:0] pixel(input int pair, input bit search, input int dx, input int dy,
                                       input int x, input int y);
    int value;
    if (!search) begin
      return 8'(field(pair, x, y));
    end
    value = field(pair, x - dx, y - dy) + int'(mix(pair + 1000, x, y) & 7) - 3;
    if (value < 0) value = 0;
    if (value > 255) value = 255;
    return 8'(value);
  endfunction

  // Expected entries and the offset of each pair
  logic [63:0] expected [0:PAIRS-1];
  logic [7:0]  offset_code [0:PAIRS-1];

  function automatic int pair_dx(input int pair);
    return int'(offset_code[pair][7:4]) - 4;
  endfunction

  function automatic int pair_dy(input int pair);
    return int'(offset_code[pair][3:0]) - 4;
  endfunction

  // Pixel source, one beat a cycle while pix_ready is high
  logic [79:0] beats [$];
  bit pix_ready_seen = 1'b0;

  always @(negedge core_clk) begin
    if (pix_valid && pix_ready_seen) begin
      void'(beats.pop_front());
    end
    pix_ready_seen = pix_ready;
    pix_valid = beats.size() > 0;
    if (pix_valid) begin
      {pix_tag, pix_data} = beats[0];
    end
  end

  task automatic queue_pair(input int pair);
    for (int strip = 0; strip < 2; strip++) begin
      for (int beat = 0; beat < BEATS_PER_STRIP; beat++) begin
        logic [63:0] data;
        int row;
        row = beat / 9;
        for (int i = 0; i < 8; i++) begin
          data[8 * i +: 8] = pixel(pair, strip == 1, pair_dx(pair), pair_dy(pair), 8 * (beat % 9) + i, row);
        end
        beats.push_back({pair == 0, 7'(BEAM), 3'(EDGE), 5'(row), data});
      end
    end
  endtask

  task automatic read_entry(input int index, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    ahb_read(ADDR_ENTRIES + 12'(8 * index + 4), high);
    ahb_read(ADDR_ENTRIES + 12'(8 * index), low);
    entry = {high, low};
  endtask

  function automatic string entry_text(input logic [63:0] entry);
    return $sformatf("0x%016h (x %0d/256, y %0d/256, score %0d, flags %b)", entry, $signed(entry[15:0]),
                     $signed(entry[31:16]), entry[47:32], entry[61:58]);
  endfunction

  initial begin
    logic [31:0] status;
    logic [63:0] entry;
    int mismatches;
    realtime start;
    $display("lag_units: LAG_UNITS %0d, %0d pairs, one for each offset", LAG_UNITS, PAIRS);
    $readmemh("tests/cases/lag_entries.hex", expected);
    $readmemh("tests/cases/lag_offsets.hex", offset_code);

    // Resets, held for more than eight fabric cycles
    // The clocks run first, so that the reset synchronizers hold ones when the resets fall.
    #(6.0 * FAB_PERIOD);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(10.0 * FAB_PERIOD);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_visible();

    // Beam table, threshold and the restoring set, then capture
    for (int w = 0; w < 182; w++) begin
      ahb_write(ADDR_BEAMS + 12'(4 * w), 32'h0);
    end
    for (int n = 0; n < PAIRS; n++) begin
      ahb_write(ADDR_ENTRIES + 12'(8 * n), 32'hFFFFFFFF);
      ahb_write(ADDR_ENTRIES + 12'(8 * n + 4), 32'hFFFFFFFF);
    end
    ahb_write(ADDR_THRESHOLD, 32'h0);
    ahb_write(ADDR_COMMAND, 32'h2);
    do begin
      ahb_read(ADDR_STATUS, status);
    end while (status[SET_ACTIVE]);
    ahb_write(ADDR_CTRL, 32'h1);
    for (int pair = 0; pair < PAIRS; pair++) begin
      queue_pair(pair);
    end
    $display("lag_units: %0d beats queued", beats.size());

    // Compare each pair's entry with the model's
    mismatches = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      start = $realtime;
      do begin
        read_entry(pair, entry);
        if ($realtime - start > 2.0e5) begin
          fail($sformatf("entry %0d not written", pair));
          break;
        end
      end while (entry === 64'hFFFF_FFFF_FFFF_FFFF);
      read_entry(pair, entry);
      if (entry !== expected[pair]) begin
        mismatches++;
        fail($sformatf("LAG_UNITS %0d, pair %0d at (%0d, %0d): entry %s, the model gives %s", LAG_UNITS, pair,
                       pair_dx(pair), pair_dy(pair), entry_text(entry), entry_text(expected[pair])));
      end else if (pair % 9 == 0) begin
        $display("lag_units: pair %0d at (%0d, %0d) as the model gives, %s", pair, pair_dx(pair), pair_dy(pair),
                 entry_text(entry));
      end
    end
    do begin
      ahb_read(ADDR_STATUS, status);
    end while (status[BUSY]);
    $display("lag_units: LAG_UNITS %0d, %0d of %0d entries differ from the model", LAG_UNITS, mismatches, PAIRS);
    if (errors == 0) begin
      $display("LAG_UNITS %0d PASS", LAG_UNITS);
    end else begin
      $display("LAG_UNITS %0d FAIL (%0d checks failed)", LAG_UNITS, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(8.0e6);
    fail("watchdog: run still going after 8 ms");
    $display("LAG_UNITS %0d FAIL (%0d checks failed)", LAG_UNITS, errors);
    $finish;
  end

endmodule
