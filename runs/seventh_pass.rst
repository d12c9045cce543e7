Seventh pass to GDS, from a clean checkout
==========================================

The seventh pass is one ``make signoff THREADS=8`` in a clean clone of commit
be0eb04 (``/work/release`` beside the locked limits, ``build/`` a link to an
empty cache folder), from synthesis to GDS, the views, the signoff command and
every own check. RTL and constraints are those of the sixth pass
(runs/sixth_pass.rst). What changed in the flow since then:

- **pclk tree leaves** (commit 1f8ca08): leaves of the pclk and source clock
  trees wider than 200 um are split, as the clk_core leaves were on the sixth
  pass. There one pclk leaf drove a flop 530 um from its other six, and that
  pin's clock slew was 159.04 ps at the typical corner (limit 150).
- **pclk root buffer** (commit cfde8b5): the APB clock multiplexer's ``mux2``
  drove the five level-1 buffers of its tree over 423 by 741 um itself, at an
  edge of 0.938 ns at the slow corner on the tree stage's estimate (0.744 ns
  on the sixth layout). A ``sg13g2_buf_16`` beside it (``clock_apb_root``)
  takes that to 0.164 ns; the multiplexer now drives 10 by 3 um.
- **west end's edge** (commit cfde8b5): global route releases the west end's
  region, and on the sixth layout one servo flip-flop then stood 0.5 um east
  of the edge (the floorplan check failed, 61 of 62). After each of global
  route's legalizations, cells of the released group that stand across the
  edge are put back west of it and held while their neighbours are legalized
  again. On the sixth pass's repaired database, two servo flip-flops moved
  1 um across the edge by hand came back inside it and ``check_placement``
  passed.
- **pending**: the clock slew row left signoff/pending before the run
  (commit be0eb04), since signoff fails a check whose pending row matches
  nothing.

The first start of this pass, from a clean clone of cfde8b5, was stopped
after 17 minutes, in placement, when it was seen that the clock slew row
would fail the clocks check by matching nothing once the slew passed; the
clone and its build folder were removed and the pass started again from
be0eb04.

Clock insertion: trials on the tree stage
-----------------------------------------

