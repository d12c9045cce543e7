Trunk width on a routed trunk
=============================

The clk_core trunk and branch nets (the outputs of ``clock_trunk_*`` and
``clock_branch_*``) carry the ``clock_trunk`` rule, ``CTS_TRUNK_WIDTH`` (2)
times the minimum width and twice the minimum spacing on Metal4 and Metal5.
On release 1.1 the centre net runs 2.1 mm on Metal5 from ``clock_trunk_0``
(x = 135 um) to the two centre buffers and reads 0.341 pF and 1,436 ohm after
extraction. We routed only these eight nets again at two, three and four times
the minimum width on the release 1.1 database and timed them at the slow
corner in func_fast, to see whether a wider trunk is faster.

Method
------

Every trial is timed the same way: release 1.1's ``6_grt.odb``, the slow
standard-cell and SRAM Liberty, ``constraints/func_fast.sdc``, propagated
clocks, and the global-route estimate of the flow (``flow/layer_rc.tcl``) on
every net. The estimate is written as a SPEF, and the sections of the eight
trunk nets are replaced by those of the trial's extraction. read_spef drops
the estimate of every net that a file leaves out, so reading the trial's SPEF
alone would have compared trunks on unloaded wires. A stage below runs from a
buffer's input to the latest input on the net that it drives.

Three routes were made:

- the release route itself (2x), read from the timing ECO's extraction
  (``7_route_slow.spef``),
- the trunk nets alone at 2x, 3x and 4x, on a copy of ``6_grt.odb`` with every
  other signal net removed, so that only the power grid, the pins and the
  macros stand in the way,
- the trunk nets at 2x, 3x and 4x among the release route's wires, through
  the timing ECO's own route (``flow/eco_route.py``), which holds every other wire as it
  is.

Each route was extracted twice: with the kit's OpenRCX rules as in the flow,
and with ``extract_parasitics -lef_res``, which takes each shape's resistance
from the technology LEF. Extraction is scaled to the slow corner (1.12) as in
the timing ECO.

What the kit's rules measure
----------------------------

The kit's rules hold one width per layer. For Metal5 it is 0.2 um, at
0.44 ohm/um whatever the spacing, and OpenRCX applies that to a wire of any
width. The alone routes of ``clock_trunk_centre_1_clock`` (1,491 um of Metal5
at each width) read 901, 901 and 902 ohm at 2x, 3x and 4x. Capacitance barely
moves either (0.156, 0.155 and 0.169 pF). The rules therefore cannot measure a
wider trunk, and the sign-off extraction gives the 2x trunk of today the
resistance of a minimum-width wire. The LEF figure for Metal5 is
0.103 ohm/square (0.258 ohm/um at 2x), and with it the release route's
branch inputs come 0.10 to 0.12 ns earlier than with the kit's rules (table below).
``-lef_rc``, which would take capacitance from the LEF too, crashed in
``rcx::extMain::getShapeRC`` (``dbVia::getBottomLayer``), so every trial has
the rules' capacitance, which does not grow with the width.

Results
-------

Slow corner, func_fast, ns. Arrivals are at the buffer inputs.

.. list-table::
   :header-rows: 1

   * - Route, extraction
     - ``clock_trunk_0`` stage
     - centre stages
     - branch stages
     - ``clock_branch_west`` in
     - ``clock_branch_0..3`` in
   * - release 2x, kit rules
     - 0.432
     - 0.390, 0.410
     - 0.278 to 0.305
     - 0.881
     - 1.448 to 1.501
   * - release 2x, LEF resistance
     - 0.373
     - 0.337, 0.352
     - 0.249 to 0.286
     - 0.885
     - 1.353 to 1.384
   * - among release wires 2x, kit rules
     - 0.456
     - 0.391, 0.458
     - 0.283 to 0.320
     - 0.886
     - 1.474 to 1.573
   * - among release wires 2x, LEF resistance
     - 0.402
     - 0.343, 0.403
     - 0.258 to 0.292
     - 0.887
     - 1.387 to 1.465
   * - among release wires 3x, kit rules
     - 0.485
     - 0.435, 0.517
     - 0.307 to 0.338
     - 0.887
     - 1.540 to 1.662
   * - among release wires 3x, LEF resistance
     - 0.410
     - 0.369, 0.440
     - 0.276 to 0.301
     - 0.888
     - 1.416 to 1.509
   * - among release wires 4x, kit rules
     - 0.445
     - 0.455, 0.519
     - 0.307 to 0.365
     - 0.874
     - 1.489 to 1.623
   * - among release wires 4x, LEF resistance
     - 0.376
     - 0.396, 0.456
     - 0.286 to 0.336
     - 0.876
     - 1.374 to 1.492
   * - alone 2x, kit rules
     - 0.373
     - 0.343, 0.335
     - 0.237 to 0.258
     - 0.875
     - 1.342 to 1.376
   * - alone 3x, kit rules
     - 0.370
     - 0.332, 0.334
     - 0.237 to 0.258
     - 0.873
     - 1.338 to 1.364
   * - alone 4x, kit rules
     - 0.464
     - 0.379, 0.385
     - 0.243 to 0.269
     - 0.874
     - 1.480 to 1.508
   * - alone 2x, LEF resistance
     - 0.323
     - 0.289, 0.283
     - 0.213 to 0.246
     - 0.882
     - 1.252 to 1.272
   * - alone 3x, LEF resistance
     - 0.307
     - 0.278, 0.264
     - 0.205 to 0.243
     - 0.884
     - 1.221 to 1.245
   * - alone 4x, LEF resistance
     - 0.383
     - 0.325, 0.313
     - 0.207 to 0.247
     - 0.882
     - 1.344 to 1.368

