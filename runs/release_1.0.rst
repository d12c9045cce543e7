Release 1.0
===========

Release 1.0 is commit 308b977 (``308b9778156cd61488f56b0d16542ba7c18d1feb``),
the commit that holds the record renewed on the seventh pass
(runs/seventh_pass.rst). It was built by one ``make signoff THREADS=8`` in a
clean clone of that commit (``/work/release``, beside the locked limits,
``signoff lock`` passing before the start, ``build/`` a link to an empty
cache folder), from synthesis to GDS, the views, the signoff command and
every own check, and then ``signoff run signoff/trg.toml -j 8 --release`` on
the same build.

The signoff command ended **SIGNOFF PASS** in ``make signoff`` (30 passed)
and **SIGNOFF PASS** again as the release run (lines below). The block is
nevertheless **not signed off in full**: two own checks miss, each with its
row in signoff/pending, and ``make signoff`` ended with exit code 2 on them:

- ``clock_insertion_ns``: clk_core insertion 2.800 ns at the slow corner in
  func_fast and 2.804 ns in func_slow (limit 2.7 ns), at
  ``g_slice[5].u_slice.u_bank.skipped_count[27]``; skew 0.494 ns passes.
- ``model_compare``: the Liberty models of func_fast and func_slow read hold
  at ``fe_thermo`` (all 512 bits, worst ``fe_thermo[326]``, 0.083 ns) and
  ``ser_ready`` (0.076 ns) more pessimistically than flat timing at the slow
  corner, against an allowed difference of 50 ps.

Timeline
--------

From the file times of the clean clone's build folder (start 12:55:43 UTC,
2026-12-27):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis, floorplan, power grid
     - 12:57
     - 2 min
   * - placement
     - 13:21
     - 23 min
   * - scan, tree, repair, capture hold
     - 13:30
     - 9 min
   * - global route
     - 13:59
     - 29 min
   * - detailed route with three antenna rounds
     - 15:31
     - 92 min
   * - extraction, timing ECO, final database and GDS
     - 15:37
     - 6 min
   * - views (LEF, netlists, SPEF, SDC, nine Liberty models)
     - 15:46
     - 9 min
   * - signoff command (``-j 8``), beside the other checks
     - 16:03
     - 17 min
   * - timed switch on the netlist, both corners side by side, and the end
     - 16:21
     - 2,054 and 2,050 s for the two runs
   * - ``signoff run --release`` on the same build
     - 16:51 (started 16:31:44)
     - 19 min

``make signoff`` ran 3 h 25 min 11 s (peak memory 10.8 GB) and ended with
exit code 2; of its checks ``final-clock-report`` and ``model-compare``
failed, every other one passed, and every bad-input case failed as it must.
It took an hour less than the seventh pass (4 h 24 min) with the same
results; beside it ran one CI run (9 minutes, six threads) and one OpenSTA
session of two threads (below).

The same layout
---------------

Every database, from ``1_synth.v`` to ``8_final.odb``, is byte for byte
that of the seventh pass (compared with ``cmp`` for ``1_synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``4_scan.odb``,
``5_cts.odb``, ``5_repair.odb``, ``5_capture.odb``, ``6_grt.odb``,
``7_route.odb``, ``7_eco.odb`` and ``8_final.odb``), as are the netlist,
the LEF and the func_fast slow model of the views. The GDS differs from the
seventh's only in its time stamps: of its 14,046,137 records, the library's
BGNLIB and the 243 structures' BGNSTR records differ and no other (a record
by record comparison); the SPEF files differ only in their ``*DATE`` line.

The final database and GDS of release 1.0 have these SHA-256 sums::

   c91c03e43448c6bf5e78de121177d7642bc0f81d4791b4a2a56cbdef49df167b  8_final.odb
   80ee7e2c8be21748e9b7cca3b06a5ca01a91f7b4301e97635c1169eb061caec8  8_final.gds

and the hand-off views these (first 16 hex digits)::

   8980bc07f04e768c  trg.v
   fd4227c107ea9410  trg.pg.v
   83cc99f025ff1acd  trg.lef
   d91ecba69f6d31f5  trg_func_fast.sdc
   43bdfe915b632d57  trg_func_slow.sdc
   29443e8d0e0af4b6  trg_scan_shift.sdc
   d32eb71ad10f43be  trg_func_fast_slow.lib
   321309d671b7b578  trg_func_fast_fast.lib
   19795707f6167c90  trg_func_slow_slow.lib
   0a10479c091dac1f  trg_func_slow_fast.lib

