Release 1.2
===========

Release 1.2 is commit 883b4ce (``883b4ce9860939c30419c653a7374f8bae0459bc``),
the first commit that holds the eighth pass's flow together with its renewed
record (runs/signoff.csv), the floorplan check's buffer limit and the switch
case's expected text (runs/eighth_pass.rst). Its RTL is that of commit
90f5658, the clock multiplexer in two NAND stages (runs/clock_mux_nand.rst).
It was built by one ``make signoff THREADS=8`` in a clean clone of that
commit (``/work/rel12``, beside the locked limits, ``signoff lock`` passing
before the start, ``build/`` a link to an empty cache folder), from
synthesis to GDS, the views, the signoff command and every own check, and
then ``signoff run signoff/trg.toml -j 8 --release`` on the same build.

The signoff command ended **SIGNOFF PASS** in ``make signoff`` (30 passed,
record compared) and **SIGNOFF PASS** (30 passed) as the release run (lines
below). ``make signoff`` ended with exit code 0: every own check passed and
every bad-input case failed as it must. The runs/signoff.csv of the clone
was left unchanged by both runs (a comparison with the commit's).

clk_core's insertion delay is 2.389 ns in ``func_fast`` and 2.415 ns in
``func_slow`` at the slow corner after extraction (limit 2.7 ns, aim
2.55 ns; 2.800 and 2.804 ns in release 1.1), so the specification's
insertion target, the one that release 1.1 missed, is met. No row is left
in signoff/pending.

Timeline
--------

From the file times of the clean clone's build folder (start 07:30:01 UTC,
2026-12-28):

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis, floorplan, power grid
     - 07:32
     - 2 min
   * - placement
     - 07:58
     - 26 min
   * - scan, tree, repair, capture hold
     - 08:10
     - 12 min
   * - global route
     - 08:37
     - 27 min
   * - detailed route with antenna rounds
     - 09:56
     - 79 min
   * - extraction, timing ECO, final database and GDS
     - 10:06
     - 10 min
   * - views (LEF, netlists, SPEF, SDC, nine Liberty models)
     - 10:17
     - 12 min
   * - signoff command (``-j 12``), beside the other checks
     - 10:42
     - 23 min
   * - timed switch on the netlist, both corners side by side, and the end
     - 11:09
     - 50 min each, side by side
   * - ``signoff run --release`` on the same build
     - 14:48 (started 14:29:44)
     - 18 min 19 s

``make signoff`` ran 3 h 39 min 38 s (``time``: 1,002 min user) and ended
with exit code 0. Beside it ran the exception census and the capture-hold
sessions on other builds and one CI run, so its stage times are longer than
the eighth pass's (3 h 12 min) and are no benchmark. The release run started
in a later session, on the same build folder.

The same layout
---------------

Every database, from ``1_synth.v`` to ``8_final.odb``, is byte for byte the
eighth pass's (SHA-256 compared for ``1_synth.v``, ``2_floorplan.odb``,
``3_pdn.odb``, ``4_place.odb``, ``4_scan.odb``, ``5_cts.odb``,
``5_repair.odb``, ``5_capture.odb``, ``6_grt.odb``, ``7_route.odb``,
``7_eco.odb`` and ``8_final.odb``), and so are every view: the LEF, both
netlists, the three SDC files and the nine Liberty models (SHA-256
compared)::

   527fcb5ba3e0423bc8c57392cdaa667323f33c8f503daded170020b17300472d  8_final.odb
   9e1b8e7ac083d91e  8_final.gds
   83cc99f025ff1acd  trg.lef
   6adc4be9714dba6c  trg.v
   a1561de5945487e6  trg.pg.v
   cb85106a05090349  trg_func_fast_slow.lib
   98ea23b03246e567  trg_func_fast_fast.lib
   0aad5ebbf4d68fb5  trg_func_slow_slow.lib
   bd7b84870c77bb09  trg_func_slow_fast.lib
   164c8eec0ca24dfd  trg_scan_shift_slow.lib

The GDS differs from the eighth pass's only in its time stamps: of its
14,010,484 records, the library's BGNLIB and 244 structures' BGNSTR records
differ and no other (a record by record comparison).

Each Liberty model is written in a session of its own with one corner's
Liberty and SPEF loaded (``flow/views.tcl``), so the fast views carry the
fast corner's delays: ``ser_valid``'s clock-to-output at the smallest
transition reads 2.903 ns in the func_fast slow model, 1.915 ns typical
and 1.339 ns fast. Each model session printed its clock reconvergence
credit (``build/trg/views/model_*.log``):

