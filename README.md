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

The picture is the final layout of release 1.2, the same layout as the
eighth pass's (`make layout-picture`).

**Release 1.2 is commit 883b4ce** (runs/release_1.2.rst): one `make signoff`
from a clean checkout of it, beside the locked limits, built the block from
synthesis to GDS and the views in 3 hours 40 minutes, and its signoff command ended
**SIGNOFF PASS** with 30 checks passed, the record compared; `signoff run
--release` on that build then ended **SIGNOFF PASS** as well. `make signoff`
ended with exit code 0: every own check passed and every bad-input case
failed as it must.
clk_core's insertion delay is 2.389 ns in func_fast and 2.415 ns in
func_slow at the slow corner (limit 2.7, aim 2.55; 2.800 ns in release 1.1),
with skew at 0.383 ns, after the clock multiplexer went from three
non-inverting cells to two NAND stages and the tree was padded on the
measured extraction differences. Setup (+0.501 ns) and hold (+0.036 ns) are
met in every mode and corner, and the outline frozen at RTL freeze, the
clock slew, DRC (the kit's main deck), LVS, IR and the electrical limits all
pass. Its layout is the eighth pass's byte for byte (runs/eighth_pass.rst).

| Release | Commit | Record | What it brought |
|---|---|---|---|
| 1.2 | 883b4ce | runs/release_1.2.rst | clk_core insertion under 2.7 ns (NAND multiplexer, padding on measured differences) |
| 1.1 | 8b0531a | runs/release_1.1.rst | timing models with the clock reconvergence credit; release 1.0's layout |
| 1.0 | 308b977 | runs/release_1.0.rst | first release from a clean checkout |

Each release builds from its commit with `make signoff` in a clean checkout
beside the locked limits. Since release 1.2 the testbench is locked too
(`tb/trg_tb.sv`, `tb/trg_tb_pkg.sv`, the SRAM model in `tb/models/` and the
bench data `tests/cases/trigger_directed.*`), and `signoff lock` compares it
at release 1.2's content. A checkout of release 1.1 or 1.0 therefore fails
only the lock's file comparison (`tb/trg_tb.sv` differs), because its bench
predates the lock; run there, `signoff lock` ends LOCK FAIL on that one file
and everything else builds and checks as it did. Release 1.2 passes the lock
unchanged. Work towards release 1.3 (power and area recovery, see "Closed and
open") changes the flow's inputs after 883b4ce.

RTL freeze is declared at commit 04d1f43 (runs/rtl_freeze.rst): from there on
an RTL change needs a reason from a report, a review finding or a failing
test. Three such changes followed: the keep on `core_in_reset` (commit
bb91256, from the crossings report), the servo's code read a cycle ahead
(commit a6a7297, from the placement report, runs/servo_read_ahead.rst) and
the clock multiplexer in two NAND stages (commit 90f5658, from the clock
report's latest path, runs/clock_mux_nand.rst).

## Targets and results

Figures from the final layout come from release 1.2
(runs/release_1.2.rst): commit 883b4ce (RTL of 90f5658), `ECO=1`, built by
`make signoff` from a clean checkout; release 1.1's figures are in
runs/release_1.1.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Histogram increments per cycle, all banks | at least 7.8 | 8.000 | bench `test=workload`, a6a7297 |
| Trigger latency, pins to output register | at most 7 edges | 6, worst over every delivered trigger | bench `test=workload`, a6a7297 |
| Bench, coverage, mutants | pass, 90 % lines and branches, 26 of 30 and 14 of 20 | pass; 99.2 % lines, 98.5 % branches; mutants 29 of 30 and 20 of 20 control (the survivor, mutant 16, changes no output of the clock multiplexer by the project's proof) | `signoff run`, runs/release_1.2.rst |
| Bench on the synthesized and final netlists | pass | 24 of 24 (gatesim) | `signoff run`, runs/release_1.2.rst |
| Synthesized cells | at most 96,000 (1.5 x 64,000) | 73,223 buffers and ties aside (size check passes); 149,567 in Yosys's count, buffers and ties included | `signoff run`, runs/release_1.2.rst |
| Outline | the die frozen at RTL freeze, 4223.52 x 1073.52 um | 4223.52 x 1073.52 um (met) | `signoff run` (goals), runs/release_1.2.rst |
| clk_core insertion, both functional modes | under 2.7 ns (aim 2.55) | 2.389 ns in func_fast and 2.415 ns in func_slow at the slow corner, 1.150 and 1.158 ns at the fast corner, routed and extracted (met; 2.800 ns in release 1.1) | `make clock-report`, runs/release_1.2.rst |
| clk_core skew, both functional modes | under 0.6 ns (aim 0.50) | 0.383 ns slow corner, 0.240 ns fast corner (met) | `make clock-report`, runs/release_1.2.rst |
| fe_clk and ser_clk against the mean register arrival | within 0.3 ns | +0.185 and +0.061 ns slow corner, -0.025 and +0.021 ns fast corner (met) | `make clock-report`, runs/release_1.2.rst |
| Clock slew at every clock pin | at most 150 ps (typical corner) | 46.0 ps worst over 10,541 clock pins (met) | `signoff run` (clocks), runs/release_1.2.rst |
| Setup, every mode and corner | met | +0.501 ns worst, slow corner (met) | `signoff run`, runs/release_1.2.rst |
| Hold, every mode and corner | met | +0.036 ns worst, fast corner (met; +0.043 ns in release 1.1) | `signoff run`, runs/release_1.2.rst |
| SRAM output load | at most 64 fF | 9.19 fF worst (slice 0, A_DOUT[21]) | `signoff run` (electrical), runs/release_1.2.rst |
| Static IR drop | at most 3 % per rail | 1.98 mV VDD, 1.60 mV VSS with ideal supplies on the straps (passes) | `signoff run`, runs/release_1.2.rst |
| DRC and LVS | clean | clean: the kit's main deck and LVS pass; the extra rules, which sign-off leaves out, found no marker in a trial run on release 1.0's layout (862 rules, see below) | `signoff run`, runs/release_1.2.rst |
| Full `signoff run` | SIGNOFF PASS | in `make signoff` of 883b4ce from a clean checkout: **SIGNOFF PASS**, 30 passed, record compared; `signoff run --release` on the same build: **SIGNOFF PASS**, 30 passed | `make signoff`, runs/release_1.2.rst |
| Clock switching, 20 switches each way under load | no pulse under 3.4 ns, no count lost outside the drain window | RTL: pass, shortest phase 3.750 ns; final netlist with SDF of the extracted layout: pass at both corners, shortest phase 3.429 ns (slow, at fe_clk) and 3.620 ns (fast), 0 under 3.4 ns, no count lost outside the drain window (met with 29 ps to spare; 3.528 ns in release 1.1) | `make check-switch`, `make check-switch-netlist`, runs/release_1.2.rst |
| Four-state reset, no control output unknown | pass on RTL and netlists | passes on the RTL and the final netlist | `make check-reset-x`, runs/reset_xcheck.rst, runs/release_1.2.rst |
| Scan shift through every chain | pass on the final netlist | 8 chains of 1,313 to 1,314 flops pass | `make check-scan`, runs/release_1.2.rst |
| Hold in scan capture, APB to core | met | +0.297 ns worst, fast corner, one corner a session (met; +0.383 ns on release 1.1's layout); +0.072 ns in `make signoff`, whose check still loaded both corners in one session | `make check-capture-hold`, runs/capture_hold_corners.rst, runs/release_1.2.rst |
| TopMetal2 spacing of lines over 5 um wide | 5 um where they run side by side over 50 um | no line over 5 um wide, 0 violations | `make check-tm2`, runs/release_1.2.rst |
| Timing models against flat timing | port slacks within 50 ps | 0 misses, worst difference 0.029 ns (met) | `make model-compare`, runs/release_1.2.rst |
| Floorplan and scan targets | every item | 62 of 62 | `make check-floorplan`, runs/release_1.2.rst |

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
bad-input case, and the exception census's bad-input case. CI places without the timing-driven mode
and without repair (`PLACE_TIMING=0`), since none of these checks depends on
them (doc/flow.rst, CI). On this machine `.ci/run` passed in a clean clone
of commit d3adc3c, with an empty HOME, in 6 minutes 10 seconds (370 s),
13 passed and 0 failed.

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
pins did not. From a clean checkout of commit 883b4ce (release 1.2),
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
release 1.0's GDS, the same layout as release 1.1's (not release 1.2's), by the signoff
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
| doc/integration.rst | for the chip: clocks, port timing, resets, the clock switch, supplies, pins and views (figures of release 1.2, and what changed since release 1.1) |
| doc/north_pins.csv | north pin order, generated by `make pin-order` from the final database |
| doc/verification.rst | the bench's runs and what they cover |
| doc/design_review.rst | the review's findings and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Closed and open

From release 1.2, commit 883b4ce (runs/release_1.2.rst), and release 1.1,
commit 8b0531a (runs/release_1.1.rst).

Closed by release 1.2: clock_insertion_ns, the one own target that release
1.1 missed. clk_core insertion is 2.389 ns in func_fast and 2.415 ns in
func_slow at the slow corner (limit 2.7, aim 2.55), after the clock
multiplexer went from three non-inverting cells (0.565 ns) to two NAND
stages (0.224 ns), the first trunk buffer moved beside it, and the padding
and the forwarded-clock joins were judged on the tree stage's estimate plus
each branch's measured extraction difference (Liardel-TRG plan, Insertion
budget). signoff/pending is empty. Also closed since the eighth pass: the
rise of the signoff command's excepted endpoints from 670 to 678 is traced
to four more scan links between `pclk` and `clk_core` flip-flops
(runs/exception_endpoints.rst, `make exception-endpoints`), and the capture
hold check now times one corner a session (runs/capture_hold_corners.rst),
and the parasitic comparison (`make rc-compare`) reads the port budgets as
sign-off does: on release 1.2's build its worst extracted slack is
sign-off's +0.501 ns, where the old reading gave -0.127 ns at a port.

Open, each a weakness and not a missed limit:

- The shortest low phase at `fe_clk` is 3.429 ns at the slow corner, 29 ps
  above the 3.4 ns limit (3.528 ns in release 1.1), because the west end's
  branch carries a chain of padding buffers that each fall a little later
  than they rise.
- Margins that release 1.2 gives away against release 1.1: hold at the fast
  corner +0.036 ns (+0.043), capture hold in scan +0.297 ns (+0.383, both
  one corner a session), and the front end's clock-to-output budget into
  `fe_thermo`, since `fe_clk` leaves 0.185 ns after the mean at the slow
  corner (-0.035 ns). The latest sinks are behind the west end's padded
  branch (0.04 ns of padding on the latest branch). The forwarded-clock
  joins are chosen at the slow corner only.
- The flow's capture-hold repair in release 1.2 loaded both corners in one
  session and repaired against a figure about 0.2 ns pessimistic. On the
  main line it now times the fast corner alone with a +0.10 ns floor on the
  crossings (126 hold buffers against 175 on release 1.2's tree,
  runs/capture_hold_corners.rst); no release holds it yet.
- The kit's extraction rules hold one width per layer, so the 2x trunk is
  charged at minimum-width resistance (runs/trunk_width.rst).
- `flow/eco_route.py` maps a non-default rule's layers by index and would
  stop on a timing ECO that touches a trunk or branch net; no ECO has
  touched one (runs/trunk_width.rst).

Towards release 1.3 (power and area recovery, Liardel-TRG plan, Power), on
the main line after 883b4ce and not yet in a release:

- Measured: release 1.2's workload power by cell group and unit, and the
  SRAM figure. Sign-off's 0.93 mW for the SRAMs is the timer weighing the
  read and write conditions as independent duties; counted edge by edge the
  SRAMs take 14.24 mW on the workload and 63.4 mW at full rate, estimates
  from the kit's typical model that the integration notes carry
  (runs/power_measure.rst). The load-enable share of every register group is
  measured too (`make enable-activity`).
- Ties are shared, eight pins a tie within an 80 um box: 2,008 ties and
  89,295 cells after scan on release 1.2's floorplan, against 12,831 and
  100,118 (runs/tie_sharing.rst). The tree and later stages have not run on
  the main line's flow since.
- Clock gating of 69 idle register groups (2.42 mW estimated) is on the
  branch `clock-gating` with its proof, bench, coverage and mutants
  (runs/clock_gating.rst on that branch). It waits for the tree to take a
  gate as a leaf and for the gate's slew at eight flip-flops (164 ps into a
  mean leaf net, over the 150 ps bar) to be settled.
- Leaf drive and inverter-pair pads are on the branch `leaf-drive`, not
  accepted yet (runs/leaf_drive_trial.rst): at the tree stage the latest
  tree (v10) saves 7.4 mW in the clock group with 2.329 ns of insertion,
  0.508 ns of skew and 3.582 ns of low phase at `fe_clk`, and keeps the
  `fe_dac` and `ser_data` launch offsets, but `ser_valid` launches 0.019 ns
  earlier against the mean at the fast corner than in release 1.2, and the
  serializer's hold against `ser_clk` is 0.016 ns smaller. An earlier tree
  (v8) reached global route with no overflow and 93,161 placed cells. `flow/clock_correlation.csv`
  still holds release 1.1's per-branch differences; it is renewed from a
  routed trial of the accepted tree.
- `flow/eco_route.py` stopped when the timing ECO had nothing to change
  (DRT-0626 on an empty set of guides, seen on the leaf-drive trial); it now
  keeps the routed database as it is.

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
run once as a trial on release 1.0's layout, not on release 1.2's); in the
netlist switch runs, what the simulator cannot take from the SDF
(runs/release_1.0.rst, the same in releases 1.1 and 1.2).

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
