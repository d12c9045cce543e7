Fourth pass to GDS
==================

The RTL of commit bb91256 (unchanged since the second pass) was taken from the
placed database of the third pass (same RTL, placement and stamps; a clean
checkout rebuilt it with the same figures, below) through scan stitching, the
tree, repair, routing, GDS and views with the flow of commit abeea9c, 8 threads
up to global route and 12 for detailed routing, and then through the whole
``signoff run signoff/trg.toml -j 12 --record`` (``build/signoff/trg_s5_record``)
and the own checks on the final layout. The final database is the routed one
(``ECO=0``).

What changed, each from a finding of the third pass (runs/third_pass.rst):

- **slack**: every cell that the tree, the repairs or the hold repair put
  inside the west end's region now joins the region's group before
  legalization (flow/west_end.tcl). Before, legalization pushed such cells
  out of the region, up to 154 um, and setup at the end of global route went
  from -0.086 ns (before legalization) to -0.557 ns; the worst servo path ran
  from x = 41 um to 462 um and back to its flop at 225 um.
- **electrical**: the global-route repair's slew margin is 30% (15% before),
  since three SRAM inputs read up to 24% over this stage's estimate at
  sign-off; and scan stitching puts an ``sg13g2_buf_4`` at every scan port
  that has none (all 16 on this placement).

Trials that decided the flow
----------------------------

Both ran on the third pass's placement with the new scan stitching.

1. **Servo logic into the region** (commit bf068d4). 4,810 logic gates whose
   every load is a held servo cell (flat synthesis names them ``_NNNNN_``, so
   the floorplan never held them; a quarter stood in the 100 um strip west of
   the region, the median 83 um east of it) moved to the centre of their loads
   and joined the region, 1,374 mm of moves in all. Setup at the tree went
   from -0.048 ns to -1.007 ns, and repair brought it back only to -0.056 ns
   (against -0.013 ns without the move). Global route then did not converge:
   57 extra rounds, and the router dropped the trunk's double-width rule on
   ``clock_branch_west_clock`` to relieve congestion; the run was stopped.
   With the region also 50 um wider to the west (the strip's 1,444 cells
   then joined it as well), setup before repair read -6.614 ns and after it
   -1.602 ns; stopped. The move was taken out.
