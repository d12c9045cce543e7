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

![Placement of trg](runs/place.png)

The block is **not signed off**. It has been taken through synthesis,
floorplan, power grid, placement and a trial clock tree. Routing, GDS and the
full sign-off run have not been done yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Histogram increments per cycle, all banks | at least 7.8 | 8.000 | bench `test=workload`, 87a52c1 |
| Trigger latency, pins to output register | at most 7 edges | 6, worst over every delivered trigger | bench `test=workload`, 87a52c1 |
| Bench, coverage, mutants | pass, 90 % lines and branches, 26 of 30 and 14 of 20 | pass, 99.2 % and 98.5 %, 29 of 30 and 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, 87a52c1 |
| Synthesized cells | at most 96,000 (1.5 x 64,000) | 72,974 logic cells, 10,482 flip-flops | runs/synth_first.rst, 87a52c1 |
| Outline | 4:1, 48 % starting utilization | 4188 x 1047 um core, 47.8 % at floorplan | runs/place_first.rst, 87a52c1 |
| Setup at placement, slow corner, ideal clocks | no worse than -0.375 ns | +0.074 ns in `func_fast`, +2.462 ns in `func_slow`, TNS 0 | `make place-timing` from a clean checkout, runs/place_timing_repair.rst, 113dbbc |
| clk_core insertion, both functional modes | under 2.7 ns | 3.31 ns slow corner (not met), 1.59 ns fast corner, trial tree before routing | runs/place_servo_region_east.rst |
| clk_core skew, both functional modes | under 0.6 ns | 1.006 ns slow corner (not met), 0.539 ns fast corner, trial tree before routing | runs/place_servo_region_east.rst |
| Static IR drop | at most 3 % per rail | not yet measured | |
| Setup and hold, every mode, slow and fast | met | not yet measured after routing | |
| DRC and LVS | clean | not yet run | |
| Clock switching, 20 switches each way under load | no pulse under 3.4 ns, no count lost outside the drain window | shortest phase 3.750 ns, nothing lost or skipped outside a window (RTL, zero delay) | `make check-switch`, runs/clock_switch.rst, e57ec8e |
| Four-state reset, no control output unknown | pass on RTL and netlists | RTL passes, synthesized netlist fails | `make check-reset-x`, runs/reset_xcheck.rst |
| Scan shift through every chain | pass | 8 chains of 1,306 to 1,307 flops pass | `make check-scan`, runs/scan_first.rst |
| Hold in scan capture, APB to core | met | -0.774 ns at the fast corner on the trial tree | `make check-capture-hold`, runs/capture_hold.rst |

## Using the repository

The tools are those of the machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. The project also needs the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. The block is
one level, so its flat timing is the sign-off timing.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs `signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply),
`signoff run signoff/trg.toml --early` on the placed database, and the
floorplan and scan target check with its failing case.

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/trg/1_synth.v` |
| `make floorplan pdn place` | floorplan, power grid and placement, a database each |
| `make cts clock-report` | trial clock tree and the insertion and skew report |
| `make check-floorplan` | floorplan and scan targets on the placed design |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, registers and behaviour, the specification to verify from |
| doc/plan.rst | the plan: pipeline, clocks, resets, crossings, floorplan and budgets |
| doc/constraints.rst | constraints by mode, with every exception's reason |
| doc/flow.rst | the flow, stage by stage |
| doc/verification.rst | the bench's runs and what they cover |
| doc/design_review.rst | the review's findings and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Open items

Every miss stands in signoff/pending with its figure: the trial tree's
insertion and skew at the slow corner, the four-state check on the netlist and hold in scan
capture. Not done yet: hold repair, routing, antenna repair, fill, GDS, the
hand-off views, the full `signoff run`, IR drop, TopMetal2 spacing on the
final layout, and RTL freeze.
