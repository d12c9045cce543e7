Two-stage trunk and padded branches
===================================

The tree record of the servo region left insertion at 3.31 ns and skew at
1.006 ns at the slow corner (limits 2.7 and 0.6). Its four ``buf_16`` trunk
stages took 1.13 to 1.20 ns, and the servo and the banks arrived up to 0.9 ns
after the west end's free flops. We tried the changes below on the placement
of commit 6bab584 (``build/old``), then built the tree on the placement of
commit 04d1f43, the RTL that is now frozen.

Cause
-----

Each ``buf_16`` stage costs about 0.28 ns at the slow corner, while 2 mm of
double-width Metal5 costs about 0.1 ns. The old trunk put a buffer every
millimetre and a branch level under the centre, so the slice taps sat four
stages from the root. Below the taps the depths differed too: the west end's
41 free flops need one level less than a bank's 411 sinks, and a rate counter's
113 sinks one less again.

Fix
---

``clock_trunk_0`` in the west end now drives the centre buffer over the whole
2.2 mm run, and the centre drives all eight slice taps (``CTS_TRUNK_SPACING_UM``
2500, ``CTS_SLICES_PER_BRANCH`` 8). The west end's tap hangs on
``clock_trunk_0``, one stage ahead. ``flow/cts.tcl`` then times each branch and
puts a ``sg13g2_buf_8`` in front of each one that is more than 0.12 ns ahead of
the latest, for up to 12 rounds. The forwarded clocks now join only free
trees. On the previous tree ``fe_clk`` had joined a net below the servo's clock
gate, which would have stopped the port whenever the servo's gate was off.

Taps on the placement of 6bab584, slow corner::

   tap clock_tap_west arrival 0.923 slew 0.170
   tap clock_tap_0    arrival 1.575 slew 0.334
   tap clock_tap_3    arrival 1.483 slew 0.295
   tap clock_tap_7    arrival 1.576 slew 0.335

``make clock-report`` on the frozen RTL's placement::

   FAIL func_fast slow: insertion 2.934 ns (limit 2.7) at u_servo.codes[2][0]$_DFFE_PP_/CLK
   PASS func_fast slow: skew 0.432 ns (limit 0.6) over 10364 pins, earliest 2.358 at g_slice[6].u_slice.u_rate.counters[6][11]$_SDFFCE_PN0P_/CLK, common path credit 0.144
   PASS func_fast fast: insertion 1.356 ns (limit 2.7) at g_slice[7].u_slice.u_bank.u_ram.u_macro/A_CLK
   PASS func_fast fast: skew 0.261 ns (limit 0.6) over 10364 pins, earliest 1.027 at u_servo.target[7]$_SDFFE_PP0P_/CLK, common path credit 0.068
   FAIL func_slow slow: insertion 2.924 ns (limit 2.7) at u_servo.codes[2][0]$_DFFE_PP_/CLK
   PASS func_slow slow: skew 0.432 ns (limit 0.6) over 10364 pins, earliest 2.349 at g_slice[6].u_slice.u_rate.counters[6][11]$_SDFFCE_PN0P_/CLK, common path credit 0.143

.. list-table::
   :header-rows: 1

   * - Slow corner, func_fast
     - Servo region tree (6bab584)
     - Two-stage trunk, padded (6bab584)
     - Two-stage trunk, padded (04d1f43)
   * - Insertion (ns)
     - 3.308
     - 2.908
     - 2.934
   * - Skew (ns)
     - 1.006
     - 0.411
     - 0.432
   * - Fast corner insertion, skew (ns)
     - 1.592, 0.539
     - 1.350, 0.293
     - 1.356, 0.261

Skew now passes at both corners. Insertion still misses at the slow corner by
about 0.23 ns. Its latest sinks are servo registers at the edge of the servo
region, whose leaf buffers stand outside it, and the servo's read registers
(``servo_rdata``, ``servo_valid``), which the placer left up to 700 um east of
the region. The path to them is three multiplexer cells (0.63 ns to the root),
two trunk stages, the tap, the gate, the gate's buffer and two tree levels. We
see no further stage to take out under the fanout limit of 8, so the miss stays
in signoff/pending. These figures use the estimate of ``flow/clock_rc.tcl``;
the routed figures are in the record of the first full pass.
