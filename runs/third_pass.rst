Third pass to GDS
=================

The RTL of commit bb91256 (unchanged since the second pass) was taken from the
placed and stitched database of the second pass (same RTL, placement and scan
stamps) through the tree, repair, routing, the timing ECO, GDS and views with
the flow of commit 5846751, 8 threads up to global route and 12 for
detailed routing and the ECO, and then through the whole
``signoff run signoff/trg.toml -j 12 --record`` (``build/signoff/trg_s4_record``)
and the own checks on the final layout. The final database is the routed one
(``ECO=0``): the ECO ran and met its timing, but sign-off found three clock
branch nets open after its detailed route (below).

What changed, each from a finding of the second pass (runs/second_pass.rst):

- **clocks**: the tree stage matches register clock pins as database objects,
  so the four divider registers of each source clock whose names hold escaped
  brackets now sit behind the source buffers (14 registers a source, 2 other
  loads, the multiplexer's gate and an inverter, left on the port), and the
  stage fails if a register clock pin stays on a source port.
- **electrical**: the repair on the global routes runs in two rounds, before
  and after the antenna repair, with 15% slew and 25% capacitance margins,
  repairs the electrical limits again after setup, and its setup repair
  removes no buffer (it had removed five scan port buffers).
- **slack**: the SRAM clock pins get 0.2 ns more hold uncertainty in that
  stage, since the two-corner session read them 0.15 ns optimistic at the fast
  corner; and the timing ECO on the routed database now routes without router
  violations, but it opens clock nets (below), so it is not used.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree
     - 4 min
     - 1,493 clk_core buffers, 10 padding rounds (latest branch 2.576 ns on
       estimated wires), pclk tree of 25 buffers; 14 registers of each source
       clock behind 2 buffers
   * - Repair on the tree, hold in scan capture
     - 5 min
     - setup -0.019 to +0.050 ns, hold -0.355 to +0.050 ns (490 hold
       buffers); capture hold -0.740 to +0.050 ns (140 hold buffers). The port
       report counts 180 inputs where a hold delay cell now stands between the
       port and its buffer (flow/port_buffers.tcl)
   * - Global route, two repair rounds, antennas
     - 17 min
     - no overflow after 21 extra rounds; setup -2.007 ns (TNS -37.8), hold
       -0.265 ns before repair; -0.217 ns and +0.049 ns after the first round
       (354 buffers, 242 resized, 349 hold buffers), 84 diodes; -0.557 ns
       (TNS -0.73) and +0.049 ns at the end; 498 ports with a buffer, none lost
   * - Fillers, detailed route, antennas
     - 99 min
     - 0 router violations after 40 min; three antenna rounds (99, 8 and 2
       nets, 123 diodes); 0 router and 0 antenna violations at the end
   * - Timing ECO (not used)
     - 28 min
     - extraction in its own session; setup -0.598 ns (TNS -2.0), hold
       +0.045 ns before; 16 cells resized, 5 pin swaps, 1 hold buffer; 45 nets
       routed again, 0 router violations; one antenna round (1 net, 3 diodes),
       0 antenna violations
   * - Final database, GDS, views
     - 22 min
     - 630,196 instances and 718,678 vias in the DEF and the GDS; LEF,
       netlists, SPEF of each corner, SDC of each mode, Liberty of each mode
       and corner, each model in a session of its own

The setup miss at the end of global route is the same servo path as on the
second layout: ``bus_wdata`` registers clocked 0.5 ns after the servo's codes
(2.33 against 1.83 ns, slow corner), and a placement buffer on a servo net
whose route grew in the incremental reroute (``place33110``, ``sg13g2_buf_2``
on 0.26 pF). Both rounds reported the setup repair unable to finish
(RSZ-0062). The ECO resizes that driver on the extracted wires.

Timing ECO
----------

Two trial runs of the ECO on the second layout's routed database (in a
scratch folder, 3 threads) decided its form:

1. With the extraction moved to a session of its own (flow/eco_rcx.tcl) and
   only the touched nets cleared (732 nets, 591 wires), the router's first
   pass found 3,575 violations and the route ended with 0, and 0 antenna
   violations after one antenna round. The ECO's own reading before repair
   matched sign-off exactly (setup -0.772 ns, hold -0.083 ns). But after
   routing and a fresh extraction setup read -1.903 ns: ``repair_design`` had
   split a servo net of 600 um into ``sg13g2_buf_1`` groups that the timer
   saw without wire (new nets have no extracted parasitics), and after
   routing they drove 0.3 pF at 2.1 ns of slew.
2. With no buffering in the ECO (setup by sizing and pin swaps, 20 cells
   resized and 4 pin swaps; hold by 98 delay cells at their loads, margin
   0.05 ns), 244 nets were routed again, the route ended with 0 violations
   and 0 antenna violations after three antenna rounds, and a fresh
   extraction read setup +0.032 ns and hold +0.014 ns with the flow's
   constraints at both corners; no signal net was left without a wire. Three
   SRAM outputs still drove 0.07 to 0.08 pF against 0.064 on that layout,
   which the ECO no longer repairs; the third pass repairs them with margins
   on the global routes instead.

