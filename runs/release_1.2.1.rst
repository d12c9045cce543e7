Release 1.2.1
=============

Release 1.2.1 is commit e0050fa
(``e0050facf172f0a81206208143f1193b13007ee9``). It carries one RTL change
against release 1.2: in test mode the APB half of the bridge counts its 8
settling cycles from the end of the APB reset, so the core registers answer
on ``scan_clk`` alone, with ``pclk``, ``clk_bp`` and ``clk_loc`` stopped
(commit 0c40430). The flow is release 1.2's, with the tie and capture-hold
switches at release 1.2's behaviour (``TIE_SHARING=0``,
``CAPTURE_HOLD_FAST_ONLY=0``, commit 7ef9fb5) and one change at global route
(commit f741fe4, below). After f741fe4 come only a sentence of the interface
document (599bf4b) and the renewed record of sign-off figures (e0050fa,
below), neither an input of any stage. No measure of the power and area
recovery planned for release 1.3 is in this layout.

The build folder started empty and was filled by ``make signoff
THREADS=8`` in clean clones beside the locked limits (``signoff lock``
passing), ``build/`` a link to that folder:

- in a clean clone of f741fe4 (``/work/rel121``), from synthesis through
  detailed routing, the timing ECO, GDS and the views, over two sessions
  (Timeline);
- in a clean clone of e0050fa (``/work/rel121r``), which took every stage
  from the folder, since no input's content had changed, and ran the signoff
  command and every own check.

``signoff run signoff/trg.toml -j 8 --release`` ran from the e0050fa clone
on the same build.

The fault
---------

Liardel-TRG interface, Clocks, asks that in test mode with ``scan_en`` low
every register answers on ``scan_clk`` as in the functional modes, ``pclk``
being free to stop. In release 1.2 the APB half of the bridge counted its 8
settling cycles only while the clock control was idle, that is after it had
started ``clk_bp`` or ``clk_loc``. A tester that drives only ``scan_clk``
starts neither, so the control kept watching, the count never ended, every
core access answered PSLVERR at once and ``CLK_STATUS`` read 0x22 (switch in
progress, core in reset). In test mode clk_core runs on ``scan_clk`` from the
start, so the count now also advances while ``test_mode`` is high
(``rtl/trg_apb_slave.sv``, Core clock settling after the APB reset). The
bridge reset's release and ``CLK_STATUS`` bit 5 follow from the count; the
core half, the drain and the clock multiplexer take nothing else from the
clock control in test mode. ``test_mode`` is held by case analysis in every
signed-off mode, so the change adds no timed path.

The bench shows it: the last part of the run ``clock_nobp`` (task
``testmode_scan_phase``, commit 18d4802) stops ``pclk``, ``clk_bp`` and
``clk_loc``, holds both resets low from the start, releases ``presetn``
after 12 ``scan_clk`` cycles and ``core_rst_n`` after 2 more ``fe_clk``
edges, then writes and reads core registers, reads a histogram word and
checks the trigger path, all on ``scan_clk``. On the RTL of release 1.2 that
part failed (762 errors; ``CLK_STATUS`` 0x22 at 24,321 ns); on the mended RTL
it passes, with ``POSITIONS`` 4 and, in a scratch copy, 8. It is part of an
existing run because the signoff command runs at most 12 bench runs. Every
earlier run stays with its checks.

A new run, not an ECO
---------------------

Release 1.2's final database is not on this machine: the machine was
replaced before this work and its build cache was empty, so an ECO would
first have had to rebuild release 1.2 from 883b4ce, which costs as much as a
new run. A new run also gives a synthesized netlist of the mended RTL, so the
signoff command's equivalence and gate-level checks hold without a patched
netlist. The run is therefore a full one from synthesis.

Global route in the first try
-----------------------------

