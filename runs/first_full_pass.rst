First full pass to GDS
======================

The frozen RTL (commit 04d1f43) was taken from synthesis to GDS with the flow
of commit b0c866b, ``ECO=0``, 8 threads up to global route and 12 for detailed
routing, and then through the whole ``signoff run signoff/trg.toml``
(``-j 12``) and every own check on the final layout. This record lists every
class of violation that the pass found.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement and scan
     - 30 min
     - setup +0.101 ns, TNS 0 (ideal clocks, slow corner), 8 chains of 1312 to
       1313 flops, 2 lockups
   * - Clock tree
     - 4 min
     - 1,642 clock nets (runs/cts_two_stage_trunk.rst)
   * - Repair on the tree, hold in scan capture
     - 6 min
     - setup +0.094 ns, hold +0.051 ns; capture hold -0.792 to +0.050 ns
   * - Global route, repair, antennas
     - 12 min
     - no overflow after 26 rounds; setup -0.533 ns (TNS -1.89 ns), hold
       -0.048 ns; 99 diodes
   * - Fillers, detailed route, antennas
     - 106 min
     - 0 router violations after 3 antenna rounds (119 diodes), 0 antenna
       violations
   * - Final database, GDS, views
     - 10 min
     - 696 ports labelled, every instance and via in the GDS

Global route first failed with the kit's layer adjustments lowered only to
0.65, 0.5 and 0.15. After 100 rounds 230 gcells still overflowed, mostly on
Metal5 and Metal3::

   Metal3          587427        285751           48.64%             3 /  0 / 30
   Metal5         1054512        238194           22.59%             5 /  0 / 163
   Total          2972857        893641           30.06%             9 /  6 / 230
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put them at the east edge of the servo region (nets of
``u_servo.counts_held`` and ``gate_counter`` leaving it) and across the SRAM
strips, where Metal5 is the only layer that runs east to west over a macro.
Trial runs of the global router alone (5 rounds, about a minute each) gave 98
overflowed gcells with 0.65, 0.3 and 0.15, and 66 with 0.5, 0.3 and 0.1,
which reached none after 26 rounds. We also left out the explicit
``pin_access``, which took 15 minutes and which detailed routing repeats.

Sign-off
--------

