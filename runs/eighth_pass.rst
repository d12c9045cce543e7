Eighth pass: clk_core under the insertion limit
===============================================

The eighth pass is the layout of commit 7941e03
(``7941e03`` of the clock multiplexer in two NAND stages, runs/clock_mux_nand.rst,
and the tree that goes with it). It was built by one ``make signoff
THREADS=8`` in a clean clone of that commit (``/work/release12``, beside the
locked limits, ``signoff lock`` passing before the start, ``build/`` a link
to an empty cache folder), from synthesis to GDS, the views, the signoff
command and every own check.

clk_core's insertion delay is 2.389 ns in ``func_fast`` and 2.415 ns in
``func_slow`` at the slow corner after extraction, under the 2.7 ns limit
and the 2.55 ns aim, against 2.800 and 2.804 ns on release 1.1. Skew is
0.383 ns (0.494 ns before), and both forwarded clocks are within 0.3 ns of
the mean. The class ``clock_insertion_ns`` is closed on this layout and its
row has left signoff/pending.

It is not release 1.2. The signoff command in ``make signoff`` ended
**SIGNOFF FAIL** on its record alone: setup moved from the recorded
+0.350 ns to +0.501 ns, 0.151 ns against the 0.15 ns that the record allows,
and the excepted endpoints from 670 to 678. ``signoff run --record`` on the
same build renewed runs/signoff.csv, and the release needs one more
``make signoff`` from a clean checkout of a commit that holds it. The own
floorplan check also failed on this layout, on its own limit and not on the
layout (below), and is fixed in commit 7ca1161.

Timeline
--------

From the file times of the clean clone's build folder (start 03:16:57 UTC,
2026-12-28):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis, floorplan, power grid
     - 03:19
     - 3 min
   * - placement
     - 03:38
     - 18 min
   * - scan, tree, repair, capture hold
     - 03:48
     - 11 min
   * - global route
     - 04:11
     - 23 min
   * - detailed route with antenna rounds
     - 05:19
     - 68 min
   * - extraction, timing ECO, final database and GDS
     - 05:26
     - 7 min
   * - views (LEF, netlists, SPEF, SDC, nine Liberty models)
     - 05:34
     - 8 min
   * - signoff command (``-j 12``), beside the other checks
     - 06:00
     - 24 min
   * - timed switch on the netlist, both corners side by side, and the end
     - 06:29
     - 53 min for the two runs

``make signoff`` ran 3 h 12 min and ended with exit code 2 on three checks:
the signoff command (its record), the floorplan check and the bad-input case
of the netlist switch (below). Every other own check passed and every other
bad-input case failed as it must.

Beside it ran a copy of the same flow in another build folder, niced and
about 20 minutes ahead, whose databases came out byte for byte the same
(SHA-256 of every database from ``2_floorplan.odb`` to ``8_final.odb``),
one CI run and the bench and mutants runs of the test-mode check.

Clock report
------------

``make clock-report`` on the final database with the extracted SPEF of
each corner (``final-clock-report``)::

   PASS func_fast slow: insertion 2.389 ns (limit 2.7) at u_servo.codes[19][3]$_DFFE_PP_/CLK
   PASS func_fast slow: skew 0.383 ns (limit 0.6) over 10372 pins, earliest 1.956 at g_slice[4].u_slice.g_pixel[1].u_encoder.running[4]$_SDFF_PP0_/CLK, common path credit 0.050
   PASS func_fast slow: fe_clk +0.185 ns from the mean register arrival 2.271 (limit 0.3)
   PASS func_fast slow: ser_clk +0.061 ns from the mean register arrival 2.271 (limit 0.3)
   PASS func_fast fast: insertion 1.150 ns (limit 2.7) at g_slice[1].u_slice.u_bank.skipped_count[23]$_SDFFE_PP0P_/CLK
   PASS func_fast fast: skew 0.240 ns (limit 0.6) over 10372 pins, earliest 0.889 at u_servo.servo_net_8[0]$_DFF_P_/CLK, common path credit 0.020
   PASS func_fast fast: fe_clk -0.025 ns from the mean register arrival 1.088 (limit 0.3)
   PASS func_fast fast: ser_clk +0.021 ns from the mean register arrival 1.088 (limit 0.3)
   PASS func_slow slow: insertion 2.415 ns (limit 2.7) at u_servo.codes[19][3]$_DFFE_PP_/CLK
   PASS func_slow fast: insertion 1.158 ns (limit 2.7) at g_slice[1].u_slice.u_bank.skipped_count[23]$_SDFFE_PP0P_/CLK

