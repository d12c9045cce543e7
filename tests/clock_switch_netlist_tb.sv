// Clock phases inside the timed netlist, alongside clock_switch_tb
`timescale 1ns/1ps

module clock_switch_netlist_tb;

  // No clk_core pulse under 3.4 ns (Liardel-TRG requirements, Targets)
  localparam real MIN_PHASE = 3.4;

  // Probe 0 is the tree's root, probes 1 to 8 a flip-flop's clock pin in each slice
  localparam int PROBES = 9;

  wire [PROBES-1:0] probe;
  assign probe[0] = clock_switch_tb.dut.`CORE_ROOT.Y;
  assign probe[1] = clock_switch_tb.dut.`LEAF_0.CLK;
  assign probe[2] = clock_switch_tb.dut.`LEAF_1.CLK;
  assign probe[3] = clock_switch_tb.dut.`LEAF_2.CLK;
  assign probe[4] = clock_switch_tb.dut.`LEAF_3.CLK;
  assign probe[5] = clock_switch_tb.dut.`LEAF_4.CLK;
  assign probe[6] = clock_switch_tb.dut.`LEAF_5.CLK;
  assign probe[7] = clock_switch_tb.dut.`LEAF_6.CLK;
  assign probe[8] = clock_switch_tb.dut.`LEAF_7.CLK;

  initial begin : annotate
    string sdf;
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("SWITCH FAIL no SDF given (+sdf=FILE)");
      $finish;
    end
    $sdf_annotate(sdf, clock_switch_tb.dut);
  end

  function automatic string probe_name(input int index);
    if (index == 0)
      return "root";
    return $sformatf("leaf %0d", index - 1);
  endfunction

  task automatic fail(input string message);
    clock_switch_tb.error_count = clock_switch_tb.error_count + 1;
    if (clock_switch_tb.error_count <= 30)
      $display("SWITCH FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // Phases while the bench measures
  real last_change [0:PROBES-1];
  real min_high [0:PROBES-1];
  real min_low [0:PROBES-1];
  int rising [0:PROBES-1];
  int short_phases [0:PROBES-1];

  initial begin
    for (int i = 0; i < PROBES; i++) begin
      last_change[i] = 0.0;
      min_high[i] = 1.0e9;
      min_low[i] = 1.0e9;
      rising[i] = 0;
      short_phases[i] = 0;
    end
  end

  for (genvar i = 0; i < PROBES; i++) begin : g_probe
    always @(probe[i]) begin
      real phase;
      phase = $realtime - last_change[i];
      if (clock_switch_tb.measuring) begin
        if (probe[i] !== 1'b0 && probe[i] !== 1'b1) begin
          fail($sformatf("%s clock is %b", probe_name(i), probe[i]));
        end else begin
          if (phase < MIN_PHASE) begin
            short_phases[i]++;
            fail($sformatf("%s %s for %0.3f ns", probe_name(i), probe[i] ? "low" : "high", phase));
          end
          if (probe[i]) begin
            rising[i]++;
            if (phase < min_low[i])
              min_low[i] = phase;
          end else if (phase < min_high[i]) begin
            min_high[i] = phase;
          end
        end
      end
      last_change[i] = $realtime;
    end
  end

  // Summary once the bench stops measuring, ahead of its verdict
  //
  // A clock that has already failed ends the run here, because reading every histogram word over
  // APB takes most of the netlist run's time.
  always @(negedge clock_switch_tb.measuring) begin
    for (int i = 0; i < PROBES; i++) begin
      $display("SWITCH %s: shortest high %0.3f ns, shortest low %0.3f ns, %0d rising edges, %0d phases under %0.1f ns",
               probe_name(i), min_high[i], min_low[i], rising[i], short_phases[i], MIN_PHASE);
      if (rising[i] == 0)
        fail($sformatf("%s saw no clock edge", probe_name(i)));
    end
    if (clock_switch_tb.error_count > 0) begin
      $display("SWITCH FAIL %0d errors before the histograms were read", clock_switch_tb.error_count);
      $finish;
    end
  end

endmodule