The alone routes read about 0.1 ns early against the release route because
they lack the neighbours' coupling (``clock_trunk_0_clock`` 0.228 pF alone,
0.292 pF among the other wires). A route among the release wires finds the
old trunk's tracks taken in places and detours, even at 2x, so it reads 0.02 to
0.07 ns late against the release route. Each kind of route compares widths
only with itself, and the release route is the reference for the absolute
figure.

The 4x wire does not stay on one Metal5 track. A query of the routed
databases' wire shapes (not kept as a script) found, for
``clock_trunk_0_clock``:

.. list-table::
   :header-rows: 1

   * - Route
     - Metal5 (um)
     - Metal4 (um)
     - Metal3 (um)
     - Via4 cuts
   * - release 2x
     - 2,093
     - 42
     - 47
     - 8
   * - alone 2x
     - 2,110
     - 11
     - 13
     - 8
   * - alone 3x
     - 2,140
     - 29
     - 13
     - 18
   * - alone 4x
     - 2,122
     - 80
     - 39
     - 44
   * - among release wires 2x
     - 1,990
     - 119
     - 130
     - 20
   * - among release wires 3x
     - 1,986
     - 114
     - 147
     - 20
   * - among release wires 4x
     - 1,822
     - 112
     - 322
     - 18

Alone, the 4x wire steps down to Metal4 and back along the run (44 Via4 cuts
against 8 at 2x, and we did not look up what it steps around), and the extra
cuts (about 20 ohm each) outweigh what the width saves on Metal5. Among the release wires the old trunk's neighbours can stand as close
as its own rule allowed (1.24 um for the wire and its spacing), while the 4x
wire needs 1.64 um, so the router
takes the centre net and ``clock_trunk_centre_1_clock`` through Metal3 at
minimum width (322 and 353 um).

Extracted against estimated R and C
-----------------------------------

Wire capacitance (pF) and the sum of the wire's resistors (ohm). The
estimate is the one that ``flow/clock_rc.tcl`` gives the tree stage at each
width (span of the pins, Metal5 from the LEF, no slow-corner scaling).

.. list-table::
   :header-rows: 1

   * - Net, source
     - 2x
     - 3x
     - 4x
   * - ``clock_trunk_0_clock``, estimate
     - 0.363, 725
     - 0.545, 483
     - 0.727, 362
   * - ``clock_trunk_0_clock``, alone, kit rules
     - 0.228, 1,323
     - 0.212, 1,544
     - 0.234, 2,344
   * - ``clock_trunk_0_clock``, alone, LEF resistance
     - 857
     - 908
     - 1,620
   * - ``clock_trunk_0_clock``, release route, kit rules
     - 0.292, 1,436
     -
     -
   * - ``clock_trunk_0_clock``, among release wires, kit rules
     - 0.269, 1,848
     - 0.283, 1,972
     - 0.246, 2,019
   * - ``clock_trunk_0_clock``, among release wires, LEF resistance
     - 1,385
     - 1,357
     - 1,382
   * - ``clock_trunk_centre_1_clock``, estimate
     - 0.257, 512
     - 0.385, 341
     - 0.513, 256
   * - ``clock_trunk_centre_1_clock``, alone, kit rules
     - 0.156, 901
     - 0.155, 901
     - 0.169, 902
   * - ``clock_trunk_centre_1_clock``, alone, LEF resistance
     - 571
     - 460
     - 405
   * - ``clock_trunk_centre_1_clock``, release route, kit rules
     - 0.234, 922
     -
     -
   * - ``clock_trunk_centre_1_clock``, among release wires, kit rules
     - 0.218, 1,652
     - 0.232, 1,980
     - 0.215, 2,267
   * - ``clock_trunk_centre_1_clock``, among release wires, LEF resistance
     - 1,308
     - 1,519
     - 1,862

The estimate scales both figures with the width: its capacitance is
0.171, 0.257 and 0.343 fF/um, which doubles from 2x to 4x, while a wire of
this width is mostly fringe. It also leaves out the vias and the short lower
metal runs at the pins, which carry about a third of the routed resistance at
2x. On this estimate (with every other net on the placement estimate, as at
the tree stage) the branch inputs read 1.360 to 1.419 ns at 2x, 1.475 to
1.535 ns at 3x and 1.582 to 1.643 ns at 4x. The earlier tree-stage trials that
found a wider trunk slower read this estimate.

Repeaters on the centre net
---------------------------

