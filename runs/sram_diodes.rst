Antenna diodes at the SRAMs
===========================

A layout of commit b47a056 and its successors (RTL of release 1.2.1,
commit 0c40430), with an ``sg13g2_antennanp`` beside every SRAM input that
a signal drives and beside every gate that an SRAM output drives
(``flow/diodes.tcl``, Liardel-TRG physical flow, Routing), and the strict
antenna check of its GDS (``make check-antenna-strict``, Liardel-TRG
physical flow, Strict antenna check).

Why
---

``check_antennas``, ``repair_antennas`` and the signoff command's antenna
check read the database, where an SRAM is its LEF: the wire outside the
macro, not the metal and gates inside it. They also count a gate as
protected by any diffusion on its net. On the GDS a diode or driver protects
a gate only from the metal that joins it, and an SRAM input's own metal takes
up to 41% of the limit of 200 (``A_ADDR[1]``: 11.09 um2 of Metal2 over
0.201 um2 of gate, a ratio of 56 inside the macro). Release 1.2.1's GDS was
reported, from the same kind of measurement made outside this repository,
with five SRAM input nets over the limit (222 to 232, on Metal3 and Metal4),
which every check of the database passed. That GDS is not on this machine,
and the strict check was not run on it here.

Build
-----

The machine had been replaced and its build cache was empty. The build
folder started empty; ``make repair THREADS=8`` built synthesis to
``5_capture.odb`` from the flow of release 1.2.1 (no input of those stages
changed), in 30 minutes (04:24 to 04:54 UTC, 2026-12-30). ``make grt`` then
ran with the diodes, and ``make gds`` and ``make views`` after it, all with
``THREADS=8`` and the router on 12 threads.

Diodes
------

From ``build/trg/6_grt.log``:

- 432 SRAM input pins (54 of each SRAM: both clocks, ``A_MEN``, ``A_REN``,
  ``A_ADDR``, ``B_MEN``, ``B_WEN``, ``B_ADDR``, ``B_DIN``) and 256 gates
  behind SRAM outputs (the ``A_DOUT`` buffers) got a diode: 688 cells.
- Legalizing them moved 700 cells by 4,300 um in all; the farthest diode
  moved 17.9 um (``sram_5_b_din_26_diode``). A trial on the placed database
  put every diode within 55.4 um of its pin (the clock pins, whose
  neighbourhood is the most crowded).
- The repair round on the global routes put buffers in front of nine SRAM
  inputs; their diodes were moved onto the pins' new nets and back beside
  the pins.
- 2,032 tied SRAM inputs got none. Each has a tie cell of its own
  (no tie net reaches two SRAM pins), at most 36.9 um from the pin.

Global route had no overflow (Metal2 47%, Metal3 40%, Metal4 12%, Metal5
16%), and after the stage the estimate read setup +0.160 ns and hold
+0.050 ns, with no antenna violation in ``check_antennas``.

The route took 1 h 53 min (05:46 to 07:39): the first detailed route reached
0 violations after 50 minutes, and antenna rounds followed, each a shorter
detailed route, after which ``check_antennas`` found no violation. The
rebuild below logged three rounds from the same inputs: 111 diodes for 105
nets, 14 for 14 and 4 for 4. The timing ECO on the extracted
parasitics started from setup +0.012 ns and hold +0.019 ns; it changed 43
cells and routed 88 nets again, ending at +0.024 ns and +0.050 ns on its own
figures.

First layout: sign-off
----------------------