On the third layout the ECO read setup -0.598 ns and hold +0.045 ns on its
own extraction before repair, and +0.023 ns and +0.052 ns after it (new nets
without wires). Its final database went through GDS and views, and a
``signoff run --record`` was started on it (``build/signoff/trg_s4_record``)
and stopped after 14 minutes, once these lines had come::

   FAIL  parasitics   0 of 3 items passed, 548 s
           fail slow_1p08V_125C: 3 of 101916 loaded nets have no or partial parasitics (unrouted or open?): clock_branch_1_clock, clock_branch_2_clock, clock_branch_3_clock
   OPEN  electrical   24 of 28 items passed, 551 s
           fail slew/func_fast/slow_1p08V_125C: 3 pins over; worst g_slice[6].u_slice.u_bank.u_ram.u_macro/B_DIN[3] 0.6278 ns (at most 0.5952), g_slice[5].u_slice.u_bank.u_ram.u_macro/B_DIN[29] 0.6143 ns (at most 0.5952)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_out[0], scan_out[1]
   OPEN  slack        71 of 72 items passed, 560 s
           fail setup/func_fast/slow_1p08V_125C: -0.11289 ns (at least 0), bus_wdata[2]$_DFFE_PP_/Q to u_servo.codes[46][3]$_DFFE_PP_/D; 2 of 21456 endpoints miss, by 0.1964 ns in all

(pending-row text cut). Every earlier check had passed (lock, design, size,
bench, structure, coverage, equiv, crossings, mutants, placement, antenna,
gatesim, grid, macros, and corners and power after these). Hold was met in
every mode and corner: the SRAM allowance worked. A probe in a scratch folder, which
joins each net's pins through the resistors of the extracted SPEF (not a
project check, and not committed), shows the open nets: in the routed database's extraction clock_branch_1_clock,
_2_ and _3_ each join all 7 pins; in the ECO's they fall into 2, 3 and 2
groups, and clock_branch_0_clock gained three diodes in the ECO's antenna
round. The ECO of the second trial on the second layout shows the same opens
on clock_branch_1_clock and clock_branch_3_clock. So the router of the ECO
session rips up parts of the buffer-only clock nets (routed on Metal4 and
Metal5 with a double-width rule) and does not join them again, without
reporting a violation. The ECO is therefore not used (``ECO=0`` is the
default again); a next attempt must keep the clock nets' wires out of its
detailed route.

Clock tree on the routed layout
-------------------------------

``make clock-report`` on ``8_final.odb`` with the extracted SPEF of each corner::

   PASS func_fast slow: insertion 2.612 ns (limit 2.7) at g_slice[2].u_slice.u_bank.skipped_count[3]$_SDFF_PP0_/CLK
   PASS func_fast slow: skew 0.459 ns (limit 0.6) over 10366 pins, earliest 2.079 at u_servo.band[2]$_SDFFE_PP0P_/CLK, common path credit 0.074
   PASS func_fast slow: fe_clk +0.007 ns from the mean register arrival 2.471 (limit 0.3)
   PASS func_fast slow: ser_clk +0.155 ns from the mean register arrival 2.471 (limit 0.3)
   PASS func_fast fast: insertion 1.238 ns (limit 2.7) at bank_rdata[169]$_SDFF_PP0_/CLK
   PASS func_fast fast: skew 0.332 ns (limit 0.6) over 10366 pins, earliest 0.876 at u_servo.is_status$_DFF_P_/CLK, common path credit 0.030
   PASS func_slow slow: insertion 2.597 ns (limit 2.7) at g_slice[2].u_slice.u_bank.skipped_count[3]$_SDFF_PP0_/CLK
   PASS func_slow slow: skew 0.459 ns (limit 0.6) over 10366 pins, earliest 2.066 at u_servo.band[2]$_SDFFE_PP0P_/CLK, common path credit 0.072
   PASS func_slow fast: insertion 1.234 ns (limit 2.7) at bank_rdata[169]$_SDFF_PP0_/CLK
   PASS func_slow fast: skew 0.332 ns (limit 0.6) over 10366 pins, earliest 0.872 at u_servo.is_status$_DFF_P_/CLK, common path credit 0.030

The same tree as in the second pass (the clk_core part of the tree stage did
not change) now has 88 ps to spare on insertion at the slow corner, against
3 ps. The estimate of the tree stage was 2.576 ns, so routing added 0.036 ns
this time and 0.116 ns the last; what made the difference between the two
routes was not traced, so the margin depends on the route, not on a change of
the tree.

Hold in scan capture on the same layout (``make check-capture-hold``)::

   PASS slow scan_clk to clk_core: worst hold slack 0.969 ns
   PASS slow clk_core to scan_clk: worst hold slack 0.744 ns
   PASS fast scan_clk to clk_core: worst hold slack 0.058 ns
   PASS fast clk_core to scan_clk: worst hold slack 0.551 ns