The signoff command in make signoff
-----------------------------------

``signoff run signoff/trg.toml -j 8`` (folder ``build/signoff/trg``), the
tool's lines without its notes::

   signoff 1.6d: trg (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 34 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  placement    3 of 3 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  crossings    13 of 13 items passed, 182 s
   PASS  grid         7 of 7 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 293 s
   PASS  macros       7 of 7 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 418 s
   PASS  electrical   28 of 28 items passed, 423 s
   PASS  slack        72 of 72 items passed, 436 s
   PASS  power        5 of 5 items passed, 437 s
   PASS  corners      15 of 15 items passed, 449 s
   PASS  rtl          6 of 6 items passed, 485 s
   PASS  ir           2 of 2 items passed, 597 s
   PASS  constrained  26 of 26 items passed, 708 s
   PASS  clocks       24 of 24 items passed, 708 s
   PASS  exceptions   3 of 3 items passed, 708 s
   PASS  sdc          32 of 32 items passed, 709 s
   PASS  routing      6 of 6 items passed, 837 s
   PASS  lvs          10 of 10 items passed, 931 s
   PASS  drc          3 of 3 items passed, 978 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.4882e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5522e+06 wire_length_um=6.3986e+06 power_mw=61.844 period_ns=7.5 setup_slack_ns=0.34969 hold_slack_ns=0.042964 timed_endpoints=64769 exceptions=36 excepted_endpoints=670 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes the tool printed, in full: two listed latches and two listed unread
inputs (structure); 3 coverage points in constant code not counted; mutant
16 survived among those the tool names (``count_loc[1]`` inverted in the
clock multiplexer), within the pass bar; equivalence and the RTL check
compared only with ``scan_en`` low and left the eight ``scan_out`` bits out;
crossings did not search scan_shift, took inputs timed against a clock as
synchronous unless listed, and left ``u_system.clear_bp*`` listed with its
reason but not verified, and Gray coding, pulse widths and data stability to
the bench; antenna diodes count as capacitance, not fanout; power's activity
comes from a run without cell delays, so glitch power is left out; the
extraction rules are nominal, with max and min RC at 1.12 and 0.88 times
their capacitance; IR drop is static with ideal supplies on the TopMetal2
pins; constrained: ``core_rst_n`` and ``presetn`` timed by
``set_max_delay`` alone; the flow SDC is not among the main mode's files;
the router's checker skips some LEF58_ENCLOSURE rules and held nets with a
non-default rule to the LEF's spacing; LVS and DRC treat the SRAMs as black
boxes; **the kit's extra DRC rules were not run** (``decks.extra_rules`` is
false for a design of over 10,000 cells) and density was not checked.

From the same run's report: clock slew 51.8 ps at worst at the typical
corner (limit 150), clk_core port skew 0.429 ns and pclk 0.354 ns, static IR
drop 1.29 mV on VDD and 2.435 mV on VSS (0.20 %), power at the workload
61.84 mW (clock 21.71 mW).

The release run
---------------

``signoff run signoff/trg.toml -j 8 --release --out build/signoff/trg_release``
in the same clone on the same build::

   signoff 1.6d: trg (block, ihp-sg13g2); logs in build/signoff/trg_release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        18 of 18 items passed, 32 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  crossings    13 of 13 items passed, 157 s
   PASS  antenna      1 of 1 items passed, 205 s
   PASS  placement    3 of 3 items passed, 309 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 380 s
   PASS  electrical   28 of 28 items passed, 382 s
   PASS  slack        72 of 72 items passed, 388 s
   PASS  macros       7 of 7 items passed, 390 s
   PASS  corners      15 of 15 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 422 s
   PASS  power        5 of 5 items passed, 423 s
   PASS  ir           2 of 2 items passed, 595 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  mutants      2 of 2 items passed, 835 s
   PASS  rtl          6 of 6 items passed, 857 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  constrained  26 of 26 items passed, 1047 s
   PASS  clocks       24 of 24 items passed, 1047 s
   PASS  exceptions   3 of 3 items passed, 1048 s
   PASS  sdc          32 of 32 items passed, 1049 s
   PASS  lvs          10 of 10 items passed, 1139 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.4882e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5522e+06 wire_length_um=6.3986e+06 power_mw=61.844 period_ns=7.5 setup_slack_ns=0.34969 hold_slack_ns=0.042964 timed_endpoints=64769 exceptions=36 excepted_endpoints=670 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran 19 min 11 s (peak memory 9.9 GB) and exited 0. Its notes were those