.. list-table:: Clock reconvergence credit in the models (ns)
   :header-rows: 1

   * - Mode
     - slow
     - typical
     - fast
   * - func_fast (clk_bp)
     - 0.0212
     - 0.0132
     - 0.0086
   * - func_slow (clk_loc)
     - 0.0228
     - 0.0141
     - 0.0092
   * - scan_shift (scan_clk)
     - 0.0352
     - 0.0219
     - 0.0146

and in each the credit went to the checks of 513 inputs, ``fe_thermo`` and
``ser_ready``, and to no other. The credit is smaller than release 1.1's
(0.0541 ns, func_fast slow); the cause was not traced.

Insertion: budget and measured stages
-------------------------------------

The budget is in Liardel-TRG plan, Insertion budget. Its measured column is
``make clock-path`` on the eighth pass's final database, which is this
release's (above). ``make clock-path`` on this release's own build folder
(final database and the views' slow SPEF) gives the same latest pin, 2.389 ns
in ``func_fast`` and 2.415 ns in ``func_slow``:

.. list-table:: clk_core insertion, slow corner, extracted, func_fast (ns)
   :header-rows: 1

   * - Stage
     - Release 1.1, slice 5's bank (latest)
     - Budget
     - Release 1.2, slice 1's bank (latest slice)
     - Release 1.2, servo (latest sink)
   * - ``clk_bp`` pin
     - 0.043
     - 0.05
     - 0.034
     - 0.034
   * - Multiplexer
     - 0.565
     - 0.25
     - 0.224
     - 0.224
   * - First trunk buffer
     - 0.190
     - 0.22
     - 0.206
     - 0.206
   * - Centre buffer with the 2.1 mm trunk
     - 0.530
     - 0.55
     - 0.558
     - (west branch buffer) 0.211
   * - Branch buffer
     - 0.322
     - 0.33
     - 0.337
     - (none)
   * - Padding buffers
     - 0.221
     - none on the latest branch
     - 0.207
     - 0.734 (seven)
   * - Clock gate
     - 0.209
     - 0.21
     - 0.208
     - 0.310
   * - Gate buffer, level 1, leaf and pin
     - 0.719
     - 0.73
     - 0.576
     - 0.670
   * - Total
     - 2.800
     - 2.34
     - 2.351
     - 2.389

Each stage runs from the previous cell's output to this cell's output, its
input wire included; the servo column is taken from the path below.

The latest sink's path in this release's build (``make clock-path``,
``func_fast``, abridged)::

   0.034 ^ clk_bp (in)
   0.100 v u_system.u_clock_mux.u_gate_bp.u_cell/Y (sg13g2_nand2_2)
   0.258 ^ u_system.u_clock_mux.u_core_bypass.u_cell/Y (sg13g2_nand3_1)
   0.464 ^ clock_trunk_0/X (sg13g2_buf_16)
   0.675 ^ clock_branch_west/X (sg13g2_buf_16)
   0.790 ^ clock_pad_0/X (sg13g2_buf_8)
   ...      clock_pad_31, _47, _50, _52, _54
   1.409 ^ clock_pad_56/X (sg13g2_buf_8)
   1.719 ^ u_servo_gate.u_cell/GCLK (sg13g2_slgcp_1)
   1.969 ^ u_servo_gate.u_cell_clock_buffer/X (sg13g2_buf_16)
   2.232 ^ u_servo_gate.u_cell_clock_buffer_level1_1/X (sg13g2_buf_16)
   2.387 ^ u_servo_gate.u_cell_clock_buffer_level0_6/X (sg13g2_buf_8)
   2.389 ^ u_servo.codes[19][3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)

The multiplexer gave back 0.341 ns, more than the 0.15 ns that the change
needed. The latest slice lands 0.01 ns over the budget's total, since the
first trunk buffer and the centre stage cost 0.016 and 0.028 ns more than
release 1.1's. The latest sink is the servo's, behind the west end's branch:
the padding aimed that branch at 2.341 ns through release 1.1's measured
difference for the west end (-0.13 ns), which did not hold once the first
trunk buffer moved beside the multiplexer, so 0.04 ns of the figure is
padding on the latest branch, against the budget's "none". The figure stays
under the aim of 2.55 ns.

Fast-corner offsets and forwarded clocks
----------------------------------------

``make clock-offsets`` on this release's build (final database, the views'
SPEF of each corner) printed the table of Liardel-TRG plan, Fast-corner
offsets, figure for figure: at the fast corner the ``fe_thermo`` capture
registers lie -0.030 to +0.039 ns from the mean register arrival (1.088 ns),
the ``ser_ready`` capture registers -0.036 to +0.025 ns, the ``fe_dac_*``
launch registers -0.090 to -0.080 ns, ``ser_valid`` +0.025 ns, the
``ser_data`` launch registers -0.036 to +0.024 ns, and every SRAM clock pin
0.000 to 0.024 ns after its bank's earliest launching flip-flop. The
forwarded clocks (``make clock-report``):

