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

The picture is the fifth pass's final layout (`make layout-picture`).

The block is **not signed off**. The frozen RTL has been taken through the
whole flow to GDS five times. On the fifth layout (runs/fifth_pass.rst) setup,
hold and every electrical limit are met in every mode and corner, and the full
`signoff run --record` ends SIGNOFF OPEN with one open item: the die is 0.7%
smaller than the outline frozen at RTL freeze, because the floorplan still
sizes the core from the synthesized area. Of the own checks, the clock
report's insertion delay (2.765 ns against 2.7), the timing models' port
slacks at the slow corner (5 differences of 50 to 83 ps), the bookkeeping of
the timed clock switch on the final netlist and the scan check's bad-input
case miss. The misses stand below and in signoff/pending.
RTL freeze is declared at commit 04d1f43 (runs/rtl_freeze.rst): from there on
an RTL change needs a reason from a report, a review finding or a failing
test. Two such changes followed: the keep on `core_in_reset` (commit
bb91256, from the crossings report) and the servo's code read a cycle ahead
(commit a6a7297, from the placement report, runs/servo_read_ahead.rst).

## Targets and results

Figures from the final layout come from the fifth pass (runs/fifth_pass.rst):
RTL of a6a7297, flow of commit b65e4cd, `ECO=1`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Histogram increments per cycle, all banks | at least 7.8 | 8.000 | bench `test=workload`, a6a7297 |
| Trigger latency, pins to output register | at most 7 edges | 6, worst over every delivered trigger | bench `test=workload`, a6a7297 |
| Bench, coverage, mutants | pass, 90 % lines and branches, 26 of 30 and 14 of 20 | pass; 29 of 30 and 20 of 20 mutants killed | full `signoff run`, runs/fifth_pass.rst |
| Bench on the synthesized and final netlists | pass | 24 of 24 (gatesim) | full `signoff run`, runs/fifth_pass.rst |
| Synthesized cells | at most 96,000 (1.5 x 64,000) | 73,278 without buffers and ties; 149,494 in sign-off's count | runs/fifth_pass.rst |
| Outline | the die frozen at RTL freeze, 4223.52 x 1073.52 um | 4208.64 x 1069.74 um (**not met**, 0.7% small) | full `signoff run` (goals), runs/fifth_pass.rst |
| clk_core insertion, both functional modes | under 2.7 ns (aim 2.55) | 2.765 ns in func_fast and 2.747 ns in func_slow at the slow corner, 1.283 ns at the fast corner, routed and extracted (**not met**; 2.706 ns on the fourth layout) | `make clock-report`, runs/fifth_pass.rst |
| clk_core skew, both functional modes | under 0.6 ns (aim 0.50) | 0.482 ns slow corner, 0.291 ns fast corner (met, with 0.118 ns to spare) | `make clock-report`, runs/fifth_pass.rst |
| fe_clk and ser_clk against the mean register arrival | within 0.3 ns | +0.133 and +0.098 ns slow corner, -0.035 and +0.055 ns fast corner (met) | `make clock-report`, runs/fifth_pass.rst |
| Setup, every mode and corner | met | +0.180 ns worst, slow corner, func_fast (met; -0.414 ns on the fourth layout) | full `signoff run`, runs/fifth_pass.rst |
| Hold, every mode and corner | met | +0.046 ns worst, fast corner (met) | full `signoff run`, runs/fifth_pass.rst |
| SRAM output load | at most 64 fF | 9.69 fF worst (slice 2, A_DOUT[29]) | full `signoff run`, `scripts/sram_outputs_report.tcl`, runs/fifth_pass.rst |
| Static IR drop | at most 3 % per rail | passes | full `signoff run`, runs/fifth_pass.rst |
| DRC and LVS | clean | clean: the kit's main deck and LVS pass; the extra rules are left out (see below) | full `signoff run`, runs/fifth_pass.rst |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: open goals (outline), pending row | `signoff run --record`, runs/fifth_pass.rst |
| Clock switching, 20 switches each way under load | no pulse under 3.4 ns, no count lost outside the drain window | RTL: shortest phase 3.750 ns, nothing lost or skipped outside a window; final netlist with SDF of the extracted layout: shortest phase 3.614 ns (slow corner) and 3.695 ns (fast), 0 under 3.4 ns, no count lost, but events inside drain windows not all written or skipped in 3 and 5 banks (**not met**) | `make check-switch`, `make check-switch-netlist`, runs/fifth_pass.rst |
| Four-state reset, no control output unknown | pass on RTL and netlists | passes on the RTL and the final netlist | `make check-reset-x`, runs/reset_xcheck.rst, runs/fifth_pass.rst |
| Scan shift through every chain | pass on the final netlist | 8 chains of 1,313 to 1,314 flops pass | `make check-scan`, runs/fifth_pass.rst |
| Hold in scan capture, APB to core | met | +0.009 ns worst, fast corner (met) | `make check-capture-hold`, runs/fifth_pass.rst |
| TopMetal2 spacing of lines over 5 um wide | 5 um where they run side by side over 50 um | no line over 5 um wide, 0 violations | `make check-tm2`, runs/fifth_pass.rst |
| Timing models against flat timing | port slacks within 50 ps | 5 misses at the slow corner, 50 to 83 ps, the model the more pessimistic (**not met**) | `make model-compare`, runs/fifth_pass.rst |

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. The project also needs the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. The block is
one level, so its flat timing is the sign-off timing.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
then `signoff run signoff/trg.toml --early` on the placed database, and the
floorplan and scan target check (`make check-floorplan`) with its two failing
cases (a turned SRAM, an untied spare input). On this machine `make ci` passed
in a clean clone of commit 203cd3b in 34 minutes 48 seconds, most of it in
placement (about 24 minutes); with the placement built it took 4 minutes 45
seconds (runs/fifth_pass.rst).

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
(tests/cases/). From a clean checkout of commit abeea9c it ran in one go in
about four and a half hours, and its final database was byte for byte that of
the fourth pass (runs/fourth_pass.rst). The final database is the routed one
with `ECO=0` (the default) or the timing ECO's with `ECO=1`: the ECO repairs
on the extracted parasitics and routes the changed nets with every other net
held as special wires, and it fails when a clock net's wire changed while its
pins did not.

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
| doc/integration.rst | for the chip: clocks, port timing, resets, the clock switch, supplies, pins and views (figures of the fourth pass) |
| doc/north_pins.csv | north pin order, generated by `make pin-order` from the final database |
| doc/verification.rst | the bench's runs and what they cover |
| doc/design_review.rst | the review's findings and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Open items

