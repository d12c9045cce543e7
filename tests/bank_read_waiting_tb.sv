// Core access right after a core reset, with clk_core stopped in its first cycles
`timescale 1ns/1ps

module bank_read_waiting_tb;

  // Periods (Liardel-TRG interface, Ports)
  localparam real BP_PERIOD = 7.5;
  localparam real LOC_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  // The pin is captured and passes two flip-flops, then the core stays in reset for 32 more
  // cycles (Liardel-TRG interface, Resets), so the core leaves reset on the 35th edge.
  localparam int CORE_RESET_CYCLES = 2;
  localparam int APB_RESET_CYCLES = 3;
  localparam int RESET_END_EDGE = 35;

  // clk_bp stops after each of edges 35 to 39. With the core clock stopped, the APB half can launch
  // a write that reaches the core within its first cycles out of reset, which running clocks never
  // allow.
  localparam int FIRST_STOP_EDGE = RESET_END_EDGE;
  localparam int LAST_STOP_EDGE = RESET_END_EDGE + 4;
  localparam real STOP_NS = 300.0;

  // Registers (Liardel-TRG interface, APB)
  localparam logic [13:0] ADDR_CLK_STATUS = 14'h0008;
  localparam logic [13:0] ADDR_TRIG_WINDOW = 14'h0104;
  localparam logic [13:0] ADDR_BANK0_STATUS = 14'h0400;
  localparam logic [13:0] ADDR_BANK1_LOST = 14'h0414;
  localparam int STATUS_SWITCH = 1;
  localparam int STATUS_IN_RESET = 5;

  localparam real DRIVE_DELAY = 1.0;
  localparam int APB_WAIT_LIMIT = 600;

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

  int error_count = 0;

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("CHECK FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // clk_bp holds low while stopped
  bit bp_stopped = 1'b0;

  initial begin
    #1.3;
    forever begin
      #(BP_PERIOD / 2.0);
      if (!bp_stopped || clk_bp)
        clk_bp = ~clk_bp;
    end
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

  int core_edges = 0;

  always @(posedge fe_clk)
    core_edges = core_edges + 1;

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

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("read of %h gave %h with PSLVERR %b, expected %h", address, data, error, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_access(1'b0, ADDR_CLK_STATUS, 32'h0, status, error);
  endtask

  task automatic wait_clock_settled();
    logic [31:0] status;
    int tries;
    tries = 0;
    status = '1;
    while (tries < 200 && (status[STATUS_SWITCH] !== 1'b0 || status[STATUS_IN_RESET] !== 1'b0)) begin
      read_status(status);
      tries = tries + 1;
    end
    if (status[STATUS_SWITCH] !== 1'b0 || status[STATUS_IN_RESET] !== 1'b0)
      fail($sformatf("CLK_STATUS stays at %h", status));
  endtask

  task automatic core_reset(output int edges_at_release);
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge fe_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    edges_at_release = core_edges;
  endtask

  int edges_at_release;
  logic [31:0] status;
  logic [31:0] unused;
  logic error;
  int polls;
  string core_state;

  initial begin
    // Power-up
    #(APB_RESET_CYCLES * PCLK_PERIOD + DRIVE_DELAY);
    presetn = 1'b1;
    wait (core_edges >= CORE_RESET_CYCLES);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    wait_clock_settled();
    expect_read(ADDR_BANK0_STATUS, 32'h1);

    // A bank's address fields have no reset, so bank 1 is given a defined word first
    expect_read(ADDR_BANK1_LOST, 32'h0);

    for (int stop_edge = FIRST_STOP_EDGE; stop_edge <= LAST_STOP_EDGE; stop_edge++) begin
      core_reset(edges_at_release);
      wait (core_edges == edges_at_release + stop_edge);
      bp_stopped = 1'b1;

      // Software waits for the core to leave reset, then writes a read-only register
      polls = 0;
      status = '1;
      while (polls < 4 && status[STATUS_IN_RESET] !== 1'b0) begin
        read_status(status);
        polls = polls + 1;
      end
      fork
        apb_access(1'b1, ADDR_BANK0_STATUS, 32'h0, unused, error);
        begin
          #(STOP_NS);
          bp_stopped = 1'b0;
        end
      join
      core_state = status[STATUS_IN_RESET] === 1'b0 ? "out of reset" : "in reset";
      $display("CHECK clk_core stopped after edge %0d: core %s when the write started, PSLVERR %b",
               stop_edge, core_state, error);
      if (error !== 1'b1)
        fail($sformatf("write to BANK_STATUS 0 with clk_core stopped after edge %0d of the core reset ended without PSLVERR",
                       stop_edge));

      repeat (100) @(posedge fe_clk);
      wait_clock_settled();
      expect_read(ADDR_TRIG_WINDOW, 32'h4);
      expect_read(ADDR_BANK0_STATUS, 32'h1);
    end

    $display("CHECK %0d clk_core edges, end at %0.3f ns", core_edges, $realtime);
    if (error_count == 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL %0d errors", error_count);
    $finish;
  end

  initial begin
    #100000.0;
    fail("watchdog");
    $display("CHECK FAIL %0d errors", error_count);
    $finish;
  end

endmodule
