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

The block is **not signed off**. The frozen RTL has been taken through the
whole flow to GDS, and the full `signoff run` and every own check have been run
on that layout. The misses stand below and in signoff/pending. RTL freeze is
declared at commit 04d1f43 (runs/rtl_freeze.rst): from there on an RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures from the final layout come from the first full pass
(runs/first_full_pass.rst), flow commit b0c866b on the RTL of 04d1f43.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Histogram increments per cycle, all banks | at least 7.8 | 8.000 | bench `test=workload`, 04d1f43 |
| Trigger latency, pins to output register | at most 7 edges | 6, worst over every delivered trigger | bench `test=workload`, 04d1f43 |
| Bench, coverage, mutants | pass, 90 % lines and branches, 26 of 30 and 14 of 20 | pass, 99.2 % and 98.5 %, 29 of 30 and 20 of 20 | full `signoff run`, runs/first_full_pass.rst |
| Bench on the synthesized and final netlists | pass | 24 of 24 (gatesim) | full `signoff run` |
| Synthesized cells | at most 96,000 (1.5 x 64,000) | 72,588 logic cells, 10,530 flip-flops | runs/rtl_freeze.rst, 04d1f43 |
| Outline | 4:1, 48 % starting utilization | 4203 x 1051 um core, 47.7 % at floorplan | runs/rtl_freeze.rst |
| clk_core insertion, both functional modes | under 2.7 ns | 3.468 ns slow corner (not met), 1.489 ns fast corner, routed and extracted | `make clock-report`, runs/first_full_pass.rst |
| clk_core skew, both functional modes | under 0.6 ns | 0.886 ns slow corner (not met), 0.403 ns fast corner, routed and extracted | `make clock-report`, runs/first_full_pass.rst |
| Setup, every mode and corner | met | -0.851 ns on 18 servo endpoints, slow corner, func_fast (not met) | full `signoff run` |
| Hold, every mode and corner | met | -0.052 ns on 45 SRAM inputs, fast corner (not met) | full `signoff run` |
| Static IR drop | at most 3 % per rail | passes | full `signoff run` |
| DRC and LVS | clean | not known: still running when this was written; the router's checker finds nothing, and three of six parts of the extra rules found 0 errors | full `signoff run`, runs/first_full_pass.rst |
| Clock switching, 20 switches each way under load | no pulse under 3.4 ns, no count lost outside the drain window | shortest phase 3.750 ns, nothing lost or skipped outside a window (RTL) | `make check-switch`, runs/reset_xcheck.rst |
| Four-state reset, no control output unknown | pass on RTL and netlists | passes on the RTL, the synthesized and the final netlist | `make check-reset-x`, runs/reset_xcheck.rst, runs/first_full_pass.rst |
| Scan shift through every chain | pass on the final netlist | 8 chains of 1,312 to 1,313 flops pass | `make check-scan`, runs/first_full_pass.rst |
| Hold in scan capture, APB to core | met | -0.137 ns on 14 endpoints, fast corner (not met) | `make check-capture-hold`, runs/first_full_pass.rst |
| TopMetal2 spacing of lines over 5 um wide | 5 um where they run side by side over 50 um | no line over 5 um wide, 0 violations | `make check-tm2`, runs/first_full_pass.rst |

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
| `make floorplan pdn place scan` | floorplan, power grid, placement and scan chains, a database each |
| `make cts clock-report` | clock tree and the insertion and skew report |
| `make repair grt route finish gds` | repair on the tree, global and detailed routing, final database, GDS |
| `make views` | LEF, netlists, Liberty per mode and corner, SPEF per corner, SDC per mode |
| `make signoff` | everything to GDS, then `signoff run` and every own check on the final layout |
| `make check-floorplan` | floorplan and scan targets on the placed design |

`make signoff` runs outside CI. It takes about four hours on 12 cores, most of
it in placement and detailed routing. `ECO=1` takes the final database from
the timing ECO on the routed one (`flow/eco.tcl`), which has not run yet.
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

Every miss stands in signoff/pending with its figure: pclk and the source
clocks have no tree (electrical and clocks), setup in the servo and hold on
SRAM inputs (slack), the merged `core_in_reset` register (crossings), clk_core
insertion and skew at the slow corner, and hold in scan capture. Not done yet:
the timing ECO on the routed database, a second pass with those fixes, and a
sign-off run that passes.
