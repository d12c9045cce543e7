Release 1.1
===========

Release 1.1 is commit 8b0531a (``8b0531af94e77a595692700fe6fc3f93bde334c8``), the
commit that gives the timing models the clock reconvergence credit at the
tree root (runs/model_credit.rst). It was built by one ``make signoff THREADS=8`` in a
clean clone of that commit (``/work/release11``, beside the locked limits,
``signoff lock`` passing before the start, ``build/`` a link to an empty
cache folder), from synthesis to GDS, the views, the signoff command and
every own check, and then ``signoff run signoff/trg.toml -j 8 --release`` on
the same build.

The signoff command ended **SIGNOFF PASS** in ``make signoff`` (30 passed,
record compared) and **SIGNOFF PASS** (30 passed) as the release run (lines
below).
``make signoff`` ended with exit code 2 on one own check alone:

- ``clock_insertion_ns``: clk_core insertion 2.800 ns at the slow corner in
  func_fast and 2.804 ns in func_slow (limit 2.7 ns), at
  ``g_slice[5].u_slice.u_bank.skipped_count[27]``; skew 0.494 ns passes.
  This is the class that three attempts in the flow and a fourth set of
  trials left over its limit (runs/seventh_pass.rst); it stays in
  signoff/pending, and the block is **not signed off in full**. The clock
  report's branch lines on this layout show that the padding does not set
  the figure: the slice 6 bank branch, which has no padding buffer (a query
  of the final database for the loads of every ``clock_pad_*`` cell), ends
  at 2.775 ns.

The timing model comparison, which missed on release 1.0, passes: 0 misses
over 50 ps, worst difference 0.030 ns.

Timeline
--------

From the file times of the clean clone's build folder (start 17:26:46 UTC,
2026-12-27):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis, floorplan, power grid
     - 17:28
     - 1 min
   * - placement
     - 17:42
     - 14 min
   * - scan, tree, repair, capture hold
     - 17:47
     - 5 min
   * - global route
     - 18:03
     - 16 min
   * - detailed route with three antenna rounds
     - 19:17
     - 73 min
   * - extraction, timing ECO, final database and GDS
     - 19:23
     - 6 min
   * - views (LEF, netlists, SPEF, SDC, nine Liberty models)
     - 19:31
     - 8 min
   * - signoff command (``-j 12``), beside the other checks
     - 19:51
     - 19 min
   * - timed switch on the netlist, both corners side by side, and the end
     - 20:07
     - 35 min for the two runs
   * - ``signoff run --release`` on the same build
     - 20:25 (started about 20:08)
     - 17 min

``make signoff`` ran 2 h 41 min 3 s and ended with exit code 2; of its
checks ``final-clock-report`` alone failed, every other one passed, and
every bad-input case failed as it must. Beside it ran one CI run (5 min) and
a run of the kit's extra DRC rules on release 1.0's GDS (below).

The same layout
---------------

Every database, from ``1_synth.v`` to ``8_final.odb``, is byte for byte
that of release 1.0 (SHA-256 compared for ``1_synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``4_scan.odb``,
``5_cts.odb``, ``5_repair.odb``, ``5_capture.odb``, ``6_grt.odb``,
``7_route.odb``, ``7_eco.odb`` and ``8_final.odb``)::

   c91c03e43448c6bf5e78de121177d7642bc0f81d4791b4a2a56cbdef49df167b  8_final.odb
   4edd3d8153e1b9b3c89cb97066da0ac5c7db3fe2100a34df85164b31867194db  8_final.gds

The GDS differs from release 1.0's only in its time stamps: of its
14,046,137 records, the library's BGNLIB and the 243 structures' BGNSTR
records differ and no other (a record by record comparison). The netlists,
the LEF and the three SDC files of the views are byte for byte release
1.0's. The Liberty models of every mode and corner changed, and in the
func_fast slow model only the pin groups of ``fe_thermo`` (512 bits) and
``ser_ready`` differ (a pin by pin comparison); the models' first 16 hex
digits::

   a041543c17037e68  trg_func_fast_slow.lib
   c85b7bffd2f97ff6  trg_func_fast_fast.lib
   497a838575f18553  trg_func_slow_slow.lib
   37a8632124bc2fda  trg_func_slow_fast.lib
   cbcb839c461357ac  trg_scan_shift_slow.lib

Each model session printed its credit (``build/trg/views/model_*.log``):