.. list-table:: Forwarded clocks against the mean register arrival (ns)
   :header-rows: 1

   * - Clock
     - Bound from release 1.1
     - Release 1.2, slow
     - Release 1.2, fast
   * - ``ser_clk``
     - no later than +0.122 (slow), +0.060 (fast)
     - +0.061
     - +0.021
   * - ``fe_clk``
     - no earlier than -0.035 (slow), -0.125 (fast)
     - +0.185
     - -0.025

Both meet the bounds and the 0.3 ns limit. ``fe_clk`` at +0.185 ns at the
slow corner is 0.22 ns later than release 1.1's, which the integration notes
give the front end (Liardel-TRG integration notes, Clocks). Two offsets
moved the wrong way against release 1.1: the latest ``ser_ready`` capture
register by 0.005 ns and the earliest ``ser_data`` launch by 0.022 ns, with
``ser_clk`` 0.039 ns earlier.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Insertion, slow corner, ``func_fast`` / ``func_slow`` (ns)
     - 2.800 / 2.804
     - 2.389 / 2.415
   * - Skew, slow / fast corner (ns)
     - 0.494 / 0.408
     - 0.383 / 0.240
   * - Setup, worst (ns)
     - +0.350
     - +0.501
   * - Hold, worst, fast corner (ns)
     - +0.043
     - +0.036
   * - Capture hold in scan, fast corner, two corners a session (ns)
     - +0.151
     - +0.072
   * - Capture hold in scan, fast corner, one corner a session (ns)
     - +0.383
     - +0.297
   * - Shortest clk_core phase, final netlist, slow / fast (ns)
     - 3.528 / 3.658
     - 3.429 / 3.620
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
   * - Excepted endpoints
     - 670
     - 678

Setup, skew, clock slew, the SRAM loads and power improved. Three margins
were given away, each still met: hold at the fast corner by 7 ps, capture
hold in scan by 79 ps (86 ps read one corner a session,
runs/capture_hold_corners.rst) and the shortest clk_core phase by 99 ps at
the slow corner, to 29 ps over the 3.4 ns limit (Liardel-TRG plan,
Insertion budget). The eight more excepted endpoints are four more scan
links between ``pclk`` and ``clk_core`` flip-flops (runs/exception_endpoints.rst).

The signoff command in make signoff
-----------------------------------

``signoff run signoff/trg.toml -j 12`` (folder ``build/signoff/trg``), the
tool's lines without its notes::

   signoff 1.6d: trg (block, ihp-sg13g2); logs in /var/cache/liardel-trg/rel12_build/signoff/trg
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  bench        18 of 18 items passed, 45 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  crossings    13 of 13 items passed, 228 s
   PASS  antenna      1 of 1 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  grid         7 of 7 items passed, 474 s
   PASS  placement    3 of 3 items passed, 517 s
   PASS  macros       7 of 7 items passed, 525 s
   PASS  parasitics   3 of 3 items passed, 566 s
   PASS  electrical   28 of 28 items passed, 602 s
   PASS  slack        66 of 66 items passed, 618 s
   PASS  power        5 of 5 items passed, 620 s
   PASS  corners      15 of 15 items passed, 632 s
   PASS  rtl          6 of 6 items passed, 669 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  clocks       24 of 24 items passed, 1053 s
   PASS  constrained  26 of 26 items passed, 1054 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  sdc          32 of 32 items passed, 1056 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  lvs          10 of 10 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 1386 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.4957e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5734e+06 wire_length_um=6.378e+06 power_mw=61.6 period_ns=7.5 setup_slack_ns=0.50057 hold_slack_ns=0.035627 timed_endpoints=64773 exceptions=36 excepted_endpoints=678 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

