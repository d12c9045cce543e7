Clock tree with fanout-8 trees of our own
=========================================

This tree was built on the placement of 11:37 (POSITIONS = 4, 150 um west
end, no servo region), the database of the earlier trial trees. The tree
stage took 45 s on 8 threads and the four clock report sessions 2 min 22 s.

Cause
-----

Read with the Metal5 trunk estimate (see the record of the Metal5 trunk), the
tree builder's trees were the largest part of the insertion delay. Its
H-trees branch in two at every level, so the path to a servo flop ran through
the gate's buffer and then five buffers of the tree builder, one of them
0.36 ns, where four fanout-8 levels serve the servo's 841 sinks::

   0.228    9.563 ^ u_servo_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.162    9.725 ^ u_servo_gate.u_cell_clock_buffer/X (sg13g2_buf_8)
   0.362   10.087 ^ clkbuf_0_u_servo_gate.u_cell_clock_buffer_clock/X (sg13g2_buf_8)
   0.240   10.327 ^ clkbuf_1_1_0_u_servo_gate.u_cell_clock_buffer_clock/X (sg13g2_buf_8)
   0.200   10.527 ^ clkbuf_3_7_0_u_servo_gate.u_cell_clock_buffer_clock/X (sg13g2_buf_8)
   0.289   10.816 ^ clkbuf_5_30_0_u_servo_gate.u_cell_clock_buffer_clock/X (sg13g2_buf_8)

Setting ``-sink_clustering_levels 2`` changed nothing, and
``-distance_between_buffers 250`` with ``-branching_point_buffers_distance 250``
made every branch later (insertion 5.48 ns). Estimating the leaf wires with
Metal3 and Metal4 instead of the kit's clock wire moved the latest arrival by
0.07 ns, so the wires are not the cause.

Fix
---

``flow/cts.tcl`` now builds the trees below the gates and free roots itself,
by recursive bisection into groups of at most 8 with a ``sg13g2_buf_8`` at the
centre of each group. A slice with more than 512 free flops gets two free
groups. The SRAM clock pins are ordinary sinks of their bank's tree. The
forwarded clocks join the tree net whose arrival is closest to the mean, within
400 um. Moving each gate to the centre of its flops was tried as well and made
the servo 0.6 ns later, so the gates stay where the placer left them.

.. list-table::
   :header-rows: 1

   * - func_fast, slow corner (ns)
     - Tree builder
     - Own fanout-8 trees
   * - Tap inputs
     - 1.83 to 1.87
     - 1.69 to 1.75
   * - Banks with their SRAMs
     - 2.59 to 3.46
     - 2.72 to 3.21
   * - Rate counters
     - 2.86 to 2.95
     - 2.61 to 2.70
   * - Free flops
     - 2.65 to 3.27
     - 2.52 to 2.89
   * - Servo
     - 3.66 to 4.45
     - 3.04 to 4.24
   * - Insertion
     - 4.450
     - 4.239
   * - Skew
     - 1.974
     - 1.825
   * - ``fe_clk``, ``ser_clk`` from the mean
     - -0.560, -0.404
     - +0.005, +0.225

Both columns are read by the final clock report, with the common path credit.
The script's lines for the new tree::

   FAIL func_fast slow: insertion 4.239 ns (limit 2.7) at u_servo.counts_held[68]$_DFF_P_/CLK
   FAIL func_fast slow: skew 1.825 ns (limit 0.6) over 10319 pins, earliest 2.280 at bus_wdata[26]$_DFFE_PP_/CLK, common path credit 0.134
   PASS func_fast fast: insertion 2.264 ns (limit 2.7) at u_servo.counts_held[94]$_DFF_P_/CLK
   FAIL func_fast fast: skew 1.175 ns (limit 0.6) over 10319 pins, earliest 1.028 at g_slice[6].u_slice.delays_local[14]$_DFF_P_/CLK, common path credit 0.061
   FAIL func_slow slow: insertion 4.233 ns (limit 2.7) at u_servo.counts_held[68]$_DFF_P_/CLK
   FAIL func_slow slow: skew 1.825 ns (limit 0.6) over 10319 pins, earliest 2.275 at bus_wdata[26]$_DFFE_PP_/CLK, common path credit 0.133
   PASS func_slow fast: insertion 2.258 ns (limit 2.7) at u_servo.counts_held[94]$_DFF_P_/CLK
   FAIL func_slow fast: skew 1.175 ns (limit 0.6) over 10319 pins, earliest 1.023 at g_slice[6].u_slice.delays_local[14]$_DFF_P_/CLK, common path credit 0.061

