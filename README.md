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
whole flow to GDS four times, and the full `signoff run` and every own check
have been run on the fourth layout (runs/fourth_pass.rst). The misses stand
below and in signoff/pending. RTL freeze is declared at commit 04d1f43
(runs/rtl_freeze.rst): from there on an RTL change needs a reason from a
report, a review finding or a failing test. One such change followed, with its
reason from the crossings report: the keep on `core_in_reset` (commit bb91256).

## Targets and results

Figures from the final layout come from the fourth pass
(runs/fourth_pass.rst): RTL of bb91256, flow of commit abeea9c, `ECO=0`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Histogram increments per cycle, all banks | at least 7.8 | 8.000 | bench `test=workload`, 04d1f43 |
| Trigger latency, pins to output register | at most 7 edges | 6, worst over every delivered trigger | bench `test=workload`, 04d1f43 |
| Bench, coverage, mutants | pass, 90 % lines and branches, 26 of 30 and 14 of 20 | pass, 99.2 % and 98.5 %, 29 of 30 and 20 of 20 | full `signoff run`, runs/third_pass.rst and runs/fourth_pass.rst |
| Bench on the synthesized and final netlists | pass | 24 of 24 (gatesim) | full `signoff run`, runs/fourth_pass.rst |
| Synthesized cells | at most 96,000 (1.5 x 64,000) | 72,588 logic cells, 10,530 flip-flops | runs/rtl_freeze.rst, 04d1f43 |
| Outline | 4:1, 48 % starting utilization | 4203 x 1051 um core, 47.7 % at floorplan | runs/rtl_freeze.rst |
| clk_core insertion, both functional modes | under 2.7 ns | 2.706 ns in func_fast and 2.686 ns in func_slow at the slow corner, 1.268 ns at the fast corner, routed and extracted (**not met** by 6 ps in func_fast; 2.612 ns on the third layout) | `make clock-report`, runs/fourth_pass.rst |
| clk_core skew, both functional modes | under 0.6 ns | 0.589 ns slow corner, 0.383 ns fast corner, routed and extracted (met) | `make clock-report`, runs/fourth_pass.rst |
| Setup, every mode and corner | met | -0.414 ns on 15 servo endpoints, slow corner, func_fast (**not met**; -0.598 ns on the third layout) | full `signoff run`, runs/fourth_pass.rst |
| Hold, every mode and corner | met | +0.029 ns worst over every mode and corner (met) | full `signoff run`, runs/fourth_pass.rst |
| Static IR drop | at most 3 % per rail | passes | full `signoff run`, runs/fourth_pass.rst |
| DRC and LVS | clean | clean: the kit's main deck and LVS pass; the extra rules are left out (see below) | full `signoff run`, runs/fourth_pass.rst |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, open slack and electrical (pending rows) | `signoff run --record`, runs/fourth_pass.rst |
| Clock switching, 20 switches each way under load | no pulse under 3.4 ns, no count lost outside the drain window | shortest phase 3.750 ns, nothing lost or skipped outside a window (RTL) | `make check-switch`, runs/reset_xcheck.rst, runs/third_pass.rst |
| Four-state reset, no control output unknown | pass on RTL and netlists | passes on the RTL, the synthesized and the final netlist | `make check-reset-x`, runs/reset_xcheck.rst, runs/fourth_pass.rst |
| Scan shift through every chain | pass on the final netlist | 8 chains of 1,312 to 1,313 flops pass | `make check-scan`, runs/fourth_pass.rst |
| Hold in scan capture, APB to core | met | +0.063 ns worst, fast corner (met) | `make check-capture-hold`, runs/fourth_pass.rst |
| TopMetal2 spacing of lines over 5 um wide | 5 um where they run side by side over 50 um | no line over 5 um wide, 0 violations | `make check-tm2`, runs/fourth_pass.rst |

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

`make signoff` runs outside CI. From a clean checkout of commit abeea9c it
ran in one go in about four and a half hours (7 cores up to detailed
routing), over half of it in detailed routing, and its final
database was byte for byte that of the fourth pass (runs/fourth_pass.rst). It
ends by running the signoff command and every own check, and fails if any of
them does. The final database is the routed one (`ECO=0`, the default);
`ECO=1` takes it from the timing ECO on the routed database
(`flow/eco.tcl`), whose detailed route opened buffer-only clock nets on the
third layout (runs/third_pass.rst); that stage now fails when its route
changes the wire of a clock net whose pins stayed.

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
| doc/verification.rst | the bench's runs and what they cover |
| doc/design_review.rst | the review's findings and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Open items

Every miss stands in signoff/pending with its figure (runs/fourth_pass.rst):

- slack: setup -0.414 ns on 15 endpoints in the servo at the slow corner in
  func_fast, the worst through the servo's code multiplexer. The servo's
  flops are held in the west end's region, but its logic gates, which flat
  synthesis leaves unnamed, are placed outside it, and their long nets are
  driven by placement buffers that the last global-route estimate judged
  fast enough (+0.075 ns). Hold is met in every mode and corner.
- electrical: one SRAM output (A_DOUT[6] of slice 4) drives 66.67 fF against
  its 64 fF limit at the slow corner. The SRAM input slews and the scan port
  buffers of the third layout now pass.
- clock_insertion_ns (own check): clk_core insertion 2.706 ns at the slow
  corner in func_fast, 6 ps over 2.7, at slice 5's SRAM clock pin: one leaf
  buffer drives both of that SRAM's clock pins, about 300 um away, and six
  flops next to itself.
- The timing ECO on the routed database (`ECO=1`) repairs setup on the
  extracted wires, but its detailed route changes and opens buffer-only clock
  nets that it was not asked to touch, so it is not used; the stage now fails
  when that happens (flow/clock_wires.tcl).

Not done yet: the servo's logic held beside its flops from placement on (a
move after placement was tried and made timing and routing worse), SRAM
clock pins on leaves of their own, an ECO whose route keeps the clock nets'
wires, and a sign-off run that passes.
