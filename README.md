# Liardel-TRG

Liardel-TRG is the sliding-window photon-count trigger of a 64-pixel SiPM
camera readout ASIC, in IHP SG13G2 at 133 MHz. Every clock cycle it takes one
8-bit thermometer word per pixel from the front end, counts hit flags in the
36 overlapping 3x3 patches of the 8x8 pixel grid over a sliding window of 2 to
8 fine bins at 4 window positions, and sends a 56-bit trigger word (patch map,
coarse and fine time) to the serializer within 7 clock edges of the pins.
Beside the trigger path it keeps a time-over-threshold histogram of every
pixel in eight two-port 256x32 SRAM banks, servoes each pixel's threshold DAC
towards a target dark rate, and is configured over 32-bit APB3. The block is
one flat level, `trg`, in a 4:1 strip with the SRAMs turned upright along its
south edge, three modes (`func_fast`, `func_slow`, `scan_shift`) on one layout
and one clock tree behind a glitch-free clock multiplexer.

![Final layout of trg](runs/layout.png)

The picture is the final layout of release 1.2.1 (`make layout-picture`).

**Release 1.2.1 is commit e0050fa** (runs/release_1.2.1.rst): in test mode
the core registers answer on `scan_clk` alone, with `pclk`, `clk_bp` and
`clk_loc` stopped (commit 0c40430). It was built from an empty build
folder by `make signoff` in clean checkouts, beside the locked limits, from
synthesis to GDS and the views at f741fe4 (its flow) and then at e0050fa,
which adds the renewed record of sign-off figures. In `make signoff` of
e0050fa the signoff command ended **SIGNOFF PASS** with 30 checks passed,
the record compared; `signoff run --release` on that build then ended
**SIGNOFF PASS** as well. `make signoff` ended with exit
code 0: every own check passed and every bad-input case failed as it must.
clk_core's insertion delay is 2.501 ns in func_fast and 2.498 ns in
func_slow at the slow corner (limit 2.7, aim 2.55), with skew at 0.504 ns
(limit 0.6, aim 0.50). Setup (+0.064 ns, +0.501 ns in release 1.2) and
hold (+0.040 ns) are met in
every mode and corner, and the outline frozen at RTL freeze, the clock
slew, DRC (the kit's main deck), LVS, IR and the electrical limits all
pass. The layout is new, from synthesis of the mended RTL with release
1.2's flow and one global-route setting (runs/release_1.2.1.rst says why
not an ECO).

**After release 1.2.1 (not a release): antenna diodes at the SRAMs.**
The signoff command and `check_antennas` read the database, where an SRAM is
its LEF, and count a gate as protected by any diffusion on its net. Measured
on the GDS with the SRAMs' own metal and gates, where a diode or driver
protects a gate only from the metal that joins it, release 1.2.1 was reported
with five SRAM input nets over the limit of 200 (222 to 232; that GDS is not
on this machine and was not measured here). The flow now puts a diode beside
every SRAM input that a signal drives and every gate that an SRAM output
drives (commit b47a056, doc/flow.rst, Routing), and `make
check-antenna-strict` measures the final GDS in that way (make signoff runs
it). The timing ECO also puts a diode beside the two gate inputs that the strict
check found over the limit on the first layout with the SRAM diodes
(`hold58407/A` and `D` of `u_servo.codes[8][6]`) and beside that flop's
`CLK` and `SCE` (flow/eco_diodes.txt) and routes two nets again
below TopMetal1 (doc/flow.rst, Timing ECO). The layout of commit 7d814b2
(runs/sram_diodes.rst, Third layout) passes: `make signoff` ended with every
check passed, the signoff command with **SIGNOFF PASS** (30 passed; setup
+0.168 ns, hold +0.036 ns) and the strict check with no marker;
`signoff run --release` on the same build: **SIGNOFF PASS**, 30 passed. It is not a
numbered release: release 1.2.1 below is the last, and its GDS keeps
the antenna faults reported above.