of the run in ``make signoff``, word for word, but one: the extra DRC rules'
note reads "the kit's extra rules were not run: this is a release of over
10,000 cells".

Own checks
----------

Each from its log in ``build/trg/reports/signoff_lanes/`` of the clean
clone:

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - clock report (``final-clock-report``)
     - **FAIL**: insertion 2.800 ns func_fast and 2.804 ns func_slow at the
       slow corner (limit 2.7); 1.375 and 1.376 ns at the fast corner; skew
       0.494 ns slow (common path credit 0.078) and 0.408 ns fast (limit
       0.6); fe_clk -0.035 and ser_clk +0.122 ns from the mean register
       arrival (2.632 ns) slow, -0.125 and +0.060 ns fast (limit 0.3)
   * - hold in scan capture (``final-capture-hold``)
     - pass, +0.151 ns worst (fast corner, scan_clk to clk_core)
   * - scan shift (``final-scan``)
     - pass, 8 chains of 1,313 to 1,314 flops and scan_out low with
       scan_en low (9 of 9)
   * - four-state reset on the final netlist (``final-reset-x``)
     - pass
   * - floorplan and scan targets on the final database
       (``final-floorplan``)
     - pass, 62 of 62
   * - TopMetal2 spacing (``final-tm2``)
     - pass, 0 violations, 23 polygons, none wider than 5 um
   * - timed switch on the RTL (``check-switch``)
     - pass, shortest phase 3.750 ns, drain window at most 61 cycles
   * - timed switch on the final netlist with SDF, slow
       (``final-switch-netlist-slow``)
     - pass, shortest phase 3.528 ns (low) at the root, 3.616 ns at the
       worst slice leaf, 0 phases under 3.4 ns, no count lost, drain window
       at most 60 cycles
   * - the same, fast (``final-switch-netlist-fast``)
     - pass, shortest phase 3.658 ns, 0 under 3.4 ns, no count lost, drain
       window at most 60 cycles
   * - timing models against flat timing (``model-compare``)
     - **FAIL**, 4 misses over 50 ps, 0 errors: hold at fe_thermo (512 of
       512 bits, worst fe_thermo[326] flat +0.466, model +0.383 ns) and
       ser_ready (flat +0.522, model +0.446 ns), func_fast and func_slow,
       slow corner; every other port within 50 ps
   * - LEF against the layout (``check-lef``)
     - pass, 0 failures
   * - north pin order (``check-pin-order``)
     - pass, 528 north pins, the committed doc/north_pins.csv matches
   * - global-route estimate against extraction (``rc-compare``)
     - ran; flow layer RC: worst -0.088 ns estimated against +0.040 ns
       extracted, the 20 worst paths 0.066 ns apart on average
   * - bad-input cases: scan, reset, switch on the RTL and the netlist,
       TopMetal2, floorplan (turned SRAM, untied spare), model, LEF, pin
       order, estimate, ECO clock-wire guard
     - each failed as it must

Both netlist switch runs left out what the simulator cannot take, as each
printed: 106,197 conditional IOPATHs, 227 interconnects into antenna
diodes, 8 interconnects into assigned ports, 256 read paths of the SRAMs'
port B (never read) and 189,499 timing checks.

The cause of the model misses, measured
---------------------------------------

A session of OpenSTA on the seventh pass's views (the same netlist and,
but for its date line, the same SPEF), func_fast at the slow corner,
``report_checks -path_delay min -format full_clock_expanded``: the flat hold
path into ``fe_thermo[326]`` and the one into ``ser_ready`` each take
**0.060 ns of clock reconvergence pessimism** back, the late and early
difference of the clock multiplexer's ``and2``, ``or2`` and ``mux2``
(0.548 ns early, 0.608 ns late), which the port budget's reference register
and the capturing flop share. A model's port arcs begin at the clock port
and cannot carry that credit, so the model reads those holds 0.060 ns worse;
the remaining 0.023 and 0.016 ns were not traced. The setup side at the same
ports differs by 0.046 and 0.042 ns, under the 50 ps allowed. The model is
pessimistic, not optimistic, at these ports. No change was made to the
models or to the comparison.

Open, with their rows
---------------------

``clock_insertion_ns`` and ``model_compare`` in signoff/pending, as above.
Three attempts in the flow and a fourth set of trials on the tree
(runs/seventh_pass.rst) left the insertion over its limit; the model
difference is the credit measured above. Neither has a 'tool:' reason: the
signoff command served the design, and no locked limit was found to
misstate the requirements.