Both forwarded clocks pass in every mode and corner (within +0.005 to
+0.225 ns of the mean). The worst slew in the tree is 0.86 ns, at a servo
buffer whose leaves are spread along the strip, against 1.36 ns in the tree
builder's tree and the kit's limit of 2.5 ns.

On the placement with timing repair
-----------------------------------

The same script on the placement of 12:27 (timing-driven, with
``repair_timing``, same netlist as the servo region runs) took 37 s, and its
report 2 min 2 s::

   FAIL func_fast slow: insertion 3.812 ns (limit 2.7) at u_servo.counts_held[86]$_DFF_P_/CLK
   FAIL func_fast slow: skew 1.395 ns (limit 0.6) over 10363 pins, earliest 2.285 at response_rdata[1]$_DFF_P_/CLK, common path credit 0.132
   PASS func_fast fast: insertion 1.954 ns (limit 2.7) at u_servo.counts_held[86]$_DFF_P_/CLK
   FAIL func_fast fast: skew 0.839 ns (limit 0.6) over 10363 pins, earliest 1.054 at g_slice[7].u_slice.delays_local[3]$_DFF_P_/CLK, common path credit 0.061
   FAIL func_slow slow: insertion 3.806 ns (limit 2.7) at u_servo.counts_held[86]$_DFF_P_/CLK
   FAIL func_slow slow: skew 1.395 ns (limit 0.6) over 10363 pins, earliest 2.280 at response_rdata[1]$_DFF_P_/CLK, common path credit 0.132
   PASS func_slow fast: insertion 1.951 ns (limit 2.7) at u_servo.counts_held[86]$_DFF_P_/CLK
   FAIL func_slow fast: skew 0.839 ns (limit 0.6) over 10363 pins, earliest 1.052 at g_slice[7].u_slice.delays_local[3]$_DFF_P_/CLK, common path credit 0.061

The taps read 1.68 to 1.74 ns, banks 2.66 to 3.19 ns, rate counters 2.61 to
2.83 ns, free flops 2.53 to 2.86 ns and the servo 3.05 to 3.81 ns at the slow
corner. Without the servo the slow corner would read 3.19 ns and 0.77 ns, and
the fast corner 1.63 ns and 0.51 ns. The forwarded clocks pass (-0.058 to
+0.218 ns), and the worst tree slew is 0.72 ns. Setup after the tree was
-0.651 ns and hold -2.525 ns, with no repair.

What remains
------------

The servo sets both figures. Its 841 sinks lie mostly in slices 0 to 2, but
about 80 of its flops (``counts_held``, ``gate_counter``, ``gate_last`` and
others) are placed out to 3.5 mm east, and one gate serves them all. Without
the servo the slow corner reads 3.21 ns of insertion (slice 1's bank, whose
411 sinks spread 650 um wide) and 0.80 ns of skew, and the fast corner
1.62 ns and 0.53 ns.

The rest is the trunk. At the slow corner the root (``clk_bp`` through the
multiplexer and bypass) takes 0.55 ns and the four ``buf_16`` stages to the
taps another 1.14 to 1.20 ns, against the plan's 0.8 and 0.75. A stage with
about a millimetre of Metal5 costs 0.2 to 0.36 ns, and the farthest tap is
3.9 mm of wire from the root in any topology. Feeding the centre straight from
the root buffer saved 0.04 ns, and letting the centre drive all nine taps gave
0.75 ns slews and later taps. Below a tap the best branches take 0.8 ns (free
flops: tap, free buffer, root, two levels) and the banks 1.2 ns, so even with
the servo in place the slow corner stays near 2.9 to 3.2 ns.

Not checked
-----------

No tree has been routed or extracted, and the trunk estimate rests on the
router keeping it on Metal5 at double width. Setup after the tree was
-8.741 ns and hold -2.584 ns, with no repair, read by the tree script with the
kit's clock wire everywhere. The servo region run is recorded separately.