``signoff run signoff/trg.toml -j 12 --out build/signoff/trg_s2_full`` printed, up to the point that it had reached::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 53 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  antenna      1 of 1 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 237 s
   FAIL  crossings    10 of 13 items passed, 254 s
           fail unlisted/func_fast: 1 crossings with no [[crossing]] entry: g_slice[5].u_slice.g_patch.u_patch_sum.reset (clk_bp) to u_system.u_apb_slave.u_core_sync.firs...
           fail unlisted/func_slow: 1 crossings with no [[crossing]] entry: g_slice[5].u_slice.g_patch.u_patch_sum.reset (clk_loc) to u_system.u_apb_slave.u_core_sync.fir...
           fail synchroniser/u_system.acknowledge_toggle*: u_system.core_in_reset*: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (...
   PASS  mutants      2 of 2 items passed, 254 s
   PASS  placement    3 of 3 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 477 s
   PASS  grid         7 of 7 items passed, 549 s
   PASS  macros       7 of 7 items passed, 594 s
   PASS  parasitics   3 of 3 items passed, 762 s
   FAIL  electrical   6 of 28 items passed, 772 s
           fail slew/func_fast/slow_1p08V_125C: 175 pins over; worst u_system.u_apb_slave.u_core_sync.first_stage[2]$_DFF_P_/CLK 3.288 ns (at most 2.507), u_system.u_apb_...
           fail capacitance/func_fast/slow_1p08V_125C: 3 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 1011 fF (at most 600), g_slice[5].u_slice.u_bank.u_ra...
           fail fanout/func_fast/slow_1p08V_125C: 3 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 170 (at most 8), clk_bp 16 (at most 8)
           fail capacitance/func_fast/typ_1p20V_25C: 1 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 985.1 fF (at most 600)
           fail fanout/func_fast/typ_1p20V_25C: 3 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 170 (at most 8), clk_bp 16 (at most 8)
           fail capacitance/func_fast/fast_1p32V_m40C: 1 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 965.1 fF (at most 600)
           fail fanout/func_fast/fast_1p32V_m40C: 3 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 170 (at most 8), clk_bp 16 (at most 8)
           fail slew/func_slow/slow_1p08V_125C: 175 pins over; worst u_system.u_apb_slave.u_core_sync.first_stage[2]$_DFF_P_/CLK 3.288 ns (at most 2.507), u_system.u_apb_...
           fail capacitance/func_slow/slow_1p08V_125C: 3 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 1011 fF (at most 600), g_slice[5].u_slice.u_bank.u_ra...
           fail fanout/func_slow/slow_1p08V_125C: 3 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 170 (at most 8), clk_bp 16 (at most 8)
           fail capacitance/func_slow/typ_1p20V_25C: 1 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 985.1 fF (at most 600)
           fail fanout/func_slow/typ_1p20V_25C: 3 pins over; worst u_system.u_clock_mux.u_apb_bypass.u_cell/X 170 (at most 8), clk_bp 16 (at most 8)
   FAIL  slack        62 of 72 items passed, 796 s
           fail setup/func_fast/slow_1p08V_125C: -0.85066 ns (at least 0), u_servo.state[2]$_SDFF_PP1_/Q to u_servo.code_now[2]$_DFF_P_/D; 18 of 21452 endpoints miss, by ...
           fail hold/func_fast/slow_1p08V_125C: -0.034351 ns (at least 0), g_slice[2].u_slice.u_bank.u_ram.write_data[20]$_DFF_P_/Q to g_slice[2].u_slice.u_bank.u_ram.u_m...
           fail hold/func_fast/typ_1p20V_25C: -0.020928 ns (at least 0), g_slice[4].u_slice.u_bank.address1[2]$_DFF_P_/Q to g_slice[4].u_slice.u_bank.u_ram.u_macro/A_ADDR...
           fail hold/func_fast/fast_1p32V_m40C: -0.052344 ns (at least 0), g_slice[4].u_slice.u_bank.address1[2]$_DFF_P_/Q to g_slice[4].u_slice.u_bank.u_ram.u_macro/A_AD...
           fail hold/func_slow/slow_1p08V_125C: -0.034351 ns (at least 0), g_slice[2].u_slice.u_bank.u_ram.write_data[20]$_DFF_P_/Q to g_slice[2].u_slice.u_bank.u_ram.u_m...
           fail hold/func_slow/typ_1p20V_25C: -0.020929 ns (at least 0), g_slice[4].u_slice.u_bank.address1[2]$_DFF_P_/Q to g_slice[4].u_slice.u_bank.u_ram.u_macro/A_ADDR...
           fail hold/func_slow/fast_1p32V_m40C: -0.052344 ns (at least 0), g_slice[4].u_slice.u_bank.address1[2]$_DFF_P_/Q to g_slice[4].u_slice.u_bank.u_ram.u_macro/A_AD...
           fail hold/scan_shift/slow_1p08V_125C: -0.034569 ns (at least 0), g_slice[2].u_slice.u_bank.u_ram.write_data[20]$_DFF_P_/Q to g_slice[2].u_slice.u_bank.u_ram.u_...
           fail hold/scan_shift/typ_1p20V_25C: -0.02096 ns (at least 0), g_slice[4].u_slice.u_bank.address1[2]$_DFF_P_/Q to g_slice[4].u_slice.u_bank.u_ram.u_macro/A_ADDR...
           fail hold/scan_shift/fast_1p32V_m40C: -0.052318 ns (at least 0), g_slice[4].u_slice.u_bank.address1[2]$_DFF_P_/Q to g_slice[4].u_slice.u_bank.u_ram.u_macro/A_A...
   PASS  power        5 of 5 items passed, 797 s
   PASS  corners      15 of 15 items passed, 804 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  rtl          7 of 7 items passed, 1118 s
   PASS  constrained  26 of 26 items passed, 1259 s
   FAIL  clocks       18 of 24 items passed, 1259 s
           fail tree/func_fast: clk_bp, clk_loc: drives 14 registers with no tree between
           fail slew/func_fast/typ_1p20V_25C: 2160.4 ps (at most 150), u_system.u_apb_slave.u_core_sync.first_stage[2]$_DFF_P_/CLK; 170 of 10532 pins over
           fail tree/func_slow: clk_bp, clk_loc: drives 14 registers with no tree between
           fail slew/func_slow/typ_1p20V_25C: 2160.4 ps (at most 150), u_system.u_apb_slave.u_core_sync.first_stage[2]$_DFF_P_/CLK; 170 of 10532 pins over
           fail tree/scan_shift: clk_bp, clk_loc: drives 14 registers with no tree between
           fail slew/scan_shift/typ_1p20V_25C: 2160.4 ps (at most 150), u_system.u_apb_slave.u_core_sync.first_stage[2]$_DFF_P_/CLK; 170 of 10532 pins over
   PASS  exceptions   3 of 3 items passed, 1260 s
   PASS  sdc          32 of 32 items passed, 1261 s
   PASS  routing      6 of 6 items passed, 1471 s
   PASS  lvs          10 of 10 items passed, 1764 s

The run started at 19:34. When this record was written, at 20:48, ``drc``
(the kit's main and extra rules) and ``lvs`` were still running, so their
verdicts, and those of ``goals``, ``faults`` and ``record`` that come after
them, are not known, and the run has printed no final line yet. Of the six
parts of the extra rules, three had finished, each with
``Number of DRC errors for maximum rule set: 0``. The router's own checker
(``routing``) found nothing.

The ``structure`` check first failed on ``apb_paddr[0]`` and ``[1]``, which
the block never reads since every register is a word; they are now listed
under ``[[allow]]`` with that reason, and the run above has the entry.

Causes
------

**pclk and the source clocks have no tree.** ``flow/cts.tcl`` builds clk_core
only. The APB bypass's ``sg13g2_mux2_2`` drives all 170 APB-domain flip-flops
(1,011 fF, 3.29 ns of slew at the slow corner), and ``clk_bp`` and ``clk_loc``
drive 14 synchronizer and divider flip-flops each straight from the port. This
is all of ``electrical``'s capacitance, fanout and clock-pin slew misses and
``clocks``' tree and slew items.

**Setup at the slow corner in func_fast** misses on 18 endpoints by up to
0.851 ns, all in the servo (``u_servo.state`` to ``u_servo.code_now``). The
paths run through placement-time buffers (``sg13g2_buf_1`` driving 79 fF in
0.62 ns) that no repair has seen with routed parasitics. ``flow/eco.tcl``, a
repair on the extracted routed database, is written for this and not yet run.

**Hold** misses on SRAM inputs by up to 0.052 ns (45 endpoints at the fast
corner, ``A_ADDR`` and ``B_DIN``). The flow's repair met them with estimated
parasitics and a 0.05 ns margin.

**Crossings**: synthesis merged ``core_in_reset``, the core half's reset
flag for the APB domain, with an equal register in slice 5's patch sum
(``g_slice[5].u_slice.g_patch.u_patch_sum.reset``), so the crossing lost its
listed name. The register needs a ``keep`` in the RTL, which is a change after
freeze with this report as its reason.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report`` with the extracted SPEF
     - fails at the slow corner: insertion 3.468 ns (limit 2.7), skew 0.886 ns
       (limit 0.6); the fast corner passes with 1.489 and 0.403 ns; both
       forwarded clocks within 0.3 ns of the mean
   * - ``make check-capture-hold`` with the extracted SPEF
     - fails: 14 endpoints from the APB domain into the core miss hold by up
       to 0.137 ns at the fast corner; the slow corner passes
   * - ``make check-scan`` on ``8_final.odb``
     - pass, 8 chains of 1312 to 1313 flops, pattern intact
   * - ``make check-reset-x`` on the final netlist
     - pass, 1385 clk_core edges, 132 DAC updates
   * - ``make check-floorplan`` on ``8_final.odb``
     - 56 passed, 0 failed
   * - ``make check-tm2`` on ``8_final.gds``
     - pass, 0 violations, 23 polygons, none wider than 5 um

The floorplan check first failed 18 items on the final database, because it
counted filler cells in the region densities and tree buffers below the servo's
gate as held cells outside the west end. It now leaves both out.

The routed tree is 0.5 ns slower than its estimate at the slow corner. The
centre trunk net, 3.46 mm long, was routed on Metal3 at single width instead
of double-width Metal5, because the non-default rule sets only Metal5's width
and the router picked the layer::

   clock_trunk_0_clock       rule clock_trunk  Metal5 1710 um, Metal3 442 um, Metal4 69 um
   clock_trunk_centre_clock  rule clock_trunk  Metal3 3463 um, Metal2 20 um

The slice taps thus arrive at 1.70 to 1.85 ns with 0.34 to 0.52 ns of slew,
while the west tap is unchanged at 0.87 ns. The west end's free flops are now
the earliest (2.68 ns) and the servo's tail the latest (3.47 ns).

Not done
--------

The ECO stage has not run, so no sign-off figure comes from a repair with
routed parasitics. The RTL ``keep`` for ``core_in_reset``, a tree for pclk and
the source clocks, and a trunk held to Metal5 are the next changes; each
needs a new tree and routing.

``runs/final.png`` is the final database as ``flow/picture.py`` draws it. With
filler cells in every row it shows little beyond the eight SRAM strips.
