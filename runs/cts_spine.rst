Tree with split centre, gates on the branches, and trees for pclk and the sources
=================================================================================

The first full pass (runs/first_full_pass.rst) missed the clk_core limits after
routing: 3.468 ns of insertion and 0.886 ns of skew at the slow corner, against
2.7 and 0.6. Sign-off also failed its clocks and electrical checks because pclk
behind the APB multiplexer and the source clocks had no tree. This record is
the tree that replaced it, built on the placement of commit bb91256 (the frozen
RTL with the ``core_in_reset`` keep).

Causes, read from the routed paths
----------------------------------

A slice's latest path on the routed layout, slow corner, func_fast::

   u_system.u_clock_mux.u_core_bypass.u_cell/X (sg13g2_mux2_2)     0.246   8.084
   clock_trunk_0/X (sg13g2_buf_16)                 0.354 pF   0.182   8.266
   clock_trunk_centre/X (sg13g2_buf_16)            0.817 pF   0.705   8.971
   clock_tap_2/X (sg13g2_buf_16)                   0.124 pF   0.391   9.362
   ... pads, free buffer, root, two levels                            10.337

- The centre buffer drove all eight taps, 0.817 pF over 3.6 mm, and the
  global router had put that net on Metal3 (1.54 ohm/um at single width) since
  clock nets could use Metal3 to Metal5. It took 0.705 ns, and left 0.31 ns of
  slew for the taps.
- Every slice had a tap buffer above its gates, and every free group a buffer
  beside the tap before its root: a stage that a fanout-8 tree does not need.
- The servo's gate tree had three buffer levels under the gate's buffer,
  because its 841 sinks are over the 512 of three fanout-8 levels. Its
  padding was set on estimated wires and it came out 0.25 ns later than the
  slices after routing, which set the insertion figure.
- ``buf_8`` buffers above the last level drove 0.18 to 0.33 pF of pins and
  wire in 0.27 to 0.40 ns.

Changes (flow/cts.tcl, flow/clock_rc.tcl, flow/grt.tcl)
-------------------------------------------------------

- Two centre buffers, one for each half of the strip, each driving the branch
  buffers of its half. A branch buffer serves two slices and drives their four
  gates and two taps. The tap drives its slice's free group roots.
- Gates hang on the branch; gated and free flops are each four cells below
  it. A gate with more than 512 loads drives one buffer for each 512.
- Gate buffers, group roots and every level above the last are ``buf_16``.
- Clock nets that drive only buffers are routed on Metal4 and Metal5; the
  trunk and branch nets have double width and spacing on both.
- pclk gets a fanout-8 tree under the APB multiplexer (171 sinks, 25
  buffers); ``clk_bp`` and ``clk_loc`` reach their ten registers each through
  two buffers, and keep only the clk_core multiplexer's inputs on the port.
- ``scripts/clock_report.tcl`` takes the common path credit at the output of
  ``clock_trunk_0``, which every sink now shares, since the single centre
  buffer is gone.

We built the tree first on a scratch copy of the previous placement (the
frozen RTL's, not kept), timed it with the estimate of flow/clock_rc.tcl,
and read each stage. A trunk of three times the minimum width was slower
(latest branch 2.801 ns against 2.615): the buffers, not the wire's resistance,
set the trunk's delay, and the wider wire adds capacitance.

.. list-table:: Latest branch at the slow corner, estimate, scratch copy of the old placement
   :header-rows: 1

   * - Tree
     - Latest branch (ns)
   * - First full pass, rebuilt
     - 2.859
   * - Split centre, gates on the branches, ``buf_8`` levels
     - 2.734
   * - Same with ``buf_16`` above the last level, trunk three times wide
     - 2.801
   * - Same with ``buf_16`` above the last level, trunk twice wide (kept)
     - 2.615

Result on the placement of bb91256
----------------------------------

``make clock-report CLOCK_DB=build/trg/5_capture.odb`` (estimated wires)::

   PASS func_fast slow: insertion 2.581 ns (limit 2.7) at u_servo.codes[19][5]$_DFFE_PP_/CLK
   PASS func_fast slow: skew 0.350 ns (limit 0.6) over 10366 pins, earliest 2.143 at g_slice[7].u_slice.u_rate.counters[6][7]$_SDFFCE_PN0P_/CLK, common path credit 0.088
   PASS func_fast slow: fe_clk +0.180 ns from the mean register arrival 2.463 (limit 0.3)
   PASS func_fast slow: ser_clk +0.269 ns from the mean register arrival 2.463 (limit 0.3)
   PASS func_fast fast: insertion 1.235 ns (limit 2.7)
   PASS func_fast fast: skew 0.328 ns (limit 0.6)

The tree stage added 1,493 clk_core buffers, 10 padding rounds, 25 pclk buffers
and 4 source buffers. Repair on the tree then met setup and hold with the
0.05 ns margins (``5_repair.log``), and capture-mode hold repair took the
APB-to-core paths from -0.740 to +0.050 ns.

Known weakness: the APB multiplexer drives the three top buffers of the pclk
tree directly, with 0.60 ns of slew at their inputs at the slow corner. No
check limits it (the mode SDCs set no clock-path transition, and sign-off's
clock slew limit reads the clock pins of the registers), and it is not on a
timed path between domains. A ``buf_16`` beside the multiplexer would cure it.

On the routed layout (runs/second_pass.rst) the tree measures 2.697 ns of
insertion and 0.526 ns of skew at the slow corner with extracted parasitics:
routing added 0.116 ns to the estimate, and the insertion limit is met with
only 3 ps to spare.

A second weakness showed in sign-off: the source clocks' registers are found
by the name of their clock pin, and the divider's names with escaped brackets
(``count_bp\[3\]``) did not match, so four registers of each source clock
stayed on the port (clocks check, ``tree``). The lookup should compare pin
objects; it is not changed here, so that the committed flow is the one that
made the layout.