With the kit-rule figures of the release route the centre net has
R = 1,436 ohm, C = 0.292 pF of wire and 0.049 pF of three ``buf_16`` inputs.
The wire's RC is 0.42 ns and its Elmore delay R (C/2 + C_load) is 0.28 ns,
against 0.233 ns read by the timer. A ``buf_16`` at the middle leaves two
halves of 0.064 and 0.088 ns Elmore, so it saves about 0.13 ns of wire for a
stage of about 0.2 ns. On the LEF resistance (857 ohm) the wire costs
0.120 ns and a repeater would save about 0.06 ns. Put the other way, 0.5 r c
L^2 reaches one 0.2 ns stage at L = 2.1 mm with the kit-rule figures, so the
run is about the length at which a repeater only breaks even. We keep the
single run.

Verdict
-------

``CTS_TRUNK_WIDTH`` stays at 2. The sign-off extraction cannot see the width,
so a wider rule could gain nothing there (3x alone 0.004 to 0.013 ns earlier
at the branches). With the LEF's resistance 3x gains 0.03 ns alone, before
any capacitance that the width adds, and among the release wires it is 0.03
to 0.09 ns later than 2x routed the same way. 4x is 0.09 to 0.14 ns later
alone, and among the release wires between 0.01 ns earlier and 0.05 ns later
than 2x, since its jogs and vias cost about what its width saves.

Commands
--------

From the checkout, with every make variable exported (dumped by a rule
``env > route.env`` added through ``make -s -f Makefile -f dumpenv.mk dumpenv
THREADS=4 BUILD=build/trg``),
release 1.1's build as ``R`` and ``T=build/trunk_width``::

   TRUNK_DB=$R/6_grt.odb TRUNK_WIDTH=N TRUNK_OUT=$T/alone/widthN \
     openroad -no_init -no_splash -exit -threads 4 scripts/trunk_width_route.tcl
   TRUNK_ROUTED=$T/alone/widthN.odb TRUNK_RC=lef TRUNK_OUT=$T/alone/widthN.lef \
     openroad -no_init -no_splash -exit -threads 4 scripts/trunk_width_rcx.tcl
   TRUNK_DB=$R/7_route.odb TRUNK_WIDTH=N BUILD=$T/wN \
     openroad -no_init -no_splash -exit -threads 4 scripts/trunk_width_prepare.tcl
   TRUNK_WIDTH=N BUILD=$T/wN REPORT_DIR=$T/wN/reports ROUTE_THREADS=4 \
     openroad -no_init -no_splash -exit -threads 4 -python flow/eco_route.py
   TRUNK_ROUTED=$T/wN/7_eco_routed.odb TRUNK_RC=rules TRUNK_OUT=$T/wN/trunk_rules \
     openroad -no_init -no_splash -exit -threads 4 scripts/trunk_width_rcx.tcl
   TRUNK_DB=$R/6_grt.odb TRUNK_SPEF=$T/alone/widthN.slow.spef TRUNK_OUT=$T/alone/timingN \
     openroad -no_init -no_splash -exit -threads 4 scripts/trunk_width_timing.tcl
   TRUNK_DB=$R/6_grt.odb TRUNK_WIDTH=N \
     openroad -no_init -no_splash -exit -threads 4 scripts/trunk_width_timing.tcl

The in-context routes were extracted with ``TRUNK_RC=lef`` as well, and every
SPEF was timed by the same command with its own ``TRUNK_SPEF``. The release
route's trunk sections were cut from ``7_route_slow.spef`` with
awk, and its LEF-resistance SPEF came from ``scripts/trunk_width_rcx.tcl`` on
``7_route.odb``. The alone routes ended with 0 router violations, and the 4x
route among the release wires with 0 after one antenna round that added three
diodes. The 2x and 3x routes among the release wires kept two Metal2 shorts
through 64 iterations after their antenna round, between
``clock_branch_0_clock`` and the held clock net
``g_slice[1].u_slice.u_bank_gate.u_cell_clock_buffer_level0_39_clock`` at
x = 1103 um, y = 337 um, a pin access that does not change the trunk's RC.

The timing ECO's route copies each routed wire into the database with the
index of its rule's layer. The scratch design read from DEF numbers the
``clock_trunk`` rule's layers in the order listed (Metal1 first), while the
database made by ``create_ndr`` holds Metal4 and Metal5 first, so the first
4x route stopped with ``ERROR eco_route: the copy of clock_branch_0_clock's
wire differs from its route`` (Metal4 came back 0.2 um wide). The same stop
would meet a timing ECO that touches a trunk or branch net.
``scripts/trunk_width_prepare.tcl`` lists the layers in the database's order.

Not measured
------------

- Capacitance that follows the width. The LEF model crashed, and the kit's
  rules give a wide wire the capacitance of a 0.2 um one.
- A full tree, repair and route at another width, the fast corner and
  func_slow, and insertion and skew to the sinks. Only the trunk and branch
  stages were timed.
- The antenna diodes that the route added on ``clock_branch_1_clock``
  (``ANTENNA_104``, ``ANTENNA_105``) are not in ``6_grt.odb``, so read_spef
  dropped their pins.
