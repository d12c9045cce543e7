First scan stitching
====================

We stitched the chains on the placed database of the 4-position netlist
(``4_place.odb``, 91,441 instances) with ``flow/scan_stitch.py`` and then ran
the shift simulation on the result. Before this the scan flops held their own
value, ``scan_out`` was tied low and the floorplan check only said::

   NOTE  scan chains are not stitched yet

The script put 10,452 flops on 8 chains and inserted 2 lockup latches and 8
output gates. Detailed placement legalised them with a largest move of 4.3 um::

   scan flops: 10452 on chains (165 in the APB domain), 4 left off
     left off: u_system.divider_bp$_SDFF_PN0_
     left off: u_system.divider_loc$_SDFF_PN0_
     left off: u_system.enable_bp$_DFF_NP0_
     left off: u_system.enable_loc$_DFF_NP0_
   synchronizers kept whole: 14
   chain 0: 1306 flops, 2 lockups, apb clk_core, x 21 to 597 um
   chain 7: 1307 flops, 0 lockups, clk_core, x 3589 to 4184 um
   scan chains: 8, lengths 1306 to 1307, 2 lockup latches

The four flops left off belong to the clock multiplexer, but flattening names
them under ``u_system`` rather than ``u_clock_mux``. ``SCAN_EXCLUDE`` does not
match them, so the floorplan made them scan flops. Their clocks come from
``clk_bp`` and ``clk_loc`` (inverted for the enables), and the stitcher left
them off by their clock. The floorplan check failed on them::

   FAIL  every scan flop on a chain  4 off, e.g. u_system.divider_bp$_SDFF_PN0_, u_system.divider_loc$_SDFF_PN0_, u_system.enable_bp$_DFF_NP0_

The fix is to name them in ``SCAN_EXCLUDE`` (``u_system.u_clock_mux.*
u_system.enable_* u_system.divider_*``), so that they stay plain flops. With
that setting the check passed on the same database. The database itself was
not rebuilt from the floorplan, so these four are still scan flops there.

The shift simulation then passed on every chain::

   PASS chain 0: 1306 flops, pattern intact after 1306 cycles (302 bits)
   PASS chain 7: 1307 flops, pattern intact after 1307 cycles (301 bits)
   PASS scan_out with scan_en low: 00
   scan_shift: 9 passed, 0 failed

With chain 3 cut halfway (``tests/cases/scan_broken_link.py``) it failed on
that chain alone, as it must::

   FAIL chain 3: 1307 flops, 164 of 301 bits wrong from cycle 1307, no delay reproduces the pattern, scan_out[3] stays at 0
   scan_shift: 8 passed, 1 failed

The floorplan check failed on the same cut database with ``scan chain 3  no
scan_out gate at the end``, ``scan chains balanced  653 to 1307 flops`` and
654 flops off the chains.

We then built the trial tree on the stitched database (``flow/cts.tcl``,
1 min 56 s on 4 threads) and timed ``scan_shift`` with placement parasitics,
one corner a session. Both lockups work as intended. In the fast corner the
APB flop ahead of ``scan_lockup_0_1`` is clocked at 1.09 ns and the core flop
behind it at 1.94 ns, so a direct hop would have missed hold by roughly
0.6 ns. Through the latch the hop has plenty of slack::

   Startpoint: scan_lockup_0_1 (negative level-sensitive latch clocked by scan_clk)
   Endpoint: bus_address[6]$_DFFE_PP_
           19.424   slack (MET)

Other scan hops within clk_core did miss hold, 219 of them at the fast corner
(worst -1.08 ns) and -1.18 ns at the slow one. 123 capture into the servo
(``u_servo.counts_held`` above all), whose one gated tree arrives late, as in
the trial tree's record. Functional inputs in the same mode showed 558
misses, so the main cause is the skew of the tree and not the chain order.
The flow's hold repair must mend them, since ``constraints/flow.sdc`` leaves
``scan_en`` free for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Chains from ``scan_in`` to ``scan_out``
     - none
     - 8, of 1,306 to 1,307 flops
   * - Lockup latches
     - 0
     - 2, both in chain 0
   * - Scan wiring, half-perimeter
     - 0
     - 272 mm, hops 22 um on average
   * - Longest port net
     -
     - 3.9 mm, ``scan_out[7]``
   * - Floorplan check, scan rows
     - not stitched
     - pass, with ``SCAN_EXCLUDE`` extended
   * - Shift simulation
     -
     - 8 of 8 chains
   * - Hold through the lockups, fast corner
     -
     - 20.68 and 19.42 ns
   * - Scan inputs missing hold after the trial tree, fast corner
     -
     - 219, worst -1.08 ns

Stitching took 8 s and each simulation about 4 min 10 s, nearly all of
it the Verilator build. The new port and hop nets are not buffered, because
the script ran after ``repair_design`` here. Shift timing was read only on
the trial tree without hold repair or extracted parasitics. The crossings
check on the stitched netlist and the capture-mode hold script were not run.