The skew and forwarded-clock lines of ``func_slow`` equal those of
``func_fast``. The stage table and the budget are in Liardel-TRG plan,
Insertion budget. In short, the multiplexer went from 0.565 ns to
0.224 ns, the first trunk buffer beside it and the 2.2 mm net that it now
drives cost 0.016 and 0.028 ns more, and the latest slice (slice 1's bank)
ends at 2.351 ns. The latest sinks are the servo's, behind the west end's
branch, where seven padding buffers of about 0.10 ns each took the branch to
2.389 ns. The padding aimed that branch at 2.341 ns through release 1.1's
measured difference for the west end (-0.13 ns), which no longer held with
the first trunk buffer moved, so 0.04 ns of the figure is padding on the
latest branch.

Before routing the tree stage read 2.444 ns on its estimate and 2.34 ns with
the measured differences; ``fe_clk`` read +0.310 ns on the estimate and
+0.106 ns with them, and came out at +0.185 ns.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Eighth pass
   * - Insertion, slow corner, ``func_fast`` / ``func_slow`` (ns)
     - 2.800 / 2.804
     - 2.389 / 2.415
   * - Skew, slow / fast corner (ns)
     - 0.494 / 0.408
     - 0.383 / 0.240
   * - ``fe_clk`` from the mean, slow / fast (ns)
     - -0.035 / -0.125
     - +0.185 / -0.025
   * - ``ser_clk`` from the mean, slow / fast (ns)
     - +0.122 / +0.060
     - +0.061 / +0.021
   * - Setup, worst (ns)
     - +0.350
     - +0.501
   * - Hold, worst, fast corner (ns)
     - +0.043
     - +0.036 (``fe_thermo[509]``)
   * - Capture hold in scan, fast corner (ns)
     - +0.151
     - +0.072
   * - Clock slew, typical corner (ps)
     - 51.8
     - 46.0
   * - SRAM output load, worst (fF)
     - 9.52
     - 9.19
   * - Static IR drop, VDD / VSS (mV)
     - 1.29 / 2.435
     - 1.98 / 1.60
   * - Power, ``test=workload`` (mW)
     - 61.844
     - 61.600
   * - Synthesized cells (Yosys count)
     - 148,823
     - 149,567
   * - Timing models against flat timing, worst difference (ns)
     - 0.030
     - 0.029
   * - Clock reconvergence credit in the models, func_fast slow (ns)
     - 0.0541
     - 0.0212

Hold at the fast corner is 7 ps smaller than on release 1.1 and capture hold
in scan 79 ps smaller. Both pass, but this pass gives away that margin, and
the release needs it looked at. Synthesis gave 377 more cells for a change of
five clock cells and two gates, which is Yosys's and ABC's own spread, not
the multiplexer.

The signoff command in make signoff
-----------------------------------

``signoff run signoff/trg.toml -j 12`` (folder ``build/signoff/trg``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  bench        18 of 18 items passed, 50 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  crossings    13 of 13 items passed, 237 s
   PASS  placement    3 of 3 items passed, 240 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  grid         7 of 7 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 544 s
   PASS  electrical   28 of 28 items passed, 553 s
   PASS  macros       7 of 7 items passed, 574 s
   PASS  slack        66 of 66 items passed, 578 s
   PASS  power        5 of 5 items passed, 584 s
   PASS  corners      15 of 15 items passed, 593 s
   PASS  rtl          6 of 6 items passed, 637 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  exceptions   3 of 3 items passed, 1016 s
   PASS  clocks       24 of 24 items passed, 1017 s
   PASS  constrained  26 of 26 items passed, 1017 s
   PASS  sdc          32 of 32 items passed, 1019 s
   PASS  routing      6 of 6 items passed, 1226 s
   PASS  lvs          10 of 10 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 1438 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL trg (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The two record items that failed::

   setup_slack_ns: 0.50057, recorded as 0.34969 (within 0.15)
   excepted_endpoints: 678, recorded as 670 (within 0.02)

The exceptions are the same 36, and the categories that the timing check's
audit lists are the same in number as on release 1.1 in every mode. Which
eight endpoints were added was not traced in this run; they were traced
afterwards to four more scan links between ``pclk`` and ``clk_core``
flip-flops (runs/exception_endpoints.rst). The slack check has 66 items
against 72, because in ``scan_shift`` ``test_mode`` now holds both source
enables low ahead of their gates and no gating check is left there
(Liardel-TRG timing constraints, Modes and case analysis). The mutants check
had two survivors, 16 (proved equivalent, runs/mutant16.rst) and a new draw,
22 (the APB bypass's ``scan_clk`` input stuck at 1), which the test-mode
check of commit ab4a509 catches (runs/mutant22.rst); that commit came after
7941e03 and is not in this layout's bench.

``signoff run signoff/trg.toml -j 8 --record --out build/signoff/trg_record``
on the same build then renewed runs/signoff.csv (16 figures) and ended::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every other check's line as above.

``signoff run signoff/trg.toml -j 8 --release --out build/signoff/trg_release``
in the same clone, on the same build, with the renewed record (runs 06:31 to
07:03)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        18 of 18 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 1591 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

(the other 23 checks' lines are those of the run above). The release bars
therefore pass on this layout with the renewed record. This does not make a
release, because the layout was built from a commit whose record was stale.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report (``final-clock-report``)
     - pass, lines above
   * - capture hold in scan (``final-capture-hold``)
     - pass, worst +0.072 ns, fast corner, scan_clk to clk_core
   * - scan shift (``final-scan``)
     - pass, 8 chains of 1,313 to 1,314 flops, 9 passed
   * - four-state reset on the final netlist (``final-reset-x``)
     - pass, 1,385 clk_core edges, 132 DAC updates
   * - floorplan and scan targets on the final database (``final-floorplan``)
     - **fail**, 59 of 62: chain 7 empty, chains unbalanced, 1,313 flops off
       a chain. The check followed a scan wire through at most four
       buffers, and on this layout ``scan_in[7]`` reaches slice 7 through
       five (``scan_in_buffer_7`` and four repair buffers). The scan shift
       passed every chain. With the limit at 12 buffers (commit 7ca1161) the
       check passes 62 of 62 on this database, and both of its bad-input
       cases still fail as they must.
   * - TopMetal2 spacing (``final-tm2``)
     - pass, 0 violations, 23 polygons
   * - timed switch on the RTL (``check-switch``)
     - pass, shortest phase 3.750 ns, drain window at most 61 cycles
   * - timed switch on the final netlist with SDF, slow
       (``final-switch-netlist-slow``)
     - pass, shortest phase 3.429 ns (low, at ``fe_clk``), 3.526 ns at the
       slices' leaves and 3.624 ns at the root, 0 under 3.4 ns, no count
       lost, drain window at most 60 cycles
   * - the same, fast (``final-switch-netlist-fast``)
     - pass, shortest phase 3.620 ns at ``fe_clk``, 3.695 ns at the root,
       0 under 3.4 ns, no count lost, drain window at most 60 cycles
   * - its bad-input case (``check-switch-netlist-case``)
     - the run failed as it must, on leaf 3 high for 3.351 ns, but the case
       **failed** on its expected text ``leaf 3 high for 3.2``, which held
       the figure of earlier layouts. The text is ``leaf 3 high for 3.`` in
       commit 5356b36, and the case with it passes on this build
       (``make check-switch-netlist-case`` in the same clone)
   * - clock multiplexer proof and its case
     - pass; the bit 0 case fails at frame 21 as it must
   * - timing models against flat timing (``model-compare``)
     - pass, 0 misses over 50 ps, 0 errors, worst difference 0.029 ns
   * - LEF against the layout (``check-lef``), north pin order
     - pass; 528 north pins, the committed list matches
   * - every bad-input case
     - fails as it must

Fast-corner offsets
-------------------

``make clock-offsets`` on this layout (the final database and the views'
SPEF of each corner) gave the port registers' and SRAM clock pins' offsets of
Liardel-TRG plan, Fast-corner offsets. The latest
``fe_thermo`` capture register is 0.016 ns nearer the mean and the SRAM
clock pins at most 0.024 ns after their bank's earliest launching flip-flop
(0.165 ns on release 1.1). Two offsets moved the wrong way, the latest
``ser_ready`` capture register by 0.005 ns and the earliest ``ser_data``
launch by 0.022 ns; ``ser_clk`` moved 0.039 ns earlier with it.

Hashes
------

::

   527fcb5ba3e0423bc8c57392cdaa667323f33c8f503daded170020b17300472d  8_final.odb
   ac44bf5276e80e2fe17e028e7e31bddfc49028f2293e53a1c220b548ecfd16c6  8_final.gds
   cb85106a05090349  trg_func_fast_slow.lib
   98ea23b03246e567  trg_func_fast_fast.lib
   0aad5ebbf4d68fb5  trg_func_slow_slow.lib
   bd7b84870c77bb09  trg_func_slow_fast.lib
   164c8eec0ca24dfd  trg_scan_shift_slow.lib

What failed or went unchecked
-----------------------------

- The record (setup and excepted endpoints), the floorplan check's buffer
  limit and the switch case's expected text, above. Release 1.2 needs a
  clean ``make signoff`` of a commit with the renewed record and both fixes.
- The shortest low phase at ``fe_clk`` is 3.429 ns at the slow corner, 29 ps
  above the 3.4 ns limit, against 3.528 ns on release 1.1. The seven and more
  padding buffers of the west end's branch, where ``fe_clk`` is taken, each
  fall a little later than they rise (Liardel-TRG plan, Insertion budget).
- The forwarded-clock joins are chosen on the slow corner's estimate only;
  the fast corner was read after routing.
- ``fe_clk`` moved 0.22 ns later against the mean at the slow corner, so the
  front end has 0.22 ns less for its clock-to-output into ``fe_thermo``
  (Liardel-TRG integration notes, What changes with the next layout).
- Padding on the latest branch (0.04 ns), above.
- The extraction rules hold one width per layer and so charge the 2x trunk
  at minimum-width resistance (runs/trunk_width.rst); the trunk's share of
  the figure is likely overstated by about 0.1 ns. Not a sign-off result.
- ``flow/eco_route.py`` maps a non-default rule's layers by index and would
  stop on a timing ECO that touches a trunk or branch net
  (runs/trunk_width.rst). No ECO has touched one.
- The kit's extra DRC rules were not run, as in every sign-off run.
