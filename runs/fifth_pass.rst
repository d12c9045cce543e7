Fifth pass to GDS
=================

The fifth pass took the RTL of commit a6a7297 (the servo's code read a cycle
ahead, runs/servo_read_ahead.rst) from an empty ``build/`` through the whole
flow with the flow of commit b65e4cd (its changes since the fourth pass are
commits 0af833a to b65e4cd, below), 8 threads up to global route and 12 for detailed routing, and then
through ``signoff run signoff/trg.toml -j 8 --record`` (twice) and the own checks on
the final layout. Every figure below names its stage log or report in
``build/trg/``.

What changed, by violation class of the fourth pass (runs/fourth_pass.rst):

- **slack** (setup -0.414 ns in the servo): the servo's cells keep their names
  through synthesis (``u_servo.<register>`` and ``u_servo.logic_N``), so that
  the floorplan's region and the reports find them by query; the servo RTL
  reads the next pixel's code address a cycle ahead and takes the other
  registers' data checks out of the codes' write enable
  (runs/servo_read_ahead.rst); global route times with the wire RC measured on
  the fourth layout and repairs to a setup margin of 0.2 ns (doc/flow.rst,
  Parasitic estimate).
- **electrical** (one SRAM output at 66.67 fF against 64): a ``sg13g2_buf_2``
  at every used SRAM output pin (256).
- **clock_insertion_ns** (own check, 2.706 ns against 2.7): each SRAM's two
  clock pins have a leaf buffer of their own beside the SRAM.
- **spares**: 88 groups of nine spare cells with tied inputs over the west
  end, the bands and the channels.
- **legalization**: cells that placement's repair puts inside the west end's
  region join its group before legalization, as in the later stages; every
  legalization prints its largest moves (``flow/moves.tcl``).
- **forwarded clocks**: each forwarded clock's buffer joins the tree net
  whose arrival is closest to the mean register arrival less the buffer's own
  delay, measured after a first join (flow/cts.tcl). With the mean itself as
  the target, fe_clk read +0.318 ns from the mean on the repaired tree
  (limit 0.3), since the servo's branch, which it used to join, now arrives
  at the mean.
- **region after placement**: the west end's region is released at the start
  of global route (flow/grt.tcl), see below.

Placement and the region: three runs
------------------------------------

The same netlist and settings, 8 threads (``build/trg/4_place.log`` and
copies of the first and third logs). ``moves place`` lines come from
``flow/moves.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - TNS (ns)
     - Legalization
   * - 1
     - as committed in the working tree at the start of the pass
     - +0.161
     - 0
     - 343,383 um in all, at most 164 um, HPWL +5%
   * - 2
     - SRAM output buffers' supply pins joined before ``dont_touch``; moves
       reported
     - +0.161
     - 0
     - the same
   * - 3
     - cells inside the region join its group before legalization (982
       cells)
     - -1.107
     - -7.086
     - 614,977 um, at most 442 um, HPWL +10%

Run 1 left all 512 supply pins of the 256 SRAM output buffers open: they
were ``dont_touch`` before the first ``global_connect``, which skips such
cells (ODB-0383). The floorplan check's new item found it on that
database (``make check-floorplan`` on a copy of it)::

   FAIL  every supply pin connected  256 cells, e.g. sram_7_a_dout_5_buffer, sram_5_a_dout_29_buffer, sram_5_a_dout_5_buffer
   check_floorplan: 51 passed, 1 failed

In run 2 the legalizer moved about 1,000 cells by more than 100 um: the
ties that repair puts on the servo's reset pins, named after their flops
(``u_servo.codes[40][5]$_DFFE_PP__56882``, 150 um), and placement buffers
(``wire45027``, 166 um). They stood inside the region and in no group, and
the legalizer pushed them out to its west edge or past its east edge. The
256 SRAM output buffers moved 20 to 26 um, out of the SRAMs' halo, and 2,110
slice cells more than 10 um, around the spare groups. Run 3 let those cells
join the group first, as the later stages do, and the legalizer then moved
the region's own flip-flops by up to 442 um along it: the placement kept
run 2 (its database, rebuilt from the same inputs, is ``build/trg``'s).

The same pattern stopped a trial global route on run 2's placement (its own
folder, 6 threads; the tree and the repair gave the same figures as at 8).
Its first repair round added 91 cells to the region, and the
legalizer moved 3,899 cells by 245 mm in all, 20 servo flip-flops by 397 to
537 um (``u_servo.codes[1][7]$_DFFE_PP_`` from y = 540 um to 1,040 um),
although no 50 um band of the region was more than 68% full on the tree's
database (the densest, y = 511 to 561 um, at 68%). That route was stopped.
The region is therefore released at the start of global route: it has kept
the servo's registers together through placement, the tree and the repair,
and from there on its cells move like any other.

