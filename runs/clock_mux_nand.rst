Clock multiplexer in two NAND stages
====================================

The clock report of release 1.1 put clk_core's insertion at 2.800 ns in
``func_fast`` at the slow corner, against the limit of 2.7 ns. Its latest
path (slice 5's bank, extracted) spent 0.565 ns in the clock multiplexer
before the first trunk buffer, the largest single share::

   0.043   0.043 ^ clk_bp (in)
   0.173   0.216 ^ u_system.u_clock_mux.u_gate_bp.u_cell/X (sg13g2_and2_2)
   0.138   0.354 ^ u_system.u_clock_mux.u_merge.u_cell/X (sg13g2_or2_2)
   0.254   0.608 ^ u_system.u_clock_mux.u_core_bypass.u_cell/X (sg13g2_mux2_2)
   0.190   0.799 ^ clock_trunk_0/X (sg13g2_buf_16)

The three cells are non-inverting, so each is two inverting stages inside.
The RTL change (rtl/trg_clock_mux.sv and the clock-cell wrappers) makes the
multiplexer two inverting stages in all. Each source has a NAND gate of its
clock and its enable (``u_gate_bp``, ``u_gate_loc``, ``sg13g2_nand2_2``), the
scan clock has one of its own opened by ``test_mode`` (``u_gate_scan``), and
one ``sg13g2_nand3_1`` merges the three (``u_core_bypass``, whose output is
the tree's root). ``test_mode`` holds both source enables low on their data
side, so in the functional modes no bypass cell is on the clock path. The
enables still change only on their source's falling edge, where the NAND
gate's output stays high, so the hand-over keeps its whole phases. The APB
bypass stays an ``sg13g2_mux2_2``.

Candidates
----------

``scripts/clock_mux_trial.tcl`` times each candidate from the kit's tables
(``tests/cases/clock_mux_chains.v``), with clk_bp's 0.074 ns slew at the pin
and the root net's load, no derate::

   slow 0.036 pF and_or_mux  rise 0.518 fall 0.630 fall-rise +0.112
   slow 0.036 pF nand_nand3  rise 0.270 fall 0.476 fall-rise +0.206
   slow 0.020 pF and_or_mux  rise 0.476 fall 0.581 fall-rise +0.105
   slow 0.020 pF nand_nand3  rise 0.200 fall 0.317 fall-rise +0.118
   slow 0.020 pF aoi22_inv   rise 0.242 fall 0.287 fall-rise +0.045
   slow 0.020 pF aoi221_inv  rise 0.265 fall 0.376 fall-rise +0.111
   fast 0.020 pF and_or_mux  rise 0.213 fall 0.256 fall-rise +0.043
   fast 0.020 pF nand_nand3  rise 0.093 fall 0.140 fall-rise +0.047

   slow gating check on u_and/B     inferred
   slow gating check on u_nand/B    inferred
   slow gating check on u_aoi22/A2  none
   slow gating check on u_aoi221/A2 none

The NAND3's pull-down is three transistors in series, so its fall and the
low phase that follows depend on its load. Into the 0.036 pF of release
1.1's root net (150 um to the first trunk buffer) the low phase would
shrink by 0.094 ns, and on release 1.1 the shortest low phase was 3.528 ns
(at ``fe_clk``, slow corner) against the 3.4 ns limit. The tree
therefore puts the first trunk buffer beside the multiplexer (flow/cts.tcl,
``CTS_ROOT_OFFSET_UM``), which leaves the root net about the buffer's own
0.016 pF. There the chain rises in 0.200 ns against 0.476 ns for the old one
into its load, and its fall is 0.006 ns slower against its rise than the old
chain's, so the shortest phase moves by about -0.006 ns (the eighth pass
measured -0.026 ns at the root and -0.099 ns at ``fe_clk``, where the west
end's padding adds to it, runs/eighth_pass.rst). The AND-OR-invert
cells are as fast but the timer infers no clock-gating check on them, and
sign-off times the source gates' enables by that check, so they were not
taken.

Checks on the changed RTL
-------------------------

``signoff run --only lock,design,bench`` passed, 18 of 18 bench runs, and
the timed switch on the RTL (``make check-switch``) passed with a shortest
phase of 3.750 ns and a longest drain window of 61 cycles. The four-state
reset check on the RTL passed (1,385 clk_core edges). The proof that mutant
16 changes no output of the multiplexer (runs/mutant16.rst) also proves on
the new RTL. The netlist checks (gate-level bench, equivalence, the
four-state reset check and the timed switch with SDF at both corners) run in
the next ``make signoff``.
