Sixth pass to GDS, from a clean checkout
========================================

The sixth pass is one ``make signoff THREADS=8`` in a clean clone of commit
392473d (``/work/release`` beside the locked limits, ``build/`` a link to an
empty cache folder), from synthesis to GDS, the views, the signoff command and
every own check. The RTL is that of the fifth pass (commit a6a7297). What
changed in the flow since the fifth pass (runs/fifth_pass.rst):

- **outline**: the floorplan sets the core frozen at RTL freeze (4203.36 x
  1050.84 um, die 4223.52 x 1073.52 um) instead of sizing it from the cell
  area, which the servo's read-ahead change had lowered by 2%. The frozen
  netlist fills 47.5% of it. The floorplan check holds the die to the frozen
  size, and fails on the fifth layout::

     FAIL  die as frozen, 4223.52 x 1073.52 um  die 4208.64 x 1069.74 um

- **reproducibility**: ``submod`` filled the servo's module and named its
  boundary nets in pointer order, so a clean clone's synthesis numbered the
  servo's cells and wires in another order than the working copy's (517
  lines apart on the fifth pass). The synthesis script now names those nets
  in module order first and sorts the design after ``submod`` and before the
  servo's cells are numbered. Naming alone left 850 lines apart; with the
  sorts, two syntheses in different folders gave the same netlist byte for
  byte.