Stages
------

Times from the databases' write times in ``build/trg`` (8 threads, 12 for
detailed routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan, grid
     - 3 min
     - 73,278 synthesized cells without buffers and ties (floorplan check);
       the servo's 5,723 cells named ``u_servo.*``
   * - Placement
     - 24 min
     - setup +0.161 ns, TNS 0, hold -0.297 ns (ideal clocks, before hold
       repair); 256 SRAM output buffers, 792 spares and 264 ties;
       legalization at most 164 um (above); ``make check-floorplan`` 62 of
       62
   * - Scan stitching
     - 1 min
     - 8 chains of 1,313 to 1,314 flops, 4 lockups, 16 scan port buffers
   * - Clock tree
     - 3 min
     - 33 roots, 1,485 buffers, 8 SRAM leaves, 13 padding rounds (latest
       branch 2.713 ns before padding and 2.718 ns after, on estimated
       wires); 133 tree buffers joined the region; legalization at most
       93 um (tree buffers put over an SRAM's halo); fe_clk joins
       ``clock_tap_west_free_0_root_level0_3_clock``, ser_clk
       ``clock_tap_3_free_0_root_level0_5_clock``
   * - Repair on the tree, hold in scan capture
     - 3 min
     - setup +0.020 to +0.040 ns, hold -0.311 to +0.050 ns (342 hold
       buffers); capture hold -0.807 to +0.050 ns
   * - Global route, two repair rounds, antennas
     - 19 min
     - region released (1,092 cells); no overflow; before repair setup
       -2.051 ns (TNS -25.1), hold -0.264 ns; first round: 1,183 slew
       violations at the 30% margin (788 buffers, 681 resized), setup
       repair at the 0.2 ns margin, 702 hold buffers, legalization at most
       93 um (13 mm in all); +0.054 ns before the antenna round (62
       diodes); second round: 13 buffers, legalization at most 57 um; at
       the end setup +0.178 ns (TNS 0), hold +0.051 ns, no antenna
       violation, no dropped non-default rule. The stage's port-buffer
       report counts 134 of 581 buffered ports as lost: all are
       ``fe_thermo`` inputs, where the hold repair put a
       ``sg13g2_dlygate4sd3_1`` between the port and its ``sg13g2_buf_4``
       (244 such ports on ``6_grt.odb``, with those of the repair on the
       tree); the report matches ``sg13g2_buf_*`` only, and sign-off's
       electrical check judges the port's first cell
   * - Fillers, detailed route, antennas
     - 73 min (12 threads)
     - 0 router violations after the 21st iteration (38 min); three antenna
       rounds (127, 7 and 1 nets; 149, 8 and 1 diodes); at the end 0 router
       violations and one antenna violation left: ``net42357``, Metal4
       cumulative ratio 240.64 against 200 at ``_231386_/A0``
       (``reports/route_antennas.txt``); 6,352 mm of wire, 663,868 vias
   * - Timing ECO on the routed database (``make eco``)
     - 11 min (extraction, repair, route)
     - on the extracted wires before the ECO: setup +0.180 ns, TNS 0, hold
       +0.026 ns at the flow's corners (``7_eco_repair.log``); the ECO found
       14 hold endpoints under its 0.05 ns margin and added 14
       ``sg13g2_dlygate4sd3_1`` and one diode on ``net42357`` (setup
       +0.180, hold +0.050 ns before its route); 15 cells new, 29 nets
       touched; its route: 30 wires copied back, 0 router violations; the
       clock-wire guard: no clock net's wire changed. ``ECO=1`` is the
       default from this pass on.

The ECO's first final database did not extract cleanly. Sign-off's
parasitics step and the views' SPEF both stopped with ``STA-1670 ... line
2263837, syntax error``: two nets, ``fe_thermo[329]`` and ``fe_thermo[334]``,
had an empty ``*CONN`` section. Their pins had not changed, but their wires
had: on ``7_route.odb`` ``fe_thermo[334]`` had a wire of 82 entries and on the
ECO's database one of 365 entries with no via to its pins. Comparing every
net's wire between ``7_route.odb`` and ``7_eco_patch.odb`` (the ECO's repair
session, before its route) listed 17 nets: the 15 that the ECO had touched and
those two. Their port buffers (``input12873``, ``input12879``) drive the nets
where the hold repair put two of its buffers, and the ports' nets came out of
the repair with the long wire of the driven nets. The ECO's repair now also
routes again every net whose wire differs from its route's while its pins
stayed (``eco: net ... has a wire other than its route's``), and the ECO was
run again.
Run again, the ECO's repair listed exactly those two (``eco: 2 nets with
another wire than their route's``), touched 31 nets and its route copied 32
wires back (one held net, ``net57683``, released and routed again), with 0
router violations and no clock net's wire changed.

The final database then wrote a netlist that Yosys refused in sign-off's rtl,
structure, crossings and equiv checks (``Cannot add cell
`\spare_band0_0_tie_0' because a signal with the same name was already
created``), and the SPEF's nodes of the spare tie nets read as pins of the tie
cells (STA-1652): ``flow/spares.tcl`` gives each tie net its tie cell's name.
The final stage now renames every net that shares a cell's name with a
``_net`` suffix (264 nets). Both sign-off runs below are on the database made
so (``8_final.odb``, GDS and views of 23:40 to 23:50).

Clock tree on the final layout
------------------------------

``make clock-report`` on ``8_final.odb`` with the views' SPEF of each
corner::

   FAIL func_fast slow: insertion 2.765 ns (limit 2.7) at g_slice[2].u_slice.rate_count[3]$_DFF_P_/CLK
   PASS func_fast slow: skew 0.482 ns (limit 0.6) over 10372 pins, earliest 2.201 at g_slice[7].u_slice.u_rate.counters[6][2]$_SDFFCE_PN0P_/CLK, common path credit 0.082
   PASS func_fast slow: fe_clk +0.133 ns from the mean register arrival 2.618 (limit 0.3)
   PASS func_fast slow: ser_clk +0.098 ns from the mean register arrival 2.618 (limit 0.3)
   PASS func_fast fast: insertion 1.283 ns (limit 2.7) at g_slice[5].u_slice.u_bank.lost_count[29]$_SDFFE_PP0P_/CLK
   PASS func_fast fast: skew 0.291 ns (limit 0.6) over 10372 pins, earliest 0.959 at u_servo.gates_completed[6]$_SDFFE_PP0P_/CLK, common path credit 0.033
   PASS func_fast fast: fe_clk -0.035 ns from the mean register arrival 1.196 (limit 0.3)
   PASS func_fast fast: ser_clk +0.055 ns from the mean register arrival 1.196 (limit 0.3)
   FAIL func_slow slow: insertion 2.747 ns (limit 2.7) at g_slice[2].u_slice.rate_count[3]$_DFF_P_/CLK
   PASS func_slow slow: skew 0.482 ns (limit 0.6) over 10372 pins, earliest 2.183 at g_slice[7].u_slice.u_rate.counters[6][2]$_SDFFCE_PN0P_/CLK, common path credit 0.081
   PASS func_slow slow: fe_clk +0.133 ns from the mean register arrival 2.599 (limit 0.3)
   PASS func_slow slow: ser_clk +0.098 ns from the mean register arrival 2.599 (limit 0.3)
   PASS func_slow fast: insertion 1.278 ns (limit 2.7) at g_slice[5].u_slice.u_bank.lost_count[29]$_SDFFE_PP0P_/CLK
   PASS func_slow fast: skew 0.291 ns (limit 0.6) over 10372 pins, earliest 0.955 at u_servo.gates_completed[6]$_SDFFE_PP0P_/CLK, common path credit 0.032
   PASS func_slow fast: fe_clk -0.035 ns from the mean register arrival 1.191 (limit 0.3)
   PASS func_slow fast: ser_clk +0.055 ns from the mean register arrival 1.191 (limit 0.3)

Skew is 0.482 ns (fourth layout 0.589 ns) and meets the aim of 0.50 ns; the
servo's branches now stand at the mean (``u_servo_gate`` medians 2.594 and
2.627 ns on the repaired tree, against 0.49 ns early on the fourth layout),
and each SRAM's clock pins arrive between 2.48 and 2.73 ns on their own
leaves. Insertion is 65 ps over the limit and 215 ps over the aim of 2.55 ns.
The whole tree stands about 0.09 ns later than on the fourth layout (mean
register arrival 2.618 ns against 2.526): the tree stage pads every branch to
within 0.12 ns of the latest one, and on its estimated wires the latest was
slice 7's bank branch at 2.713 ns before any padding, where one leaf drives a
flop 336 um away (recursive bisection by count groups a few outlying flops
with others; the leaf's farthest load is 399 um away). The latest pin on the
routed layout is in slice 2's rate-counter branch (median 2.706 ns, latest
2.765 ns), one of the padded branches. Own pending row clock_insertion_ns.

SRAM outputs
------------

Every used SRAM output (``A_DOUT``, 32 per SRAM) drives its buffer beside
the pin. ``scripts/sram_outputs_report.tcl`` (the views' slow SPEF, the slow
corner) and ``scripts/sram_outputs_report.py`` give the worst output pin of
each SRAM (``build/trg/reports/sram_outputs.txt``)::

   SRAM                                                         worst output pin load fF (limit 64)
   g_slice[0].u_slice.u_bank.u_ram.u_macro                      A_DOUT[24]   8.930
   g_slice[1].u_slice.u_bank.u_ram.u_macro                      A_DOUT[6]    8.790
   g_slice[2].u_slice.u_bank.u_ram.u_macro                      A_DOUT[29]   9.690
   g_slice[3].u_slice.u_bank.u_ram.u_macro                      A_DOUT[13]   8.360
   g_slice[4].u_slice.u_bank.u_ram.u_macro                      A_DOUT[29]   8.110
   g_slice[5].u_slice.u_bank.u_ram.u_macro                      A_DOUT[29]   8.480
   g_slice[6].u_slice.u_bank.u_ram.u_macro                      A_DOUT[29]   9.450
   g_slice[7].u_slice.u_bank.u_ram.u_macro                      A_DOUT[25]   9.090
   256 output pins read

The worst, 9.69 fF, is 15% of the limit (fourth layout: 66.67 fF on one pin).
The script fails on a log without its end line (seen on an empty log).

Parasitic estimate against extraction
-------------------------------------

``make rc-compare`` on this layout (``6_grt.odb`` against the final SPEF at
the slow corner). Over the worst extracted endpoints, in ns::

   estimate  paths  worst est.  worst extr.  mean diff  mean abs  min     max     within 0.1
   kit       20     0.069       -0.049       +0.233     0.234     -0.014  +0.809  30%
   kit       200    0.069       -0.049       +0.048     0.249     -0.527  +1.212  42%
   layer_rc  20     -0.137      -0.049       -0.085     0.121     -0.239  +0.116  30%
   layer_rc  200    -0.137      -0.049       -0.129     0.203     -0.548  +0.992  48%

With the measured layer RC that global route now uses, its worst slack was
0.088 ns under the extracted one (the aim was about 0.1 ns), and the 20 worst
paths read 0.085 ns pessimistic on average; the kit's values would have read
them 0.233 ns optimistic. The fitted values on this layout are within 1 to 4%
of ``flow/layer_rc.tcl`` on Metal2 to Metal5 (0.1689, 0.1852, 0.1725 and
0.1931 fF/um; 0.44 ohm/um; 20 ohm a cut). This comparison times with the flow
constraints, so its extracted worst (-0.049 ns) is not sign-off's
(+0.180 ns in func_fast).

Own checks on the final layout
------------------------------

Run one by one on ``8_final.odb``, its GDS and views (the targets that
``make signoff`` calls, with the same arguments):

- clock report: insertion FAIL (above); skew, fe_clk and ser_clk pass.
- capture hold: pass, worst +0.009 ns at the fast corner, scan_clk to
  clk_core (fourth layout +0.063 ns).
- scan shift through all 8 chains: 9 of 9 pass.
- four-state reset on the final netlist: XCHECK PASS.
- floorplan and scan targets: 62 of 62 pass on the final database, with the
  new supply-pin and spare items.
- TopMetal2 spacing: 0 violations over 23 polygons.
- timed clock switch on the RTL: pass (shortest phase 3.750 ns, 0 under
  3.4 ns).
- LEF against the layout (``make check-lef``): pass; north pin order
  (``make pin-order check-pin-order``): doc/north_pins.csv written from this
  database and matching it, fe_thermo bit 0 westmost to bit 511 eastmost.
- timing models against the flat netlist (``make model-compare``): FAIL, 5
  misses over 50 ps, all at the slow corner and all with the model the more
  pessimistic: fe_thermo hold -0.083 ns (func_fast) and -0.079 ns
  (func_slow), ser_ready hold -0.074 and -0.070 ns, fe_thermo setup
  -0.050 ns (func_slow); the fast corner differs by at most 0.035 ns. The
  flat run credits the common clock path to the capturing flops, which a
  model's port arcs cannot carry (fourth layout: 4 misses of 0.068 to
  0.081 ns). Own pending row model_compare.
- bad-input cases: floorplan (turned SRAM, untied spare), TopMetal2, reset,
  clock switch on the RTL and on the netlist, LEF pin moved, pin order
  swapped, model arc shifted, truncated SPEF for the estimate comparison and
  the ECO's cut clock wire each fail their check as expected. The scan case
  (``make check-scan-case``) FAILS: its database is made from
  ``4_scan.odb``, whose spare tie nets still share their cells' names, and
  Verilator refuses that netlist before the broken link is simulated
  (``Instance has the same name as variable``). Own pending row scan_case.

Sign-off
--------

``signoff run signoff/trg.toml -j 8 --record --out build/signoff/trg_s7_record``
on the final database (31 minutes, beside the own checks), the tool's lines
as printed (pending-row text cut to ``[open: ...]``; the pending rows were
the fourth pass's during this run)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  bench        18 of 18 items passed, 50 s
   PASS  structure    7 of 7 items passed, 74 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 2
   PASS  coverage     3 of 3 items passed, 138 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    13 of 13 items passed, 312 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/u_system.clear_bp*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 347 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  placement    3 of 3 items passed, 432 s
   PASS  antenna      1 of 1 items passed, 747 s
   PASS  grid         7 of 7 items passed, 829 s
   PASS  macros       7 of 7 items passed, 899 s
   PASS  parasitics   3 of 3 items passed, 904 s
   FAIL  electrical   28 of 29 items passed, 904 s
           fail pending/*: nothing fails under the pending row trg:electrical: remove the row
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        72 of 73 items passed, 912 s
           fail pending/*: nothing fails under the pending row trg:slack: remove the row
   PASS  corners      15 of 15 items passed, 915 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  power        5 of 5 items passed, 968 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          6 of 6 items passed, 997 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      24 of 24 items passed, 1542 s
   PASS  lvs          10 of 10 items passed, 1584 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 1646 s
           note: survivor 16 (all): rtl/trg_clock_mux.sv:126: u_system.u_clock_mux.count_loc[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
   PASS  drc          3 of 3 items passed, 1650 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1754 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1794 s
           note: static, with ideal supplies: VSS over its 36 pin shapes on TopMetal2; VDD over its 33 pin shapes on TopMetal2
   PASS  constrained  26 of 26 items passed, 1858 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, presetn
   PASS  clocks       24 of 24 items passed, 1858 s
   PASS  exceptions   3 of 3 items passed, 1858 s
   PASS  sdc          32 of 32 items passed, 1859 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/min: 4.5022e+06 (at least 4.5339e+06)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trg (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold are met in every mode and corner: setup +0.180 ns
(``u_servo.read_pixel[2]`` to ``u_servo.code_now[1]``, func_fast, slow
corner; the fourth layout's worst, through the same multiplexer, was
-0.414 ns), hold +0.046 ns (``fe_thermo[333]`` into slice 5's encoder, fast
corner). Electrical passes, the SRAM outputs included (worst 9.686 fF against
64), and every port has its buffer (the ``fe_thermo`` ports whose first cell
is now a hold delay cell included). slack and electrical failed only because
their pending rows had nothing left to cover. goals failed on the outline,
which had no row. It wrote runs/signoff.csv: setup +0.180 ns, hold
+0.046 ns, 1.547 mm2 of cells, 61.20 mW, 6.352 m of wire.

The pending rows were then rewritten (slack and electrical removed, a row for
the outline, the own rows below) and the command run again.

The second run, ``--out build/signoff/trg_s7_record2`` (28 minutes), with
the rewritten rows::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  bench        18 of 18 items passed, 48 s
   PASS  structure    7 of 7 items passed, 64 s
           note: latches that are listed: 4
           note: unread inputs that are listed: 2
   PASS  coverage     3 of 3 items passed, 157 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    13 of 13 items passed, 226 s
           note: mode scan_shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/u_system.clear_bp*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 228 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 286 s
   PASS  placement    3 of 3 items passed, 511 s
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 566 s
   PASS  electrical   28 of 28 items passed, 571 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        72 of 72 items passed, 583 s
   PASS  corners      15 of 15 items passed, 590 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 591 s
   PASS  macros       7 of 7 items passed, 664 s
   PASS  power        5 of 5 items passed, 667 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          6 of 6 items passed, 1398 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          10 of 10 items passed, 1408 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 1431 s
           note: survivor 16 (all): rtl/trg_clock_mux.sv:126: u_system.u_clock_mux.count_loc[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)
   PASS  drc          3 of 3 items passed, 1442 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1469 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       24 of 24 items passed, 1480 s
   PASS  constrained  26 of 26 items passed, 1480 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, presetn
   PASS  exceptions   3 of 3 items passed, 1481 s
   PASS  sdc          32 of 32 items passed, 1482 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  ir           2 of 2 items passed, 1687 s
           note: static, with ideal supplies: VSS over its 36 pin shapes on TopMetal2; VDD over its 33 pin shapes on TopMetal2
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2/min: 4.5022e+06 (at least 4.5339e+06) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trg (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

It wrote the same figures to runs/signoff.csv. The one open item is the
outline (pending row ``trg:goals:die_area_um2*``).

Timed clock switch on the final netlist
---------------------------------------

``make check-switch-netlist CORNER=slow`` and ``CORNER=fast`` (about 65
minutes each, side by side): the 20 switches each way under sustained hits
on ``views/trg.v`` with SDF written from the extracted SPEF of the corner
(``scripts/write_sdf.tcl``). ``scripts/check_switch.py`` leaves out of the
SDF what Icarus cannot take, and said so at the slow corner: 103,544
conditional IOPATHs (each arc keeps its unconditional one), 189,514 timing
checks (Icarus runs none), 221 interconnects into antenna diodes, 8 into
assigned ports and the 256 read paths of the SRAMs' unused port B. Icarus then
reported 21 errors a corner (``Could not find intermodpath``: 21 of the
216,733 INTERCONNECT entries were not applied) and took the LSB's delay for
the SRAM's bus-wide read paths. Clock phases at the tree's root and at one leaf in each slice, slow corner::

   SWITCH root: shortest high 3.854 ns, shortest low 3.646 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 0: shortest high 3.882 ns, shortest low 3.618 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 1: shortest high 3.879 ns, shortest low 3.621 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 2: shortest high 3.869 ns, shortest low 3.631 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 3: shortest high 3.869 ns, shortest low 3.631 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 4: shortest high 3.867 ns, shortest low 3.633 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 5: shortest high 3.872 ns, shortest low 3.628 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 6: shortest high 3.886 ns, shortest low 3.614 ns, 14016 rising edges, 0 phases under 3.4 ns
   SWITCH leaf 7: shortest high 3.873 ns, shortest low 3.627 ns, 14016 rising edges, 0 phases under 3.4 ns

and at the fast corner the shortest phase was 3.695 ns (root 3.709 ns), 0
under 3.4 ns. Every bank's lost counter stayed at zero at both corners. The
bookkeeping check fails at both corners, as on the fourth layout: in some
banks the events offered inside drain windows were neither all written nor
all skipped (slow corner, the tool's lines)::

   SWITCH bank 0 offered 10629 inside windows 1870 written 9051 skipped 1397 lost 0
   SWITCH bank 1 offered 10613 inside windows 1865 written 9221 skipped 1392 lost 0
   SWITCH bank 2 offered 10643 inside windows 1859 written 9234 skipped 1401 lost 0
   SWITCH bank 3 offered 10636 inside windows 1856 written 9237 skipped 1399 lost 0
   SWITCH bank 4 offered 10671 inside windows 1868 written 9272 skipped 1399 lost 0
   SWITCH bank 5 offered 10636 inside windows 1866 written 9240 skipped 1396 lost 0
   SWITCH bank 6 offered 10642 inside windows 1876 written 9148 skipped 1394 lost 0
   SWITCH bank 7 offered 10657 inside windows 1870 written 9266 skipped 1391 lost 0
   SWITCH events offered 85127, 14930 inside drain windows, 11169 skipped

Banks 0, 2 and 6 fail at the slow corner and banks 0, 1, 2, 4 and 6 at the
fast corner (bank 0 at the slow corner: 10,629 offered, 9,051 written, 1,397
skipped, 181 neither, with 1,870 inside drain windows). The RTL run
(``make check-switch``, same seed) passes. The cause has not been found: the check counts the events
that the bench offers inside a window against what the histograms and skip
counters show, and on the netlist the counts of a window differ from the
RTL's. Own pending row switch_netlist.

Before and after
----------------

Fourth layout (runs/fourth_pass.rst) against this one, each at sign-off or
the own check named:

.. list-table::
   :header-rows: 1

   * - Class
     - Fourth layout
     - Fifth layout
   * - Setup (signoff slack)
     - -0.414 ns, 15 endpoints
     - +0.180 ns (met)
   * - Hold (signoff slack)
     - +0.029 ns
     - +0.046 ns
   * - SRAM output load (signoff electrical)
     - 66.67 fF against 64
     - 9.69 fF worst (met)
   * - Antennas (signoff antenna)
     - pass
     - pass (one net after routing, repaired in the ECO)
   * - Outline (signoff goals)
     - 4223.52 x 1073.52 um (not yet a goal)
     - 4208.64 x 1069.74 um (open)
   * - clk_core insertion, slow corner (own)
     - 2.706 ns
     - 2.765 ns (open)
   * - clk_core skew, slow corner (own)
     - 0.589 ns
     - 0.482 ns
   * - fe_clk, ser_clk offset, slow corner (own)
     - -0.002, +0.155 ns
     - +0.133, +0.098 ns
   * - Capture hold (own)
     - +0.063 ns
     - +0.009 ns
   * - Global-route estimate against extraction, worst path
     - +0.075 against -0.414 ns
     - -0.137 against -0.049 ns (flow constraints)
   * - Timing ECO
     - not used (opened clock nets)
     - used, clean
   * - Signoff verdict
     - SIGNOFF OPEN, 27 passed, open slack and electrical
     - SIGNOFF OPEN, 28 passed, open goals

Causes and next steps
---------------------

- **outline**: the floorplan takes its core from the synthesized area at
  ``CORE_UTILIZATION``; it must take the frozen core size (4203.6 x 1051.2
  um of core inside the 10 um margin, as on the fourth pass) so that an RTL
  change does not move the outline. That needs a pass from the floorplan on.
- **clock insertion**: lower the padding target or cap the leaf groups'
  span in the tree stage (split a group whose loads lie more than about
  150 um from its centre), so that one outlying leaf does not set the target
  for every branch.
- **spare tie nets**: name them apart from their cells in
  ``flow/spares.tcl`` (with the next placement), which clears the scan case.
- **switch on the netlist**: trace one window's events in bank 0 on the slow
  netlist against the RTL.
- **models**: the 50 to 83 ps are clock path credit; a model that carries it
  (or a margin stated to the integrator) is needed.

CI: ``make ci`` passed with the placement built in 4 minutes 45 seconds
(``build/trg``); from an empty ``build/`` its placement takes 24 minutes and
synthesis with the floorplan 3. In a clean clone of commit 203cd3b
``make ci`` passed (6 passed, 0 failed) in 2,088 s, with the RTL checks beside
the placement (the last landing's CI took 2,204 s).

Reproducibility
---------------

A clean clone of commit 203cd3b in another folder, running ``make ci`` on
this machine, synthesized a netlist that differs from this pass's
``1_synth.v`` in 517 lines, every one a name inside the servo
(``\trg_servo.n14`` against ``\trg_servo.n16``, ``\trg_servo.logic_267``
against ``logic_366``): ``flow/synth.tcl`` numbers the servo's cells and wires
with ``rename -enumerate``, whose order was not the same in the two runs. Its
placement then differed from the first timing-driven iteration on (HPWL
3,623,763,350 against 3,622,047,714). So ``make`` from a clean checkout gives a
layout of the same flow but not this one byte for byte, unlike the fourth
pass. The renaming has to take a fixed order (for example by sorting on the
cells' old names before numbering them); until then a clean-checkout run must
be judged on its own sign-off run.