The first try, a clean clone of commit 18d4802 (the same flow but for
``flow/grt.tcl``), stopped at global route with GRT-0116: after 60
congestion rounds 8 gcells were one track over, 5 on Metal4 and 3 on
Metal5, in the core's bottom rows east of the west end (x = 324 to 374 um,
y = 14 to 29 um), while Metal4 was 15.3 % and Metal5 17.7 % used. The router's
own hint was to lower the layer adjustment there from 10 % to 0. Commit
f741fe4 gives Metal4 and Metal5 their whole capacity (adjustment 0.0, TopMetal1
stays at 0.1); Metal2 and Metal3 keep 0.5 and 0.3. A trial on the first try's
``5_capture.odb`` then routed with no overflow after 13 extra rounds, and
so did this release. Every database up to ``5_capture.odb`` is byte for byte
the first try's.

Result
------

The signoff command ended **SIGNOFF PASS** in ``make signoff`` (30
passed, record compared) and **SIGNOFF PASS** (30 passed) as the
release run (lines below). ``make signoff`` ended with exit code 0: every own
check passed and every bad-input case failed as it must. The record check compared 18 figures with the renewed runs/signoff.csv (commit e0050fa) and passed.

Timeline
--------

``make signoff`` of f741fe4 ran over two sessions in the same build
folder. The first (started 08:19:42 UTC, 2026-12-29) ended with its session
in the routing stage, after detailed routing had reached 0 violations and
while the antenna rounds ran. The second started ``make signoff
THREADS=8`` again at 15:17 UTC in a fresh clean clone of the same commit
with ``build/`` linked to the same folder; every stage up to global route
was taken from the folder as its inputs' content was unchanged, and the
routing stage ran again from its start. When it had written the views and
began the SDF files of its netlist switch runs (20:19:41), it was stopped
(the SDF folder was removed), and ``make signoff THREADS=8`` started at
20:20:01 in the clean clone of e0050fa. A first ``signoff run --release``,
started at 20:05 beside the views, was ended by the kernel's out-of-memory
killer at 20:42 while the signoff command of ``make signoff`` ran beside it
(two sign-off runs of this design do not fit in 47 GB together); it was
started again at 21:02, once that command had ended. From the folder's file times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis, floorplan, power grid
     - 08:22
     - 3 min
   * - placement and scan
     - 08:57
     - 35 min
   * - tree, repair, capture hold
     - 09:12
     - 15 min
   * - global route
     - 09:32
     - 20 min
   * - detailed route with antenna rounds (second session)
     - 19:53
     - 4 h 36 min from 15:17, four detailed-routing passes (the first, then one for each antenna round, with 121, 18 and 6 diodes)
   * - extraction, timing ECO, final database and GDS
     - 20:05
     - 12 min
   * - views (LEF, netlists, SPEF, SDC, nine Liberty models)
     - 20:19
     - 14 min
   * - signoff command, timed switch on the netlist at both corners, own
       checks, side by side
     - 21:23
     - 63 min (``make signoff`` of e0050fa, 20:20 to 21:23, exit code 0)
   * - ``signoff run --release`` on the same build
     - 21:35
     - 32 min 22 s (from 21:02:43)

The first session's routing ran beside a second routing of the same global
route (a preview build of the same commit, used to read figures early), so
its times are no benchmark. In the second session the preview build's views
and checks ran beside it at a lower priority.

The same stages
---------------

Every database up to ``5_capture.odb`` is byte for byte the first try's, and
``6_grt.odb`` is byte for byte the preview build's (SHA-256 compared).
Every later database, ``7_route.odb``, ``7_eco.odb`` and ``8_final.odb``
(``b5dc46417bc70151...``), is byte for byte the second build's of the same
commit (below, The renewed record), and so are the LEF, both netlists and
the Liberty models compared (the func_fast, func_slow and scan_shift models
at the slow corner, the functional ones at the fast corner); the SPEF files
differ only in their ``*DATE`` line and the GDS in its time stamps.

Clock tree
----------

