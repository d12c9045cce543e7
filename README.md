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

The picture is the sixth pass's final layout (`make layout-picture`).

The block is **not signed off**. The frozen RTL has been taken through the
whole flow to GDS six times, the sixth time by one `make signoff` in a clean
clone of commit 392473d (runs/sixth_pass.rst). On that layout the outline
frozen at RTL freeze is met, setup and hold are met in every mode and
corner, and DRC, LVS, IR and the electrical limits pass, but the signoff
command ends SIGNOFF FAIL: one pclk clock pin is over the clock slew limit
at the typical corner (159 ps against 150), and two failures are bookkeeping
of committed files (the outline's pending row, which the met outline made
stale, and runs/signoff.csv, which held the fifth pass's figures). Of the own
checks, the clock report's insertion delay (2.795 ns against 2.7), the timing
models' port slacks (5 differences of 50 to 85 ps), one servo flip-flop 0.5 um
outside the west end, the north pin order (the committed list was the fifth
layout's) and the timed switch on the final netlist (the bench's SRAM model
gave false collisions) missed. The pin list has since been generated again,
and the switch check with the corrected model passes on the same netlist at
both corners. The misses stand below and in signoff/pending.
RTL freeze is declared at commit 04d1f43 (runs/rtl_freeze.rst): from there on
an RTL change needs a reason from a report, a review finding or a failing
test. Two such changes followed: the keep on `core_in_reset` (commit
bb91256, from the crossings report) and the servo's code read a cycle ahead
(commit a6a7297, from the placement report, runs/servo_read_ahead.rst).

## Targets and results

Figures from the final layout come from the sixth pass (runs/sixth_pass.rst):
RTL of a6a7297, flow of commit 392473d, `ECO=1`, built by `make signoff` from
a clean checkout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Histogram increments per cycle, all banks | at least 7.8 | 8.000 | bench `test=workload`, a6a7297 |
| Trigger latency, pins to output register | at most 7 edges | 6, worst over every delivered trigger | bench `test=workload`, a6a7297 |
| Bench, coverage, mutants | pass, 90 % lines and branches, 26 of 30 and 14 of 20 | pass; 29 of 30 and 20 of 20 mutants killed | `signoff run`, runs/sixth_pass.rst |
| Bench on the synthesized and final netlists | pass | 24 of 24 (gatesim) | `signoff run`, runs/sixth_pass.rst |
| Synthesized cells | at most 96,000 (1.5 x 64,000) | size check passes; 148,831 in Yosys's count, buffers and ties included (149,494 on the fifth pass) | `signoff run`, runs/sixth_pass.rst |
| Outline | the die frozen at RTL freeze, 4223.52 x 1073.52 um | 4223.52 x 1073.52 um (met) | `signoff run` (goals), runs/sixth_pass.rst |
| clk_core insertion, both functional modes | under 2.7 ns (aim 2.55) | 2.795 ns in func_fast and 2.811 ns in func_slow at the slow corner, 1.366 ns at the fast corner, routed and extracted (**not met**; 2.765 ns on the fifth layout) | `make clock-report`, runs/sixth_pass.rst |
| clk_core skew, both functional modes | under 0.6 ns (aim 0.50) | 0.456 ns slow corner, 0.386 ns fast corner (met) | `make clock-report`, runs/sixth_pass.rst |
| fe_clk and ser_clk against the mean register arrival | within 0.3 ns | +0.009 and +0.093 ns slow corner, -0.100 and +0.038 ns fast corner (met) | `make clock-report`, runs/sixth_pass.rst |
| Clock slew at every clock pin | at most 150 ps (typical corner) | 159.04 ps at one pclk pin, `u_system.held_wdata[17]` (**not met**; fix in commit 1f8ca08, not yet routed) | `signoff run` (clocks), runs/sixth_pass.rst |
| Setup, every mode and corner | met | +0.151 ns worst, slow corner (met) | `signoff run`, runs/sixth_pass.rst |
| Hold, every mode and corner | met | +0.038 ns worst, fast corner (met) | `signoff run`, runs/sixth_pass.rst |
| SRAM output load | at most 64 fF | electrical check passes (per-pin figures not taken on this pass; 9.69 fF worst on the fifth) | `signoff run`, runs/sixth_pass.rst |
| Static IR drop | at most 3 % per rail | 1.25 mV VDD, 2.42 mV VSS with ideal supplies on the straps (passes) | `signoff run`, runs/sixth_pass.rst |
| DRC and LVS | clean | clean: the kit's main deck and LVS pass; the extra rules are left out (see below) | `signoff run`, runs/sixth_pass.rst |
| Full `signoff run` | SIGNOFF PASS | in `make signoff`: SIGNOFF FAIL on clocks (one slew), goals and record (stale committed files); after the files were renewed, `signoff run --record`: SIGNOFF OPEN, 28 passed, open only clocks | `make signoff`, runs/sixth_pass.rst |
| Clock switching, 20 switches each way under load | no pulse under 3.4 ns, no count lost outside the drain window | RTL: pass, shortest phase 3.750 ns; final netlist with SDF of the extracted layout: pass with the corrected SRAM model at both corners, shortest phase 3.622 ns (slow) and 3.693 ns (fast), 0 under 3.4 ns, no count lost; the run inside `make signoff` of 392473d failed its bookkeeping with the old model (**not met in that run**) | `make check-switch`, `make check-switch-netlist`, runs/switch_model.rst, runs/sixth_pass.rst |
| Four-state reset, no control output unknown | pass on RTL and netlists | passes on the RTL and the final netlist | `make check-reset-x`, runs/reset_xcheck.rst, runs/sixth_pass.rst |
| Scan shift through every chain | pass on the final netlist | 8 chains of 1,313 to 1,314 flops pass | `make check-scan`, runs/sixth_pass.rst |
| Hold in scan capture, APB to core | met | +0.092 ns worst, fast corner (met) | `make check-capture-hold`, runs/sixth_pass.rst |
| TopMetal2 spacing of lines over 5 um wide | 5 um where they run side by side over 50 um | no line over 5 um wide, 0 violations | `make check-tm2`, runs/sixth_pass.rst |
| Timing models against flat timing | port slacks within 50 ps | 5 misses at the slow corner, 50 to 85 ps, the model the more pessimistic (**not met**) | `make model-compare`, runs/sixth_pass.rst |
| Floorplan and scan targets | every item | 61 of 62 on the final database, a servo flop 0.5 um out of the west end from global route on (**not met**); 62 of 62 in CI on its own placement | `make check-floorplan`, runs/sixth_pass.rst |

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. The project also needs the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. The block is
one level, so its flat timing is the sign-off timing.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement in `build/ci` (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), then `signoff run signoff/trg.toml --early` on the
placed database, and the floorplan and scan target check (`make
check-floorplan`) with its two failing cases (a turned SRAM, an untied spare
input). CI places without the timing-driven mode and without repair
(`PLACE_TIMING=0`), since none of these checks depends on them (doc/flow.rst,
CI). On this machine `.ci/run` passed in a clean clone of commit a57ec15, with
an empty HOME, in 9 minutes 39 seconds.

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/trg/1_synth.v` |
| `make floorplan pdn place scan` | floorplan, power grid, placement and scan chains, a database each |
| `make cts clock-report` | clock tree and the insertion and skew report |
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
pins did not. From a clean checkout of commit 392473d, `make signoff` ran in
one go in 4 hours 19 minutes (runs/sixth_pass.rst), and up to placement its databases were byte for
byte those of a build of the same files in the working copy.

The kit's extra DRC rules are left out (`[decks] extra_rules = false` in
signoff/trg.toml), as a release run leaves them out over 10,000 cells; every
run prints so. On the first pass's layout two of their six parts had not
finished after 180 minutes, so the check gave no verdict, and the other four
found nothing. The main deck runs whole.
A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, registers and behaviour, the specification to verify from |
| doc/plan.rst | the plan: pipeline, clocks, resets, crossings, floorplan and budgets |
| doc/constraints.rst | constraints by mode, with every exception's reason |
| doc/flow.rst | the flow, stage by stage |
| doc/integration.rst | for the chip: clocks, port timing, resets, the clock switch, supplies, pins and views (figures of the sixth pass) |
| doc/north_pins.csv | north pin order, generated by `make pin-order` from the final database |
| doc/verification.rst | the bench's runs and what they cover |
| doc/design_review.rst | the review's findings and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Open items

Every miss stands in signoff/pending with its figure (runs/sixth_pass.rst):

- clocks, slew (signoff): one pclk clock pin, `u_system.held_wdata[17]`, has
  159.04 ps of slew at the typical corner against 150. Its leaf drove six
  flops near x = 550 um and this one at x = 34 um. Commit 1f8ca08 splits wide
  leaves in the pclk and source clock trees too (widest pclk leaf 168 um at
  the tree stage); it needs a new pass from the tree on.
- clock_insertion_ns (own check): clk_core insertion 2.795 ns at the slow
  corner in func_fast (limit 2.7, aim 2.55). The tree stage pads every
  branch to the latest on the estimate (2.684 ns), and extraction put the
  branches 0.03 to 0.14 ns later, unevenly. Three attempts have moved the
  estimate but not the extracted figure under the limit. Skew (0.456 ns)
  meets its aim.
- model_compare (own check): the Liberty models of func_fast and func_slow
  read port slacks at the slow corner 50 to 85 ps more pessimistic than flat
  timing on fe_thermo and ser_ready (clock path credit that a model's arcs
  cannot carry).
- floorplan_held (own check): one of the 848 servo cells held in the west end
  sticks out of it by 0.5 um on the final database, moved by global route's
  legalization after the region is released there. The held cells should
  stay fixed through the later legalizations.
- The signoff command's goals and record failures on the sixth pass came
  from committed files: the outline's pending row (removed) and
  runs/signoff.csv, renewed by `signoff run --record` on the same build, which then ended SIGNOFF OPEN with only clocks open.
- `make rtl-lint` (Verilator -Wall on the RTL) fails on 8 warnings, unused
  signals and one open SRAM output (`B_DOUT`). It is not part of CI or
  `make signoff`, and the RTL is frozen; the warnings are listed, not waived.

Fixed since the fifth pass: the outline (the floorplan sets the frozen core),
reproducibility (a clean clone's databases equal the working copy's up to
placement, byte for byte), the scan check's bad-input case (spare tie nets
named apart), the netlist switch check's bookkeeping (a false collision in
the bench's SRAM model, runs/switch_model.rst), and CI's time (9 min 39 s in
a clean clone). The timing ECO (`ECO=1`, the default) ran clean on the sixth
layout: one hold buffer, one resize, two antenna diodes, no clock wire
changed. Release 1.0 has not been made: `make signoff` of the sixth pass's
commit did not pass, and the fixes above came after it, so the next release
candidate needs its own `make signoff` from a clean checkout.