.. list-table:: Clock reconvergence credit in the models (ns)
   :header-rows: 1

   * - Mode
     - slow
     - typical
     - fast
   * - func_fast (clk_bp)
     - 0.0541
     - 0.0331
     - 0.0216
   * - func_slow (clk_loc)
     - 0.0533
     - 0.0326
     - 0.0213
   * - scan_shift (scan_clk)
     - 0.0362
     - 0.0221
     - 0.0147

and in each the credit went to the checks of 513 inputs, ``fe_thermo`` and
``ser_ready``, and to no other.

The signoff command in make signoff
-----------------------------------

``signoff run signoff/trg.toml -j 12`` (folder ``build/signoff/trg``), the
tool's lines without its notes::

   signoff 1.6d: trg (block, ihp-sg13g2); logs in build/signoff/trg
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  bench        18 of 18 items passed, 38 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  crossings    13 of 13 items passed, 216 s
   PASS  grid         7 of 7 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 339 s
   PASS  antenna      1 of 1 items passed, 385 s
   PASS  placement    3 of 3 items passed, 400 s
   PASS  macros       7 of 7 items passed, 410 s
   PASS  parasitics   3 of 3 items passed, 472 s
   PASS  electrical   28 of 28 items passed, 493 s
   PASS  power        5 of 5 items passed, 503 s
   PASS  slack        72 of 72 items passed, 503 s
   PASS  corners      15 of 15 items passed, 509 s
   PASS  rtl          6 of 6 items passed, 563 s
   PASS  ir           2 of 2 items passed, 688 s
   PASS  exceptions   3 of 3 items passed, 806 s
   PASS  clocks       24 of 24 items passed, 807 s
   PASS  constrained  26 of 26 items passed, 807 s
   PASS  sdc          32 of 32 items passed, 808 s
   PASS  routing      6 of 6 items passed, 940 s
   PASS  lvs          10 of 10 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.4882e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5522e+06 wire_length_um=6.3986e+06 power_mw=61.844 period_ns=7.5 setup_slack_ns=0.34969 hold_slack_ns=0.042964 timed_endpoints=64769 exceptions=36 excepted_endpoints=670 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the report's 333 items, every one has the same status and text as in
release 1.0's run, but for the build folder's path in four (a comparison of
the two ``report.json`` files). Its notes were those of release 1.0's run,
word for word: among them **the
kit's extra DRC rules were not run** (``decks.extra_rules`` is false for a
design of over 10,000 cells) and density was not checked; mutant 16
survived (``count_loc[1]`` inverted in the clock multiplexer) within the
pass bar.

The release run
---------------

``signoff run signoff/trg.toml -j 8 --release --out build/signoff/trg_release``
in the same clone on the same build::

   signoff 1.6d: trg (block, ihp-sg13g2); logs in build/signoff/trg_release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        18 of 18 items passed, 29 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 133 s
   PASS  crossings    13 of 13 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 179 s
   PASS  grid         7 of 7 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 375 s
   PASS  parasitics   3 of 3 items passed, 380 s
   PASS  electrical   28 of 28 items passed, 381 s
   PASS  slack        72 of 72 items passed, 383 s
   PASS  corners      15 of 15 items passed, 384 s
   PASS  power        5 of 5 items passed, 435 s
   PASS  macros       7 of 7 items passed, 771 s
   PASS  lvs          10 of 10 items passed, 810 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  routing      6 of 6 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 907 s
   PASS  rtl          6 of 6 items passed, 920 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  constrained  26 of 26 items passed, 991 s
   PASS  clocks       24 of 24 items passed, 991 s
   PASS  exceptions   3 of 3 items passed, 992 s
   PASS  sdc          32 of 32 items passed, 993 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.4882e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5522e+06 wire_length_um=6.3986e+06 power_mw=61.844 period_ns=7.5 setup_slack_ns=0.34969 hold_slack_ns=0.042964 timed_endpoints=64769 exceptions=36 excepted_endpoints=670 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran 16 min 47 s and exited 0. Its notes were those of the run in ``make