``make clock-report`` (final database, the views' SPEF of each corner):

.. list-table:: clk_core after extraction (ns)
   :header-rows: 1

   * - Mode, corner
     - Mean register arrival
     - Latest sink
     - Skew
     - ``fe_clk`` from the mean
     - ``ser_clk`` from the mean
   * - ``func_fast``, slow
     - 2.296
     - 2.501
     - 0.504
     - +0.133
     - +0.064
   * - ``func_fast``, fast
     - 1.088
     - 1.174
     - 0.227
     - -0.029
     - +0.026
   * - ``func_slow``, slow
     - 2.293
     - 2.498
     - 0.504
     - +0.133
     - +0.064
   * - ``func_slow``, fast
     - 1.090
     - 1.176
     - 0.227
     - -0.029
     - +0.026

Every figure is inside its limit. Skew at the slow corner is 0.504 ns, 4 ps
over the plan's aim of 0.50 ns (Liardel-TRG plan, Insertion budget), and
insertion is 2.501 ns, under the aim of 2.55 ns. The latest sinks are the
west end's free group: the tree stage padded that branch with thirteen
``buf_8`` (``clock_pad_15`` to ``clock_pad_91``) towards the latest
branch's corrected estimate of 2.451 ns, and it came out 2.501 ns after
extraction, 0.05 ns over the target. The padding still judges each branch
on release 1.1's measured differences (``flow/clock_correlation.csv``),
which this layout does not renew. ``fe_clk`` hangs on a leaf of the same
group, 0.133 ns after the mean (0.185 ns in release 1.2).

``make clock-path`` on the preview build picked the lockup latch ``scan_lockup_0_0`` (``GATE_N``
at 2.501 ns) as the latest sink and printed its only path, a maximum delay
into the APB domain, which shows no clock stages. The same target with
``CLOCK_PATH_SINKS='*/CLK'``, run on the preview build (its final database
and SPEF byte for byte this build's but for the SPEF's date line), gives the latest flip-flop, ``bus_wdata[17]``,
at the same 2.501 ns (``func_fast``, abridged)::

   0.035 ^ clk_bp (in)
   0.103 v u_system.u_clock_mux.u_gate_bp.u_cell/Y (sg13g2_nand2_2)
   0.255 ^ u_system.u_clock_mux.u_core_bypass.u_cell/Y (sg13g2_nand3_1)
   0.459 ^ clock_trunk_0/X (sg13g2_buf_16)
   0.687 ^ clock_branch_west/X (sg13g2_buf_16)
   0.797 ^ clock_tap_west/X (sg13g2_buf_16)
   0.898 ^ clock_pad_15/X (sg13g2_buf_8)
   ...      twelve more pads, 0.099 to 0.108 ns each
   2.021 ^ clock_pad_91/X (sg13g2_buf_8)
   2.149 ^ clock_tap_west_free_0_root/X (sg13g2_buf_16)
   2.323 ^ clock_tap_west_free_0_root_level1_0/X (sg13g2_buf_16)
   2.499 ^ clock_tap_west_free_0_root_level0_0/X (sg13g2_buf_8)
   2.501 ^ bus_wdata[17]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)

``make clock-offsets``, run on the preview build: at the fast corner the ``fe_thermo`` capture
registers lie -0.050 to +0.055 ns from the mean register arrival
(1.088 ns), the ``ser_ready`` capture registers -0.051 to -0.018 ns, the
``fe_dac_*`` launch registers -0.029 to -0.026 ns, ``ser_valid`` -0.051 ns,
the ``ser_data`` launch registers -0.038 to -0.018 ns, and every SRAM clock
pin 0.000 to 0.088 ns after its bank's earliest launching flip-flop.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Insertion, slow corner, ``func_fast`` / ``func_slow`` (ns)
     - 2.389 / 2.415
     - 2.501 / 2.498
   * - Skew, slow / fast corner (ns)
     - 0.383 / 0.240
     - 0.504 / 0.227
   * - Setup, worst (ns)
     - +0.501
     - +0.064
   * - Hold, worst, fast corner (ns)
     - +0.036
     - +0.040
   * - Capture hold in scan, fast corner, one corner a session (ns)
     - +0.297
     - +0.338
   * - Shortest clk_core phase, final netlist, slow / fast (ns)
     - 3.429 / 3.620
     - 3.454 / 3.626
   * - Clock slew, typical corner (ps)
     - 46.0
     - 48.7
   * - SRAM output load, worst (fF)
     - 9.19
     - 9.29
   * - Static IR drop, VDD / VSS (mV)
     - 1.98 / 1.60
     - 1.28 / 1.19
   * - Power, ``test=workload`` (mW)
     - 61.600
     - 62.030
   * - Synthesized cells (Yosys count)
     - 149,567
     - 150,851
   * - Placed cells, fillers and macros aside
     - 104,133
     - 104,909
   * - Timing models against flat timing, worst difference (ns)
     - 0.029
     - 0.027
   * - Excepted endpoints
     - 678
     - 670

