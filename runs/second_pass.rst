Second pass to GDS
==================

The RTL of commit bb91256 (the frozen RTL with the ``core_in_reset`` keep) was
taken from synthesis to GDS with the flow of commit d28bc57 (the tree of
runs/cts_spine.rst), 8 threads up to global route and 12 for detailed routing,
and then through the whole ``signoff run signoff/trg.toml -j 10``
(``build/signoff/trg_s3_full``) and the own checks on the final layout. The
final database is the routed one (``ECO=0``): the timing ECO ran twice and
neither run routed (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, placement and scan
     - 30 min
     - setup +0.063 ns, TNS 0 (ideal clocks, slow corner), hold -0.272 ns;
       8 chains of 1,312 to 1,313 flops, 4 lockups; 2,228,537 um2 of cells
   * - Clock tree
     - 17 min
     - 1,493 clk_core buffers, 10 padding rounds, pclk tree of 25 buffers,
       2 buffers on each source clock; insertion 2.581 ns and skew 0.350 ns
       at the slow corner on estimated wires
   * - Repair on the tree, hold in scan capture
     - 3 min
     - setup +0.050 ns, hold +0.050 ns; capture hold -0.740 to +0.050 ns
   * - Global route, repair, antennas
     - 9 min
     - no overflow after 17 rounds; setup -1.652 ns (TNS -30.5) before repair,
       -0.442 ns (TNS -0.87) after, hold +0.050 ns; 93 diodes
   * - Fillers, detailed route, antennas
     - 120 min
     - 0 router violations after 54 min; three antenna rounds (86, 8 and 3
       nets, 118 diodes); 0 router and 0 antenna violations at the end
   * - Timing ECO (two runs)
     - 45 min
     - stopped, see below; not used
   * - Final database, GDS, views
     - 20 min
     - 696 ports labelled, every instance and via in the GDS

Clock tree on the routed layout
-------------------------------

``make clock-report`` on ``8_final.odb`` with the extracted SPEF of each corner::

   PASS func_fast slow: insertion 2.697 ns (limit 2.7) at g_slice[5].u_slice.u_bank.u_ram.u_macro/A_CLK
   PASS func_fast slow: skew 0.526 ns (limit 0.6) over 10366 pins, earliest 2.095 at u_servo.band[2]$_SDFFE_PP0P_/CLK, common path credit 0.076
   PASS func_fast slow: fe_clk -0.044 ns from the mean register arrival 2.543 (limit 0.3)
   PASS func_fast slow: ser_clk +0.151 ns from the mean register arrival 2.543 (limit 0.3)
   PASS func_fast fast: insertion 1.281 ns (limit 2.7) at bank_rdata[169]$_SDFF_PP0_/CLK
   PASS func_fast fast: skew 0.368 ns (limit 0.6) over 10366 pins, earliest 0.883 at u_servo.band[2]$_SDFFE_PP0P_/CLK, common path credit 0.031
   PASS func_slow slow: insertion 2.685 ns (limit 2.7) at g_slice[5].u_slice.u_bank.u_ram.u_macro/A_CLK
   PASS func_slow slow: skew 0.526 ns (limit 0.6) over 10366 pins, earliest 2.083 at u_servo.band[2]$_SDFFE_PP0P_/CLK, common path credit 0.075
   PASS func_slow fast: insertion 1.277 ns (limit 2.7) at bank_rdata[169]$_SDFF_PP0_/CLK

Insertion passes with 3 ps to spare at the slow corner: routing added
0.116 ns to the estimate of the tree stage (2.581 ns). That margin is too
small to rely on; a later tree should take its 0.1 to 0.15 ns from the
routed-to-estimated gap into account.

Hold in scan capture on the same layout (``make check-capture-hold``)::

   PASS slow scan_clk to clk_core: worst hold slack 0.979 ns
   PASS slow clk_core to scan_clk: worst hold slack 0.766 ns
   PASS fast scan_clk to clk_core: worst hold slack 0.060 ns
   PASS fast clk_core to scan_clk: worst hold slack 0.578 ns

Other own checks on the final layout (``make -k final-floorplan final-tm2
final-scan final-clock-report final-capture-hold final-reset-x``, all passed):
floorplan, outline and utilization 56 of 56; TopMetal2 spacing 0 violations
over 23 polygons; scan shift through all 8 chains; four-state reset on the
final netlist (1,385 clk_core edges, no control output unknown). Each check's
bad input (``check-tm2-case``, ``check-floorplan-case``,
``check-reset-x-case``, ``check-scan-case``, ``check-switch-case``) failed as
expected, and the timed clock switch (``check-switch``) passed on the RTL.

Timing ECO
----------

The ECO read the routed database, extracted it (OpenRCX, +12% and -12% for
the slow and fast corners) and found setup at -0.772 ns (TNS -6.48 ns) and hold
at -0.083 ns. ``repair_design`` fixed 207 slew, 6 fanout and 3 capacitance
violations (56 buffers, 138 resized cells), ``repair_timing`` took setup to
+0.060 ns with 14 resized cells, and hold to +0.022 ns with 85 hold buffers.
Both runs then failed in the router:

1. With the wires of 732 touched nets removed, ``detailed_route`` stopped on
   reading the old wires: ``DRT-1010 Unsupported non-orthogonal wire`` on 30
   nets, every one on an SRAM pin (at the SRAMs' pin edges, x = 416.68,
   911.08 and 3876.04 um) or a block port (x = 0.96 or y = 0.84 um). Our own
   scan of ``7_route.odb`` found no diagonal segment in any wire, so the
   router of a new session joins those off-grid pins from other access points
   than the routing stage did.
2. With the nets on SRAM pins and ports also cleared (4,130 nets, 3,987
   wires), the router ran, but its first pass ended with 886,071 violations
   (416,044 shorts on Metal3, 224,836 Metal2 minimum-area markers), and the
   second pass was still at 883,305 halfway, so we stopped it. The incremental
   global route of a new session gives guides to every net, and the router
   then appears to route nets again over their old wires.

A next attempt should repair inside the routing session, after the antenna
rounds and before ``7_route.odb`` is written, where the antenna rounds show
that ``detailed_route`` takes up its own wires without trouble.

Sign-off
--------

``signoff run signoff/trg.toml -j 10 --out build/signoff/trg_s3_full``, the
tool's lines as printed (pending-row text cut):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  bench        18 of 18 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  placement    3 of 3 items passed, 343 s
   FAIL  crossings    13 of 14 items passed, 343 s
           fail pending/*: nothing fails under the pending row trg:crossings: remove the row
   PASS  antenna      1 of 1 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 551 s
   PASS  grid         7 of 7 items passed, 666 s
   PASS  macros       7 of 7 items passed, 679 s
   PASS  parasitics   3 of 3 items passed, 777 s
   OPEN  electrical   18 of 28 items passed, 791 s
           fail slew/func_fast/slow_1p08V_125C: 1 pins over; worst g_slice[6].u_slice.u_bank.u_ram.u_macro/B_DIN[3] 0.6028 ns (at most 0.5952)
           fail capacitance/func_fast/slow_1p08V_125C: 3 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[5] 75.41 fF (at most 64), g_s...
           fail capacitance/func_fast/typ_1p20V_25C: 1 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[5] 67.79 fF (at most 64)
           fail slew/func_slow/slow_1p08V_125C: 1 pins over; worst g_slice[6].u_slice.u_bank.u_ram.u_macro/B_DIN[3] 0.6028 ns (at most 0.5952)
           fail capacitance/func_slow/slow_1p08V_125C: 3 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[5] 75.41 fF (at most 64), g_s...
           fail capacitance/func_slow/typ_1p20V_25C: 1 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[5] 67.79 fF (at most 64)
           fail slew/scan_shift/slow_1p08V_125C: 1 pins over; worst g_slice[6].u_slice.u_bank.u_ram.u_macro/B_DIN[3] 0.6028 ns (at most 0.5952)
           fail capacitance/scan_shift/slow_1p08V_125C: 3 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[5] 75.41 fF (at most 64), g_...
           fail capacitance/scan_shift/typ_1p20V_25C: 1 pins over; worst g_slice[4].u_slice.u_bank.u_ram.u_macro/A_DOUT[5] 67.79 fF (at most 64)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_out[0], scan_out[1]
   OPEN  slack        62 of 72 items passed, 808 s
           fail setup/func_fast/slow_1p08V_125C: -0.77197 ns (at least 0), bus_wdata[10]$_DFFE_PP_/Q to u_servo.codes[34][7]$_DFFE_PP_/D; 25 of 21456 ...
           fail hold/func_fast/slow_1p08V_125C: -0.073874 ns (at least 0), g_slice[0].u_slice.u_bank.u_ram.write_data[4]$_DFF_P_/Q to g_slice[0].u_sli...
           fail hold/func_fast/typ_1p20V_25C: -0.072335 ns (at least 0), g_slice[6].u_slice.u_bank.u_ram.write_address[0]$_DFF_P_/Q to g_slice[6].u_sl...
           fail hold/func_fast/fast_1p32V_m40C: -0.082535 ns (at least 0), g_slice[6].u_slice.u_bank.u_ram.write_address[0]$_DFF_P_/Q to g_slice[6].u_...
           fail hold/func_slow/slow_1p08V_125C: -0.073874 ns (at least 0), g_slice[0].u_slice.u_bank.u_ram.write_data[4]$_DFF_P_/Q to g_slice[0].u_sli...
           fail hold/func_slow/typ_1p20V_25C: -0.072336 ns (at least 0), g_slice[6].u_slice.u_bank.u_ram.write_address[0]$_DFF_P_/Q to g_slice[6].u_sl...
           fail hold/func_slow/fast_1p32V_m40C: -0.082535 ns (at least 0), g_slice[6].u_slice.u_bank.u_ram.write_address[0]$_DFF_P_/Q to g_slice[6].u_...
           fail hold/scan_shift/slow_1p08V_125C: -0.073901 ns (at least 0), g_slice[0].u_slice.u_bank.u_ram.write_data[4]$_DFF_P_/Q to g_slice[0].u_sl...
           fail hold/scan_shift/typ_1p20V_25C: -0.072356 ns (at least 0), g_slice[6].u_slice.u_bank.u_ram.write_address[0]$_DFF_P_/Q to g_slice[6].u_s...
           fail hold/scan_shift/fast_1p32V_m40C: -0.082508 ns (at least 0), g_slice[6].u_slice.u_bank.u_ram.write_address[0]$_DFF_P_/Q to g_slice[6].u...
   PASS  power        5 of 5 items passed, 816 s
   PASS  corners      15 of 15 items passed, 819 s
   PASS  rtl          7 of 7 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  constrained  26 of 26 items passed, 1330 s
   OPEN  clocks       21 of 24 items passed, 1331 s
           fail tree/func_fast: clk_bp, clk_loc: drives 4 registers with no tree between
           fail tree/func_slow: clk_bp, clk_loc: drives 4 registers with no tree between
           fail tree/scan_shift: clk_bp, clk_loc: drives 4 registers with no tree between
   PASS  exceptions   3 of 3 items passed, 1332 s
   PASS  sdc          32 of 32 items passed, 1333 s
   PASS  routing      6 of 6 items passed, 1668 s
   PASS  lvs          10 of 10 items passed, 1862 s
   PASS  drc          3 of 3 items passed, 2002 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trg: run once with --record, and commit it
   SIGNOFF FAIL trg (not signed off): 25 passed; failed: crossings, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The ``trg:crossings`` row was then removed from signoff/pending (nothing fails
under it any more), and the whole run was repeated with ``--record``
(``build/signoff/trg_s3_record``, ``-j 14``, 33 minutes), which wrote
runs/signoff.csv::

   PASS  crossings    13 of 13 items passed, 314 s
   OPEN  electrical   18 of 28 items passed, 806 s
   OPEN  slack        62 of 72 items passed, 830 s
   OPEN  clocks       21 of 24 items passed, 1299 s
   PASS  lvs          10 of 10 items passed, 1847 s
   PASS  drc          3 of 3 items passed, 1982 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trg (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as in the first run. The three open checks fail on
exactly the items of their pending rows. drc ran the kit's main deck only;
the extra rules are left out (signoff/trg.toml, ``[decks]``), see the README.

Causes
------

- **electrical**: the SRAM outputs of slice 4 (A_DOUT[5], [7]) drive long
  routed wires, 75.4 fF against the macro's 64 fF; B_DIN[3] of slice 6 has
  0.603 ns of slew against 0.595. Only a repair on routed wires sees these,
  and the ECO does not route yet. ``port_buffers``: the repair on the global
  routes removed the buffers of five scan ports (its move list starts with
  ``UnbufferMove``); the port buffers need ``dont_touch`` in that stage.
- **clocks**: ``flow/cts.tcl`` finds the source clocks' registers by the
  name of their clock pin in a dictionary built from ``all_registers``, and the
  divider's names with escaped brackets (``count_bp\[3\]``) did not match,
  so four registers a clock stayed on the port. The lookup should compare
  pin objects (``sta::sta_to_db_pin``) instead of names.
- **slack**: setup into the servo's codes through a ``buf_1`` left by
  placement on a 0.28 pF net, and hold on SRAM inputs at the fast corner;
  both were repaired by the ECO, which did not route.

The crossings row of the first pass is gone: with the keep, the register is
``u_system.core_in_reset`` and every crossing is listed.