``make signoff THREADS=8`` on this layout (commit b47a056's flow), started
08:50. The signoff command ended **SIGNOFF FAIL**, 27 passed, with three
checks failed:

- slack: setup -0.018 ns in ``func_fast`` at the slow corner,
  ``bus_address[3]`` to ``regs_rdata[0]``, 1 of 21,466 endpoints (the
  same path that bound release 1.2.1 at +0.064 ns); hold +0.036 ns;
- routing: one Metal spacing fault on TopMetal1 between ``net39111`` and
  ``net39352`` at (1290.37, 133.14) um, two long nets that the router put side
  by side on TopMetal1 and whose spacing its own checker did not report;
- drc: the same place, rule TM1.b (1.64 um).

Its antenna check, LVS, IR, electrical limits, clocks and the record of
sign-off figures (18 of 18) passed. The own checks read so far: clock report
passes (insertion 2.479 and 2.476 ns at the slow corner, skew 0.493 ns slow
and 0.269 ns fast, ``fe_clk`` +0.091 and -0.055 ns, ``ser_clk`` +0.080 and
+0.033 ns), capture hold +0.332 ns, the timing models within 0.012 ns (0
misses), LEF and north pin order pass.

``make check-antenna-strict`` (29 minutes, 4 threads) on its GDS:

.. code-block:: text

   antenna_strict: build/trg/8_final.gds (top trg), 31 categories, 16 markers
   MARKER Ant.b_Metal4 at (366.380, 1046.050) um ratio 201.8
   MARKER Ant.b_Metal4 at (366.380, 1044.085) um ratio 201.8
   MARKER Ant.b_Metal4 at (244.490, 575.280) um ratio 200.1
   MARKER Ant.b_Metal4 at (244.750, 577.010) um ratio 200.1
   ... the same four gates under Ant.b_Metal5, TopMetal1 and TopMetal2
   FAIL antenna_strict: 16 markers, worst ratio 201.8

No SRAM net is among them. The two gates are the delay cell ``hold58407``,
whose input is the port ``fe_thermo[3]`` and nothing else (no driver inside
the block), and a servo flip-flop, ``u_servo.codes[8][6]``, in the west end.

The ECO stage
-------------

Commits 78e490c and 85b35bb answer the three faults in the timing ECO, on
this layout's routed database (a copy of the build folder from
``7_route.odb`` on): the setup margin rises from 0.02 to 0.07 ns, the two
TopMetal1 nets are routed again with the ECO's route held at or below
Metal5, and ``flow/eco_diodes.txt`` puts a diode beside ``hold58407/A`` and
beside ``CLK`` and ``SCE`` of ``u_servo.codes[8][6]`` (the marker does not
name the pin; these were taken for its inputs with long nets, and the second
layout showed that the gate is ``D``'s, below).

Second layout: the ECO
----------------------

The machine had been replaced again and the build folder was empty. ``make
signoff THREADS=8`` in a checkout of f854a95 with nothing uncommitted (the
flow of 85b35bb; 61850b7, committed while it ran, changed only the flow
document) built every stage from synthesis, from 12:37 UTC on 2026-12-30. Every figure up to the routed database came out as
in the first layout: global route setup +0.160 ns and hold +0.050 ns, detailed
route at 0 violations, and the ECO's extraction starting from +0.012 ns and
+0.019 ns. The route took 1 h 23 min (13:36 to 14:59).

The ECO (15:00 to 15:05) put in the three diodes of ``flow/eco_diodes.txt``,
routed ``net39111`` and ``net39352`` again below TopMetal1, and ended at setup
+0.176 ns and hold +0.050 ns on its own figures; its route copied 97 wires
with 0 router violations after one antenna round.

The signoff command ended **SIGNOFF PASS**, 30 passed (frozen, rebuilt,
levels and faults not applicable), in 16 minutes: setup +0.176 ns
(``func_fast``, slow corner), hold +0.036 ns (fast corner), routing and drc
pass, record 18 of 18. Every own check of ``make signoff`` passed but one:
clock report (the same insertion, skew and port figures as the first layout),
capture hold (+0.332 ns fast, +1.212 ns slow), the netlist clock-switch runs
(shortest phase 3.628 ns fast and 3.450 ns slow, against 3.4), the timing
models (worst difference 0.012 ns), LEF, pin order, scan, reset X, floorplan,
TopMetal2 spacing and every bad-input case. The strict antenna check failed:

.. code-block:: text

   antenna_strict: build/trg/8_final.gds (top trg), 31 categories, 8 markers
   MARKER Ant.b_Metal4 at (244.490, 575.280) um ratio 200.1
   MARKER Ant.b_Metal4 at (244.750, 577.010) um ratio 200.1
   ... the same two places under Ant.b_Metal5, TopMetal1 and TopMetal2
   FAIL antenna_strict: 8 markers, worst ratio 200.1

``hold58407`` is no longer among them. The two places are the gate areas of
the poly at 2.09 um from the left edge of ``u_servo.codes[8][6]``
(``sg13g2_sdfrbpq_1``, mirrored in y), which the cell's layout contacts to
its ``D`` pin, not to ``CLK`` or ``SCE``. ``D``'s net runs about 500 um on
Metal4 and Metal5 to its driver, a buffer at (519.36, 582.12) um. Commit
7d814b2 adds a diode beside ``D`` to ``flow/eco_diodes.txt``.


Third layout: the diode at ``D``
--------------------------------

``make signoff THREADS=8`` in the same checkout at 7d814b2, from 16:13 UTC
on 2026-12-30. Only the ECO stage and those after it ran again, since only
``flow/eco_diodes.txt`` had changed; the routed database is the second
layout's. The ECO (16:13 to 16:20) put in four diodes, the fourth beside
``D`` of ``u_servo.codes[8][6]``, changed 48 cells and touched 96 nets, and
ended at setup +0.176 ns and hold +0.050 ns on its own figures. Its route hit
13 router violations against held nets, released five of them
(``delays[240]``, ``net33607``, two servo code nets and
``u_system.u_apb_slave.clock_state[1]``, none a clock net) and routed again
with 0 violations; one antenna round added one diode; 101 wires were copied
back, and no clock net's wire changed.

The signoff command ended **SIGNOFF PASS**, 30 passed (frozen, rebuilt,
levels and faults not applicable): setup +0.168 ns (``func_fast``, slow
corner), hold +0.036 ns (fast corner), routing and drc pass, record 18 of
18. ``make signoff`` ended with no check failed, the strict antenna check
among them (17:14):

.. code-block:: text

   antenna_strict: build/trg/8_final.gds (top trg), 31 categories, 0 markers
   PASS antenna_strict: no marker

The own checks' figures: clock report pass (``func_fast``: insertion 2.479
and 1.208 ns, skew 0.493 ns slow and 0.269 ns fast, ``fe_clk`` +0.091 and
-0.055 ns, ``ser_clk`` +0.080 and +0.033 ns), capture hold +0.332 ns (fast,
``scan_clk`` to ``clk_core``), the netlist clock-switch runs pass (shortest
phase 3.628 ns fast and 3.451 ns slow, 0 under 3.4 ns), the timing models
within 0.027 ns (0 misses over 50 ps), and LEF, pin order, scan, reset X,
floorplan, TopMetal2 spacing and every bad-input case pass. ``signoff run signoff/trg.toml -j 8 --release`` on the same build
(17:55 to 18:25) ended **SIGNOFF PASS**, 30 passed. CI (``.ci/run``)
passed on a clean clone of 7d814b2 with an empty HOME: 15 passed, 0 failed,
7 min 49 s.