2. **Slew limit on the SRAM pins** (same commit): ``set_max_transition 0.45``
   on the SRAM inputs stopped the global-route stage at once (STA-0100,
   ``set_max_transition`` takes no pins). The design-wide slew margin of the
   repair went from 15% to 30% instead.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Scan stitching
     - 1 min
     - 8 chains of 1,312 to 1,313 flops, 4 lockups; 16 scan port buffers
       added; ``make check-floorplan`` 56 of 56 and ``make check-scan``
       9 of 9 on ``4_scan.odb``
   * - Clock tree
     - 4 min
     - 10 padding rounds (latest branch 2.576 ns on estimated wires); 117
       tree buffers inside the region joined it; setup -0.048 ns, max
       displacement 124 um (152 um on the third pass)
   * - Repair on the tree, hold in scan capture
     - 5 min
     - setup -0.059 to -0.013 ns, hold -0.355 to +0.049 ns; capture hold
       -0.754 to +0.050 ns
   * - Global route, two repair rounds, antennas
     - 21 min
     - no overflow; setup -2.071 ns (TNS -17.6), hold -0.305 ns before
       repair; first round: 933 slew violations at the 30% margin (775
       buffers, 460 resized), setup repair to +0.009 ns, 484 hold buffers,
       117 new cells joined the region, legalization up to 170 um; -0.262 ns
       before the second round; at the end setup +0.075 ns (TNS 0), hold
       +0.053 ns, second legalization up to 8.6 um, no slew, capacitance or
       fanout violation at the flow's limits, 503 port buffers, none lost
   * - Fillers, detailed route, antennas
     - 123 min (8 cores, beside the clean checkout's run)
     - 0 router violations after 57 min; three antenna rounds (84, 6 and 1
       nets, 106 diodes); 0 router and 0 antenna violations at the end;
       6,394 mm of wire, 654,692 vias
   * - Final database, GDS, views
     - 13 min
     - grid connected, 0 antenna violations; GDS with 696 ports labelled;
       LEF, netlists, SPEF of each corner, SDC of each mode, Liberty of each
       mode and corner, each in a session of its own

The third pass ended global route at -0.557 ns (TNS -0.734) and +0.049 ns.

``runs/fourth_pass_grt.png`` is ``6_grt.odb`` as ``flow/picture.py`` draws it
(cell density in grey, SRAMs in green), before the fillers: the west end's
region is the bright band at the west edge. ``runs/final.png`` is the final
database, where the fillers leave only the SRAM strips to see.

A clean checkout
----------------

``make signoff THREADS=8`` from a clean clone of commit 4b88607 (the third
pass's flow) was started at the beginning of this pass on 8 cores, to show
that the repository rebuilds the layout in one go. It reproduced the third
pass's figures through synthesis, placement, scan, the tree and the first
global-route repair round (-0.217 ns and +0.049 ns, as in
runs/third_pass.rst) and was then stopped by mistake, with an end signal
meant for a trial run, 45 minutes in. A second clean clone, of commit
abeea9c (this pass's flow), ran ``make signoff THREADS=8`` in one go from
11:00 (7 cores, 15 after 14:23) and gave this pass's layout byte for byte
(below, "make signoff from a clean checkout").

Clock tree on the routed layout
-------------------------------

``make clock-report`` on ``8_final.odb`` with the extracted SPEF of each corner::

   FAIL func_fast slow: insertion 2.706 ns (limit 2.7) at g_slice[5].u_slice.u_bank.u_ram.u_macro/A_CLK
   PASS func_fast slow: skew 0.589 ns (limit 0.6) over 10366 pins, earliest 2.040 at u_servo.codes[14][0]$_DFFE_PP_/CLK, common path credit 0.077
   PASS func_fast slow: fe_clk -0.002 ns from the mean register arrival 2.526 (limit 0.3)
   PASS func_fast slow: ser_clk +0.155 ns from the mean register arrival 2.526 (limit 0.3)
   PASS func_fast fast: insertion 1.268 ns (limit 2.7) at bank_rdata[169]$_SDFF_PP0_/CLK
   PASS func_fast fast: skew 0.383 ns (limit 0.6) over 10366 pins, earliest 0.854 at u_servo.codes[14][0]$_DFFE_PP_/CLK, common path credit 0.031
   PASS func_fast fast: fe_clk -0.120 ns from the mean register arrival 1.187 (limit 0.3)
   PASS func_fast fast: ser_clk +0.053 ns from the mean register arrival 1.187 (limit 0.3)
   PASS func_slow slow: insertion 2.686 ns (limit 2.7) at g_slice[5].u_slice.u_bank.u_ram.u_macro/A_CLK
   PASS func_slow slow: skew 0.589 ns (limit 0.6) over 10366 pins, earliest 2.021 at u_servo.codes[14][0]$_DFFE_PP_/CLK, common path credit 0.075
   PASS func_slow slow: fe_clk -0.002 ns from the mean register arrival 2.506 (limit 0.3)
   PASS func_slow slow: ser_clk +0.155 ns from the mean register arrival 2.506 (limit 0.3)
   PASS func_slow fast: insertion 1.262 ns (limit 2.7) at bank_rdata[169]$_SDFF_PP0_/CLK
   PASS func_slow fast: skew 0.383 ns (limit 0.6) over 10366 pins, earliest 0.849 at u_servo.codes[14][0]$_DFFE_PP_/CLK, common path credit 0.031
   PASS func_slow fast: fe_clk -0.120 ns from the mean register arrival 1.181 (limit 0.3)
   PASS func_slow fast: ser_clk +0.053 ns from the mean register arrival 1.181 (limit 0.3)

Insertion misses by 6 ps at the slow corner in func_fast, and skew has 11 ps
to spare (third layout: 2.612 ns and 0.459 ns, with the same tree stage and
the same estimate of 2.576 ns for the latest branch). The latest pin is slice
5's SRAM clock: the clock path read from the extracted SPEF ends in
``g_slice[5].u_slice.u_bank_gate.u_cell_clock_buffer_level0_2``
(``sg13g2_buf_8`` at x = 2724 um, y = 223 um), which drives 0.159 pF, with
0.24 ns of cell delay and 0.048 ns of wire to A_CLK at 0.226 ns of slew. That
leaf serves both clock pins of the SRAM (x = 2888 um, y = 348 and 377 um) and
six ``bank_rdata`` flops beside itself; slice 4's comparable leaf drives
0.071 pF and its SRAM clock arrives at 2.546 ns. Routing, not the tree stage,
made the difference: the stage's estimate is the same on both layouts. The
earliest pins are the servo's codes (2.04 ns), 0.49 ns ahead of the mean
(third layout: the servo's band register at 2.079 ns, 0.39 ns ahead); what
moved the servo's branch earlier was not traced.

Other own checks on the final layout (``make -k final-clock-report
final-capture-hold final-reset-x final-floorplan final-tm2 final-scan``):
capture hold passes (worst +0.063 ns, fast corner, scan_clk to clk_core);
four-state reset on the final netlist passes (1,385 clk_core edges, no
control output unknown); floorplan, outline and utilization 56 of 56 (west
end at 37.6%); TopMetal2 spacing 0 violations over 23 polygons; scan shift
through all 8 chains 9 of 9. The bad-input cases and the timed clock switch
were not run again on this layout by hand; the clean checkout's
``make signoff`` runs them (below).

Sign-off
--------

``signoff run signoff/trg.toml -j 12 --record --out build/signoff/trg_s5_record``
(35 minutes), the tool's lines as printed (pending-row text cut to
``[open: ...]``; the rows were the third pass's during the run)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  bench        18 of 18 items passed, 67 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  crossings    13 of 13 items passed, 345 s
   PASS  grid         7 of 7 items passed, 398 s
   PASS  placement    3 of 3 items passed, 624 s
   PASS  macros       7 of 7 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 638 s
   PASS  mutants      2 of 2 items passed, 639 s
   PASS  parasitics   3 of 3 items passed, 839 s
   OPEN  electrical   25 of 28 items passed, 842 s
           fail capacitance/func_fast/slow_1p08V_125C: 1 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[6] 66.67 fF (at most 64) [open: ...]
           fail capacitance/func_slow/slow_1p08V_125C: 1 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[6] 66.67 fF (at most 64) [open: ...]
           fail capacitance/scan_shift/slow_1p08V_125C: 1 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[6] 66.67 fF (at most 64) [open: ...]
   OPEN  slack        71 of 72 items passed, 851 s
           fail setup/func_fast/slow_1p08V_125C: -0.41364 ns (at least 0), u_servo.state[1]$_SDFF_PP0_/Q to u_servo.code_now[0]$_DFF_P_/D; 15 of 21456 endpoints miss, by 1.692 ns in all [open: ...]
   PASS  corners      15 of 15 items passed, 869 s
   PASS  power        5 of 5 items passed, 892 s
   PASS  rtl          7 of 7 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  exceptions   3 of 3 items passed, 1460 s
   PASS  clocks       24 of 24 items passed, 1461 s
   PASS  constrained  26 of 26 items passed, 1462 s
   PASS  sdc          32 of 32 items passed, 1466 s
   PASS  routing      6 of 6 items passed, 1806 s
   PASS  lvs          10 of 10 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 2095 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trg (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

It wrote runs/signoff.csv: setup -0.414 ns, hold +0.029 ns (met in every mode
and corner), 1.537 mm2 of cells, 60.82 mW. The electrical items of the third
pass pass now: no SRAM input is over its slew limit, and every port has its
buffer (port_buffers passes). The pending rows were then rewritten to this
layout's misses. drc ran the kit's main deck only (see the README).

Worst setup paths at the slow corner in func_fast (the report's five
listed)::

   u_servo.state[1]$_SDFF_PP0_ -> u_servo.code_now[0]$_DFF_P_ -0.4136
   u_servo.state[1]$_SDFF_PP0_ -> u_servo.code_now[3]$_DFF_P_ -0.2181
   u_system.u_core_reset.g_hold.count[0]$_SDFFE_PN0P_ -> u_servo.codes[16][0]$_DFFE_PP_ -0.1537
   bus_wdata[2]$_DFFE_PP_ -> u_servo.codes[18][4]$_DFFE_PP_ -0.1436
   u_system.u_core_reset.g_hold.count[0]$_SDFFE_PN0P_ -> u_servo.codes[16][6]$_DFFE_PP_ -0.1292

The worst is servo-internal (both ends clocked from the servo's gate, 2.33
and 2.05 ns plus 0.19 ns of common-path credit): 22 cells through the code
multiplexer, with placement buffers on long nets (``place35253``,
``sg13g2_buf_4`` on 218 fF; ``place35248``, ``sg13g2_buf_2`` on 231 fF at
0.73 ns of slew; two ``wire*`` buffers in series). Global route had judged
all of it met (worst +0.075 ns), so at least 0.49 ns were lost between the
global-route estimate and the extracted routes, on the servo's nets.

Timing ECO
----------

The ECO was not run on this layout. Its failure on the third layout was
traced further on that layout's databases (both still on disk at the start
of this pass): the DEF of ``7_eco.odb`` against the routed ``8_final.def``
shows that on ``clock_branch_1_clock`` the ECO's route moved
``clock_tap_3``'s connection from Metal5 to Metal3 and left only a point of
Metal4 at x = 2131.68 um, y = 732.48 um, where the routed database had a
Metal4 run up to y = 841.26 um; the stacked vias of ``clock_pad_3/A`` at
y = 841.26 um then land on nothing, so that pin is open. The route reported
no violation. ``flow/clock_wires.tcl`` now records every clock net's wire
entries, shapes and pins, and the ECO stage fails when a clock net's wire
changed while its pins did not. Recorded on the third pass's routed database
and compared with its ECO database, it listed 8 clock nets
(clock_tap_west_free_0_root_level0_2_clock, clock_trunk_0_clock,
clock_trunk_centre_0_clock, clock_trunk_centre_1_clock,
clock_branch_1_clock, clock_branch_2_clock, clock_branch_3_clock,
clock_branch_west_clock); compared with the routed database itself, none.

Causes and next steps
---------------------

- **slack**: the servo's flops are held in the region, and its 4,810 logic
  gates are not; the region is a fence, so they stand on both sides of it
  and its nets are long. Moving them after placement made timing and
  routing worse (trial 1). The next pass should hold them from the
  floorplan on, in a region sized for flops and logic (about 95,000 um2 of
  cells, so some 200,000 um2 of region), so that global placement places
  them beside their flops; or drop the fence and keep the servo together by
  other means. A working ECO (its route keeping the clock nets' wires) would
  repair what is left on the extracted wires.
- **electrical**: A_DOUT[6] of slice 4 drives 66.67 fF against 64, 39% over
  the estimate that the 25% capacitance margin aimed at; a larger margin
  at SRAM outputs, or a buffer next to each SRAM output pin, is needed.
- **clock_insertion_ns** (own check): the SRAM clock pins share leaves with
  flops and sit up to 300 um from the leaf buffer; giving each SRAM's clock
  pins a leaf of their own next to the SRAM would take the wire off the
  shared leaf.

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=8`` in a fresh clone of commit abeea9c (an empty
``build/``, no cached stage), started at 11:00 on 7 cores (all 15 from 14:23,
once this pass's own sign-off run had ended). Stage ends: synthesis 11:03,
placement 11:30, scan 11:32, global route 11:59, detailed route 14:15, final
database and GDS 14:19, views about 14:33, the signoff command 15:04, the own
checks and bad-input cases 15:18. Its ``1_synth.v``, ``4_place.odb`` and ``8_final.odb`` are
byte for byte those of this pass (sha256 ``87cac5bf...``, ``87b24a6e...`` and
``6a4a65ed...``), and the signoff command's figures are the same.

The signoff command ended ``SIGNOFF FAIL trg (not signed off): 26 passed;
failed: record; open: slack, electrical; not applicable: lock, frozen,
rebuilt, levels, faults``:

- ``record`` failed on ``setup_slack_ns: -0.41364, recorded as -0.59828
  (within 0.15)``: that commit's runs/signoff.csv still held the third pass's
  figures. The fourth pass's figures are committed since (commit 7ef859d), so
  a clone of the commit that carries them reads the same figures as recorded.
- ``lock`` was not applicable: the clone stood where the locked
  specification's folder is not beside it, so there was nothing to compare.
- slack and electrical are open on the same items as above.

Its own checks: clock report FAIL (insertion 2.706 ns, as above; everything
else passes), capture hold, scan shift, four-state reset on the final
netlist, floorplan 56 of 56, TopMetal2 spacing and the timed clock switch
(20 switches each way under load, shortest phase 3.750 ns, 0 under 3.4 ns)
pass; and each bad-input case (broken scan link, unreset valid flag, early
clock enable, wide TopMetal2 pair, turned SRAM) failed its check as
expected. ``make signoff`` then failed, as it must with checks open, naming
``signoff-command`` and ``final-clock-report``, after every check had run.