Hold, capture hold, the shortest phase at ``fe_clk`` and IR drop improved.
Setup fell from +0.501 to +0.064 ns: the worst path runs from the bridge's
address register ``bus_address[2]`` to the core register read data
``regs_rdata[0]`` in ``func_fast`` at the slow corner. ``bus_address`` sits
in the west end's free group, the latest sinks at 2.501 ns behind thirteen
padding buffers, so the launch is late against the capture; in
``func_slow`` the same path has 2.387 ns and more. Skew rose to 0.504 ns
for the same reason, 4 ps over the plan's aim. Both are met, and both
come from the padding overshoot described under Clock tree. The record
of sign-off figures (runs/signoff.csv) therefore had to be renewed: the
old one held release 1.2's setup of +0.501 ns.

The renewed record
------------------

``signoff run signoff/trg.toml -j 4 --record`` ran on a second build of
f741fe4 (``/work/t1``, a clean clone; its stages up to ``5_capture`` copied
from the first try's build, whose inputs were the same by content, and every
later stage built there by ``make``), which had reached the final database
first. It ended **SIGNOFF PASS**, 29 passed, ``record`` not applicable
("16 figures were written to runs/signoff.csv, not compared"), in 58 min,
and commit e0050fa holds the file it wrote. Its final database is byte for byte this build's (above), so its
figures are this layout's; the signoff command in ``make signoff`` then
compared them (record, below).

The signoff command in make signoff
-----------------------------------

``signoff run signoff/trg.toml -j 12`` (folder ``build/signoff/trg``), the
tool's lines without its notes::

   signoff 1.6d: trg (block, ihp-sg13g2); logs in /var/cache/liardel-trg/rel121_build/signoff/trg
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  bench        18 of 18 items passed, 92 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  placement    3 of 3 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  antenna      1 of 1 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  crossings    13 of 13 items passed, 353 s
   PASS  mutants      2 of 2 items passed, 418 s
   PASS  grid         7 of 7 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 595 s
   PASS  macros       7 of 7 items passed, 721 s
   PASS  rtl          6 of 6 items passed, 819 s
   PASS  parasitics   3 of 3 items passed, 850 s
   PASS  electrical   28 of 28 items passed, 856 s
   PASS  power        5 of 5 items passed, 869 s
   PASS  slack        66 of 66 items passed, 874 s
   PASS  corners      15 of 15 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  constrained  26 of 26 items passed, 1650 s
   PASS  clocks       24 of 24 items passed, 1650 s
   PASS  exceptions   3 of 3 items passed, 1650 s
   PASS  sdc          32 of 32 items passed, 1652 s
   PASS  routing      6 of 6 items passed, 1856 s
   PASS  lvs          10 of 10 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 2408 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.5085e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5606e+06 wire_length_um=6.3525e+06 power_mw=62.03 period_ns=7.5 setup_slack_ns=0.063763 hold_slack_ns=0.040288 timed_endpoints=64767 exceptions=36 excepted_endpoints=670 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

It printed 24 notes. Among them: **the kit's extra DRC rules were not run**
(``decks.extra_rules`` is false for a design of over 10,000 cells) and
density was not checked; the SRAMs are black boxes to DRC and LVS; activity
comes from a run without cell delays, so glitch power is left out; the
extraction rules are nominal only, and the slow and fast RC are their
capacitance times 1.12 and 0.88.

