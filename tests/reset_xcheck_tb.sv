// Four-state reset check of trg, for Icarus on the RTL or a netlist
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Periods (Liardel-TRG interface, Ports)
  localparam real BP_PERIOD = 7.5;
  localparam real LOC_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  // Minimum low times (Liardel-TRG interface, Resets): 2 cycles of a running clk_core, 3 pclk cycles
  localparam int CORE_RESET_CYCLES = 2;
  localparam int APB_RESET_CYCLES = 3;

  // A pin is captured asynchronously and passes two flip-flops (Liardel-TRG interface, Resets), so a
  // register with a synchronous reset is known after the third edge of its clock.
  localparam int ARM_EDGE = 3;

  // The core stays in reset for 32 cycles after the pin is seen high (Liardel-TRG interface, Resets).
  localparam int CORE_HOLD_CYCLES = 32;

  // Registers (Liardel-TRG interface, APB)
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CLK_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_TRIG_CTRL = 14'h0100;
  localparam logic [13:0] ADDR_TRIG_WINDOW = 14'h0104;
  localparam logic [13:0] ADDR_DAC_CODE = 14'h0300;
  localparam logic [13:0] ADDR_BANK_STATUS = 14'h0400;
  localparam logic [13:0] ADDR_HISTOGRAM = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h54524701;
  localparam int STATUS_SWITCH = 1;
  localparam int STATUS_IN_RESET = 5;

  localparam real DRIVE_DELAY = 1.0;
  localparam int CORE_START_LIMIT_NS = 5000;
  localparam int APB_WAIT_LIMIT = 600;

  logic clk_bp = 1'b0;
  logic clk_loc = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [511:0] fe_thermo = '0;
  logic ser_ready = 1'b0;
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
    if (error_count <= 20)
      $display("XCHECK FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // Icarus gives a wrong $isunknown for a concatenation of nets, so the check reduces the bits instead.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Clocks, with unrelated start phases
  initial begin
    #1.3;
    forever #(BP_PERIOD / 2.0) clk_bp = ~clk_bp;
  end

  initial begin
    #4.1;
    forever #(LOC_PERIOD / 2.0) clk_loc = ~clk_loc;
  end

  initial begin
    #7.0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #2.2;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Clean clk_core edges, seen at fe_clk
  logic fe_clk_last = 1'bx;
  int core_edges = 0;

  always @(fe_clk) begin
    if (fe_clk_last === 1'b0 && fe_clk === 1'b1)
      core_edges = core_edges + 1;
    fe_clk_last = fe_clk;
  end

  // Armed outputs must never be unknown
  bit apb_armed = 1'b0;
  bit clock_armed = 1'b0;
  bit core_armed = 1'b0;
  bit core_quiet = 1'b0;

  always @(apb_armed or apb_pready or apb_pslverr) begin
    if (apb_armed && unknown({apb_pready, apb_pslverr}))
      fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
  end

  always @(clock_armed or fe_clk or ser_clk) begin
    if (clock_armed && unknown({fe_clk, ser_clk}))
      fail($sformatf("fe_clk %b ser_clk %b", fe_clk, ser_clk));
  end

  always @(core_armed or ser_valid or fe_dac_valid or scan_out) begin
    if (core_armed && unknown({ser_valid, fe_dac_valid, scan_out}))
      fail($sformatf("ser_valid %b fe_dac_valid %b scan_out %b", ser_valid, fe_dac_valid, scan_out));
  end

  always @(core_quiet or ser_valid or fe_dac_valid) begin
    if (core_quiet && (ser_valid !== 1'b0 || fe_dac_valid !== 1'b0))
      fail($sformatf("ser_valid %b fe_dac_valid %b while the core is in reset", ser_valid, fe_dac_valid));
  end

  // DAC strobes
  int dac_updates = 0;

  always @(negedge fe_clk) begin
    if (core_armed && fe_dac_valid === 1'b1) begin
      dac_updates = dac_updates + 1;
      if (unknown({fe_dac_pixel, fe_dac_code}))
        fail($sformatf("DAC update with pixel %b code %b", fe_dac_pixel, fe_dac_code));
    end
  end

  // APB master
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

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with PSLVERR %b", address, error));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic expect_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with PSLVERR %b", data, address, error));
  endtask

  // Wait until CLK_STATUS shows no switch and no core reset
  task automatic wait_clock_settled();
    logic [31:0] status;
    logic error;
    int tries;
    tries = 0;
    status = 32'hFFFFFFFF;
    while (tries < 200 && (status[STATUS_SWITCH] !== 1'b0 || status[STATUS_IN_RESET] !== 1'b0)) begin
      apb_access(1'b0, ADDR_CLK_STATUS, 32'h0, status, error);
      tries = tries + 1;
    end
    if (status[STATUS_SWITCH] !== 1'b0 || status[STATUS_IN_RESET] !== 1'b0)
      fail($sformatf("CLK_STATUS stays at %h", status));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge fe_clk);
  endtask

  // Arm the core outputs after the third clean edge and watch them stay low through the hold
  task automatic arm_core(input int edges_at_reset);
    real started;
    started = $realtime;
    while (core_edges < edges_at_reset + ARM_EDGE && $realtime - started < CORE_START_LIMIT_NS)
      #(DRIVE_DELAY);
    if (core_edges < edges_at_reset + ARM_EDGE) begin
      fail("clk_core did not start after the resets");
    end else begin
      @(negedge fe_clk);
      core_armed = 1'b1;
      core_quiet = 1'b1;
      $display("XCHECK core outputs armed at %0.3f ns, clk_core edge %0d after core_rst_n fell",
               $realtime, core_edges - edges_at_reset);
      while (core_edges < edges_at_reset + CORE_HOLD_CYCLES)
        @(core_edges);
      @(negedge fe_clk);
      core_quiet = 1'b0;
    end
  endtask

  // At power-up clk_core starts only after presetn and the start-up decision, and core_rst_n must
  // see 2 of its edges before it rises.
  task automatic release_core_reset(input int edges_at_reset);
    fork
      wait (core_edges >= edges_at_reset + CORE_RESET_CYCLES);
      #(CORE_START_LIMIT_NS);
    join_any
    disable fork;
    if (core_edges < edges_at_reset + CORE_RESET_CYCLES)
      fail("clk_core did not start while core_rst_n was low");
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    $display("XCHECK core_rst_n released at %0.3f ns, clk_core edge %0d after it fell",
             $realtime, core_edges - edges_at_reset);
  endtask

  int edges_at_reset;
  int dac_before;

  initial begin
    // Clocks run with every register unknown
    #200.0;

    // Both resets at their minimum lengths, from one pclk edge
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b0;
    core_rst_n = 1'b0;
    edges_at_reset = core_edges;
    $display("XCHECK resets asserted at %0.3f ns", $realtime);
    fork
      release_core_reset(edges_at_reset);
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
      begin
        repeat (ARM_EDGE) @(posedge pclk);
        #(DRIVE_DELAY);
        apb_armed = 1'b1;
        $display("XCHECK APB outputs armed at %0.3f ns, pclk edge %0d after presetn fell", $realtime, ARM_EDGE);

        // The clears of the clock control are known after this edge, and each source then has a
        // falling edge to clear its enable.
        @(posedge pclk);
        #(DRIVE_DELAY);
        clock_armed = 1'b1;
        $display("XCHECK clock outputs armed at %0.3f ns, pclk edge %0d after presetn fell", $realtime, ARM_EDGE + 1);
      end
      arm_core(edges_at_reset);
    join

    // Idle with the serializer not ready, so that a valid bit without its reset keeps its unknown
    // value, then the first accesses
    core_cycles(300);
    ser_ready = 1'b1;
    if (dac_updates != 64)
      fail($sformatf("%0d DAC updates after the core reset, expected 64", dac_updates));
    wait_clock_settled();
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    expect_read(ADDR_CLK_STATUS, 32'h0000000C, 32'h0000007F);
    expect_read(ADDR_TRIG_WINDOW, 32'h4, 32'hFFFFFFFF);
    expect_write(ADDR_TRIG_WINDOW, 32'h6);
    expect_read(ADDR_TRIG_WINDOW, 32'h6, 32'hFFFFFFFF);
    expect_write(ADDR_TRIG_CTRL, 32'h1);
    dac_before = dac_updates;
    expect_write(ADDR_DAC_CODE, 32'h01020304);
    expect_read(ADDR_DAC_CODE, 32'h01020304, 32'hFFFFFFFF);
    expect_read(ADDR_BANK_STATUS, 32'h1, 32'h3);
    expect_read(ADDR_HISTOGRAM, 32'h0, 32'h0);
    core_cycles(200);
    if (dac_updates != dac_before + 4)
      fail($sformatf("%0d DAC updates after the code write, expected 4", dac_updates - dac_before));

    // Core reset alone
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge fe_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    dac_before = dac_updates;
    core_cycles(300);
    if (dac_updates != dac_before + 64)
      fail($sformatf("%0d DAC updates after the second core reset, expected 64", dac_updates - dac_before));
    wait_clock_settled();
    expect_read(ADDR_TRIG_WINDOW, 32'h4, 32'hFFFFFFFF);

    // APB reset alone
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    pclk_wait(80);
    wait_clock_settled();
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    expect_write(ADDR_TRIG_WINDOW, 32'h7);
    expect_read(ADDR_TRIG_WINDOW, 32'h7, 32'hFFFFFFFF);
    core_cycles(100);

    // Data outputs are not judged, but unknown bits are worth a line
    if (unknown(ser_data) || unknown({fe_dac_pixel, fe_dac_code, apb_prdata}))
      $display("XCHECK note: unknown data bits at the end, ser_data %h fe_dac_pixel %h fe_dac_code %h apb_prdata %h",
               ser_data, fe_dac_pixel, fe_dac_code, apb_prdata);
    $display("XCHECK %0d clk_core edges, %0d DAC updates, end at %0.3f ns", core_edges, dac_updates, $realtime);
    if (error_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", error_count);
    $finish;
  end

  task automatic pclk_wait(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Watchdog
  initial begin
    #200000.0;
    fail("watchdog");
    $display("XCHECK FAIL %0d errors", error_count);
    $finish;
  end

endmodule
