// Timed clock-switch check of trg, for Verilator
`timescale 1ns/1ps

module clock_switch_tb;

  // Periods (Liardel-TRG interface, Ports)
  localparam real BP_PERIOD = 7.5;
  localparam real LOC_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  // No clk_core pulse under 3.4 ns (Liardel-TRG requirements, Targets)
  localparam real MIN_PHASE = 3.4;

  // Intake reopens at most 32 clk_core cycles after the new enable rises (Liardel-TRG interface, Clocks)
  localparam int DRAIN_END_CYCLES = 32;

  // From a stopped source the drain runs on the new clock, and intake reopens at most 48 cycles
  // after the new enable rises (Liardel-TRG interface, Clocks)
  localparam int STOPPED_DRAIN_END_CYCLES = 48;
  int drain_end_cycles = DRAIN_END_CYCLES;

  // No loss while each pixel's ToT events are at least 9 cycles apart (Liardel-TRG interface, Histograms)
  localparam int EVENT_SPACING = 9;

  // Registers (Liardel-TRG interface, APB)
  localparam logic [13:0] ADDR_CLK_SELECT = 14'h0004;
  localparam logic [13:0] ADDR_CLK_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_BANK_STATUS = 14'h0400;
  localparam logic [13:0] ADDR_BANK_LOST = 14'h0404;
  localparam logic [13:0] ADDR_BANK_SKIPPED = 14'h0408;
  localparam logic [13:0] ADDR_BANK_CLEAR = 14'h040C;
  localparam logic [13:0] ADDR_HISTOGRAM = 14'h2000;
  localparam int STATUS_ACTIVE = 0;
  localparam int STATUS_SWITCH = 1;
  localparam int STATUS_BP_RUNS = 2;
  localparam int STATUS_LOC_RUNS = 3;
  localparam int STATUS_REFUSED = 4;
  localparam int STATUS_CLEARED = 6;

  // A low phase longer than either source's marks the hand-over gap.
  localparam real GAP_PHASE = 6.0;

  localparam int SWITCHES = 20;
  localparam int SPACING_EXTRA = 4;
  localparam int RING = 16;
  localparam int LOOKAHEAD = 10;
  localparam int NEVER = 32'h7FFFFFFF;

  // Pulses captured outside a drain window are 1 to 24 bins long and land in words 0 to 12 of a
  // pixel. Those that may fall inside one are 32 to 55 bins long and land in words 16 to 27, so
  // the short words must count every event offered to them.
  localparam int SHORT_MIN = 1;
  localparam int SHORT_MAX = 24;
  localparam int LONG_MIN = 32;
  localparam int LONG_MAX = 55;
  localparam int LONG_FIRST_WORD = LONG_MIN / 2;

  localparam real DRIVE_DELAY = 1.0;
  localparam int APB_WAIT_LIMIT = 600;
  localparam int POLL_LIMIT = 2000;
  localparam int GAP_WAIT_LIMIT = 1000;

  // Run settings
  int seed = 1;
  int switch_count = SWITCHES;
  int stop_cases = 1;
  real bp_ppm = 150.0;
  real loc_ppm = -120.0;
  real pclk_ppm = 60.0;

  // Pins
  logic clk_bp = 1'b0;
  logic clk_loc = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [511:0] fe_thermo = '0;
  logic ser_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire fe_clk;
  wire fe_dac_valid;
  wire [5:0] fe_dac_pixel;
  wire [7:0] fe_dac_code;
  wire ser_clk;
  wire ser_valid;
  wire [55:0] ser_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  trg dut (.*);

  // Failures
  int error_count = 0;

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 30)
      $display("SWITCH FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // Clock sources
  //
  // Edge times are accumulated in real time, so the ppm offsets hold on average although each
  // delay is rounded to 1 ps. A stopped source finishes its phase and rests at its stop level.
  bit bp_running = 1'b1;
  bit loc_running = 1'b1;
  logic bp_stop_level = 1'b0;
  logic loc_stop_level = 1'b0;
  bit clocks_started = 1'b0;
  real bp_start;
  real loc_start;
  real pclk_start;

  always begin : bp_source
    real next_edge;
    real half;
    wait (clocks_started);
    half = BP_PERIOD / 2.0 * (1.0 + bp_ppm * 1.0e-6);
    next_edge = bp_start;
    forever begin
      next_edge = next_edge + half;
      #(next_edge - $realtime);
      if (bp_running || clk_bp !== bp_stop_level)
        clk_bp = ~clk_bp;
    end
  end

  always begin : loc_source
    real next_edge;
    real half;
    wait (clocks_started);
    half = LOC_PERIOD / 2.0 * (1.0 + loc_ppm * 1.0e-6);
    next_edge = loc_start;
    forever begin
      next_edge = next_edge + half;
      #(next_edge - $realtime);
      if (loc_running || clk_loc !== loc_stop_level)
        clk_loc = ~clk_loc;
    end
  end

  always begin : pclk_source
    real next_edge;
    real half;
    wait (clocks_started);
    half = PCLK_PERIOD / 2.0 * (1.0 + pclk_ppm * 1.0e-6);
    next_edge = pclk_start;
    forever begin
      next_edge = next_edge + half;
      #(next_edge - $realtime);
      pclk = ~pclk;
    end
  end

  always begin : scan_source
    wait (clocks_started);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Hit generator
  //
  // Each pixel gets one pulse per event, ending 9 to 12 cycles after its previous one at a random
  // bin. Words are written LOOKAHEAD cycles ahead into a ring and popped once per fe_clk edge.
  // While a switch is pending, every pulse that ends before the window's end edge is a long one.
  bit traffic = 1'b0;
  bit counting = 1'b0;
  bit window_pending = 1'b0;
  int long_until_edge = NEVER;
  logic [7:0] ring [0:63][0:RING-1];
  longint next_end_bin [0:63];

  task automatic place_pulses(input int cycle);
    longint horizon;
    longint start_bin;
    int length;
    int gap;
    horizon = 8 * longint'(cycle + LOOKAHEAD);
    for (int p = 0; p < 64; p++) begin
      while (next_end_bin[p] < horizon) begin
        if (window_pending && next_end_bin[p] / 8 < long_until_edge)
          length = LONG_MIN + $urandom_range(LONG_MAX - LONG_MIN);
        else
          length = SHORT_MIN + $urandom_range(SHORT_MAX - SHORT_MIN);
        start_bin = next_end_bin[p] - length;
        for (longint bin = start_bin; bin < next_end_bin[p]; bin++)
          ring[p][int'((bin / 8) % RING)][int'(bin % 8)] = 1'b1;
        gap = EVENT_SPACING + $urandom_range(SPACING_EXTRA - 1);
        next_end_bin[p] = 8 * (next_end_bin[p] / 8 + gap) + $urandom_range(7);
      end
    end
  endtask

  task automatic start_traffic(input int cycle);
    for (int p = 0; p < 64; p++) begin
      for (int c = 0; c < RING; c++)
        ring[p][c] = 8'h00;
      next_end_bin[p] = 8 * longint'(cycle + LOOKAHEAD + 2 + $urandom_range(EVENT_SPACING)) + $urandom_range(7);
    end
    traffic = 1'b1;
    counting = 1'b1;
  endtask

  // Event bookkeeping, per pixel and per histogram word
  logic       carry [0:63];
  logic [5:0] running_tot [0:63];
  int         last_event_edge [0:63];
  int         offered [0:7][0:255];
  int         outside [0:7][0:255];
  longint     offered_bank [0:7];
  longint     inside_bank [0:7];

  // ToT of one word as the specification's encoder gives it (Liardel-TRG interface, Hit flags and ToT)
  task automatic capture_word(input int pixel, input logic [7:0] word, input int edge_index, input bit in_window);
    logic previous;
    bit event_seen;
    int tot;
    int bank;
    int address;
    previous = carry[pixel];
    event_seen = 1'b0;
    tot = 0;
    for (int k = 0; k < 8; k++) begin
      if (word[k]) begin
        if (running_tot[pixel] != 6'd63)
          running_tot[pixel] = running_tot[pixel] + 6'd1;
      end else begin
        if (previous && !event_seen) begin
          event_seen = 1'b1;
          tot = running_tot[pixel];
        end
        running_tot[pixel] = 6'd0;
      end
      previous = word[k];
    end
    carry[pixel] = word[7];
    if (event_seen) begin
      if (edge_index - last_event_edge[pixel] < EVENT_SPACING)
        fail($sformatf("bench put pixel %0d events %0d cycles apart", pixel, edge_index - last_event_edge[pixel]));
      last_event_edge[pixel] = edge_index;
      bank = pixel / 8;
      address = (pixel % 8) * 32 + tot / 2;
      offered[bank][address]++;
      offered_bank[bank]++;
      if (in_window && tot < LONG_MIN)
        fail($sformatf("bench put a short pulse of pixel %0d inside a drain window", pixel));
      if (in_window)
        inside_bank[bank]++;
      else
        outside[bank][address]++;
    end
  endtask

  // clk_core phases at fe_clk, edge count and drain windows
  bit measuring = 1'b0;
  int edge_count = 0;
  real last_change = 0.0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real max_low = 0.0;
  bit window_open = 1'b0;
  bit awaiting_gap = 1'b0;
  int window_end_edge = 0;
  int short_phases = 0;

  always @(fe_clk) begin : phase_monitor
    real phase;
    phase = $realtime - last_change;
    if (fe_clk === 1'b1) begin
      edge_count = edge_count + 1;
      if (measuring) begin
        if (phase < MIN_PHASE) begin
          short_phases++;
          fail($sformatf("clk_core low for %0.3f ns", phase));
        end
        if (phase < min_low)
          min_low = phase;
        if (phase > max_low)
          max_low = phase;
      end

      // The first rising edge after the gap is the first clk_core cycle after the new enable rose.
      if (awaiting_gap && phase > GAP_PHASE) begin
        awaiting_gap = 1'b0;
        window_end_edge = edge_count + drain_end_cycles - 1;
        long_until_edge = window_end_edge;
      end
      if (window_open && !awaiting_gap && edge_count >= window_end_edge)
        window_open = 1'b0;

      if (counting) begin
        for (int p = 0; p < 64; p++)
          capture_word(p, fe_thermo[8 * p +: 8], edge_count, window_open);
      end
    end else begin
      if (measuring) begin
        if (phase < MIN_PHASE) begin
          short_phases++;
          fail($sformatf("clk_core high for %0.3f ns", phase));
        end
        if (phase < min_high)
          min_high = phase;
      end
    end
    last_change = $realtime;
  end

  // Front end: the word driven after edge N-1 is captured on edge N
  always @(posedge fe_clk) begin : front_end
    int cycle;
    logic [511:0] words;
    #(DRIVE_DELAY);
    cycle = edge_count + 1;
    if (traffic)
      place_pulses(cycle);
    for (int p = 0; p < 64; p++) begin
      words[8 * p +: 8] = ring[p][cycle % RING];
      ring[p][cycle % RING] = 8'h00;
    end
    fe_thermo = words;
  end

  // APB master. A write to CLK_SELECT opens a drain window on the edge that starts its access phase.
  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    if (write && address == ADDR_CLK_SELECT) begin
      window_open = 1'b1;
      awaiting_gap = 1'b1;
    end
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits = waits + 1;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to %h never ended", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_ok(input logic [13:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with PSLVERR", address));
  endtask

  task automatic write_ok(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge fe_clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Poll CLK_STATUS until the bits under mask match
  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, output logic [31:0] status);
    int polls;
    polls = 0;
    read_ok(ADDR_CLK_STATUS, status);
    while ((status & mask) !== (expected & mask) && polls < POLL_LIMIT) begin
      read_ok(ADDR_CLK_STATUS, status);
      polls++;
    end
    if ((status & mask) !== (expected & mask))
      fail($sformatf("CLK_STATUS %h, waiting for %h under mask %h", status, expected, mask));
  endtask

  // Long pulses from here on, until the coming window's end is known
  task automatic announce_switch();
    window_pending = 1'b1;
    long_until_edge = NEVER;
    core_cycles(LOOKAHEAD + 2);
  endtask

  // One switch as software does it: write CLK_SELECT, then poll CLK_STATUS until it is done
  int switches [0:1];
  int window_cycles_max = 0;

  task automatic switch_to(input bit source, input bit expect_clear);
    logic [31:0] status;
    int start_edge;
    int waited;
    string target_name;
    if (!window_pending)
      announce_switch();
    start_edge = edge_count;
    write_ok(ADDR_CLK_SELECT, {31'd0, source});
    wait_status({31'd0, source}, (32'd1 << STATUS_SWITCH) | (32'd1 << STATUS_ACTIVE), status);
    if (status[STATUS_REFUSED])
      fail($sformatf("switch to source %0d refused, CLK_STATUS %h", source, status));
    if (status[STATUS_CLEARED] !== expect_clear)
      fail($sformatf("stopped-source clear bit %b after the switch to source %0d", status[STATUS_CLEARED], source));
    if (expect_clear)
      write_ok(ADDR_CLK_STATUS, 32'd1 << STATUS_CLEARED);

    // The window closes on its end edge, unless the switch left no gap
    waited = 0;
    while (window_open && waited < GAP_WAIT_LIMIT) begin
      @(posedge pclk);
      waited++;
    end
    if (window_open) begin
      fail($sformatf("no hand-over gap seen after the switch to source %0d", source));
      window_open = 1'b0;
      awaiting_gap = 1'b0;
    end
    window_pending = 1'b0;
    long_until_edge = NEVER;
    target_name = source ? "clk_loc" : "clk_bp";
    if (expect_clear)
      target_name = {target_name, " from a stopped source"};
    $display("SWITCH window to %s: write after edge %0d, first new edge %0d, closed at edge %0d",
             target_name, start_edge, window_end_edge - drain_end_cycles + 1, window_end_edge);
    if (window_end_edge - start_edge > window_cycles_max)
      window_cycles_max = window_end_edge - start_edge;
    switches[source]++;
  endtask

  task automatic clear_banks();
    logic [31:0] status;
    int polls;
    for (int b = 0; b < 8; b++)
      write_ok(ADDR_BANK_CLEAR + 14'(16 * b), 32'h1);
    for (int b = 0; b < 8; b++) begin
      polls = 0;
      read_ok(ADDR_BANK_STATUS + 14'(16 * b), status);
      while (status[1:0] !== 2'b01 && polls < POLL_LIMIT) begin
        read_ok(ADDR_BANK_STATUS + 14'(16 * b), status);
        polls++;
      end
      if (status[1:0] !== 2'b01)
        fail($sformatf("bank %0d status %h after its clear", b, status));
      write_ok(ADDR_BANK_LOST + 14'(16 * b), 32'h0);
      write_ok(ADDR_BANK_SKIPPED + 14'(16 * b), 32'h0);
    end
  endtask

  // Stop a running source, wait until the block sees it stopped, then switch away from it
  task automatic stop_and_switch(input bit source, input logic level);
    logic [31:0] status;
    int runs_bit;
    runs_bit = source ? STATUS_LOC_RUNS : STATUS_BP_RUNS;
    announce_switch();
    if (source) begin
      loc_stop_level = level;
      loc_running = 1'b0;
    end else begin
      bp_stop_level = level;
      bp_running = 1'b0;
    end
    wait_status(32'd0, 32'd1 << runs_bit, status);
    drain_end_cycles = STOPPED_DRAIN_END_CYCLES;
    switch_to(!source, 1'b1);
    drain_end_cycles = DRAIN_END_CYCLES;
    pclk_cycles(100);
    if (source)
      loc_running = 1'b1;
    else
      bp_running = 1'b1;
    wait_status(32'd1 << runs_bit, 32'd1 << runs_bit, status);
  endtask

  // Final accounting over APB
  task automatic verify_banks();
    logic [31:0] lost;
    logic [31:0] skipped;
    logic [31:0] data;
    longint written;
    longint total_offered;
    longint total_inside;
    longint total_skipped;
    total_offered = 0;
    total_inside = 0;
    total_skipped = 0;
    for (int b = 0; b < 8; b++) begin
      read_ok(ADDR_BANK_LOST + 14'(16 * b), lost);
      read_ok(ADDR_BANK_SKIPPED + 14'(16 * b), skipped);
      if ($isunknown(skipped))
        fail($sformatf("bank %0d skipped count reads %h", b, skipped));
      if (lost !== 32'd0)
        fail($sformatf("bank %0d lost %0d events", b, lost));
      if (skipped > inside_bank[b])
        fail($sformatf("bank %0d skipped %0d events, but only %0d came inside drain windows", b, skipped, inside_bank[b]));
      written = 0;
      for (int a = 0; a < 256; a++) begin
        read_ok(ADDR_HISTOGRAM + 14'(1024 * b + 4 * a), data);

        // An unknown word would add as zero and pass the comparisons below
        if ($isunknown(data))
          fail($sformatf("bank %0d word %0d reads %h", b, a, data));
        written += data;
        if (a % 32 < LONG_FIRST_WORD && data != offered[b][a])
          fail($sformatf("bank %0d word %0d holds %0d, but %0d events were offered outside drain windows",
                         b, a, data, offered[b][a]));
        if (a % 32 >= LONG_FIRST_WORD && (data < outside[b][a] || data > offered[b][a]))
          fail($sformatf("bank %0d word %0d holds %0d, offered %0d, %0d of them outside drain windows",
                         b, a, data, offered[b][a], outside[b][a]));
      end
      if (written + skipped != offered_bank[b])
        fail($sformatf("bank %0d wrote %0d and skipped %0d of %0d events offered", b, written, skipped, offered_bank[b]));
      $display("SWITCH bank %0d offered %0d inside windows %0d written %0d skipped %0d lost %0d",
               b, offered_bank[b], inside_bank[b], written, skipped, lost);
      total_offered += offered_bank[b];
      total_inside += inside_bank[b];
      total_skipped += skipped;
    end
    $display("SWITCH events offered %0d, %0d inside drain windows, %0d skipped", total_offered, total_inside, total_skipped);
  endtask

  initial begin : main
    logic [31:0] status;

    if ($value$plusargs("seed=%d", seed))
      $display("SWITCH seed %0d", seed);
    void'($urandom(seed));
    void'($value$plusargs("switches=%d", switch_count));
    void'($value$plusargs("stops=%d", stop_cases));
    void'($value$plusargs("bp_ppm=%f", bp_ppm));
    void'($value$plusargs("loc_ppm=%f", loc_ppm));
    void'($value$plusargs("pclk_ppm=%f", pclk_ppm));
    $display("SWITCH clk_bp %0.1f ppm, clk_loc %0.1f ppm, pclk %0.1f ppm", bp_ppm, loc_ppm, pclk_ppm);

    for (int p = 0; p < 64; p++) begin
      carry[p] = 1'b0;
      running_tot[p] = 6'd0;
      last_event_edge[p] = -1000;
      for (int c = 0; c < RING; c++)
        ring[p][c] = 8'h00;
    end
    for (int b = 0; b < 8; b++) begin
      offered_bank[b] = 0;
      inside_bank[b] = 0;
      for (int a = 0; a < 256; a++) begin
        offered[b][a] = 0;
        outside[b][a] = 0;
      end
    end
    switches[0] = 0;
    switches[1] = 0;

    // Start-up with unrelated phases
    bp_start = 0.001 * $urandom_range(7499);
    loc_start = 0.001 * $urandom_range(9999);
    pclk_start = 0.001 * $urandom_range(19999);
    clocks_started = 1'b1;
    pclk_cycles(10);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    core_cycles(8);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    core_cycles(200);
    wait_status(32'h0000000C, 32'h0000007F, status);
    clear_banks();

    // Sustained hits, 20 switches each way
    start_traffic(edge_count);
    measuring = 1'b1;
    for (int i = 0; i < switch_count; i++) begin
      pclk_cycles(40 + $urandom_range(120));
      switch_to(1'b1, 1'b0);
      pclk_cycles(40 + $urandom_range(120));
      switch_to(1'b0, 1'b0);
    end
    $display("SWITCH %0d switches to clk_loc and %0d to clk_bp under load", switches[1], switches[0]);

    // Old source stops and returns, stopped low and stopped high
    pclk_cycles(100);
    if (stop_cases) begin
      stop_and_switch(1'b0, 1'b0);
      pclk_cycles(100);
      switch_to(1'b0, 1'b0);
      pclk_cycles(100);
      switch_to(1'b1, 1'b0);
      pclk_cycles(100);
      stop_and_switch(1'b1, 1'b1);
      pclk_cycles(100);
      switch_to(1'b1, 1'b0);
      pclk_cycles(100);
      switch_to(1'b0, 1'b0);
      pclk_cycles(100);
    end
    $display("SWITCH stopped-source cases done, %0d switches to clk_loc and %0d to clk_bp in all", switches[1], switches[0]);

    // Quiet, then count
    traffic = 1'b0;
    core_cycles(LOOKAHEAD + 40);
    counting = 1'b0;
    measuring = 1'b0;
    verify_banks();

    $display("SWITCH shortest high %0.3f ns, shortest low %0.3f ns, longest low %0.3f ns, %0d phases under %0.1f ns",
             min_high, min_low, max_low, short_phases, MIN_PHASE);
    $display("SWITCH longest drain window %0d clk_core cycles from the CLK_SELECT write", window_cycles_max);
    $display("SWITCH %0d clk_core edges, end at %0.1f ns", edge_count, $realtime);
    if (error_count == 0)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #5000000.0;
    fail("watchdog");
    $display("SWITCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