The mutants check caught 29 of 30 (bar 85 %) and 20 of 20 control mutants
(bar 70 %); the survivor is mutant 16, which the project's own proof shows
changes no output of the clock multiplexer (``make check-clock-mux-equiv``,
runs/mutant16.rst). Coverage: 99.242 % of lines (786 of 792) and 98.813 %
of branches (333 of 337). The bench ran its 18 runs, ``clock_nobp`` with
its test-mode phase on ``scan_clk`` alone among them, and the gate-level
runs passed on the synthesized and the final netlist (24 of 24).

The release run
---------------

``signoff run signoff/trg.toml -j 8 --release --out build/signoff/trg_release``
from the e0050fa clone on the same build, started again at 21:02:43 (Timeline)::

   signoff 1.6d: trg (block, ihp-sg13g2); logs in /var/cache/liardel-trg/rel121_build/signoff/trg_release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  bench        18 of 18 items passed, 76 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  antenna      1 of 1 items passed, 294 s
   PASS  crossings    13 of 13 items passed, 315 s
   PASS  placement    3 of 3 items passed, 591 s
   PASS  grid         7 of 7 items passed, 696 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  parasitics   3 of 3 items passed, 758 s
   PASS  electrical   28 of 28 items passed, 760 s
   PASS  slack        66 of 66 items passed, 773 s
   PASS  macros       7 of 7 items passed, 779 s
   PASS  corners      15 of 15 items passed, 786 s
   PASS  power        5 of 5 items passed, 859 s
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  lvs          10 of 10 items passed, 1744 s
   PASS  routing      6 of 6 items passed, 1790 s
   PASS  mutants      2 of 2 items passed, 1801 s
   PASS  rtl          6 of 6 items passed, 1838 s
   PASS  clocks       24 of 24 items passed, 1902 s
   PASS  constrained  26 of 26 items passed, 1902 s
   PASS  exceptions   3 of 3 items passed, 1903 s
   PASS  sdc          32 of 32 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 1924 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hist_updates_per_cycle=8 bench_trigger_latency_cycles=6 bench_cycles=11265 synth_cells=1.5085e+05 die_area_um2=4.534e+06 core_area_um2=4.4171e+06 cell_area_um2=1.5606e+06 wire_length_um=6.3525e+06 power_mw=62.03 period_ns=7.5 setup_slack_ns=0.063763 hold_slack_ns=0.040288 timed_endpoints=64767 exceptions=36 excepted_endpoints=670 max_delays_ns=17.5
   SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

It exited 0 after 1,942 s. Of the report's 361 items, 357 have the same status and
text as in the run of ``make signoff``; the other
4 differ only in the output folder's path (a comparison of the two
``report.json`` files). Its 24 notes were those of that run but one: the
extra DRC rules' note reads "the kit's extra rules were not run: this is a
release of over 10,000 cells".

Own checks
----------