- **spare tie nets** are named apart from their tie cells
  (``<group>_tie_N_net``), so that a netlist of the scanned database builds in
  Verilator (the scan check's bad-input case).
- **clock leaves**: a leaf group whose pins span more than 200 um (half
  perimeter) is bisected again while the tree keeps three levels below each
  gate's buffer or free root, and a branch takes at most 448 sinks to leave
  room for it. On the fifth pass the latest branch before padding was slice
  7's bank, 0.19 ns after its own median because of one leaf spanning 684 um,
  and every other branch was padded up to it. Run on the fifth placement,
  the tree stage's estimate gave:

  .. list-table::
     :header-rows: 1

     * - Fifth placement, estimate
       - Insertion (ns)
       - Skew (ns)
       - Mean arrival (ns)
       - Buffers
     * - fifth pass's tree
       - 2.718
       - 0.388
       - 2.609
       - 1,485
     * - leaves split at 200 um
       - 2.624
       - 0.357
       - 2.526
       - 1,558

  The first trial crashed the timer (``Signal 11`` in
  ``sta::Genclks::copyGenClkSrcPaths``) while the forwarded clocks' buffers
  were rejoined: arrivals were read with a buffer's input open. The stage now
  reads them only while the buffer is connected.
- **sign-off lanes**: ``make signoff`` runs the signoff command and the two
  netlist switch runs side by side with the other checks, which run one after
  another.

A calibration of the trunk's wire estimate against the fifth layout's
extraction (measured resistance, via stacks, the pi model's capacitances in
the right order) was tried on the fifth pass's tree database and left out: it
moved the tap arrivals by up to 0.04 ns but left the differences to the
extracted arrivals as large as before (up to 0.09 ns at the west end's
branch, 0.06 ns at slices 2 and 3).

Stages
------

From the file times in the clean clone's build folder (started 02:29:19 UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis, floorplan, power grid
     - 02:32
     - 3 min
   * - placement
     - 02:59
     - 27 min
   * - scan, tree, repair, capture hold
     - 03:09
     - 10 min
   * - global route
     - 03:41
     - 32 min
   * - detailed route with three antenna rounds
     - 05:14
     - 92 min
   * - extraction, timing ECO, final database and GDS
     - 05:23
     - 9 min
   * - views (LEF, netlists, SPEF, SDC, nine Liberty models)
     - 05:34
     - 11 min
   * - signoff command (``-j 12``), beside the other checks
     - 06:05
     - 28 min
   * - timed switch on the netlist, both corners side by side, and the end
     - 06:48
     - 72 min

``make signoff`` ran 4 h 19 min 23 s (15,563 s) and ended with exit code 2.
Of its 26 checks these failed, each below: ``signoff-command``,
``final-clock-report``, ``final-floorplan``, ``model-compare``,
``check-pin-order``, ``final-switch-netlist-slow`` and
``final-switch-netlist-fast``. Every bad-input case failed as it must.

Up to placement the clean clone's databases (``1_synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``) are byte for byte those
of a build of the same files in the working copy (``build/s8``), which the
fifth pass's synthesis was not.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage (log)
     - Setup (ns)
     - Hold (ns)
     - Note
   * - placement, ideal clocks (``4_place.log``)
     - +0.571
     - -0.298
     - 51% of the core; +0.161 on the fifth pass
   * - tree, estimate (``5_cts.log``)
     - +0.196
     - -1.818
     - insertion 2.684 ns, skew 0.336 ns, mean 2.586 ns on the estimate
   * - repair on the tree (``5_repair.log``)
     - +0.144
     - +0.050
     -
   * - global route after repair (``6_grt.log``)
     - +0.234
     - +0.050
     - overflow 0, 2.321 mm2 of cells (53%); +0.178 and +0.051 on the fifth pass

At the tree the latest branches were again banks (slices 5, 6 and 7), whose
medians lie 0.09 to 0.11 ns under their latest sink. The split leaves now sit
together under one level-1 buffer whose net spans 805 um (slice 6), so the
tail moved one level up and halved.

Detailed route and timing ECO
-----------------------------

Detailed routing reached 0 violations after 13 iterations; three antenna
rounds followed (111, 16 and 3 violations, 132, 19 and 4 diodes), and the
final check found none. The timing ECO (``7_eco.log``) repaired on the
extracted parasitics (setup +0.150 ns, hold +0.050 ns after it) and changed 4
cells: one hold buffer, one resize and two antenna diodes. Its route held
every other net and ended with 0 violations, and its guard printed::

   eco: 4 cells new, moved or resized, 4 nets touched, 3 wires removed
   eco: no clock net's wire changed unless its pins did

The final database and GDS have these SHA-256 sums::

   2d97fc2df2e2e69aafe2d7d17e73920639a5552747e048cab7e26f76e4dfee6d  8_final.odb
   dafdecb82e02ff33cf508d4c78ed1926b7299c70868c23fb15d77129cddc1fd7  8_final.gds

The signoff command
-------------------

``signoff run signoff/trg.toml -j 12`` in the clean clone (its
``build/signoff/trg``), beside the locked limits::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 47 s
   PASS  gatesim      24 of 24 items passed, 431 s
   PASS  electrical   28 of 28 items passed, 660 s
   PASS  slack        72 of 72 items passed, 677 s
   PASS  ir           2 of 2 items passed, 1002 s
   FAIL  clocks       21 of 24 items passed, 1176 s
           fail slew/func_fast/typ_1p20V_25C: 159.04 ps (at most 150), u_system.held_wdata[17]$_DFFE_PP_/CLK; 1 of 10539 pins over
   PASS  lvs          10 of 10 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 1676 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/die_area_um2*: nothing fails under the pending row trg:goals:die_area_um2*: remove the row
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 670, recorded as 678 (within 0.02)
   figures: ... die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5518e+06 wire_length_um=6.4073e+06 power_mw=61.799 period_ns=7.5 setup_slack_ns=0.15063 hold_slack_ns=0.038021 ...
   SIGNOFF FAIL trg (not signed off): 27 passed; failed: clocks, goals, record; not applicable: frozen, rebuilt, levels, faults

The other 21 checks passed as well (design, size, structure, antenna,
coverage, mutants, equiv, crossings, grid, placement, macros, parasitics,
power, corners, rtl, exceptions, constrained, sdc, routing). Of the three
failures, two are bookkeeping of the committed files: the outline now meets
its goal, so its pending row had to go, and the count of endpoints under
exceptions moved from the fifth pass's recorded 678 to 670. The third is a
real miss. One pclk leaf (``clock_apb_level0_7``) drove six flip-flops near
x = 550 um and ``u_system.held_wdata[17]`` at x = 34 um, since the pclk tree's
groups were bisected by count only, and that pin's clock slew is 159.04 ps at
the typical corner (limit 150). The leaf-width split of this pass served only
the clk_core trees. Commit 1f8ca08 applies it to the pclk and source clock
trees too: the tree stage rerun on this pass's scanned database gives a widest
pclk leaf of 168 um (1,009 um before) with 40 pclk tree buffers (25 before)
and an unchanged clk_core tree. That change has not been routed yet.

The two bookkeeping failures were then cleared in the files, not in the
layout: the outline's row left signoff/pending (commit 1377470), and a second
run on the same build folder, from a checkout of that commit (whose flow
differs from 392473d only in changes that did not make this layout),
renewed runs/signoff.csv with ``--record`` (folder
``build/signoff/trg_s8_record``)::

   PASS  gatesim      24 of 24 items passed, 492 s
   PASS  drc          3 of 3 items passed, 1623 s
   OPEN  clocks       21 of 24 items passed, 1237 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trg (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

That run's benches used the corrected SRAM model (runs/switch_model.rst), and
gatesim passed with it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth pass
     - Fifth pass
   * - clock report, clk_core insertion (limit 2.7 ns)
     - **2.795 ns** func_fast, 2.811 ns func_slow, slow corner (fail)
     - 2.765 ns (fail)
   * - clock report, skew (limit 0.6 ns)
     - 0.456 ns slow, 0.386 ns fast
     - 0.482 ns
   * - forwarded clocks from the mean (limit 0.3 ns)
     - fe_clk +0.009, ser_clk +0.093 ns slow; -0.100 and +0.038 ns fast
     - +0.133 and +0.098 ns slow
   * - hold in scan capture
     - +0.092 ns, fast corner
     - +0.009 ns
   * - scan shift
     - 9 of 9, chains of 1,313 to 1,314 flops
     - 9 of 9
   * - four-state reset on the final netlist
     - pass
     - pass
   * - floorplan and scan targets on the final database
     - **61 of 62**: one held servo flop 0.5 um outside the west end (fail)
     - 62 of 62
   * - TopMetal2 spacing
     - 0 violations
     - 0 violations
   * - timed switch on the RTL
     - pass
     - pass
   * - timed switch on the final netlist, slow and fast
     - **fail** in the run (old SRAM model); pass with the corrected model,
       shortest phase 3.622 ns slow and 3.693 ns fast
     - bookkeeping failed
   * - timing models against flat timing
     - **5 misses**, 50 to 85 ps at the slow corner (fail)
     - 5 misses, 50 to 83 ps
   * - LEF against the layout
     - pass
     - pass
   * - north pin order
     - **fail**: the committed list was the fifth layout's
     - pass
   * - global-route estimate against extraction
     - pass; the 20 worst paths 0.003 ns apart on average, worst -0.093
       against -0.020 ns extracted (flow SDC)
     - worst -0.137 against -0.049 ns
   * - bad-input cases (scan, reset, switch, TopMetal2, floorplan twice,
       model, LEF, pin order, estimate, ECO guard, netlist switch)
     - every one fails as it must; the scan case now builds its netlist
     - scan case could not build

The floorplan miss is ``u_servo.counts_held[31]``, a servo flip-flop that
stands at x = 243.36 um with its right edge 0.5 um past the west end's
boundary. It sits inside on every database up to the capture-hold stage and
outside from global route on, where the west end's region is released
(runs/fifth_pass.rst) and that stage's legalization moved it. The held cells
should stay fixed through the later legalizations; that is not done yet.

The pin order failed because ``doc/north_pins.csv`` at commit 392473d was the
fifth layout's, and the wider die moved every north pin. It was generated
again from this pass's final database (commit d714f8b), and
``make check-pin-order`` then passes (528 north pins).

The clock insertion is now 2.795 ns although the tree stage's estimate was
2.684 ns. After extraction every branch came 0.03 to 0.14 ns later than on
the estimate, the bank branches of slices 4 to 6 most (their SRAM leaves
+0.11 to +0.14 ns), and the taps 1.665 to 1.705 ns against about 1.60 to 1.68
on the estimate. The padding aims at the estimate's latest branch, so the
estimate's error lands on the figure whole. This is the third attempt that
moved the estimate and not the extracted figure under the limit, so the row
stays with its cause.

The timed switch on the final netlist ran with the bench's SRAM model of
commit 392473d, whose false collisions (runs/switch_model.rst) failed the
bookkeeping again::

   SWITCH FAIL 591330.076 ns: bank 7 wrote 9769 and skipped 1374 of 11152 events offered
   SWITCH FAIL 194966.296 ns: bank 0 wrote 9911 and skipped 1382 of 11381 events offered
   SWITCH FAIL 5 errors

(slow corner one bank, fast corner banks 0, 1, 2, 4 and 7). The same check
with the corrected model and check of commit 096e5e0, on this pass's final
netlist and SDF written again from its extracted SPEF (folder
``build/s8_switch``), passed at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest phase, root and slice leaves (ns)
     - Events offered, inside drain windows, skipped
     - SDF errors
     - Time
     - Verdict
   * - slow
     - 3.622
     - 89,135, 14,853, 11,101
     - none (85,267 multi-bit path notes)
     - 4,346 s
     - SWITCH PASS
   * - fast
     - 3.693
     - 90,955, 14,722, 11,037
     - none (88,318 multi-bit path notes)
     - 4,297 s
     - SWITCH PASS

No phase came under 3.4 ns at the root or at a leaf in any slice, no bank
lost a count, and every bank's histogram equalled the model outside the
drain windows. This run is not part of a clean ``make signoff``; the next
one will run it with the corrected model.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Sixth pass
   * - die (um)
     - 4208.64 x 1069.74
     - 4223.52 x 1073.52 (frozen outline met)
   * - setup, worst (ns)
     - +0.180
     - +0.151
   * - hold, worst (ns)
     - +0.046
     - +0.038
   * - placed cells, area
     - 104,166, 1.547 mm2
     - 103,929, 1.552 mm2
   * - power at the workload (mW)
     - 61.20
     - 61.80
   * - wire length (mm)
     - 6,352
     - 6,407
   * - sign-off verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF FAIL (clocks, goals, record)
   * - clk_core insertion (ns)
     - 2.765
     - 2.795
   * - make ci, clean clone
     - 2,088 s
     - 579 s

Not checked: the kit's extra DRC rules (left out, as before), and the SRAM
output loads per pin (``scripts/sram_outputs_report.tcl`` was not run; the
signoff command's electrical check passed with its capacitance limits).