The clock report's insertion is the one class left from the sixth pass that
no change above addresses (2.795 ns after extraction against a limit of
2.7 ns, 2.684 ns on the tree stage's estimate). Each trial below ran the tree
stage (``flow/cts.tcl``) on the sixth pass's scanned database, at the slow
corner in func_fast on the estimate, and one re-extracted the sixth layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion (ns)
     - Skew (ns)
     - Note
   * - sixth pass's flow (e62d3e0)
     - 2.684
     - 0.336
     - the sixth pass's tree stage, figure for figure
   * - trunk at four times the minimum width (``CTS_TRUNK_WIDTH=4``)
     - 2.841
     - 0.495
     - the estimate doubles the trunk's capacitance with its width
   * - as above, and at most 224 sinks a branch
     - 2.831
     - 0.437
     -
   * - at most 224 sinks a branch (448 in the flow)
     - 2.726 at padding
     -
     - each gate drives two roots; the stage did not finish (its script was
       edited while it ran), the figure is the padding rounds' latest branch
   * - this pass's flow (cfde8b5)
     - 2.684
     - 0.336
     - clk_core unchanged; pclk root edge 0.938 to 0.164 ns
   * - each clock gate moved to the centre of its loads (trial script only)
     - 2.662
     - 0.332
     - gates moved 30 to 345 um; slice 6's bank 2.684 to 2.646 ns; setup at
       the tree +0.186 ns against +0.196

The sixth layout itself was extracted again with the trunk's non-default
rule set to other widths on Metal4 and Metal5 (the routed shapes unchanged,
so the figures are a what-if of the wires, not of a routable layout):

.. list-table::
   :header-rows: 1

   * - Trunk width, extracted
     - Taps (ns)
     - Insertion (ns)
     - Skew (ns)
   * - minimum width
     - 1.635 to 1.675
     - 2.764
     - 0.432
   * - twice (as built)
     - 1.665 to 1.705
     - 2.795
     - 0.456
   * - four times
     - 1.881 to 1.953
     - 3.027
     - 0.676

The centre net, 2.1 mm from the west end's ``clock_trunk_0`` to the two
centre buffers, extracts at 0.339 pF and 1,319 ohm (859 ohm on its 1,952 um
Metal5 run, 0.44 ohm/um, against 0.342 ohm/um in the estimate); its buffer
is the limit, not the wire, so a wider trunk is slower. On the latest path
of the sixth layout the stages take, at the slow corner after extraction:
the clock multiplexer's ``and2``, ``or2`` and ``mux2`` 0.613 ns from the
port, the trunk buffer 0.210, the centre net and buffer 0.505, the branch
0.321, a padding ``buf_8`` 0.227, the clock gate 0.210, the gate's
``buf_16`` 0.224, the level-1 ``buf_16`` 0.229 and the leaf ``buf_8`` 0.150
ns. Twelve stages of 0.15 to 0.25 ns each are the tree's depth under the
fanout limit of 8, and the best trial moves the estimate by 0.02 ns, which
is less than the 0.03 to 0.14 ns that extraction adds. None of these went
into the flow, and the class stays open with its row.

Stages
------

From the file times in the clean clone's build folder (started 07:48:40 UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis, floorplan, power grid
     - 07:51
     - 3 min
   * - placement
     - 08:14
     - 23 min
   * - scan, tree, repair, capture hold
     - 08:23
     - 9 min
   * - global route
     - 08:49
     - 26 min
   * - detailed route with three antenna rounds
     - 10:44
     - 115 min
   * - extraction, timing ECO, final database and GDS
     - 10:53
     - 9 min
   * - views (LEF, netlists, SPEF, SDC, nine Liberty models)
     - 11:04
     - 11 min
   * - signoff command (``-j 12``), beside the other checks
     - 11:35
     - 31 min
   * - timed switch on the netlist, both corners side by side, and the end
     - 12:12
     - 37 min after the signoff command (the two runs took 3,916 and 4,007 s
       from 11:06)

``make signoff`` ran 4 h 23 min 35 s (15,815 s; peak memory 10.8 GB) and
ended with exit code 2. Of its 26 checks these failed, each below:
``signoff-command`` (record), ``final-clock-report`` (insertion) and
``model-compare``. Every bad-input case failed as it must.

Up to the tree the clean clone's databases are byte for byte those of the
sixth pass (``1_synth.v``, ``2_floorplan.odb``, ``4_place.odb``,
``4_scan.odb``), and ``5_cts.odb`` is byte for byte that of the tree-stage
trial of cfde8b5 above.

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
     - the sixth pass's database
   * - tree, estimate (``5_cts.log``)
     - +0.196
     - -1.818
     - insertion 2.684 ns, skew 0.336 ns on the estimate; 41 pclk tree buffers
   * - repair on the tree (``5_repair.log``)
     - +0.144
     - +0.050
     -
   * - global route after repair (``6_grt.log``)
     - +0.239
     - +0.051
     - overflow 0, 2.321 mm2 of cells (53%); +0.234 and +0.050 on the sixth pass

Global route printed ``west end after repair: 0 cells put back inside the
edge`` and the same after the antenna round: on this pass no released cell
crossed the west end's edge, so the new step moved nothing, and the
floorplan check passes on ``6_grt.odb`` (62 of 62; 61 of 62 on the sixth
pass's).

Detailed route and timing ECO
-----------------------------

Detailed routing reached 0 violations; three antenna rounds followed (117, 9
and 1 violations), and the final check found none. The timing ECO
(``7_eco_repair.log``) repaired on the extracted parasitics (setup +0.350 ns,
hold +0.051 ns after it) and changed 3 cells: one hold buffer and two antenna
diodes. Its route held every other net, and its guard printed::

   eco: 3 cells new, moved or resized, 2 nets touched, 1 wires removed
   eco: no clock net's wire changed unless its pins did

The final database and GDS have these SHA-256 sums::

   c91c03e43448c6bf5e78de121177d7642bc0f81d4791b4a2a56cbdef49df167b  8_final.odb
   dad0b3d5525ad58950dfaeab822be5205b5f327c1b20eb32a49c8fa84922c355  8_final.gds

The signoff command
-------------------

``signoff run signoff/trg.toml -j 12`` in the clean clone (its
``build/signoff/trg``), beside the locked limits::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 54 s
   PASS  gatesim      24 of 24 items passed, 421 s
   PASS  electrical   28 of 28 items passed, 628 s
   PASS  slack        72 of 72 items passed, 653 s
   PASS  power        5 of 5 items passed, 659 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  clocks       24 of 24 items passed, 1115 s
   PASS  lvs          10 of 10 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 1574 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.34969, recorded as 0.15063 (within 0.15)
   figures: ... die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5522e+06 wire_length_um=6.3986e+06 power_mw=61.844 period_ns=7.5 setup_slack_ns=0.34969 hold_slack_ns=0.042964 ... excepted_endpoints=670 ...
   SIGNOFF FAIL trg (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The other checks passed as well (design, size, structure, antenna,
placement, coverage, mutants, equiv, crossings, grid, parasitics, macros,
corners, rtl, constrained, exceptions, sdc, routing). The clock slew is now
51.8 ps at worst at the typical corner (limit 150; 159.04 ps on the sixth
layout), every clock's port skew passes, and the pclk port skew is 0.354 ns
at the slow corner (limit 0.6). Static IR drop is 1.29 mV on VDD and
2.44 mV on VSS with ideal supplies on the TopMetal2 pins, and power at the
workload 61.84 mW (clock 21.71 mW).

The one failure is bookkeeping: setup improved from the sixth pass's
recorded +0.151 ns to +0.350 ns, 0.199 ns, more than the record's 2% of the
period (0.15 ns); the ECO's repair on extracted parasitics met its margin
with room on this layout. Every other recorded figure lies within 2%.

A second run on the same build folder, from the same clone, renewed
runs/signoff.csv with ``--record`` (folder ``build/signoff/trg_s9_record``)::

   PASS  clocks       24 of 24 items passed
   PASS  lvs          10 of 10 items passed, 1965 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That is the first SIGNOFF PASS of the block, but not a release: the layout
was built from be0eb04, whose runs/signoff.csv was the sixth pass's, and the
renewed file is committed after it. A clean checkout of a commit that holds
it rebuilds the same layout (every stage's inputs are the same), and its
``make signoff`` then compares the record; that run, and ``signoff run
--release`` after it, make release 1.0.

As a look at the release bars ahead of that run, ``signoff run signoff/trg.toml
--release`` ran on the same build with the renewed record in the clone's
working copy (folder ``build/signoff/trg_s9_release_bars``). It ran the main
DRC deck and left out the kit's extra rules, as a release of over 10,000
cells does, and ended::

   PASS  drc          3 of 3 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  clocks       24 of 24 items passed, 1574 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is not release 1.0: its layout came from be0eb04, and no clean checkout
of the commit that holds the renewed record has been built yet.


Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Seventh pass
     - Sixth pass
   * - clock report, clk_core insertion (limit 2.7 ns)
     - **2.800 ns** func_fast, 2.804 ns func_slow, slow corner (fail);
       1.375 ns fast corner
     - 2.795 ns (fail)
   * - clock report, skew (limit 0.6 ns)
     - 0.494 ns slow, 0.408 ns fast
     - 0.456 ns
   * - forwarded clocks from the mean (limit 0.3 ns)
     - fe_clk -0.035, ser_clk +0.122 ns slow; -0.125 and +0.060 ns fast
     - +0.009 and +0.093 ns slow
   * - hold in scan capture
     - +0.151 ns, fast corner
     - +0.092 ns
   * - scan shift
     - 8 chains of 1,313 to 1,314 flops, and scan_out low with scan_en low
     - the same
   * - four-state reset on the final netlist
     - pass
     - pass
   * - floorplan and scan targets on the final database
     - 62 of 62
     - 61 of 62 (fail)
   * - TopMetal2 spacing
     - 0 violations
     - 0 violations
   * - timed switch on the RTL
     - pass
     - pass
   * - timed switch on the final netlist, slow and fast
     - pass at both corners: shortest phase 3.528 ns slow and 3.658 ns
       fast (limit 3.4 ns) at the tree's root and a leaf in each slice, no
       count lost, drain window at most 60 clk_core cycles
     - fail in the run (old SRAM model)
   * - timing models against flat timing
     - **4 misses**, 76 to 83 ps at the slow corner (fail)
     - 5 misses, 50 to 85 ps
   * - LEF against the layout
     - pass
     - pass
   * - north pin order
     - pass, 528 north pins (the committed list matches)
     - fail (stale list)
   * - global-route estimate against extraction
     - pass; the 20 worst paths 0.066 ns apart on average, worst -0.088
       against +0.040 ns extracted (flow SDC)
     - worst -0.093 against -0.020 ns
   * - bad-input cases (scan, reset, switch, TopMetal2, floorplan twice,
       model, LEF, pin order, estimate, ECO guard, netlist switch)
     - every one fails as it must
     - every one failed as it must

Both netlist switch runs read the final netlist with SDF written from the
extracted parasitics of their corner, and left out what the simulator cannot
take, as each run prints: 106,197 conditional IOPATHs, 227 interconnects into
antenna diodes, 8 interconnects into assigned ports, 256 read paths of the
SRAMs' port B, which is never read, and 189,499 timing checks.

The clock insertion is 2.800 ns at ``g_slice[5].u_slice.u_bank.
skipped_count[27]``, as on the sixth layout (2.795 ns): the clk_core tree is
the sixth pass's, since the tree stage's changes of this pass touch only the
pclk tree. It stays open with its row; the trials above are this pass's
fourth attempt, and none of them went into the flow.

The model comparison misses are hold at ``fe_thermo`` (worst bit
``fe_thermo[326]``, 0.083 ns apart; worst over the port +0.206 ns flat and
+0.133 ns in the model) and at ``ser_ready`` (0.076 ns apart, +0.522 and
+0.446 ns), in both functional modes at the slow corner; the model is the
more pessimistic. The
fifth miss of the sixth pass (``fe_thermo`` setup in func_slow, -0.050 ns) is
under 50 ps here. The cause is unchanged: the flat run credits the common
clock path of the forwarded clock and the capturing flops, which a model's
port arcs cannot carry.

SRAM outputs
------------

``scripts/sram_outputs_report.tcl`` (the views' slow SPEF, the slow corner)
and ``scripts/sram_outputs_report.py`` on this pass's final database::

   SRAM                                                         worst output pin load fF (limit 64)
   g_slice[0].u_slice.u_bank.u_ram.u_macro                      A_DOUT[22]   9.520
   g_slice[1].u_slice.u_bank.u_ram.u_macro                      A_DOUT[30]   8.470
   g_slice[2].u_slice.u_bank.u_ram.u_macro                      A_DOUT[12]   7.860
   g_slice[3].u_slice.u_bank.u_ram.u_macro                      A_DOUT[18]   9.210
   g_slice[4].u_slice.u_bank.u_ram.u_macro                      A_DOUT[0]    9.100
   g_slice[5].u_slice.u_bank.u_ram.u_macro                      A_DOUT[19]   7.930
   g_slice[6].u_slice.u_bank.u_ram.u_macro                      A_DOUT[18]   8.110
   g_slice[7].u_slice.u_bank.u_ram.u_macro                      A_DOUT[29]   8.090
   256 output pins read

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - die (um)
     - 4223.52 x 1073.52
     - 4223.52 x 1073.52
   * - setup, worst (ns)
     - +0.151
     - +0.350
   * - hold, worst (ns)
     - +0.038
     - +0.043
   * - clock slew, worst at the typical corner (ps)
     - 159.04
     - 51.83
   * - placed cells, area
     - 103,929, 1.552 mm2
     - 103,951, 1.552 mm2
   * - power at the workload (mW)
     - 61.80
     - 61.84
   * - wire length (mm)
     - 6,407
     - 6,399
   * - sign-off verdict in make signoff
     - SIGNOFF FAIL (clocks, goals, record)
     - SIGNOFF FAIL (record)
   * - clk_core insertion (ns)
     - 2.795
     - 2.800
   * - floorplan check on the final database
     - 61 of 62
     - 62 of 62

Not checked: the kit's extra DRC rules (left out, as before).