| Release | Commit | Record | What it brought |
|---|---|---|---|
| 1.2.1 | e0050fa | runs/release_1.2.1.rst | core registers answer in test mode with `scan_clk` alone; `presetn` at its minimum of 3 cycles in every check |
| 1.2 | 883b4ce | runs/release_1.2.rst | clk_core insertion under 2.7 ns (NAND multiplexer, padding on measured differences) |
| 1.1 | 8b0531a | runs/release_1.1.rst | timing models with the clock reconvergence credit; release 1.0's layout |
| 1.0 | 308b977 | runs/release_1.0.rst | first release from a clean checkout |

Each release builds from its commit with `make signoff` in a clean checkout
beside the locked limits. The lock holds the limits, the SRAM model in
`tb/models/`, the bench data `tests/cases/trigger_directed.*` and
`tb/pending`; the bench files themselves are the project's. `signoff lock`
passes on the checkouts of releases 1.2.1, 1.2, 1.1 and 1.0 (run on e0050fa,
883b4ce, 8b0531a and 308b977 against the current lock).

RTL freeze is declared at commit 04d1f43 (runs/rtl_freeze.rst): from there on
an RTL change needs a reason from a report, a review finding or a failing
test. Three such changes followed: the keep on `core_in_reset` (commit
bb91256, from the crossings report), the servo's code read a cycle ahead
(commit a6a7297, from the placement report, runs/servo_read_ahead.rst) and
the clock multiplexer in two NAND stages (commit 90f5658, from the clock
report's latest path, runs/clock_mux_nand.rst). A fourth is release 1.2.1's:
in test mode the core's settling count starts from the APB reset (commit
0c40430, from a failing bench case, test mode with `scan_clk` alone).

## Targets and results