Other own checks on the final layout (``make -k final-floorplan final-tm2
final-scan final-clock-report final-capture-hold final-reset-x``, all passed):
floorplan, outline and utilization 56 of 56; TopMetal2 spacing 0 violations
over 23 polygons; scan shift through all 8 chains (9 of 9); four-state reset
on the final netlist (1,385 clk_core edges, no control output unknown). After the
sign-off run, ``make -k check-scan-case check-reset-x-case check-switch-case
check-tm2-case check-floorplan-case check-switch`` passed: each check failed
on its bad input as expected, and the timed clock switch passed on the RTL
(shortest phase 3.750 ns, 0 phases under 3.4 ns).

Sign-off
--------

``signoff run signoff/trg.toml -j 12 --record --out build/signoff/trg_s4_record``
(38 minutes), the tool's lines as printed (pending-row text cut to
``[open: ...]``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  bench        18 of 18 items passed, 58 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  crossings    13 of 13 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  placement    3 of 3 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  grid         7 of 7 items passed, 504 s
   PASS  macros       7 of 7 items passed, 767 s
   PASS  parasitics   3 of 3 items passed, 825 s
   OPEN  electrical   24 of 28 items passed, 825 s
           fail slew/func_fast/slow_1p08V_125C: 3 pins over; worst g_slice[6].u_slice.u_bank.u_ram.u_macro/B_DIN[3] 0.6278 ns (at most 0.5952), g_slice[5].u_slice.u_bank.u_ram.u_macro/B_DIN[29] 0.6143 ns (at most 0.5952) [open: ...]
           fail slew/func_slow/slow_1p08V_125C: 3 pins over; worst g_slice[6].u_slice.u_bank.u_ram.u_macro/B_DIN[3] 0.6278 ns (at most 0.5952), g_slice[5].u_slice.u_bank.u_ram.u_macro/B_DIN[29] 0.6143 ns (at most 0.5952) [open: ...]
           fail slew/scan_shift/slow_1p08V_125C: 3 pins over; worst g_slice[6].u_slice.u_bank.u_ram.u_macro/B_DIN[3] 0.6278 ns (at most 0.5952), g_slice[5].u_slice.u_bank.u_ram.u_macro/B_DIN[29] 0.6143 ns (at most 0.5952) [open: ...]
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_out[0], scan_out[1] [open: ...]
   OPEN  slack        71 of 72 items passed, 853 s
           fail setup/func_fast/slow_1p08V_125C: -0.59828 ns (at least 0), u_system.u_core_reset.g_hold.count[0]$_SDFFE_PN0P_/Q to u_servo.codes[20][6]$_DFFE_PP_/D; 9 of 21456 endpoints miss, by 1.999 ns in all [open: ...]
   PASS  corners      15 of 15 items passed, 866 s
   PASS  power        5 of 5 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  clocks       24 of 24 items passed, 1627 s
   PASS  constrained  26 of 26 items passed, 1627 s
   PASS  exceptions   3 of 3 items passed, 1628 s
   PASS  sdc          32 of 32 items passed, 1629 s
   PASS  routing      6 of 6 items passed, 1727 s
   PASS  lvs          10 of 10 items passed, 2125 s
   PASS  drc          3 of 3 items passed, 2288 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trg (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

It wrote runs/signoff.csv: setup -0.598 ns, hold +0.028 ns (met in every mode
and corner), 1.527 mm2 of cells, 60.75 mW. The two open checks fail on
exactly the items of their pending rows; the ``trg:clocks`` row of the second
pass was removed before the run, since the source-clock registers now sit
behind their buffers (clocks 24 of 24). drc ran the kit's main deck only; the
extra rules are left out (signoff/trg.toml, ``[decks]``), see the README.

Causes and next steps
---------------------

- **slack**: the 9 setup misses all end on the servo's codes. They launch
  from registers on later branches (the core reset's hold counter at
  2.42 ns, ``bus_wdata`` at 2.33 ns) into servo registers at about 1.83 ns,
  so 0.5 to 0.6 ns of the period goes to skew, and placement buffers on
  servo nets drive routes that grew after the last repair. The ECO repairs
  them but cannot be used until its route keeps the clock nets' wires. Other
  ways: a later branch for the servo's codes (useful skew within the 0.6 ns
  skew limit), or the launching registers placed in the west end.
- **electrical**: B_DIN[3] of slice 6, B_DIN[29] of slice 5 and B_ADDR[1] of
  slice 4 exceed 0.595 ns by 1 to 33 ps at the slow corner on the routed
  wires; a larger slew margin at these SRAM pins, or a repair after routing,
  is needed. The five scan ports (scan_in[0..2], scan_out[0..1]) had no
  buffer already when the tree was built: the port reports of both repair
  stages list them neither as buffered nor as lost. A probe of the stage
  databases after the run found the cause: the scan ports are unconnected
  (scan_in) or tied low (scan_out) when placement buffers the ports, so they
  get no buffer there, and scan stitching (flow/scan_stitch.py) then joins
  each scan_in straight to its chain's first SCD pin and drives each scan_out
  from its gate (``scan_out_gate_N``, ``sg13g2_and2_1``). The later
  electrical repair buffered the long ones (chains 3 to 7) and left chains 0
  to 2, whose ends lie near the west edge. Scan stitching should put a
  buffer at each scan port.
