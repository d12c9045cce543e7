// Self-checking top-level testbench of trg
`timescale 1ns/1ps

module trg_tb;
  import trg_tb_pkg::*;

  localparam int RING = 64;
  localparam int LOOKAHEAD = 12;
  localparam int RESET_SETTLE = 40;
  localparam real DRIVE_DELAY = 1.0;

  // Minimum presetn low time. Over only two pclk edges the clock multiplexer can pass one stray
  // source cycle to clk_core after the release.
  localparam int APB_RESET_CYCLES = 3;

  // run settings
  string test_name;
  int unsigned seed;
  real bp_period = 7.5;
  real loc_period = 10.0;
  real pclk_period = 20.0;
  real scan_period = 40.0;
  int positions;

  // clocks and pins
  logic clk_bp = 1'b0;
  logic clk_loc = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  bit bp_running = 1'b0;
  bit loc_running = 1'b0;
  bit scan_running = 1'b0;
  bit pclk_running = 1'b1;
  bit clocks_started = 1'b0;

  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [511:0] fe_thermo;
  logic ser_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;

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

  trg dut (
    .fe_thermo    (fe_thermo),
    .fe_clk       (fe_clk),
    .fe_dac_valid (fe_dac_valid),
    .fe_dac_pixel (fe_dac_pixel),
    .fe_dac_code  (fe_dac_code),
    .ser_clk      (ser_clk),
    .ser_valid    (ser_valid),
    .ser_data     (ser_data),
    .ser_ready    (ser_ready),
    .clk_bp       (clk_bp),
    .clk_loc      (clk_loc),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Loop bounds held in variables so that the simulator does not unroll
  // and inline every pixel loop of the bench
  int pixel_total;
  int bank_total;
  int word_total;
  int patch_total;
  int ring_size;

  // Failure reporting

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  // Clock sources. A stopped source finishes its high phase and stays low. A burst gives a
  // stopped source that many more rising edges.
  int bp_burst = 0;
  int loc_burst = 0;

  always begin
    wait (clocks_started);
    #(bp_period / 2.0);
    if (bp_running || clk_bp || bp_burst > 0) begin
      if (!bp_running && !clk_bp)
        bp_burst--;
      clk_bp = ~clk_bp;
    end
  end

  always begin
    wait (clocks_started);
    #(loc_period / 2.0);
    if (loc_running || clk_loc || loc_burst > 0) begin
      if (!loc_running && !clk_loc)
        loc_burst--;
      clk_loc = ~clk_loc;
    end
  end

  always begin
    wait (clocks_started);
    #(pclk_period / 2.0);
    if (pclk_running || pclk)
      pclk = ~pclk;
  end

  // APB bus clock, scan_clk in test mode
  wire bus_clock = test_mode === 1'b1 ? scan_clk : pclk;

  always begin
    wait (clocks_started);
    #(scan_period / 2.0);
    if (scan_running || scan_clk)
      scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------
  // Stimulus ring and generators
  // ---------------------------------------------------------------------

  typedef enum int {GEN_IDLE, GEN_WORKLOAD, GEN_RANDOM, GEN_SERVO, GEN_FILE, GEN_FLOOD} generator_mode_t;

  generator_mode_t generator;
  int edge_index = 0;
  logic [7:0] ring [64][RING];

  // First rising edge after a pause of clk_core, which is the first edge of
  // the new source after a switch
  bit resume_seen = 1'b0;
  int resume_edge = 0;

  // workload generator: pixel column j ends a pulse when cycle % period == j
  int workload_period;
  int workload_tot [3];
  bit workload_extra_hits;

  // random generator
  int cluster_percent;
  int noise_per_mille;
  int pulse_length_max;

  // servo generator, hits per 256 cycles for each pixel (-1 stuck high)
  int servo_rate [64];

  // file playback
  logic [511:0] file_words [512];
  int file_length;
  int file_start;

  // ready pattern
  int ready_low_percent;
  int ready_burst_max;
  int ready_hold;
  bit ready_at [RING];

  function automatic void pulse(int pixel, longint start_bin, int length);
    longint last_driven;
    last_driven = 8 * longint'(edge_index + 1) + 7;
    for (longint bin = start_bin; bin < start_bin + length; bin++) begin
      if (bin <= last_driven || bin >= 8 * longint'(edge_index + RING))
        fail($sformatf("bench pulse outside the ring (pixel %0d bin %0d)", pixel, bin));
      else
        ring[pixel][int'((bin / 8) % RING)][int'(bin % 8)] = 1'b1;
    end
  endfunction

  function automatic logic [7:0] servo_word(int rate, int cycle);
    int phase;
    int hits;
    if (rate < 0)
      return 8'hFF;
    phase = cycle % 256;
    hits = ((phase + 1) * rate) / 256 - (phase * rate) / 256;
    case (hits)
      0: return 8'h00;
      1: return 8'h01;
      2: return 8'h05;
      3: return 8'h15;
      default: return 8'h55;
    endcase
  endfunction

  function automatic void generate_cycle(int cycle);
    case (generator)
      GEN_WORKLOAD: begin
        for (int p = 0; p < pixel_total; p++) begin
          if (cycle % workload_period == p % 8) begin
            int end_bin_value;
            int tot;
            end_bin_value = 1 + $urandom_range(6);
            tot = workload_tot[$urandom_range(2)];
            pulse(p, 8 * longint'(cycle) + end_bin_value - tot, tot);
            if (workload_extra_hits && end_bin_value <= 5 && $urandom_range(1) == 1)
              pulse(p, 8 * longint'(cycle) + end_bin_value + 1, 1);
          end
        end
      end
      GEN_RANDOM: begin
        if ($urandom_range(99) < cluster_percent) begin
          int center_row;
          int center_column;
          longint center_bin;
          center_row = $urandom_range(7);
          center_column = $urandom_range(7);
          center_bin = 8 * longint'(cycle) + $urandom_range(7);
          for (int r = center_row - 1; r <= center_row + 1; r++)
            for (int c = center_column - 1; c <= center_column + 1; c++)
              if (r >= 0 && r < 8 && c >= 0 && c < 8 && $urandom_range(9) < 7)
                pulse(8 * r + c, center_bin - $urandom_range(2), 1 + $urandom_range(pulse_length_max - 1));
        end
        for (int p = 0; p < pixel_total; p++)
          if ($urandom_range(999) < noise_per_mille)
            pulse(p, 8 * longint'(cycle) + $urandom_range(7), 1 + $urandom_range(pulse_length_max - 1));
      end
      GEN_SERVO: begin
        for (int p = 0; p < pixel_total; p++)
          ring[p][cycle % RING] = ring[p][cycle % RING] | servo_word(servo_rate[p], cycle);
      end
      GEN_FILE: begin
        if (cycle >= file_start && cycle < file_start + file_length)
          for (int p = 0; p < pixel_total; p++)
            ring[p][cycle % RING] = ring[p][cycle % RING] | file_words[cycle - file_start][8 * p +: 8];
      end
      GEN_FLOOD: begin
        for (int p = 0; p < pixel_total; p++)
          ring[p][cycle % RING] = ring[p][cycle % RING] | 8'h01;
      end
      default: ;
    endcase
  endfunction

  function automatic void flush_ring();
    for (int p = 0; p < pixel_total; p++)
      for (int i = 0; i < ring_size; i++)
        ring[p][i] = 8'h00;
  endfunction

  // ---------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------

  // configuration as the bench last wrote it
  bit model_enable;
  int model_window;
  int model_threshold;
  int model_holdoff;
  int model_delay [64];

  // encoder and delay line
  logic model_carry [64];
  logic [5:0] model_count [64];
  logic [23:0] model_raw [64];
  logic [7:0] model_aligned_previous [64];

  // former
  longint model_last_formed;
  bit candidate_valid [RING];
  logic [55:0] candidate_data [RING];
  int candidate_cycle [RING];
  bit model_out_valid;
  logic [55:0] model_out_data;
  int model_out_cycle;
  bit model_skid_valid;
  logic [55:0] model_skid_data;
  int model_skid_cycle;
  longint model_taken;
  longint model_dropped;
  longint candidates_formed;

  // coarse time, cycle number of the word captured at edge N is N - coarse_offset
  bit have_offset;
  int coarse_offset;

  // core reset tracking
  bit core_pin_low;
  int reset_fall_edge;
  int reset_rise_edge;
  bit judge = 1'b0;

  // histogram bookkeeping
  int offered [8][256];
  longint offered_bank [8];
  bit bank_exact [8];
  int last_event [64];
  int previous_event [64];
  int lossless_spacing;
  localparam int LOG_SIZE = 8192;
  int event_log_cycle [LOG_SIZE];
  int event_log_bank [LOG_SIZE];
  int event_log_word [LOG_SIZE];
  int event_log_count;
  int first_event_cycle;
  int last_event_cycle;

  // observed outputs
  bit dut_valid_previous;
  longint observed_taken;
  longint delivered;
  int worst_latency;

  function automatic bit in_reset_window(int cycle);
    return core_pin_low || cycle < reset_rise_edge + RESET_SETTLE;
  endfunction

  function automatic void model_clear_pipeline();
    for (int p = 0; p < pixel_total; p++) begin
      model_carry[p] = 1'b0;
      model_count[p] = 6'd0;
      model_raw[p] = 24'd0;
      model_aligned_previous[p] = 8'd0;
    end
    for (int i = 0; i < ring_size; i++)
      candidate_valid[i] = 1'b0;
    model_last_formed = -1000000;
    model_out_valid = 1'b0;
    model_skid_valid = 1'b0;
  endfunction

  function automatic void model_reset_registers();
    model_enable = 1'b0;
    model_window = 4;
    model_threshold = 8;
    model_holdoff = 0;
    for (int p = 0; p < pixel_total; p++)
      model_delay[p] = 0;
    model_taken = 0;
    model_dropped = 0;
    have_offset = 1'b0;
  endfunction

  // One input word per pixel, captured at edge `cycle`
  function automatic void model_input(int cycle, logic [511:0] words);
    logic [15:0] window_bits [64];
    int first_position;
    logic [35:0] first_map;

    if (in_reset_window(cycle)) begin
      model_clear_pipeline();
      return;
    end

    // encoder, ToT and delay
    for (int p = 0; p < pixel_total; p++) begin
      logic [7:0] word;
      logic [7:0] raw;
      logic [7:0] aligned;
      logic event_valid;
      logic [5:0] event_tot;
      word = words[8 * p +: 8];
      raw = hit_flags(word, model_carry[p]);
      tot_step(word, model_carry[p], model_count[p], event_valid, event_tot);
      model_carry[p] = word[7];
      model_raw[p] = {raw, model_raw[p][23:8]};
      aligned = 8'(model_raw[p] >> (16 - model_delay[p]));
      window_bits[p] = {aligned, model_aligned_previous[p]};
      model_aligned_previous[p] = aligned;
      if (event_valid)
        record_event(cycle, p, int'(event_tot));
    end

    // windows and patches, lowest firing position first
    first_position = -1;
    first_map = '0;
    for (int i = 0; i < positions && first_position < 0; i++) begin
      int end_index;
      logic [15:0] mask;
      int pixel_count [64];
      logic [35:0] map;
      end_index = 8 + end_bin(i, positions);
      mask = 16'(((1 << model_window) - 1) << (end_index - model_window + 1));
      for (int p = 0; p < pixel_total; p++)
        pixel_count[p] = $countones(window_bits[p] & mask);
      map = '0;
      for (int j = 0; j < patch_total; j++) begin
        int sum;
        sum = 0;
        for (int r = j / 6; r < j / 6 + 3; r++)
          for (int c = j % 6; c < j % 6 + 3; c++)
            sum += pixel_count[8 * r + c];
        if (sum >= model_threshold)
          map[j] = 1'b1;
      end
      if (map != '0) begin
        first_position = i;
        first_map = map;
      end
    end

    // candidate with hold-off
    candidate_valid[cycle % RING] = 1'b0;
    if (model_enable && first_position >= 0 && longint'(cycle) - model_last_formed > model_holdoff) begin
      model_last_formed = cycle;
      candidate_valid[cycle % RING] = 1'b1;
      candidate_data[cycle % RING] = {first_map, 17'd0, 3'(end_bin(first_position, positions))};
      candidate_cycle[cycle % RING] = cycle;
      candidates_formed++;
    end
  endfunction

  function automatic void record_event(int cycle, int pixel, int tot);
    int bank;
    int word;
    bank = pixel / 8;
    word = hist_word(pixel, tot);
    offered[bank][word]++;
    offered_bank[bank]++;
    if (!(cycle - last_event[pixel] >= lossless_spacing || cycle - previous_event[pixel] >= 2 * lossless_spacing + 2))
      bank_exact[bank] = 1'b0;
    previous_event[pixel] = last_event[pixel];
    last_event[pixel] = cycle;
    if (first_event_cycle < 0)
      first_event_cycle = cycle;
    last_event_cycle = cycle;
    event_log_cycle[event_log_count % LOG_SIZE] = cycle;
    event_log_bank[event_log_count % LOG_SIZE] = bank;
    event_log_word[event_log_count % LOG_SIZE] = word;
    event_log_count++;
  endfunction

  // Events of one word that the model saw with first <= cycle <= last
  function automatic int events_between(int bank, int word, int first, int last);
    int total;
    int start;
    total = 0;
    start = event_log_count > LOG_SIZE ? event_log_count - LOG_SIZE : 0;
    for (int i = start; i < event_log_count; i++)
      if (event_log_bank[i % LOG_SIZE] == bank && event_log_word[i % LOG_SIZE] == word
          && event_log_cycle[i % LOG_SIZE] >= first && event_log_cycle[i % LOG_SIZE] <= last)
        total++;
    return total;
  endfunction

  function automatic int bank_events_between(int bank, int first, int last);
    int total;
    int start;
    total = 0;
    start = event_log_count > LOG_SIZE ? event_log_count - LOG_SIZE : 0;
    for (int i = start; i < event_log_count; i++)
      if (event_log_bank[i % LOG_SIZE] == bank
          && event_log_cycle[i % LOG_SIZE] >= first && event_log_cycle[i % LOG_SIZE] <= last)
        total++;
    return total;
  endfunction

  // Output register and skid entry on edge `cycle`
  function automatic void model_edge(int cycle);
    bit ready;
    bit free;
    bit new_valid;
    logic [55:0] new_data;
    int new_cycle;
    ready = ready_at[cycle % RING];
    free = !model_out_valid || ready;
    if (model_out_valid && ready)
      model_taken++;
    new_valid = candidate_valid[(cycle - 5) % RING] && candidate_cycle[(cycle - 5) % RING] == cycle - 5;
    new_data = candidate_data[(cycle - 5) % RING];
    new_cycle = cycle - 5;
    if (!model_skid_valid) begin
      if (free) begin
        model_out_valid = new_valid;
        model_out_data = new_data;
        model_out_cycle = new_cycle;
      end else if (new_valid) begin
        model_skid_valid = 1'b1;
        model_skid_data = new_data;
        model_skid_cycle = new_cycle;
      end
    end else begin
      if (free) begin
        model_out_valid = 1'b1;
        model_out_data = model_skid_data;
        model_out_cycle = model_skid_cycle;
      end else begin
        model_dropped++;
      end
      model_skid_valid = new_valid;
      model_skid_data = new_data;
      model_skid_cycle = new_cycle;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Front-end side: drive after each fe_clk edge, sample at the falling edge
  // ---------------------------------------------------------------------

  always @(posedge fe_clk) begin
    edge_index = edge_index + 1;
    #(DRIVE_DELAY);
    drive_cycle();
  end

  function automatic void drive_cycle();
    int cycle;
    logic [511:0] words;
    bit ready;
    cycle = edge_index + 1;
    if (resume_seen) begin
      resume_seen = 1'b0;
      resume_edge = edge_index;
    end
    generate_cycle(cycle + LOOKAHEAD);
    for (int p = 0; p < pixel_total; p++) begin
      words[8 * p +: 8] = ring[p][cycle % RING];
      ring[p][cycle % RING] = 8'h00;
    end
    fe_thermo = words;

    // ready pattern
    if (ready_hold > 0) begin
      ready = 1'b0;
      ready_hold--;
    end else if ($urandom_range(99) < ready_low_percent) begin
      ready = 1'b0;
      ready_hold = $urandom_range(ready_burst_max) ;
      if (ready_hold > 0)
        ready_hold--;
    end else begin
      ready = 1'b1;
    end
    ser_ready = ready;
    ready_at[cycle % RING] = ready;

    model_input(cycle, words);
  endfunction

  // DAC updates the bench expects, in order
  int dac_expect_pixel [$];
  int dac_expect_code [$];
  bit dac_expect_next [$];
  int dac_expect_walk [$];
  int dac_last_edge;
  longint dac_observed;

  function automatic void dac_expect(int pixel, int code, bit next_cycle, int walk);
    dac_expect_pixel.push_back(pixel);
    dac_expect_code.push_back(code);
    dac_expect_next.push_back(next_cycle);
    dac_expect_walk.push_back(walk);
  endfunction

  // One DAC_CODE word written with the servo idle: its four codes leave in pixel order
  task automatic write_dac_word(int word, logic [31:0] codes);
    for (int j = 0; j < 4; j++)
      dac_expect(4 * word + j, codes[8 * j +: 8], j > 0, 0);
    write_ok(14'(ADDR_DAC_CODE + 4 * word), codes);
    dac_wait_drained(40);
  endtask

  function automatic void dac_flush();
    dac_expect_pixel.delete();
    dac_expect_code.delete();
    dac_expect_next.delete();
    dac_expect_walk.delete();
  endfunction

  real fe_clk_last_edge;
  bit pulse_check = 1'b0;

  always @(fe_clk) begin
    if (pulse_check && judge && $realtime - fe_clk_last_edge < 3.4)
      fail($sformatf("clk_core phase of %0.3f ns at fe_clk", $realtime - fe_clk_last_edge));
    if (judge && $realtime - fe_clk_last_edge > 100.0)
      $display("clk_core stopped from %0.1f to %0.1f ns", fe_clk_last_edge, $realtime);
    if (fe_clk === 1'b1 && $realtime - fe_clk_last_edge > 12.0)
      resume_seen = 1'b1;
    fe_clk_last_edge = $realtime;
  end

  always @(negedge fe_clk) begin
    int cycle;
    bit loaded;
    cycle = edge_index;

    model_edge(cycle);

    if (judge && cycle <= reset_fall_edge + 4) begin
      // reset not yet through its synchronizer
      model_out_valid = 1'b0;
      model_skid_valid = 1'b0;
    end else if (judge) begin
      if (in_reset_window(cycle) && cycle < reset_rise_edge + 32 && fe_dac_valid)
        fail("fe_dac_valid high while the core is in reset");

      // trigger output against the model
      loaded = ser_valid && (!dut_valid_previous || ready_at[cycle % RING]);
      if (ser_valid !== model_out_valid) begin
        fail($sformatf("ser_valid %b, model %b at edge %0d (core_rst_n rose at edge %0d)", ser_valid, model_out_valid,
                       cycle, reset_rise_edge));
      end else if (ser_valid) begin
        if (loaded && !have_offset) begin
          have_offset = 1'b1;
          coarse_offset = model_out_cycle - int'(ser_data[19:3]);
          if (coarse_offset < reset_rise_edge + 28 || coarse_offset > reset_rise_edge + 44)
            fail($sformatf("coarse time zero at edge %0d, core_rst_n rose at edge %0d", coarse_offset, reset_rise_edge));
        end
        if (ser_data !== (model_out_data | {36'd0, 17'((model_out_cycle - coarse_offset) & 17'h1FFFF), 3'd0}))
          fail($sformatf("ser_data %h, model %h (cycle %0d)", ser_data,
                         model_out_data | {36'd0, 17'((model_out_cycle - coarse_offset) & 17'h1FFFF), 3'd0}, model_out_cycle));
      end
      if (loaded && have_offset) begin
        int word_cycle;
        word_cycle = cycle - ((cycle - coarse_offset - int'(ser_data[19:3])) & 32'h1FFFF);
        delivered++;
        if (cycle - word_cycle + 1 > worst_latency)
          worst_latency = cycle - word_cycle + 1;
      end
      if (dut_valid_previous && ready_at[cycle % RING])
        observed_taken++;

      // DAC port
      if (fe_dac_valid) begin
        dac_observed++;
        if (dac_expect_pixel.size() == 0) begin
          fail($sformatf("unexpected DAC update pixel %0d code %h", fe_dac_pixel, fe_dac_code));
        end else begin
          if (fe_dac_pixel != 6'(dac_expect_pixel[0]) || fe_dac_code != 8'(dac_expect_code[0]))
            fail($sformatf("DAC update pixel %0d code %h, expected pixel %0d code %h",
                           fe_dac_pixel, fe_dac_code, dac_expect_pixel[0], dac_expect_code[0]));
          if (dac_expect_next[0] && cycle != dac_last_edge + 1)
            fail($sformatf("DAC update of pixel %0d %0d cycles after the one before", dac_expect_pixel[0], cycle - dac_last_edge));
          void'(dac_expect_pixel.pop_front());
          void'(dac_expect_code.pop_front());
          void'(dac_expect_next.pop_front());
          void'(dac_expect_walk.pop_front());
        end
        dac_last_edge = cycle;
      end
    end
    dut_valid_previous = ser_valid;
  end

  // ---------------------------------------------------------------------
  // APB master, driven after the bus clock rises and sampled while it is low
  // ---------------------------------------------------------------------

  int apb_waits;
  int apb_setup_edge;
  int apb_end_edge;
  bit apb_aborted;

  // One process drives the bus; the tasks below only post a request, which
  // keeps every call site small.
  bit request_pending = 1'b0;
  bit request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit response_error;

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
  endtask

  // The bench is the APB master and shares presetn, so a transfer is
  // dropped when presetn falls.
  always begin
    int waits;
    wait (request_pending);
    apb_aborted = 1'b0;
    @(posedge bus_clock);
    #(DRIVE_DELAY);
    apb_setup_edge = edge_index;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_write ? request_data : 32'h0;
    @(posedge bus_clock);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge bus_clock);
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %h never ended", request_address));
        break;
      end
    end
    if (waits == 0 && !apb_aborted)
      fail($sformatf("APB access to %h ended without a wait state", request_address));
    response_data = apb_aborted ? 32'h0 : apb_prdata;
    response_error = apb_aborted ? 1'b1 : apb_pslverr;
    apb_waits = waits;
    apb_end_edge = edge_index;
    if (apb_aborted) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait (presetn === 1'b1);
    end else begin
      @(posedge bus_clock);
      #(DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    request_pending = 1'b0;
  end

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic read_ok(input logic [13:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with PSLVERR", address));
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with PSLVERR", address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic write_ok(input logic [13:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic expect_write_error(input logic [13:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (!error)
      fail($sformatf("write of %h to %h should end with PSLVERR", data, address));
  endtask

  task automatic expect_read_error(input logic [13:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("read of %h should end with PSLVERR, gave %h", address, data));
  endtask

  // ---------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge fe_clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Stop new hits and let the ring run empty
  task automatic go_quiet();
    generator = GEN_IDLE;
    cycles(LOOKAHEAD + 8);
  endtask

  task automatic pulse_core_reset(int length);
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    core_pin_low = 1'b1;
    reset_fall_edge = edge_index;
    generator = GEN_IDLE;
    dac_flush();
    repeat (length) @(posedge fe_clk);
    #(DRIVE_DELAY);
    release_core_reset();
  endtask

  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    core_pin_low = 1'b0;
    reset_rise_edge = edge_index;
    flush_ring();
    model_reset_registers();
    observed_taken = 0;
    for (int b = 0; b < bank_total; b++)
      bank_exact[b] = 1'b0;
    dac_flush();
    for (int p = 0; p < pixel_total; p++)
      dac_expect(p, 8'h80, p > 0, 0);
  endfunction

  task automatic wait_core_ready();
    cycles(RESET_SETTLE + 8);
    dac_wait_drained(200);
  endtask

  task automatic dac_wait_drained(int limit);
    int waited;
    waited = 0;
    while (dac_expect_pixel.size() > 0 && waited < limit) begin
      @(posedge fe_clk);
      waited++;
    end
    if (dac_expect_pixel.size() > 0)
      fail($sformatf("%0d DAC updates missing, next pixel %0d code %h", dac_expect_pixel.size(),
                     dac_expect_pixel[0], dac_expect_code[0]));
    dac_flush();
  endtask

  // Power-up: both resets from time zero, core reset held until clk_core runs
  task automatic startup(bit with_bp);
    bp_running = with_bp;
    loc_running = 1'b1;
    clocks_started = 1'b1;
    pclk_cycles(10);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    repeat (8) @(posedge fe_clk);
    #(DRIVE_DELAY);
    judge = 1'b1;
    pulse_check = 1'b1;
    release_core_reset();
    wait_core_ready();
    expect_read(ADDR_ID, ID_VALUE);
  endtask

  task automatic configure_trigger(int enable, int window, int threshold, int holdoff);
    write_ok(ADDR_TRIG_WINDOW, window);
    write_ok(ADDR_TRIG_THRESHOLD, threshold);
    write_ok(ADDR_TRIG_HOLDOFF, holdoff);
    write_ok(ADDR_TRIG_CTRL, enable);
    cycles(6);
    model_window = window;
    model_threshold = threshold;
    model_holdoff = holdoff;
    model_enable = enable[0];
  endtask

  task automatic configure_delays(int delays [64]);
    for (int k = 0; k < bank_total; k++) begin
      logic [31:0] value;
      for (int j = 0; j < bank_total; j++)
        value[4 * j +: 4] = 4'(delays[8 * k + j]);
      write_ok(14'(ADDR_DELAY + 4 * k), value);
    end
    cycles(6);
    for (int p = 0; p < pixel_total; p++)
      model_delay[p] = delays[p];
  endtask

  // Clear every bank and zero its counters, with no traffic
  task automatic clear_banks();
    logic [31:0] status;
    for (int b = 0; b < bank_total; b++)
      write_ok(bank_clear_address(b), 32'h1);
    cycles(270);
    for (int b = 0; b < bank_total; b++) begin
      expect_read(bank_status_address(b), 32'h1, 32'h3);
      write_ok(bank_lost_address(b), 32'h0);
      write_ok(bank_skipped_address(b), 32'h0);
      for (int a = 0; a < word_total; a++)
        offered[b][a] = 0;
      offered_bank[b] = 0;
      bank_exact[b] = 1'b1;
    end
    first_event_cycle = -1;
  endtask

  // Compare a bank with the offered events. Exact banks match word by word,
  // the others must account for every event as written, lost or skipped.
  task automatic verify_bank(int bank, output longint written);
    logic [31:0] lost;
    logic [31:0] skipped;
    logic [31:0] data;
    longint sum;
    read_ok(bank_lost_address(bank), lost);
    read_ok(bank_skipped_address(bank), skipped);
    sum = 0;
    for (int a = 0; a < word_total; a++) begin
      if (offered[bank][a] > 0 || a % 37 == bank) begin
        read_ok(hist_address(bank, a), data);
        sum += data;
        if (bank_exact[bank] && data != offered[bank][a])
          fail($sformatf("bank %0d word %0d holds %0d, expected %0d", bank, a, data, offered[bank][a]));
        if (!bank_exact[bank] && data > offered[bank][a])
          fail($sformatf("bank %0d word %0d holds %0d, more than the %0d events offered", bank, a, data, offered[bank][a]));
      end
    end
    if (bank_exact[bank] && (lost != 0 || skipped != 0))
      fail($sformatf("bank %0d lost %0d and skipped %0d events under a lossless load", bank, lost, skipped));
    if (sum != offered_bank[bank] - lost - skipped)
      fail($sformatf("bank %0d holds %0d increments, offered %0d lost %0d skipped %0d",
                     bank, sum, offered_bank[bank], lost, skipped));
    written = sum;
  endtask

  task automatic verify_trigger_counters();
    ready_low_percent = 0;
    go_quiet();
    cycles(4);
    expect_read(ADDR_TRIG_COUNT, 32'(model_taken));
    expect_read(ADDR_TRIG_DROPPED, 32'(model_dropped));
    if (observed_taken != model_taken)
      fail($sformatf("serializer took %0d words, model %0d", observed_taken, model_taken));
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // Sustained load: every bank gets exactly one event per cycle, which is its
  // capacity, so any bubble in the increment pipeline shows up as a loss.
  task automatic run_workload();
    int window;
    int first_cycle;
    longint written_total;
    startup(1'b1);
    configure_trigger(1, 6, 3, 3);
    clear_banks();
    lossless_spacing = 8;
    workload_period = 8;
    workload_tot = '{4, 21, 50};
    workload_extra_hits = 1'b1;
    ready_low_percent = 8;
    ready_burst_max = 3;
    window = 2400;
    first_cycle = edge_index + LOOKAHEAD + 2;
    generator = GEN_WORKLOAD;
    cycles(window);
    go_quiet();
    ready_low_percent = 0;
    cycles(40);
    written_total = 0;
    for (int b = 0; b < bank_total; b++) begin
      longint written;
      if (!bank_exact[b])
        fail($sformatf("workload offered bank %0d more than the lossless load", b));
      verify_bank(b, written);
      written_total += written;
    end
    verify_trigger_counters();
    if (delivered < 100)
      fail($sformatf("only %0d triggers delivered", delivered));
    $display("workload: %0d events offered from cycle %0d, %0d triggers formed, %0d delivered, %0d dropped",
             offered_bank[0] + offered_bank[1] + offered_bank[2] + offered_bank[3]
             + offered_bank[4] + offered_bank[5] + offered_bank[6] + offered_bank[7],
             first_cycle, candidates_formed, delivered, model_dropped);
    $display("FIGURE hist_updates_per_cycle %0.3f", real'(written_total) / real'(last_event_cycle - first_event_cycle + 1));
    $display("FIGURE trigger_latency_cycles %0d", worst_latency);
  endtask

  // Triggers over window lengths, thresholds, hold-offs and delays
  task automatic directed_coincidence(int first_pixel, int cycle, int hit_bins [3]);
    pulse(first_pixel, 8 * longint'(cycle) + hit_bins[0], 1);
    pulse(first_pixel + 1, 8 * longint'(cycle) + hit_bins[1], 1);
    pulse(first_pixel + 8, 8 * longint'(cycle) + hit_bins[2], 1);
  endtask

  task automatic run_trigger();
    int delays [64];
    int settings [7][3] = '{'{2, 2, 0}, '{3, 4, 1}, '{4, 6, 0}, '{5, 3, 7}, '{6, 7, 2}, '{7, 5, 0}, '{8, 8, 4}};
    logic [31:0] file_config [16];
    int latency_cycle;
    startup(1'b1);

    // single coincidence in bin 7 at delay zero
    configure_trigger(1, 3, 3, 0);
    latency_cycle = edge_index + 10;
    directed_coincidence(18, latency_cycle, '{5, 6, 7});
    cycles(20);
    if (delivered != 1 || worst_latency != 6)
      fail($sformatf("bin-7 coincidence gave %0d triggers, latency %0d", delivered, worst_latency));

    // coincidence split across a cycle boundary
    directed_coincidence(27, edge_index + 10, '{7, 8, 9});
    cycles(20);

    // window lengths and thresholds under random clusters
    cluster_percent = 30;
    noise_per_mille = 15;
    pulse_length_max = 3;
    ready_low_percent = 0;
    for (int s = 0; s < 7; s++) begin
      go_quiet();
      configure_trigger(1, settings[s][0], settings[s][1], settings[s][2]);
      generator = GEN_RANDOM;
      cycles(160);
    end

    // delays
    go_quiet();
    for (int p = 0; p < pixel_total; p++)
      delays[p] = $urandom_range(15);
    configure_delays(delays);
    configure_trigger(1, 5, 4, 1);
    generator = GEN_RANDOM;
    cycles(300);
    go_quiet();

    // threshold at its limits: four hits in each of nine pixels, then one short
    configure_trigger(1, 8, 36, 0);
    for (int p = 0; p < pixel_total; p++)
      delays[p] = 0;
    configure_delays(delays);
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++)
        for (int k = 0; k < 4; k++) begin
          pulse(8 * (2 + r) + 3 + c, 8 * longint'(edge_index + 10) + 2 * k, 1);
          if (r + c > 0 || k > 0)
            pulse(8 * (2 + r) + 3 + c, 8 * longint'(edge_index + 14) + 2 * k, 1);
        end
    cycles(30);
    configure_trigger(1, 2, 1, 0);
    generator = GEN_RANDOM;
    cycles(200);
    go_quiet();

    // stimulus and expected words from the reference model
    $readmemh("tests/cases/trigger_directed.cfg", file_config);
    $readmemh("tests/cases/trigger_directed.hex", file_words);
    file_length = int'(file_config[4]);
    for (int p = 0; p < pixel_total; p++)
      delays[p] = int'(file_config[8 + p / 8][4 * (p % 8) +: 4]);
    configure_delays(delays);
    configure_trigger(int'(file_config[0]), int'(file_config[1]), int'(file_config[2]), int'(file_config[3]));
    file_start = edge_index + LOOKAHEAD + 4;
    check_file_start = file_start;
    check_file = int'(file_config[5]) == positions;
    generator = GEN_FILE;
    cycles(file_length + 4);
    go_quiet();
    check_file = 1'b0;
    if (int'(file_config[5]) == positions && file_expected_index != file_expected_count)
      fail($sformatf("the model formed %0d of the %0d candidates that the reference model expects",
                     file_expected_index, file_expected_count));
    verify_trigger_counters();
    $display("trigger: %0d candidates formed, %0d delivered", candidates_formed, delivered);
  endtask

  // The bench's own model against the reference model's expected candidates
  bit check_file = 1'b0;
  int check_file_start;
  logic [79:0] file_expected [256];
  int file_expected_count;
  int file_expected_index;

  always @(negedge fe_clk) begin
    int cycle;
    cycle = edge_index - 5;
    if (check_file && cycle >= check_file_start && candidate_cycle[cycle % RING] == cycle && candidate_valid[cycle % RING]) begin
      logic [79:0] expected;
      expected = file_expected[file_expected_index];
      if (file_expected_index >= file_expected_count)
        fail($sformatf("model candidate at file cycle %0d not in the expected list", cycle - check_file_start));
      else if (int'(expected[79:56]) != cycle - check_file_start
               || expected[55:20] != candidate_data[cycle % RING][55:20]
               || expected[2:0] != candidate_data[cycle % RING][2:0])
        fail($sformatf("model candidate %h at file cycle %0d, reference %h", candidate_data[cycle % RING],
                       cycle - check_file_start, expected));
      file_expected_index++;
    end
  end

  // Back-pressure: skid entry, drops and the 7-edge bound
  task automatic run_backpressure();
    startup(1'b1);
    configure_trigger(1, 4, 3, 0);
    cluster_percent = 45;
    noise_per_mille = 10;
    pulse_length_max = 2;
    generator = GEN_RANDOM;

    // long stalls
    ready_low_percent = 10;
    ready_burst_max = 25;
    cycles(500);

    // short, frequent stalls
    ready_low_percent = 50;
    ready_burst_max = 2;
    cycles(500);

    // hold-off against the skid entry
    go_quiet();
    configure_trigger(1, 3, 2, 2);
    generator = GEN_RANDOM;
    ready_low_percent = 30;
    ready_burst_max = 4;
    cycles(400);
    verify_trigger_counters();
    if (model_dropped == 0)
      fail("no trigger was dropped");
    if (worst_latency > 7)
      fail($sformatf("trigger delivered %0d edges after capture", worst_latency));

    // counters clear on write
    write_ok(ADDR_TRIG_DROPPED, 32'h0);
    write_ok(ADDR_TRIG_COUNT, 32'h0);
    expect_read(ADDR_TRIG_DROPPED, 32'h0);
    expect_read(ADDR_TRIG_COUNT, 32'h0);
    $display("backpressure: %0d formed, %0d delivered, %0d dropped, worst latency %0d",
             candidates_formed, delivered, model_dropped, worst_latency);
    reset_while_dropping();
  endtask

  // A core reset while a trigger is dropped on every edge: every pixel hits
  // bin 0 of every cycle, a window of 8 at threshold 1 and no hold-off form a
  // trigger each cycle, and ser_ready stays low, so the skid entry is dropped
  // on each edge up to the reset. After the reset TRIG_DROPPED and TRIG_COUNT
  // read 0, as at power-up: no drop strobe of before the reset may reach the
  // counter when the reset ends.
  task automatic reset_while_dropping();
    longint dropped_before;
    go_quiet();
    configure_trigger(1, 8, 1, 0);
    ready_low_percent = 100;
    ready_burst_max = 0;
    dropped_before = model_dropped;
    generator = GEN_FLOOD;
    cycles(LOOKAHEAD + 30);
    dropped_before = model_dropped - dropped_before;
    if (dropped_before < 20)
      fail($sformatf("only %0d triggers dropped in a flood of 30 cycles against a stalled serializer",
                     dropped_before));
    pulse_core_reset(2);
    ready_low_percent = 0;
    wait_core_ready();
    expect_read(ADDR_TRIG_DROPPED, 32'h0);
    expect_read(ADDR_TRIG_COUNT, 32'h0);
    expect_read(ADDR_TRIG_CTRL, 32'h0);
    // and the counter counts again from zero
    configure_trigger(1, 8, 1, 0);
    ready_low_percent = 100;
    generator = GEN_FLOOD;
    cycles(LOOKAHEAD + 10);
    verify_trigger_counters();
    if (model_dropped == 0)
      fail("no trigger was dropped after the core reset");
    $display("backpressure: %0d triggers dropped before a core reset, TRIG_DROPPED 0 after it, %0d dropped after",
             dropped_before, model_dropped);
  endtask

  // Same-address bursts, the burst of the review and queue-full loss
  task automatic pair_of_events(int pixel, int start_cycle, int gap, int tot_first, int tot_second);
    pulse(pixel, 8 * longint'(start_cycle) + 1, tot_first);
    pulse(pixel, 8 * longint'(start_cycle + gap) + 7 - tot_second, tot_second);
  endtask

  task automatic run_hist_hazard();
    longint written;
    logic [31:0] lost;
    logic [31:0] skipped;
    startup(1'b1);
    clear_banks();
    lossless_spacing = 9;

    // pairs of events at gaps 1, 2 and 3, same or different words
    for (int round = 0; round < 24; round++) begin
      for (int b = 0; b < bank_total; b++) begin
        int pixel;
        int gap;
        int tot;
        pixel = 8 * b + $urandom_range(7);
        gap = 1 + (round + b) % 3;
        tot = 2 + 2 * (b % 3);
        if (round % 4 == 3)
          pair_of_events(pixel, edge_index + 4 + $urandom_range(3), gap, tot, tot + 2);
        else
          pair_of_events(pixel, edge_index + 4 + $urandom_range(3), gap, tot, tot);
      end
      cycles(26);
    end
    go_quiet();

    // two events on every pixel at once, on different words, so that both
    // entries of every queue wait for the arbiter
    for (int round = 0; round < 4; round++) begin
      int start;
      start = edge_index + 4;
      for (int p = 0; p < pixel_total; p++) begin
        int tot_first;
        int tot_second;
        tot_first = 2 + $urandom_range(4);
        do
          tot_second = 2 + $urandom_range(4);
        while (tot_second / 2 == tot_first / 2);
        pair_of_events(p, start, 1 + round % 2, tot_first, tot_second);
      end
      cycles(30);
    end

    // word 0 after idle cycles, with another word's count last read on port A
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < bank_total; b++)
        pulse(8 * b + 1, 8 * longint'(edge_index + 4) + 2, 1);
      cycles(12);
    end
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < bank_total; b++)
        pulse(8 * b, 8 * longint'(edge_index + 4) + 5, 1);
      cycles(12);
    end
    go_quiet();

    // eight events in one cycle and a ninth three cycles later
    for (int j = 0; j < bank_total; j++)
      pulse(48 + j, 8 * longint'(edge_index + 6) + 2, 3);
    pulse(55, 8 * longint'(edge_index + 9) + 2, 3);
    go_quiet();
    cycles(20);
    for (int b = 0; b < bank_total; b++) begin
      if (!bank_exact[b])
        fail($sformatf("bank %0d load was not lossless", b));
      verify_bank(b, written);
    end

    // one pixel at one word every cycle
    for (int i = 0; i < 40; i++)
      pulse(42, 8 * longint'(edge_index + 4 + i), 2);
    for (int i = 0; i < 40; i++)
      pulse(13, 8 * longint'(edge_index + 4 + i) + 4, 3);
    go_quiet();
    cycles(40);
    bank_exact[5] = 1'b0;
    bank_exact[1] = 1'b0;

    // every pixel of bank 7 every cycle fills the queues
    for (int i = 0; i < 20; i++)
      for (int j = 0; j < bank_total; j++)
        pulse(56 + j, 8 * longint'(edge_index + 4 + i), 1 + j % 2);
    go_quiet();
    for (int i = 0; i < 20; i++)
      for (int j = 0; j < bank_total; j++)
        pulse(56 + j, 8 * longint'(edge_index + 4 + i), 1 + j % 2);
    go_quiet();
    cycles(40);
    bank_exact[7] = 1'b0;
    read_ok(bank_lost_address(7), lost);
    if (lost < 240)
      fail($sformatf("bank 7 counted %0d lost events, at least 240 expected", lost));
    for (int b = 0; b < bank_total; b++)
      verify_bank(b, written);
    write_ok(bank_lost_address(7), 32'h0);
    expect_read(bank_lost_address(7), 32'h0);

    // Every pixel ends a pulse in every cycle while each bank is cleared, so
    // the queues are full when a clear starts and each closed cycle skips
    // eight events. We accept 15 or 16 queued events and a closed window of
    // 260 or 261 cycles, since the specification fixes neither a push into a
    // full queue on the edge that pops it nor whether the write's own cycle
    // is closed.
    for (int b = 0; b < bank_total; b++) begin
      write_ok(bank_skipped_address(b), 32'h0);
      write_ok(bank_lost_address(b), 32'h0);
    end
    generator = GEN_FLOOD;
    cycles(40);
    for (int b = 0; b < bank_total; b++)
      write_ok(bank_clear_address(b), 32'h1);
    cycles(300);
    go_quiet();
    cycles(20);
    for (int b = 0; b < bank_total; b++) begin
      bank_exact[b] = 1'b0;
      read_ok(bank_skipped_address(b), skipped);
      if (!(skipped inside {8 * 260 + 15, 8 * 260 + 16, 8 * 261 + 15, 8 * 261 + 16}))
        fail($sformatf("bank %0d skipped %0d events in a clear under a full load", b, skipped));
    end
  endtask

  // Histogram reads against increments in flight, and clears during traffic
  task automatic run_hist_read();
    int pixel;
    int tot;
    int word;
    int bank;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] skipped;
    int clear_setup;
    int clear_end;
    int lowest;
    int highest;
    longint written;
    longint sum;
    startup(1'b1);
    clear_banks();
    lossless_spacing = 9;

    // reads of one word with pairs of increments around them
    bank = 2;
    pixel = 8 * bank + 5;
    tot = 9;
    word = hist_word(pixel, tot);
    for (int i = 0; i < 10; i++) begin
      pulse(pixel, 8 * longint'(edge_index + 4) + 1, tot);
      cycles(10);
    end
    go_quiet();
    previous = 0;
    for (int trial = 0; trial < 28; trial++) begin
      int offset;
      offset = trial % 14;
      fork
        begin
          cycles(offset);
          pair_of_events(pixel, edge_index + 3, 1 + trial % 3, tot, tot);
        end
        read_ok(hist_address(bank, word), value);
      join
      lowest = events_between(bank, word, 0, apb_setup_edge - 14);
      highest = events_between(bank, word, 0, apb_end_edge);
      if (value < lowest || value > highest)
        fail($sformatf("histogram read gave %0d, between %0d and %0d expected", value, lowest, highest));
      if (value < previous)
        fail($sformatf("histogram read gave %0d after %0d", value, previous));
      previous = value;
      cycles(24);
    end
    go_quiet();
    cycles(20);
    for (int b = 0; b < bank_total; b++)
      verify_bank(b, written);

    // clear of bank 3 under a lossless load on every bank
    workload_period = 9;
    workload_tot = '{3, 12, 30};
    workload_extra_hits = 1'b0;
    generator = GEN_WORKLOAD;
    cycles(300);
    write_ok(bank_clear_address(3), 32'h1);
    clear_setup = apb_setup_edge;
    clear_end = apb_end_edge;
    bank_exact[3] = 1'b0;
    expect_read(bank_status_address(3), 32'h2, 32'h3);
    write_ok(bank_clear_address(3), 32'h1);

    // a read during the clear waits for it
    word = hist_word(27, 12);
    read_ok(hist_address(3, word), value);
    if (value > events_between(3, word, clear_setup + 250, apb_end_edge))
      fail($sformatf("read during a clear gave %0d", value));
    do begin
      read_ok(bank_status_address(3), status);
      if (status[1] && apb_end_edge <= clear_setup + 250)
        ;
      else if (!status[1] && apb_end_edge < clear_setup + 250)
        fail($sformatf("clear ended %0d cycles after its write", apb_end_edge - clear_setup));
      if (status[1] && apb_setup_edge >= clear_end + 270)
        fail("clear still in progress 270 cycles after its write");
    end while (status[1] && apb_setup_edge < clear_end + 270);
    if (status[1:0] != 2'b01)
      fail($sformatf("BANK_STATUS 3 reads %h after the clear", status));
    cycles(200);
    go_quiet();
    cycles(20);

    // bank 3 holds only what came in after the clear
    sum = 0;
    for (int a = 0; a < word_total; a++) begin
      if (offered[3][a] > 0) begin
        read_ok(hist_address(3, a), value);
        lowest = events_between(3, a, clear_end + 280, edge_index);
        highest = events_between(3, a, clear_setup + 250, edge_index);
        sum += value;
        if (value < lowest || value > highest)
          fail($sformatf("bank 3 word %0d holds %0d after the clear, between %0d and %0d expected", a, value, lowest, highest));
      end
    end
    read_ok(bank_skipped_address(3), skipped);
    if (skipped < bank_events_between(3, clear_end + 4, clear_setup + 250)
        || skipped > bank_events_between(3, clear_setup - 20, clear_end + 280))
      fail($sformatf("bank 3 skipped %0d events during its clear", skipped));
    if (sum + skipped > offered_bank[3])
      fail("bank 3 counts more events than were offered");
    expect_read(bank_lost_address(3), 32'h0);
    for (int b = 0; b < bank_total; b++)
      if (b != 3)
        verify_bank(b, written);
  endtask

  // Servo decisions, the stuck-high pixel and codes across a core reset
  int servo_codes [64];

  function automatic void servo_expect_walks(int gates, int target, int band, int code_min, int code_max);
    for (int g = 1; g <= gates; g++)
      for (int p = 0; p < pixel_total; p++) begin
        int count;
        count = servo_rate[p] < 0 ? 256 : servo_rate[p];
        if (count > target + band && servo_codes[p] < code_max) begin
          servo_codes[p]++;
          dac_expect(p, servo_codes[p], 1'b0, g);
        end else if (count + band < target && servo_codes[p] > code_min) begin
          servo_codes[p]--;
          dac_expect(p, servo_codes[p], 1'b0, g);
        end
      end
  endfunction

  // Disable the servo, wait for idle and match the walks it completed
  task automatic servo_stop_and_check();
    logic [31:0] status;
    int gates;
    write_ok(ADDR_SERVO_CTRL, 32'h00000800);
    do begin
      read_ok(ADDR_SERVO_STATUS, status);
    end while (status[0]);
    cycles(4);
    gates = int'(status[15:8]);
    if (dac_expect_walk.size() > 0 && dac_expect_walk[0] <= gates)
      fail($sformatf("DAC updates of walk %0d missing after %0d gates", dac_expect_walk[0], gates));
    if (gates < 2)
      fail($sformatf("only %0d servo gates completed", gates));
    $display("servo: %0d gates completed, %0d DAC updates seen", gates, dac_observed);
    dac_flush();
  endtask

  task automatic run_servo();
    int delays [64];
    int code_min;
    int code_max;
    logic [31:0] codes;
    startup(1'b1);

    // stationary rates: under, inside and over the band, and one stuck-high pixel
    for (int p = 0; p < pixel_total; p++) begin
      case (p % 4)
        0: servo_rate[p] = 0;
        1: servo_rate[p] = 100;
        2: servo_rate[p] = 200;
        default: servo_rate[p] = 60;
      endcase
      delays[p] = $urandom_range(15);
    end
    servo_rate[9] = -1;
    servo_rate[37] = -1;
    configure_delays(delays);
    generator = GEN_SERVO;
    cycles(40);
    code_min = 8'h7D;
    code_max = 8'h82;
    write_ok(ADDR_SERVO_LIMITS, 32'(code_max << 8 | code_min));
    expect_read(ADDR_SERVO_TARGET, 100);
    expect_read(ADDR_SERVO_BAND, 10);
    for (int p = 0; p < pixel_total; p++)
      servo_codes[p] = 8'h80;
    servo_expect_walks(8, 100, 10, code_min, code_max);
    write_ok(ADDR_SERVO_CTRL, 32'h00000801);
    expect_write_error(ADDR_DAC_CODE, 32'h01020304);
    cycles(5 * 460);
    servo_stop_and_check();
    for (int k = 0; k < 2 * bank_total; k++)
      expect_read(14'(ADDR_DAC_CODE + 4 * k),
                  {8'(servo_codes[4 * k + 3]), 8'(servo_codes[4 * k + 2]), 8'(servo_codes[4 * k + 1]), 8'(servo_codes[4 * k])});

    // code writes while idle
    write_dac_word(5, 32'h11223344);
    expect_read(14'(ADDR_DAC_CODE + 4 * 5), 32'h11223344);
    expect_write_error(ADDR_SERVO_LIMITS, 32'h00004050);
    expect_read(ADDR_SERVO_LIMITS, 32'(code_max << 8 | code_min));

    // a core reset in the middle of a walk
    servo_codes[20] = 8'h44;
    servo_codes[21] = 8'h33;
    servo_codes[22] = 8'h22;
    servo_codes[23] = 8'h11;
    servo_expect_walks(2, 100, 10, code_min, code_max);
    write_ok(ADDR_SERVO_CTRL, 32'h00000801);
    cycles(290);
    generator = GEN_IDLE;
    pulse_core_reset(2);
    wait_core_ready();
    expect_read(ADDR_SERVO_CTRL, 32'h00000C00);
    for (int k = 0; k < 2 * bank_total; k++)
      expect_read(14'(ADDR_DAC_CODE + 4 * k), 32'h80808080);
    expect_read(ADDR_SERVO_STATUS, 32'h0, 32'h1);

    // the servo again after the reset, with the stuck pixel only
    for (int p = 0; p < pixel_total; p++) begin
      servo_rate[p] = 100;
      servo_codes[p] = 8'h80;
    end
    servo_rate[9] = -1;
    generator = GEN_SERVO;
    cycles(40);
    servo_expect_walks(4, 100, 10, 0, 255);
    write_ok(ADDR_SERVO_CTRL, 32'h00000801);
    cycles(3 * 460);
    servo_stop_and_check();
    generator = GEN_IDLE;
  endtask

  // Register map, errors and reset values
  task automatic run_apb();
    logic [13:0] holes [] = '{14'h0010, 14'h00FC, 14'h0118, 14'h013C, 14'h0160, 14'h0214, 14'h02FC,
                              14'h0340, 14'h0480, 14'h0800, 14'h0FFC, 14'h1000, 14'h1FFC};
    logic [31:0] data;
    bit error;
    startup(1'b1);

    // reset values
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(14'h0003, ID_VALUE);
    expect_read(ADDR_CLK_SELECT, 32'h0);
    expect_read(ADDR_CLK_STATUS, 32'h0000000C);
    expect_read(ADDR_BRIDGE_STATUS, 32'h0);
    expect_read(ADDR_TRIG_CTRL, 32'h0);
    expect_read(ADDR_TRIG_WINDOW, 32'h4);
    expect_read(ADDR_TRIG_THRESHOLD, 32'h8);
    expect_read(ADDR_TRIG_HOLDOFF, 32'h0);
    expect_read(ADDR_TRIG_COUNT, 32'h0);
    expect_read(ADDR_TRIG_DROPPED, 32'h0);
    for (int k = 0; k < bank_total; k++)
      expect_read(14'(ADDR_DELAY + 4 * k), 32'h0);
    expect_read(ADDR_SERVO_CTRL, 32'h00000C00);
    expect_read(ADDR_SERVO_TARGET, 32'd100);
    expect_read(ADDR_SERVO_BAND, 32'd10);
    expect_read(ADDR_SERVO_LIMITS, 32'h0000FF00);
    expect_read(ADDR_SERVO_STATUS, 32'h0);
    for (int k = 0; k < 2 * bank_total; k++)
      expect_read(14'(ADDR_DAC_CODE + 4 * k), 32'h80808080);
    for (int b = 0; b < bank_total; b++) begin
      expect_read(bank_status_address(b), 32'h1);
      expect_read(bank_lost_address(b), 32'h0);
      expect_read(bank_skipped_address(b), 32'h0);
      expect_read(bank_clear_address(b), 32'h0);
    end

    // holes and read-only registers
    foreach (holes[i]) begin
      expect_read_error(holes[i]);
      expect_write_error(holes[i], 32'h1);
    end
    expect_write_error(ADDR_ID, 32'h0);
    expect_write_error(ADDR_SERVO_STATUS, 32'h0);
    expect_write_error(bank_status_address(4), 32'h0);
    expect_write_error(hist_address(6, 17), 32'h5);
    expect_read(ADDR_ID, ID_VALUE);

    // field ranges
    write_ok(ADDR_TRIG_WINDOW, 32'd6);
    expect_write_error(ADDR_TRIG_WINDOW, 32'd1);
    expect_write_error(ADDR_TRIG_WINDOW, 32'd9);
    expect_read(ADDR_TRIG_WINDOW, 32'd6);
    write_ok(ADDR_TRIG_WINDOW, 32'd2);
    write_ok(ADDR_TRIG_WINDOW, 32'd8);
    expect_read(ADDR_TRIG_WINDOW, 32'd8);
    write_ok(ADDR_TRIG_THRESHOLD, 32'd36);
    expect_write_error(ADDR_TRIG_THRESHOLD, 32'd0);
    expect_write_error(ADDR_TRIG_THRESHOLD, 32'd37);
    expect_read(ADDR_TRIG_THRESHOLD, 32'd36);
    write_ok(ADDR_TRIG_THRESHOLD, 32'd1);
    expect_read(ADDR_TRIG_THRESHOLD, 32'd1);
    write_ok(ADDR_TRIG_HOLDOFF, 32'd255);
    expect_read(ADDR_TRIG_HOLDOFF, 32'd255);
    write_ok(ADDR_SERVO_CTRL, 32'h00001400);
    expect_write_error(ADDR_SERVO_CTRL, 32'h00000700);
    expect_write_error(ADDR_SERVO_CTRL, 32'h00001500);
    expect_read(ADDR_SERVO_CTRL, 32'h00001400);
    write_ok(ADDR_SERVO_CTRL, 32'h00000800);
    write_ok(ADDR_SERVO_TARGET, 32'h00000FFF);
    expect_read(ADDR_SERVO_TARGET, 32'h00000FFF);
    write_ok(ADDR_SERVO_BAND, 32'h00000123);
    expect_read(ADDR_SERVO_BAND, 32'h00000123);
    write_ok(ADDR_SERVO_LIMITS, 32'h00004040);
    expect_write_error(ADDR_SERVO_LIMITS, 32'h00003F40);
    expect_read(ADDR_SERVO_LIMITS, 32'h00004040);
    write_ok(14'(ADDR_DELAY + 4 * 7), 32'hFEDCBA98);
    expect_read(14'(ADDR_DELAY + 4 * 7), 32'hFEDCBA98);
    write_ok(14'(ADDR_DELAY + 4 * 7), 32'h0);
    write_ok(ADDR_TRIG_CTRL, 32'h1);
    expect_read(ADDR_TRIG_CTRL, 32'h1);
    write_ok(ADDR_TRIG_CTRL, 32'h0);

    // DAC codes: written only while the servo is off and idle
    write_dac_word(15, 32'h01020304);
    write_ok(ADDR_SERVO_CTRL, 32'h00000801);
    expect_write_error(14'(ADDR_DAC_CODE + 4 * 15), 32'hAAAAAAAA);
    expect_read(14'(ADDR_DAC_CODE + 4 * 15), 32'h01020304);
    write_ok(ADDR_SERVO_CTRL, 32'h00000800);

    // write-to-clear and write-one-to-clear registers
    write_ok(ADDR_BRIDGE_STATUS, 32'h0);
    expect_read(ADDR_BRIDGE_STATUS, 32'h0);
    write_ok(ADDR_CLK_STATUS, 32'h00000050);
    expect_read(ADDR_CLK_STATUS, 32'h0000000C);

    // back-to-back accesses without an idle cycle
    apb_read(ADDR_TRIG_WINDOW, data, error);
    if (error || data != 32'd8)
      fail($sformatf("TRIG_WINDOW read %h error %b", data, error));
  endtask

  // After presetn the clock control starts a source again and the bridge
  // refuses core accesses until the core half has taken the reset
  task automatic wait_clock_control();
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_ok(ADDR_CLK_STATUS, status);
      if (!status[STATUS_IN_RESET] && !status[STATUS_SWITCH])
        break;
      pclk_cycles(20);
    end
    if (status[STATUS_IN_RESET] || status[STATUS_SWITCH])
      fail($sformatf("CLK_STATUS %h long after presetn", status));
  endtask

  task automatic pulse_apb_reset();
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b0;
    pclk_cycles(APB_RESET_CYCLES);
    #(DRIVE_DELAY);
    presetn = 1'b1;
  endtask

  task automatic pulse_resets(bit core_reset, bit apb_reset);
    if (core_reset && apb_reset) begin
      fork
        pulse_core_reset(2);
        pulse_apb_reset();
      join
    end else if (core_reset) begin
      pulse_core_reset(2);
    end else begin
      pulse_apb_reset();
    end
  endtask

  // Traffic and triggers again after a core reset
  task automatic resume_traffic();
    wait_core_ready();
    configure_trigger(1, 5, 4, 2);
    generator = GEN_WORKLOAD;
  endtask

  // An access in the first pclk cycle after a reset: a core register first,
  // then an APB-domain one
  task automatic first_access_after_reset(bit core_reset, bit apb_reset, logic [31:0] target);
    logic [31:0] data;
    bit error;
    apb_read(ADDR_SERVO_TARGET, data, error);
    if (core_reset && !error)
      fail("core access during the core reset did not end with PSLVERR");
    if (core_reset && apb_waits > 8)
      fail($sformatf("core access during the core reset waited %0d cycles", apb_waits));
    if (!error && data != target)
      fail($sformatf("SERVO_TARGET read right after a reset gave %0d, expected %0d", data, target));
    apb_read(ADDR_ID, data, error);
    if (error && !apb_reset)
      fail("ID read after a core reset ended with PSLVERR");
    if (!error && data != ID_VALUE)
      fail($sformatf("ID read right after a reset gave %h", data));
  endtask

  // A reset `offset` cycles into a core write. Whatever the write ends with,
  // the two bridge halves must be in step afterwards.
  task automatic reset_during_transfer(bit core_reset, bit apb_reset, int offset);
    logic [31:0] data;
    bit error;
    int old_value;
    int new_value;
    old_value = 10 + offset;
    new_value = 200 + offset;
    write_ok(ADDR_SERVO_TARGET, old_value);
    fork
      apb_write(ADDR_SERVO_TARGET, new_value, error);
      begin
        if (core_reset)
          cycles(offset);
        else
          pclk_cycles(offset);
        pulse_resets(core_reset, apb_reset);
      end
    join
    if (core_reset) begin
      resume_traffic();
      expect_read(ADDR_SERVO_TARGET, 32'd100);
    end else begin
      wait_clock_control();
      read_ok(ADDR_SERVO_TARGET, data);
      if (data != 32'(old_value) && data != 32'(new_value))
        fail($sformatf("SERVO_TARGET reads %0d after an APB reset during its write of %0d", data, new_value));
    end

    // the next accesses complete with their own data
    write_ok(ADDR_SERVO_TARGET, 32'd300 + offset);
    write_ok(ADDR_SERVO_BAND, 32'd20 + offset);
    expect_read(ADDR_SERVO_TARGET, 32'd300 + offset);
    expect_read(ADDR_SERVO_BAND, 32'd20 + offset);
    cycles(20);
  endtask

  task automatic reset_run(bit core_reset, bit apb_reset);
    longint written;
    logic [31:0] data;
    startup(1'b1);
    clear_banks();
    configure_trigger(1, 5, 4, 2);
    lossless_spacing = 9;
    workload_period = 9;
    workload_tot = '{2, 7, 20};
    workload_extra_hits = 1'b1;
    ready_low_percent = 5;
    ready_burst_max = 3;
    generator = GEN_WORKLOAD;
    cycles(100);
    write_dac_word(2, 32'h90919293);
    write_ok(ADDR_SERVO_TARGET, 32'd77);

    // the reset at its minimum length in mid-traffic, then an access at once
    pulse_resets(core_reset, apb_reset);
    first_access_after_reset(core_reset, apb_reset, 32'd77);
    if (core_reset) begin
      wait_core_ready();
      expect_read(ADDR_SERVO_TARGET, 32'd100);
      expect_read(ADDR_TRIG_WINDOW, 32'd4);
      expect_read(14'(ADDR_DAC_CODE + 4 * 2), 32'h80808080);
      configure_trigger(1, 5, 4, 2);
      generator = GEN_WORKLOAD;
    end else begin
      wait_clock_control();
      expect_read(ADDR_SERVO_TARGET, 32'd77);
      expect_read(ADDR_TRIG_WINDOW, 32'd5);
      expect_read(14'(ADDR_DAC_CODE + 4 * 2), 32'h90919293);
      expect_read(ADDR_CLK_SELECT, 32'h0);
    end
    cycles(100);

    // a reset in each cycle of a transfer
    for (int offset = 0; offset < (core_reset ? 16 : 7); offset++)
      reset_during_transfer(core_reset, apb_reset, offset);
    cycles(100);
    go_quiet();
    verify_trigger_counters();
    expect_read(ADDR_BRIDGE_STATUS, 32'h0);

    // histograms: queued events die with a core reset, so clear and load again
    if (core_reset) begin
      clear_banks();
      generator = GEN_WORKLOAD;
      cycles(300);
      go_quiet();
      cycles(20);
    end else begin
      for (int b = 0; b < bank_total; b++) begin
        bank_exact[b] = 1'b0;
        expect_read(bank_lost_address(b), 32'h0);
      end
    end
    for (int b = 0; b < bank_total; b++)
      verify_bank(b, written);
  endtask

  // Source monitor
  task automatic source_edges(int source, int count);
    if (source == 0) begin
      bp_burst = count;
      wait (bp_burst == 0 && !clk_bp);
    end else begin
      loc_burst = count;
      wait (loc_burst == 0 && !clk_loc);
    end
    pclk_cycles(4);
  endtask

  task automatic wait_runs(int status_bit, bit value);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_ok(ADDR_CLK_STATUS, status);
      reads++;
    end while (status[status_bit] != value && reads < 40);
    if (status[status_bit] != value)
      fail($sformatf("CLK_STATUS bit %0d not %0d after %0d reads", status_bit, value, reads));
  endtask

  // A stopped source is stepped one rising edge at a time until its divider changes, and then the
  // 16th edge, and no earlier one, must change it again. It first gets 4 edges, because a source
  // that has not run since presetn leaves its reset on its third edge.
  task automatic check_divider(int source);
    logic [31:0] status;
    int status_bit;
    int edges;
    status_bit = source == 0 ? STATUS_BP_RUNS : STATUS_LOC_RUNS;
    source_edges(source, 4);
    wait_runs(status_bit, 1'b0);

    edges = 0;
    do begin
      source_edges(source, 1);
      edges++;
      read_ok(ADDR_CLK_STATUS, status);
    end while (!status[status_bit] && edges < 16);
    if (!status[status_bit])
      fail($sformatf("divider of source %0d unchanged after %0d edges", source, edges));
    wait_runs(status_bit, 1'b0);

    source_edges(source, 15);
    read_ok(ADDR_CLK_STATUS, status);
    if (status[status_bit])
      fail($sformatf("divider of source %0d changed within 15 edges", source));
    source_edges(source, 1);
    read_ok(ADDR_CLK_STATUS, status);
    if (!status[status_bit])
      fail($sformatf("divider of source %0d unchanged on the 16th edge", source));
    wait_runs(status_bit, 1'b0);
  endtask

  // Clock switching, a stopped source, the timeout and the busy rule
  task automatic switch_clock(int source, output int window_start, output int window_end);
    logic [31:0] status;
    window_start = edge_index;
    write_ok(ADDR_CLK_SELECT, source);
    do begin
      read_ok(ADDR_CLK_STATUS, status);
    end while (status[STATUS_SWITCH] || status[STATUS_ACTIVE] != source[0]);
    cycles(20);
    window_end = edge_index;
  endtask

  // A switch with hits only from shortly after the new clock's first edge, one
  // event per bank and cycle, so that each bank's skipped count gives the
  // cycle at which intake reopened. The new enable rises half a cycle before
  // that first edge, and a word reaches the queues 2 or 3 edges after its
  // capture, so the last skipped word lies 20 to 28 cycles after the edge.
  task automatic switch_and_time_drain(int source);
    logic [31:0] skipped_before [8];
    logic [31:0] skipped;
    int start;
    int lowest;
    int highest;
    go_quiet();
    for (int b = 0; b < bank_total; b++)
      read_ok(bank_skipped_address(b), skipped_before[b]);
    start = edge_index;
    workload_period = 8;
    fork
      write_ok(ADDR_CLK_SELECT, source);
      begin
        wait (resume_edge > start);
        generator = GEN_WORKLOAD;
      end
    join
    cycles(60);
    go_quiet();
    measure_core_period(source == 0 ? bp_period : loc_period);
    for (int b = 0; b < bank_total; b++) begin
      read_ok(bank_skipped_address(b), skipped);
      skipped = skipped - skipped_before[b];
      lowest = bank_events_between(b, start, resume_edge + 20);
      highest = bank_events_between(b, start, resume_edge + 28);
      if (skipped < lowest || skipped > highest)
        fail($sformatf("bank %0d skipped %0d events after the switch to source %0d, %0d to %0d expected",
                       b, skipped, source, lowest, highest));
    end
    workload_period = 9;
  endtask

  task automatic measure_core_period(real expected);
    real start;
    @(posedge fe_clk);
    start = $realtime;
    repeat (8) @(posedge fe_clk);
    if (($realtime - start) / 8.0 < expected - 0.01 || ($realtime - start) / 8.0 > expected + 0.01)
      fail($sformatf("clk_core period %0.3f ns, expected %0.3f", ($realtime - start) / 8.0, expected));
  endtask

  task automatic run_clock();
    int window_start [8];
    int window_end [8];
    int windows;
    longint written;
    logic [31:0] data;
    logic [31:0] skipped;
    bit error;
    int allowed;
    startup(1'b1);
    clear_banks();
    configure_trigger(1, 4, 4, 1);
    lossless_spacing = 9;
    workload_period = 9;
    workload_tot = '{2, 13, 33};
    workload_extra_hits = 1'b1;
    generator = GEN_WORKLOAD;
    cycles(100);

    // switches each way under load
    windows = 0;
    for (int i = 0; i < 3; i++) begin
      switch_clock(1, window_start[windows], window_end[windows]);
      windows++;
      measure_core_period(loc_period);
      cycles(60);
      switch_clock(0, window_start[windows], window_end[windows]);
      windows++;
      measure_core_period(bp_period);
      cycles(60);
    end
    go_quiet();
    cycles(30);
    for (int b = 0; b < bank_total; b++) begin
      bank_exact[b] = 1'b0;
      allowed = 0;
      for (int w = 0; w < windows; w++)
        allowed += bank_events_between(b, window_start[w] - 2, window_end[w]);
      read_ok(bank_skipped_address(b), skipped);
      expect_read(bank_lost_address(b), 32'h0);
      if (skipped > allowed)
        fail($sformatf("bank %0d skipped %0d events, %0d arrived in the drain windows", b, skipped, allowed));
      verify_bank(b, written);
    end

    // where each drain window ends
    switch_and_time_drain(1);
    switch_and_time_drain(0);
    for (int b = 0; b < bank_total; b++)
      expect_read(bank_lost_address(b), 32'h0);

    // a switch to a stopped source is refused
    loc_running = 1'b0;
    pclk_cycles(60);
    expect_read(ADDR_CLK_STATUS, 32'h00000004, 32'h0000000F);
    check_divider(1);
    write_ok(ADDR_CLK_SELECT, 32'h1);
    pclk_cycles(4);
    expect_read(ADDR_CLK_STATUS, 32'h00000014, 32'h0000001F);
    expect_read(ADDR_CLK_SELECT, 32'h0);
    measure_core_period(bp_period);
    write_ok(ADDR_CLK_STATUS, 32'h00000010);
    expect_read(ADDR_CLK_STATUS, 32'h00000004, 32'h0000001F);
    loc_running = 1'b1;
    pclk_cycles(60);
    expect_read(ADDR_CLK_STATUS, 32'h0000000C, 32'h0000001F);

    // clk_loc stops while it drives the core and is cleared on the switch
    // away from it. Each sticky bit clears only on a write of 1 to itself.
    switch_clock(1, window_start[0], window_end[0]);
    loc_running = 1'b0;
    pclk_cycles(60);
    expect_read(ADDR_CLK_STATUS, 32'h00000005, 32'h0000005F);
    write_ok(ADDR_CLK_SELECT, 32'h0);
    do begin
      read_ok(ADDR_CLK_STATUS, data);
    end while (data[STATUS_SWITCH] || data[STATUS_ACTIVE]);
    if (data[6:0] != 7'h44)
      fail($sformatf("CLK_STATUS %h after the switch away from a stopped clk_loc", data));
    measure_core_period(bp_period);
    write_ok(ADDR_CLK_STATUS, 32'h00000010);
    expect_read(ADDR_CLK_STATUS, 32'h00000044, 32'h0000005F);
    write_ok(ADDR_CLK_STATUS, 32'h00000040);
    expect_read(ADDR_CLK_STATUS, 32'h00000004, 32'h0000005F);
    loc_running = 1'b1;
    pclk_cycles(60);
    expect_read(ADDR_CLK_STATUS, 32'h0000000C, 32'h0000005F);

    // the active source stops: core accesses time out, then the bridge stays busy
    write_ok(ADDR_TRIG_WINDOW, 32'd5);
    model_window = 5;
    bp_running = 1'b0;
    pclk_cycles(60);
    expect_read(ADDR_CLK_STATUS, 32'h00000008, 32'h0000000D);
    apb_read(ADDR_TRIG_WINDOW, data, error);
    if (!error || data != 0)
      fail($sformatf("access to a stopped core ended with data %h error %b", data, error));
    if (apb_waits < 250 || apb_waits > 262)
      fail($sformatf("timeout after %0d pclk cycles", apb_waits));
    expect_read(ADDR_BRIDGE_STATUS, 32'h00010001);
    apb_read(ADDR_TRIG_THRESHOLD, data, error);
    if (!error || apb_waits > 4)
      fail($sformatf("core access while the bridge is busy ended after %0d cycles, error %b", apb_waits, error));

    // a core reset while clk_core is stopped takes effect when it runs
    core_rst_n = 1'b0;
    core_pin_low = 1'b1;
    reset_fall_edge = edge_index;
    #20;
    core_rst_n = 1'b1;
    core_pin_low = 1'b0;
    reset_rise_edge = edge_index;
    dac_flush();
    model_reset_registers();
    observed_taken = 0;
    for (int p = 0; p < pixel_total; p++)
      dac_expect(p, 8'h80, p > 0, 0);

    // switch away from the stopped source with the stopped-source clear
    write_ok(ADDR_CLK_SELECT, 32'h1);
    do begin
      read_ok(ADDR_CLK_STATUS, data);
    end while (data[STATUS_SWITCH] || !data[STATUS_ACTIVE]);
    if (!data[STATUS_CLEARED])
      fail("stopped-source clear not reported");
    measure_core_period(loc_period);
    // the late acknowledge releases the bridge
    repeat (20) begin
      read_ok(ADDR_BRIDGE_STATUS, data);
      if (!data[16])
        break;
    end
    if (data[16])
      fail("bridge still busy after the core clock returned");
    wait_core_ready();
    expect_read(ADDR_TRIG_WINDOW, 32'd4);
    write_ok(ADDR_BRIDGE_STATUS, 32'h0);
    expect_read(ADDR_BRIDGE_STATUS, 32'h0);
    write_ok(ADDR_CLK_STATUS, 32'h00000040);
    expect_read(ADDR_CLK_STATUS, 32'h00000009, 32'h0000005D);

    // the source returns and takes over again
    bp_running = 1'b1;
    pclk_cycles(60);
    configure_trigger(1, 4, 4, 1);
    generator = GEN_WORKLOAD;
    switch_clock(0, window_start[0], window_end[0]);
    measure_core_period(bp_period);
    cycles(150);
    go_quiet();
    cycles(20);
    verify_trigger_counters();
    expect_read(ADDR_CLK_STATUS, 32'h0000000C, 32'h0000005F);
  endtask

  // Start-up without clk_bp, then the backplane arrives, then scan_clk
  task automatic run_clock_nobp();
    logic [31:0] data;
    int unused_start;
    int unused_end;
    startup(1'b0);
    measure_core_period(loc_period);
    expect_read(ADDR_CLK_SELECT, 32'h1);
    expect_read(ADDR_CLK_STATUS, 32'h00000009, 32'h0000001F);
    expect_write_error(ADDR_TRIG_WINDOW, 32'd0);
    write_ok(ADDR_CLK_SELECT, 32'h0);
    expect_read(ADDR_CLK_STATUS, 32'h00000019, 32'h0000001F);
    write_ok(ADDR_CLK_STATUS, 32'h10);

    // triggers on clk_loc
    configure_trigger(1, 3, 3, 0);
    cluster_percent = 30;
    noise_per_mille = 10;
    pulse_length_max = 3;
    ready_low_percent = 10;
    ready_burst_max = 4;
    generator = GEN_RANDOM;
    cycles(300);

    // the backplane appears and is taken on request
    check_divider(0);
    bp_running = 1'b1;
    pclk_cycles(60);
    expect_read(ADDR_CLK_STATUS, 32'h0000000D, 32'h0000001F);
    switch_clock(0, unused_start, unused_end);
    measure_core_period(bp_period);
    cycles(300);
    verify_trigger_counters();

    // presetn keeps clk_bp once it runs
    pulse_apb_reset();
    pclk_cycles(80);
    expect_read(ADDR_CLK_SELECT, 32'h0);
    measure_core_period(bp_period);

    // test mode puts scan_clk on both domains
    pulse_check = 1'b0;
    judge = 1'b0;
    pclk_running = 1'b0;
    wait (!pclk);
    test_mode = 1'b1;
    scan_running = 1'b1;
    cycles(4);
    measure_core_period(scan_period);

    // APB on scan_clk
    //
    // pclk is held stopped here because the APB domain must now move on scan_clk alone. Each
    // core access also needs clk_core, which runs on scan_clk too.
    expect_read(ADDR_ID, ID_VALUE);
    write_ok(ADDR_TRIG_HOLDOFF, 32'd77);
    expect_read(ADDR_TRIG_HOLDOFF, 32'd77);

    testmode_scan_phase();
  endtask

  // Test mode with scan_clk alone, as a tester drives it
  //
  // The functional clocks stop and both resets fall together, as at power-up. The clock control
  // then never starts a source, which the core side must not wait for.
  task automatic testmode_scan_phase();
    logic [31:0] status;
    longint written;
    longint delivered_before;

    @(posedge scan_clk);
    #(DRIVE_DELAY);
    judge = 1'b0;
    pulse_check = 1'b0;
    generator = GEN_IDLE;
    presetn = 1'b0;
    core_rst_n = 1'b0;
    core_pin_low = 1'b1;
    reset_fall_edge = edge_index;
    dac_flush();
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    bp_running = 1'b0;
    loc_running = 1'b0;
    pclk_running = 1'b0;
    scan_running = 1'b1;

    // presetn first
    repeat (12) @(posedge scan_clk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    repeat (2) @(posedge scan_clk);
    #(DRIVE_DELAY);
    judge = 1'b1;
    pulse_check = 1'b1;
    release_core_reset();
    wait_core_ready();
    measure_core_period(scan_period);
    if (pclk !== 1'b0 || clk_bp !== 1'b0 || clk_loc !== 1'b0)
      fail("pclk, clk_bp or clk_loc moved in test mode");

    // register access on scan_clk
    expect_read(ADDR_ID, ID_VALUE);
    read_ok(ADDR_CLK_STATUS, status);
    if (status[STATUS_IN_RESET] || status[STATUS_BP_RUNS] || status[STATUS_LOC_RUNS])
      fail($sformatf("CLK_STATUS %h in test mode with the core ready", status));
    expect_read(ADDR_TRIG_WINDOW, 32'd4);
    expect_read(ADDR_TRIG_THRESHOLD, 32'd8);
    expect_read(ADDR_SERVO_TARGET, 32'd100);
    write_ok(ADDR_TRIG_WINDOW, 32'd6);
    write_ok(ADDR_TRIG_HOLDOFF, 32'd33);
    write_ok(ADDR_SERVO_TARGET, 32'd150);
    expect_read(ADDR_TRIG_WINDOW, 32'd6);
    expect_read(ADDR_TRIG_HOLDOFF, 32'd33);
    expect_read(ADDR_SERVO_TARGET, 32'd150);
    expect_write_error(ADDR_TRIG_WINDOW, 32'd0);
    expect_read(ADDR_TRIG_WINDOW, 32'd6);

    // DAC codes
    write_dac_word(2, 32'h90919293);
    expect_read(14'(ADDR_DAC_CODE + 4 * 2), 32'h90919293);

    // triggers
    delivered_before = delivered;
    configure_trigger(1, 3, 3, 0);
    cluster_percent = 30;
    noise_per_mille = 10;
    pulse_length_max = 3;
    ready_low_percent = 10;
    ready_burst_max = 4;
    generator = GEN_RANDOM;
    cycles(300);
    verify_trigger_counters();
    if (delivered - delivered_before < 20)
      fail($sformatf("only %0d triggers delivered in test mode", delivered - delivered_before));

    // histograms under a lossless load
    clear_banks();
    lossless_spacing = 9;
    workload_period = 9;
    workload_tot = '{2, 7, 20};
    workload_extra_hits = 1'b0;
    generator = GEN_WORKLOAD;
    cycles(200);
    go_quiet();
    cycles(20);
    for (int b = 0; b < bank_total; b++) begin
      if (!bank_exact[b])
        fail($sformatf("test mode load offered bank %0d more than the lossless load", b));
      verify_bank(b, written);
      if (written == 0)
        fail($sformatf("bank %0d holds no increment after the test mode load", b));
    end

    expect_read(ADDR_BRIDGE_STATUS, 32'h0);
    if (pclk !== 1'b0)
      fail("pclk moved in test mode");
  endtask

  // ---------------------------------------------------------------------
  // Top level
  // ---------------------------------------------------------------------

  initial begin
    real period_plusarg;
    int positions_plusarg;

    pixel_total = 64;
    bank_total = 8;
    word_total = 256;
    patch_total = 36;
    ring_size = RING;

    // defaults, set explicitly because gate runs start from random state
    clk_bp = 1'b0;
    clk_loc = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    bp_running = 1'b0;
    loc_running = 1'b0;
    scan_running = 1'b0;
    pclk_running = 1'b1;
    bp_burst = 0;
    loc_burst = 0;
    clocks_started = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    fe_thermo = '0;
    ser_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    error_count = 0;
    request_pending = 1'b0;
    generator = GEN_IDLE;
    flush_ring();
    ready_low_percent = 0;
    ready_burst_max = 1;
    ready_hold = 0;
    for (int i = 0; i < ring_size; i++) begin
      ready_at[i] = 1'b1;
      candidate_cycle[i] = -1;
    end
    core_pin_low = 1'b1;
    reset_fall_edge = 0;
    reset_rise_edge = 1000000;
    judge = 1'b0;
    pulse_check = 1'b0;
    fe_clk_last_edge = 0.0;
    resume_seen = 1'b0;
    resume_edge = 0;
    dut_valid_previous = 1'b0;
    observed_taken = 0;
    delivered = 0;
    worst_latency = 0;
    candidates_formed = 0;
    dac_last_edge = 0;
    dac_observed = 0;
    event_log_count = 0;
    first_event_cycle = -1;
    last_event_cycle = -1;
    lossless_spacing = 9;
    workload_period = 8;
    workload_extra_hits = 1'b0;
    cluster_percent = 0;
    noise_per_mille = 0;
    pulse_length_max = 1;
    file_length = 0;
    file_start = 0;
    check_file = 1'b0;
    check_file_start = 0;
    file_expected_index = 0;
    file_expected_count = 0;
    for (int p = 0; p < pixel_total; p++) begin
      last_event[p] = -1000;
      previous_event[p] = -1000;
      servo_rate[p] = 0;
    end
    for (int b = 0; b < bank_total; b++) begin
      bank_exact[b] = 1'b0;
      offered_bank[b] = 0;
      for (int a = 0; a < word_total; a++)
        offered[b][a] = 0;
    end
    model_clear_pipeline();
    model_reset_registers();

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_plusarg))
      bp_period = period_plusarg;
    else
      bp_period = 7.5;
    if ($value$plusargs("positions=%d", positions_plusarg))
      positions = positions_plusarg;
    else
      positions = 4;
    loc_period = 10.0;
    pclk_period = 20.0;
    scan_period = 40.0;
    void'($urandom(seed));
    for (int i = 0; i < word_total; i++)
      file_expected[i] = '1;
    if (test_name == "trigger") begin
      $readmemh("tests/cases/trigger_directed.expect", file_expected);
      while (file_expected_count < 256 && file_expected[file_expected_count] !== '1)
        file_expected_count++;
    end
    $display("run %s, seed %0d, clk_bp %0.2f ns, %0d positions", test_name, seed, bp_period, positions);

    case (test_name)
      "workload": run_workload();
      "trigger": run_trigger();
      "backpressure": run_backpressure();
      "hist_hazard": run_hist_hazard();
      "hist_read": run_hist_read();
      "servo": run_servo();
      "apb": run_apb();
      "reset_core": reset_run(1'b1, 1'b0);
      "reset_apb": reset_run(1'b0, 1'b1);
      "reset_both": reset_run(1'b1, 1'b1);
      "clock": run_clock();
      "clock_nobp": run_clock_nobp();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", edge_index);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