Figures from the final layout come from release 1.2.1
(runs/release_1.2.1.rst): commit e0050fa (RTL of 0c40430, flow of f741fe4), `ECO=1`, built
by `make signoff` from a clean checkout; release 1.2's figures are in
runs/release_1.2.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Histogram increments per cycle, all banks | at least 7.8 | 8.000 | bench `test=workload`, runs/release_1.2.1.rst |
| Trigger latency, pins to output register | at most 7 edges | 6, worst over every delivered trigger | bench `test=workload`, runs/release_1.2.1.rst |
| Bench, coverage, mutants | pass, 90 % lines and branches, 26 of 30 and 14 of 20 | pass, 18 runs; 99.2 % lines (786 of 792), 98.8 % branches (333 of 337); mutants 29 of 30 and 20 of 20 control (the survivor, mutant 16, changes no output of the clock multiplexer by the project's proof) | `signoff run`, runs/release_1.2.1.rst |
| Core registers in test mode with `scan_clk` alone | answer as in the functional modes | pass: the last part of the run `clock_nobp` (writes, reads, a histogram read and triggers on `scan_clk`, `pclk`, `clk_bp` and `clk_loc` stopped) fails on release 1.2's RTL and passes on 0c40430 | bench, runs/release_1.2.1.rst |
| Bench on the synthesized and final netlists | pass | 24 of 24 (gatesim) | `signoff run`, runs/release_1.2.1.rst |
| Synthesized cells | at most 96,000 (1.5 x 64,000) | 73,915 buffers and ties aside (size check passes); 150,851 in Yosys's count, buffers and ties included | `signoff run`, runs/release_1.2.1.rst |
| Outline | the die frozen at RTL freeze, 4223.52 x 1073.52 um | 4223.52 x 1073.52 um (met) | `signoff run` (goals), runs/release_1.2.1.rst |
| clk_core insertion, both functional modes | under 2.7 ns (aim 2.55) | 2.501 ns in func_fast and 2.498 ns in func_slow at the slow corner, 1.174 and 1.176 ns at the fast corner, routed and extracted (met; 2.389 ns in release 1.2) | `make clock-report`, runs/release_1.2.1.rst |
| clk_core skew, both functional modes | under 0.6 ns (aim 0.50) | 0.504 ns slow corner, 0.227 ns fast corner (limit met, aim missed by 4 ps; 0.383 ns in release 1.2) | `make clock-report`, runs/release_1.2.1.rst |
| fe_clk and ser_clk against the mean register arrival | within 0.3 ns | +0.133 and +0.064 ns slow corner, -0.029 and +0.026 ns fast corner (met) | `make clock-report`, runs/release_1.2.1.rst |
| Clock slew at every clock pin | at most 150 ps (typical corner) | 48.7 ps worst over 10,539 clock pins (met) | `signoff run` (clocks), runs/release_1.2.1.rst |
| Setup, every mode and corner | met | +0.064 ns worst, slow corner (met) | `signoff run`, runs/release_1.2.1.rst |
| Hold, every mode and corner | met | +0.040 ns worst, fast corner (met; +0.036 ns in release 1.2) | `signoff run`, runs/release_1.2.1.rst |
| SRAM output load | at most 64 fF | 9.29 fF worst (slice 4, A_DOUT[2]) | `signoff run` (electrical), runs/release_1.2.1.rst |
| Static IR drop | at most 3 % per rail | 1.28 mV VDD, 1.19 mV VSS with ideal supplies on the straps (passes) | `signoff run`, runs/release_1.2.1.rst |
| Antenna ratio on the GDS, a diode or driver counted only from the metal that joins it, SRAM metal included | at most 200 (the technology LEF's limit) | layout of 7d814b2: no marker (met); release 1.2.1: not measured here (reported with five SRAM input nets at 222 to 232, missed); first layout with the SRAM diodes: no SRAM net over, two gates at 201.8 and 200.1 | `make check-antenna-strict`, runs/sram_diodes.rst |
| Core reset while a trigger is dropped on every edge | `TRIG_DROPPED` reads 0 after the reset | pass; the run fails on a former whose drop strobe is left out of its reset (`make check-drop-reset-case`) | bench `test=backpressure`, runs/sram_diodes.rst |
| DRC and LVS | clean | clean: the kit's main deck and LVS pass; the extra rules, which sign-off leaves out, found no marker in a trial run on release 1.0's layout (862 rules, see below) | `signoff run`, runs/release_1.2.1.rst |
| Full `signoff run` | SIGNOFF PASS | in `make signoff` of e0050fa from a clean checkout: **SIGNOFF PASS**, 30 passed, record compared; `signoff run --release` on the same build: **SIGNOFF PASS**, 30 passed | `make signoff`, runs/release_1.2.1.rst |
| Clock switching, 20 switches each way under load | no pulse under 3.4 ns, no count lost outside the drain window | RTL: pass, shortest phase 3.750 ns; final netlist with SDF of the extracted layout: pass at both corners, shortest phase 3.454 ns (slow, at fe_clk) and 3.626 ns (fast), 0 under 3.4 ns, no count lost outside the drain window (met with 54 ps to spare; 3.429 ns in release 1.2) | `make check-switch`, `make check-switch-netlist`, runs/release_1.2.1.rst |
| Four-state reset, no control output unknown | pass on RTL and netlists | passes on the RTL and the final netlist, `presetn` low for 3 `pclk` cycles | `make check-reset-x`, runs/reset_xcheck.rst, runs/release_1.2.1.rst |
| Scan shift through every chain | pass on the final netlist | 8 chains of 1,313 to 1,314 flops pass | `make check-scan`, runs/release_1.2.1.rst |
| Hold in scan capture, APB to core | met | +0.338 ns worst, fast corner, one corner a session (met; +0.297 ns in release 1.2) | `make check-capture-hold`, runs/release_1.2.1.rst |
| TopMetal2 spacing of lines over 5 um wide | 5 um where they run side by side over 50 um | no line over 5 um wide, 0 violations | `make check-tm2`, runs/release_1.2.1.rst |
| Timing models against flat timing | port slacks within 50 ps | 0 misses, worst difference 0.027 ns (met) | `make model-compare`, runs/release_1.2.1.rst |
| Floorplan and scan targets | every item | 62 of 62 | `make check-floorplan`, runs/release_1.2.1.rst |

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. The project also needs the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. The block is
one level, so its flat timing is the sign-off timing.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants`
and the RTL lint with its bad-input case beside the flow through placement in `build/ci` (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), then `signoff run signoff/trg.toml --early` on the
placed database, and the floorplan and scan target check (`make
check-floorplan`) with its two failing cases (a turned SRAM, an untied spare
input), the clock multiplexer proof with its bad-input case, the check of a
write right after a core reset with the core clock stopped with its
bad-input case, the bench's run `backpressure` on a former whose drop strobe
is left out of its reset (`make check-drop-reset-case`, which must fail),
the strict antenna check's bad-input case (`make check-antenna-strict-case`),
and the exception census's bad-input case. CI places without the timing-driven mode
and without repair (`PLACE_TIMING=0`), since none of these checks depends on
them (doc/flow.rst, CI). On this machine `.ci/run` passed in a clean clone
of commit 7d814b2, with an empty HOME, in 7 minutes 49 seconds (beside the
sign-off run of that commit's layout), 15 passed and 0 failed.

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/trg/1_synth.v` |
| `make floorplan pdn place scan` | floorplan, power grid, placement and scan chains, a database each |
| `make cts clock-report` | clock tree and the insertion and skew report |
| `make clock-path clock-offsets` | the latest sink's clock path stage by stage, and the port registers' and SRAM clock pins' offsets at both corners |
| `make clock-correlation` | the tree stage's estimate against extraction per branch, for the next layout's padding (flow/clock_correlation.csv) |
| `make check-clock-mux-equiv` | the proof that mutant 16 changes no output of the clock multiplexer, with its failing case |
| `make repair grt route finish gds` | repair on the tree, global and detailed routing, final database, GDS |
| `make views` | LEF, netlists, Liberty per mode and corner, SPEF per corner, SDC per mode |
| `make eco` | timing ECO on the routed database (`ECO=1 make finish` takes the final database from it) |
| `make model-compare check-lef check-pin-order` | timing models against the flat netlist, LEF and north pin order against the layout |
| `make pin-order` | writes doc/north_pins.csv from the final database |
| `make rc-compare` | global-route parasitic estimate against the extracted parasitics, per layer and on the worst paths |
| `make check-switch-netlist CORNER=slow` | the timed clock switch on the final netlist with SDF of one corner |
| `make cell-census layout-picture` | cells by kind and region, and the layout picture |
| `make signoff` | everything to GDS, then `signoff run` and every own check on the final layout |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make exception-endpoints` | the endpoints that each exception with a maximum delay reaches, in each signed-off mode (a census; its case, `make exception-endpoints-case`, runs in CI) |
| `make check-capture-hold` | hold in scan capture between the APB domain and the core, one corner a session |
| `make check-antenna-strict` | antenna ratios on the final GDS with the SRAMs' metal and gates, a diode or driver counted only from the metal that joins it (about half an hour) |

`make signoff` runs outside CI. It builds everything to GDS and the views, then
runs the signoff command and every own check on the final layout, each even
after another has failed, and fails if any did: the clock report, capture
hold, scan shift, the four-state reset, the floorplan and scan targets,
TopMetal2 spacing, the timed clock switch on the RTL and on the final netlist
with SDF from the extracted parasitics at both corners, the timing models
against the flat netlist, the LEF and the north pin order against the layout,
the parasitic estimate against extraction, and each check's bad-input case
(tests/cases/). The signoff command and the two netlist switch runs go side
by side with the other checks. The final database is the timing ECO's
(`ECO=1`, the default) or the routed one (`ECO=0`): the ECO repairs on the
extracted parasitics and routes the changed nets with every other net held
as special wires, and it fails when a clock net's wire changed while its
pins did not. Release 1.2.1's build folder started empty and was filled by
`make signoff` in clean checkouts: of f741fe4 from synthesis to the views,
over two sessions (the first ended during the routing stage, and the second
went on from the stages that the folder held), then of e0050fa, which
adds only a sentence of the interface document and the record of sign-off
figures, and took every stage from
the folder before it ran the signoff command and the own checks
(runs/release_1.2.1.rst). From a clean checkout of commit 883b4ce (release 1.2),
`make signoff` ran in 3 hours 40 minutes, with other runs beside it
(runs/release_1.2.rst), and every
database up to the final one was byte for byte that of the eighth pass,
built from 7941e03 in 3 hours 12 minutes (runs/eighth_pass.rst). From a
clean checkout of commit 8b0531a (release 1.1),
`make signoff` ran in one go in 2 hours 41 minutes (runs/release_1.1.rst),
and every database up to the final one was byte for byte that of release
1.0 (3 hours 25 minutes, runs/release_1.0.rst) and of the seventh pass,
built from be0eb04.

The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules =
false` in signoff/trg.toml), as a release run leaves them out over 10,000
cells; every run prints so. The main deck runs whole. They were run once on
release 1.0's GDS, the same layout as release 1.1's (not release 1.2's or 1.2.1's), by the signoff
command's drc check alone with a copy of the configuration that sets
`extra_rules = true` and `patience = 4`: PASS, 862 rules, no marker, in
3 hours 14 minutes (runs/release_1.1.rst). On the first pass's layout two
of their six parts had not finished after 180 minutes.
A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, registers and behaviour, the specification to verify from |
| doc/plan.rst | the plan: pipeline, clocks, resets, crossings, floorplan and budgets |
| doc/constraints.rst | constraints by mode, with every exception's reason |
| doc/flow.rst | the flow, stage by stage |
| doc/integration.rst | for the chip: clocks, port timing, resets, the clock switch, supplies, pins and views (figures of release 1.2.1, and what changed since release 1.2) |
| doc/north_pins.csv | north pin order, generated by `make pin-order` from the final database |
| doc/verification.rst | the bench's runs and what they cover |
| doc/design_review.rst | the review's findings and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Closed and open

Since release 1.2.1: the bench's run `backpressure` resets the core while a
trigger is dropped on every edge and requires `TRIG_DROPPED` to read 0
after it; a former whose drop strobe keeps its value through the reset
(rtl/trg_former.sv, the strobe's reset removed) passed every earlier test
and now fails that run, which `make check-drop-reset-case` shows in CI. The
antenna diodes at the SRAMs, the ECO's diodes and the strict antenna check
are in the flow (above), and the layout of 7d814b2 passes the strict check
and the signoff command (runs/sram_diodes.rst). Release 1.2.1's GDS still has
the antenna faults; no release has been cut with the diodes. The strict check's deck is the kit's with three
edits made at run time; its figures are this project's, not the kit's
sign-off.

From release 1.2.1, commit e0050fa (runs/release_1.2.1.rst), and the
releases before it.

Closed by release 1.2.1: in test mode the core registers, the histogram
reads and the trigger path answer on `scan_clk` alone, with `pclk`, `clk_bp`
and `clk_loc` stopped from power-up on. The APB half of the bridge counted
its settling cycles only once the clock control had started a functional
source; in test mode it now counts them from the APB reset (commit 0c40430).
The bench's run `clock_nobp` ends with such a scan-clock-only phase, which
fails on release 1.2's RTL (762 errors, `CLK_STATUS` 0x22) and passes on
the mended RTL. Every check that pulses `presetn` holds it low for the
specified minimum of 3 `pclk` cycles (the bench, `make check-reset-x`, the
check of a bank read after a core reset). The interface document was
corrected where it disagreed with the RTL; its burst rule now asks the event
after a burst of two to come at least 18 cycles after it (16 while no
histogram read is issued), since a waiting requester can wait nine slots
for each of the pair's two grants. signoff/pending is empty.

Open, each a weakness and not a missed limit:

- Setup is met by +0.064 ns only (+0.501 ns in release 1.2), from the
  bridge's `bus_address[2]` to the core register read data `regs_rdata[0]`
  in func_fast at the slow corner. `bus_address` sits in the west end's
  free group, which the tree stage padded to the latest arrival, 2.501 ns.
  The global-route estimate read this layout's worst path 0.12 ns
  optimistic, so its 0.2 ns repair margin did not hold it.
- Skew at the slow corner is 0.504 ns, 4 ps over the plan's aim of 0.50 ns
  (limit 0.6). The west end's free group, where `fe_clk` is taken, is
  padded by thirteen buffers to 2.501 ns, the latest sinks.
- The shortest low phase at `fe_clk` is 3.454 ns at the slow corner,
  54 ps above the 3.4 ns limit: the padding buffers of the west end's
  branch each fall a little later than they rise.
- Against release 1.2, hold at `ser_data` and `ser_valid` fell from
  0.150 to 0.121 ns and at the APB inputs from 0.201 to 0.066 ns (fast
  corner, flat timing of the ports), each met.
- `make clock-path` on this layout picks the lockup latch
  `scan_lockup_0_0` as the latest sink and prints its path under a maximum
  delay, which shows no clock stages; `CLOCK_PATH_SINKS='*/CLK'` gives the
  latest flip-flop's clock path (runs/release_1.2.1.rst).
- The flow's capture-hold repair loads both corners in one session, as in
  release 1.2 (`CAPTURE_HOLD_FAST_ONLY=0`); the fast-corner session with a
  +0.10 ns floor on the crossings is in the flow behind that switch, for a
  later release (runs/capture_hold_corners.rst).
- The kit's extraction rules hold one width per layer, so the 2x trunk is
  charged at minimum-width resistance (runs/trunk_width.rst).
- `flow/eco_route.py` maps a non-default rule's layers by index and would
  stop on a timing ECO that touches a trunk or branch net; no ECO has
  touched one.

Deferred to release 1.3 (power and area recovery, Liardel-TRG plan,
Recovery budget), none of it in release 1.2.1's layout:

- Shared ties (`TIE_SHARING=1`, runs/tie_sharing.rst) and the fast-corner
  capture-hold repair (`CAPTURE_HOLD_FAST_ONLY=1`) are in the flow, off by
  default.
- Release 1.2's workload power by cell group and unit, and the SRAM power
  counted edge by edge (14.24 mW on the workload, 63.4 mW at full rate
  against sign-off's 0.93 mW), are measured (runs/power_measure.rst, `make
  power-groups sram-activity enable-activity`).
- Clock gating of idle register groups and the leaf drive with
  inverter-pair pads were trials on branches that never landed and are not
  in the repository; their records (runs/leaf_drive_trial.rst, the plan's
  Recovery budget) say what they measured, and the code has to be written
  again.
- `flow/eco_route.py` keeps the routed database when a timing ECO has
  nothing to change (DRT-0626 on an empty set of guides, seen on a trial).

The scripts of the one metal change tried on a routed layout,
`scripts/trunk_width_*.tcl` (the trunk routed again at other widths), stay
in the tree, outside the build and CI; they run on release 1.1's build,
commit 8b0531a (runs/trunk_width.rst). No release took that change, and no
ECO patch of an earlier release exists outside the flow: this layout's only
ECO is the flow's own timing ECO stage.

Closed by release 1.2: clk_core insertion under 2.7 ns (2.389 ns), after the
clock multiplexer went from three non-inverting cells to two NAND stages and
the padding was judged on each branch's measured extraction difference
(runs/release_1.2.rst).

Closed by release 1.1: the timing models against flat timing (0 misses,
worst 0.030 ns; 83 ps in release 1.0), with the clock reconvergence credit
at the tree root on `fe_thermo` and `ser_ready`, which holds where the chip
launches them on `fe_clk` and `ser_clk` (the integration notes say what a
chip that does not must add back; runs/model_credit.rst).

Closed by release 1.0 and again in release 1.1: the signoff command's
SIGNOFF PASS from a clean checkout with the record compared, and `signoff
run --release`; setup (+0.350 ns) and hold (+0.043 ns) in every mode and
corner; clock slew 51.8 ps; skew and forwarded clocks; SRAM output loads;
scan shift, capture hold, four-state reset, floorplan and scan targets (62
of 62), TopMetal2 spacing; the timed clock switch on the RTL and on the
final netlist with SDF at both corners; LEF and north pin order; the timing
ECO (one hold buffer, two antenna diodes, no clock wire changed).

Left out, with the reason: the kit's extra DRC rules in sign-off (above,
run once as a trial on release 1.0's layout, not on release 1.2.1's); in
the netlist switch runs, what the simulator cannot take from the SDF
(runs/release_1.0.rst, the same in every later release).

Waived: `make rtl-lint` (Verilator -Wall on the RTL) passes with eight
warnings waived in rtl/lint_waivers.vlt, each by rule, file and signal with
its reason: `scan_in`, read only by the stitched chains; the neighbour sums
and threshold copy of rows 0 and 7, which centre no patch; ToT bit 0 (a
histogram word holds ToT 2a and 2a+1), address bits 1:0 and write data bits
31:1 of the bank's bus; the SRAMs' unread port B output `B_DOUT`. These are
waivers, not fixes; the RTL is frozen. CI runs the lint and its bad-input
case (`make rtl-lint-case`, an unused signal added to a file that the
waivers name, must fail). The lint and its waivers came after release
1.0's commit and do not change the flow's inputs.