It printed 24 notes. Among them: **the kit's extra DRC rules were not run**
(``decks.extra_rules`` is false for a design of over 10,000 cells) and
density was not checked; the SRAMs are black boxes to DRC and LVS; activity
comes from a run without cell delays, so glitch power is left out; the
extraction rules are nominal only, and the slow and fast RC are their
capacitance times 1.12 and 0.88; and the mutants check's one survivor::

   survivor 16 (all): rtl/trg_clock_mux.sv:126: u_system.u_clock_mux.count_loc[1] inverted (Yosys's $dff, pin Q, bit 1 of 5)

The mutants check caught 29 of 30 (96.7 %, bar 85 %) and 20 of 20 control
mutants (bar 70 %). Mutant 16 is the one that the project's own proof shows
changes no output of the clock multiplexer (``make check-clock-mux-equiv``,
runs/mutant16.rst), so no bench check can catch it; the signoff command
counts it as a survivor ("0 others proved equivalent"). Mutant 22, which
survived on the eighth pass's bench, is caught by the test-mode check
(runs/mutant22.rst). Coverage: 99.242 % of lines (786 of 792) and 98.516 %
of branches (332 of 337).

The release run
---------------

``signoff run signoff/trg.toml -j 8 --release --out build/signoff/trg_release``
in the same clone on the same build::

   signoff 1.6d: trg (block, ihp-sg13g2); logs in /var/cache/liardel-trg/rel12_build/signoff/trg_release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        18 of 18 items passed, 37 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  crossings    13 of 13 items passed, 180 s
   PASS  placement    3 of 3 items passed, 191 s
   PASS  antenna      1 of 1 items passed, 361 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  grid         7 of 7 items passed, 412 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  electrical   28 of 28 items passed, 435 s
   PASS  slack        66 of 66 items passed, 437 s
   PASS  corners      15 of 15 items passed, 438 s
   PASS  power        5 of 5 items passed, 498 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  macros       7 of 7 items passed, 840 s
   PASS  lvs          10 of 10 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 931 s
   PASS  rtl          6 of 6 items passed, 946 s
   PASS  drc          3 of 3 items passed, 969 s
   PASS  routing      6 of 6 items passed, 971 s
   PASS  clocks       24 of 24 items passed, 1096 s
   PASS  constrained  26 of 26 items passed, 1097 s
   PASS  exceptions   3 of 3 items passed, 1097 s
   PASS  sdc          32 of 32 items passed, 1098 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.4957e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5734e+06 wire_length_um=6.378e+06 power_mw=61.6 period_ns=7.5 setup_slack_ns=0.50057 hold_slack_ns=0.035627 timed_endpoints=64773 exceptions=36 excepted_endpoints=678 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

It exited 0. Of the report's 360 items, every one has the same status and
text as in the run of ``make signoff``, but for the output folder's path in
four (a comparison of the two ``report.json`` files). Its notes were those of
that run, in another order, but one: the extra DRC rules' note reads "the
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
     - pass: insertion 2.389 ns func_fast and 2.415 ns func_slow at the slow
       corner (limit 2.7), 1.150 and 1.158 ns at the fast corner; skew
       0.383 ns slow (common path credit 0.050) and 0.240 ns fast (limit
       0.6); fe_clk +0.185 and ser_clk +0.061 ns from the mean register
       arrival (2.271 ns) slow, -0.025 and +0.021 ns fast (limit 0.3)
   * - hold in scan capture (``final-capture-hold``)
     - pass, +0.072 ns worst (fast corner, scan_clk to clk_core), read with
       both corners in one session; see below
   * - scan shift (``final-scan``)
     - pass, 8 chains of 1,313 to 1,314 flops, 9 of 9
   * - four-state reset on the final netlist (``final-reset-x``)
     - pass, 1,385 clk_core edges, 132 DAC updates
   * - floorplan and scan targets on the final database
       (``final-floorplan``)
     - pass, 62 of 62
   * - TopMetal2 spacing (``final-tm2``)
     - pass, 0 violations, 23 polygons, none wider than 5 um
   * - timed switch on the RTL (``check-switch``)
     - pass, shortest phase 3.750 ns, drain window at most 61 cycles
   * - timed switch on the final netlist with SDF, slow
       (``final-switch-netlist-slow``)
     - pass, shortest phase 3.429 ns (low, at ``fe_clk``), 3.526 ns at the
       slices' leaves, 3.624 ns at the root, 0 under 3.4 ns, no count lost,
       drain window at most 60 cycles
   * - the same, fast (``final-switch-netlist-fast``)
     - pass, shortest phase 3.620 ns, 0 under 3.4 ns, no count lost, drain
       window at most 60 cycles
   * - clock multiplexer proof (``check-clock-mux-equiv``)
     - pass, mutant 16's multiplexer equal to the design's (property proved
       by PDR)
   * - timing models against flat timing (``model-compare``)
     - pass, 0 misses over 50 ps, 0 errors; worst difference 0.029 ns
       (func_slow, slow corner, ``fe_thermo`` hold)
   * - LEF against the layout (``check-lef``)
     - pass, 0 failures
   * - north pin order (``check-pin-order``)
     - pass, 528 north pins, the committed doc/north_pins.csv matches
   * - global-route estimate against extraction (``rc-compare``)
     - ran; see below
   * - bad-input cases: scan, reset, switch on the RTL and the netlist,
       TopMetal2, floorplan (turned SRAM, untied spare), model, LEF, pin
       order, estimate, ECO clock-wire guard, clock multiplexer proof
     - each failed as it must

Capture hold, both ways
~~~~~~~~~~~~~~~~~~~~~~~

Commit 883b4ce's capture-hold check loads both corners in one session, which
reads the fast corner 0.225 to 0.232 ns pessimistic (runs/capture_hold_corners.rst).
The check as it now stands (one corner a session) on this release's build
(``make check-capture-hold`` from a later commit, with the final database and
the views' SPEF)::

   PASS slow scan_clk to clk_core: worst hold slack 0.841 ns
   PASS slow clk_core to scan_clk: worst hold slack 1.551 ns
   capture_hold slow: 0 failed
   PASS fast scan_clk to clk_core: worst hold slack 0.297 ns
   PASS fast clk_core to scan_clk: worst hold slack 0.697 ns
   capture_hold fast: 0 failed

against ``make signoff``'s +0.828 / +1.340 ns slow and +0.072 / +0.692 ns
fast. Both pass.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``make signoff`` the comparison's worst extracted slack read -0.127 ns
(``fe_dac_pixel[4]``), where sign-off's worst setup is +0.501 ns. Its
script read the mode's SDC before the parasitics and without the tree flag,
so the port budgets counted from the ideal clock edge, not from the mean
register arrival as in sign-off. In a later commit ``scripts/rc_compare.tcl``
reads the SDC after the parasitics with the tree flag set. Run again on this
release's build (``make rc-compare`` with its databases and slow SPEF), the
worst extracted slack is +0.501 ns, sign-off's, at
``u_servo.codes[3][6]``, and the summary reads::

   estimate  paths  worst est.  worst extr.  mean diff  mean abs  min     max     within 0.1
   kit       20     0.233       0.501        -0.170     0.283     -0.346  +0.544  5%
   kit       200    0.219       0.501        +0.008     0.270     -0.482  +1.346  52%
   layer_rc  20     0.202       0.501        -0.322     0.331     -0.380  +0.090  5%
   layer_rc  200    0.201       0.501        -0.061     0.262     -0.493  +1.242  55%

The flow's layer RC at global route reads the worst path 0.30 ns
pessimistic; the flow's global-route repair works to a 0.2 ns setup margin
for that reason (Liardel-TRG flow, Parasitic estimate). Its bad-input case (a SPEF cut off
inside a net) still fails as it must with the change. The earlier passes'
records hold the old reading.

What failed or went unchecked
-----------------------------

Nothing failed. What stays open or unchecked:

- The shortest low phase at ``fe_clk`` is 3.429 ns at the slow corner, 29 ps
  above the 3.4 ns limit (3.528 ns on release 1.1): the seven padding buffers
  of the west end's branch each fall a little later than they rise.
- Margins given away, each met: hold +0.036 ns (+0.043 in release 1.1),
  capture hold +0.297 ns one corner a session (+0.383), ``fe_clk`` +0.185 ns
  from the mean at the slow corner (-0.035).
- Padding on the latest branch (0.04 ns), where the budget had none.
- The forwarded-clock joins are chosen on the slow corner's estimate only;
  the fast corner was read after routing.
- The flow's capture-hold repair (``flow/capture_hold.tcl``) still loads both
  corners in one session; the hold buffers that this costs were not
  counted.
- The extraction rules hold one width per layer, so the 2x trunk is
  charged at minimum-width resistance (runs/trunk_width.rst).
- ``flow/eco_route.py`` maps a non-default rule's layers by index and would
  stop on a timing ECO that touches a trunk or branch net; no ECO has
  touched one.
- The kit's extra DRC rules were not run, as in every sign-off run; density
  was not checked.

No row is in signoff/pending, none has a 'tool:' reason, and no locked limit
was found to misstate the requirements.