signoff``, word for word, but one: the extra DRC rules' note reads "the
kit's extra rules were not run: this is a release of over 10,000 cells".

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
     - pass, 9 of 9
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
     - pass, shortest phase 3.528 ns (low) at the root, 0 phases under
       3.4 ns, no count lost, drain window at most 60 cycles
   * - the same, fast (``final-switch-netlist-fast``)
     - pass, shortest phase 3.658 ns, 0 under 3.4 ns, no count lost, drain
       window at most 60 cycles
   * - timing models against flat timing (``model-compare``)
     - pass, 0 misses over 50 ps, 0 errors; worst difference 0.030 ns
       (func_slow, slow corner, ``fe_thermo`` hold, the model the more
       pessimistic); on the credited inputs setup reads up to 0.019 ns
       optimistic against flat timing (table below)
   * - LEF against the layout (``check-lef``)
     - pass, 0 failures
   * - north pin order (``check-pin-order``)
     - pass, 528 north pins, the committed doc/north_pins.csv matches
   * - global-route estimate against extraction (``rc-compare``)
     - ran; flow layer RC: worst -0.088 ns estimated against +0.040 ns
       extracted
   * - bad-input cases: scan, reset, switch on the RTL and the netlist,
       TopMetal2, floorplan (turned SRAM, untied spare), model, LEF, pin
       order, estimate, ECO clock-wire guard
     - each failed as it must

.. list-table:: Model minus flat slack at the credited inputs, release 1.1 (ns)
   :header-rows: 1

   * - Mode, corner
     - ``fe_thermo`` hold
     - ``fe_thermo`` setup
     - ``ser_ready`` hold
     - ``ser_ready`` setup
   * - func_fast slow (release 1.0)
     - -0.029 (-0.083)
     - +0.019 (-0.046)
     - -0.022 (-0.076)
     - +0.012 (-0.042)
   * - func_fast fast
     - -0.014
     - +0.012
     - -0.011
     - +0.008
   * - func_slow slow
     - -0.030
     - +0.015
     - -0.023
     - +0.008
   * - func_slow fast
     - -0.014
     - +0.011
     - -0.011
     - +0.007

Every other port's difference is what it was in release 1.0 (at most
0.016 ns). The remaining 0.016 to 0.023 ns on the credited inputs were not
traced.

The kit's extra DRC rules on the same layout
--------------------------------------------

The signoff command leaves the kit's extra DRC rules out for a block of
over 10,000 cells, and its notes say so (above). To learn what they would
find, they were run beside ``make signoff`` on release 1.0's GDS, which is
release 1.1's layout but for its time stamps: ``signoff run
signoff/trg_extra.toml --only drc -j 4 --out build/signoff/extra_drc`` in
the clean clone of release 1.0, where ``signoff/trg_extra.toml`` was an
uncommitted copy of signoff/trg.toml with ``decks.extra_rules = true`` and
``patience = 4`` added. The signoff command split the extra rules into six
parts of one KLayout thread each, beside the main deck's three:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Markers
     - Time (s)
   * - main deck, front end / back end / wells
     - the main deck's
     - 0 / 0 / 0
     - 545 / 423 / 572
   * - extra 0 (wells, active and the other front-end rules: NW.a ...)
     - 194
     - 0
     - 9,916
   * - extra 1 (LU.a)
     - 1
     - 0
     - 978
   * - extra 2 (LU.d)
     - 1
     - 0
     - 976
   * - extra 3 (LU.d1)
     - 1
     - 0
     - 1,044
   * - extra 4 (LU.c, LU.c1)
     - 2
     - 0
     - 11,396
   * - extra 5 (metal rules: M1.c ...)
     - 93
     - 0
     - 525

The tool's lines::

   signoff 1.6d: trg_extra (block, ihp-sg13g2); logs in build/signoff/extra_drc
   PASS  drc          3 of 3 items passed, 11617 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL trg_extra (not signed off): 1 passed; not run: lock, design, ...

Its deck item reads "ran 862 KLayout rules" (590 in the main deck alone),
with 0 violations, and the GDS held to the database (0 shapes missing, 0
cells differing). It ran 3 h 14 min in all. On the first pass's layout the
well and active part and the latch-up part LU.c/LU.c1 had not finished in
180 minutes (runs/second_pass.rst); here they took 2 h 45 min and 3 h 10
min, each on one thread. Density was not checked, and the SRAMs are black
boxes, as in sign-off.
The signoff command's own release run leaves these rules out, so the
README's DRC row stays "the main deck"; the figures here are a trial's.

Open, with its row
------------------

``clock_insertion_ns`` in signoff/pending. It has no 'tool:' reason: the
signoff command served the design, and no locked limit was found to
misstate the requirements.