Every miss stands in signoff/pending with its figure (runs/fifth_pass.rst):

- goals, die_area_um2 (signoff): the die is 4208.64 x 1069.74 um against the
  4223.52 x 1073.52 um frozen at RTL freeze. The floorplan sizes the core
  from the synthesized area at 48% utilization, and the servo's read-ahead
  change and its separate mapping lowered that area, so the outline shrank.
  The floorplan has to take the frozen core size; that needs a new pass from
  the floorplan on.
- clock_insertion_ns (own check): clk_core insertion 2.765 ns at the slow
  corner in func_fast (limit 2.7, aim 2.55). The tree stage pads every
  branch to within 0.12 ns of its latest, and on estimated wires the latest
  was a bank branch whose bisected leaf groups span up to 400 um, so the
  whole tree stands late. Skew (0.482 ns) meets its aim.
- model_compare (own check): the Liberty models of func_fast and func_slow
  read port slacks at the slow corner 50 to 83 ps more pessimistic than flat
  timing on fe_thermo and ser_ready (clock path credit that a model's arcs
  cannot carry).
- scan_case (own check): the scan check's bad-input case cannot build its
  netlist, since on the scanned database the spare tie nets still share
  their tie cells' names (the final stage renames them); the check itself
  passes on the final netlist.
- switch_netlist (own check): the timed clock switch on the final netlist
  passes its clock phases and lost counters at both corners, but in some
  banks events offered inside drain windows are neither all written nor all
  skipped; the RTL run passes, and the cause is not found.
- Reproducibility: synthesis numbers the servo's cells and wires in an order
  that differed between two runs (`rename -enumerate` in flow/synth.tcl), so
  a clean checkout builds a layout of the same flow but not the fifth pass's
  byte for byte (runs/fifth_pass.rst, Reproducibility). `make signoff` has
  not been run from a clean checkout of the fifth pass's commit.

The timing ECO (`ECO=1`, now the default) ran clean on the fifth layout:
14 hold buffers and one antenna diode, no clock wire changed. Release 1.0
has not been made.