Each from its log in ``build/trg/reports/signoff_lanes/`` of the e0050fa
clone:

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - clock report (``final-clock-report``)
     - pass: insertion 2.501 ns func_fast and 2.498 ns func_slow at the slow
       corner (limit 2.7), 1.174 and 1.176 ns at the fast corner; skew
       0.504 ns slow and 0.227 ns fast (limit 0.6); fe_clk +0.133 and
       ser_clk +0.064 ns from the mean register arrival (2.296 ns) slow,
       -0.029 and +0.026 ns fast (limit 0.3)
   * - hold in scan capture (``final-capture-hold``), one corner a session
     - pass: slow +1.195 ns (scan_clk to clk_core) and +1.381 ns (back);
       fast +0.338 and +0.650 ns
   * - scan shift (``final-scan``)
     - pass, 8 chains of 1,313 to 1,314 flops, 9 of 9
   * - four-state reset on the final netlist (``final-reset-x``)
     - pass, 1,383 clk_core edges, 132 DAC updates
   * - floorplan and scan targets on the final database
       (``final-floorplan``)
     - pass, 62 of 62
   * - TopMetal2 spacing (``final-tm2``)
     - pass, 0 violations, 23 polygons, none wider than 5 um
   * - timed switch on the RTL (``check-switch``)
     - pass, shortest phase 3.750 ns, drain window at most 61 cycles
   * - timed switch on the final netlist with SDF, slow
       (``final-switch-netlist-slow``)
     - pass, shortest phase 3.454 ns (low, at ``fe_clk``), 3.548 ns at the slices' leaves, 3.644 ns at the root, 0 under 3.4 ns, no count lost, drain window at most 60 cycles
   * - the same, fast (``final-switch-netlist-fast``)
     - pass, shortest phase 3.626 ns, 0 under 3.4 ns, no count lost, drain window at most 62 cycles
   * - clock multiplexer proof (``check-clock-mux-equiv``)
     - pass, mutant 16's multiplexer equal to the design's (property proved by PDR)
   * - timing models against flat timing (``model-compare``)
     - pass, 0 misses over 50 ps, 0 errors; worst difference 0.027 ns
       (func_fast, slow corner, ``fe_clk`` latency)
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

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rc-compare`` in ``make signoff``::

   estimate  paths  worst est.  worst extr.  mean diff  mean abs  min     max     within 0.1
   kit       20     0.274       0.064        +0.522     0.549     -0.271  +1.129  5%
   kit       200    0.274       0.064        +0.207     0.363     -0.542  +1.816  50%
   layer_rc  20     0.183       0.064        +0.106     0.147     -0.310  +0.387  50%
   layer_rc  200    0.183       0.064        +0.059     0.276     -0.573  +1.812  56%

The flow's layer RC at global route read the worst setup at +0.183 ns and
extraction gives +0.064 ns: on this layout the estimate is 0.12 ns
optimistic at the worst path, where on release 1.2 it was 0.30 ns
pessimistic. The global-route repair works to a 0.2 ns margin
(``GRT_SETUP_MARGIN_NS``) on the expectation of pessimism, so that margin
did not hold the path above it here.

What failed or went unchecked
-----------------------------

Nothing failed in the release build. Before it: the first try stopped at
global route (above), the first session ended during the routing stage,
and the first release run was ended by the out-of-memory killer (Timeline);
each was run again as described.

What stays open or unchecked:

- Setup is met by +0.064 ns only, on ``bus_address[2]`` to ``regs_rdata[0]``
  in ``func_fast`` at the slow corner, behind the west end's padding.
- Skew at the slow corner is 0.504 ns, 4 ps over the plan's aim of 0.50 ns
  (limit 0.6). The west end's free group came out 0.05 ns after the padding
  target, on release 1.1's measured differences.
- The shortest low phase at ``fe_clk`` is 3.454 ns at the slow corner,
  54 ps above the 3.4 ns limit: thirteen padding buffers, each a little
  slower to fall than to rise.
- Hold at ``ser_data`` and ``ser_valid`` fell from 0.150 to 0.121 ns and at
  the APB inputs from 0.201 to 0.066 ns (fast corner, flat port timing),
  each met.
- ``make clock-path`` shows no clock stages when the latest sink is a
  lockup latch, as here; the stages above come from the same target with
  ``CLOCK_PATH_SINKS='*/CLK'``.
- The flow's capture-hold repair loads both corners in one session, as in
  release 1.2; the hold buffers that this costs were not counted.
- The extraction rules hold one width per layer, so the 2x trunk is
  charged at minimum-width resistance (runs/trunk_width.rst).
- ``flow/eco_route.py`` maps a non-default rule's layers by index and would
  stop on a timing ECO that touches a trunk or branch net; the timing ECO
  here touched none.
- The kit's extra DRC rules were not run, as in every sign-off run; density
  was not checked.
- The routing stage took 4 h 36 min in the second session, against
  79 min for release 1.2's; it ran beside the preview build's checks, and
  its antenna rounds re-routed 121, 18 and 6 diodes' nets. The cause of the
  difference was not traced.

No row is in signoff/pending, none has a 'tool:' reason, and no locked limit
was found to misstate the requirements.
