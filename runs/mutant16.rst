Mutant 16 of the sign-off draw
==============================

Mutant 16 survived every run of the mutants check (29 of 30 caught). It reads
bit 1 of ``count_loc`` in ``trg_clock_mux`` inverted, at the register's Q pin,
so the increment also takes the inverted bit. We expected it to be equivalent
at the ports. The stored count runs 0, 3, 2, 1, 4, 7, 6, 5, 8 after reset, and
bits 2 to 4, the divider among them, equal those of the true count in every
cycle (Liardel-TRG verification, Clock multiplexer proof).

Proof
-----

``make check-clock-mux-equiv`` builds a miter of the module as written against
a copy with ``tests/cases/clock_mux_count_loc_bit1.patch``, with every input
free on one global clock and every register at zero, and runs abc ``pdr``.
The miter has 10 inputs, 94 registers and 1,051 gates. The proof closed
without a bound::

   Invariant F[36] : 99 clauses with 0 flops (out of 94) (cex = 0, ave = 10.03)
   Verification of invariant with 99 clauses was successful.  Time =     0.00 sec
   Property proved.  Time =     0.70 sec

The mutant is equivalent, so no bench can catch it. The bad input reads
``count_loc[0]`` inverted, which makes the count step by two.
``make check-clock-mux-equiv-case`` passes because the proof fails on it::

   Output 0 of miter "miter" was asserted in frame 21.  Time =     0.25 sec

Before pdr we tried yosys ``sat -tempinduct`` on the same miter. The base case
held to 40 steps and every induction step failed, since a stopped clock lets
an unreachable state pair repeat::

   Base case for induction length 40 proven.
   Induction step failed. Incrementing induction length.
   Reached maximum number of time steps -> proof failed.

With bit 2 or bit 3 read inverted the pdr proof also passes (0.8 s and 0.5 s).
With bit 4 it fails in frame 0.

Bench check
-----------

The interface specification (Liardel-TRG interface, Clocks, Source monitor)
now gives the monitor's latency, that a stopped divider keeps its count, and
when a source leaves the ``presetn`` reset. The ``clock`` and ``clock_nobp``
runs step the stopped ``clk_loc`` and ``clk_bp`` one rising edge at a time
until the runs bit in ``CLK_STATUS`` shows a change, and then require that 15
more edges change nothing and the 16th does. With ``count_loc[0]`` or
``count_bp[0]`` read inverted in a copy of the RTL, each run fails::

   BENCH FAIL 89791.0 ns: divider of source 1 changed within 15 edges
   BENCH FAIL 8731.0 ns: divider of source 0 changed within 15 edges

``signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants -j 4``
then passed all five checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With the new check
   * - bench
     - pass, 12 runs
     - pass, 12 runs
   * - RTL simulation, all runs
     - 2.8 s
     - 3.1 s
   * - shortest run (``clock_nobp``)
     - 1,284 cycles
     - 1,709 cycles
   * - line and branch coverage
     - 99.242 %, 98.516 %
     - 99.242 %, 98.516 %
   * - mutants, all draws
     - 29 of 30 caught, 16 survives
     - 29 of 30 caught, 16 survives
   * - mutants, control
     - 20 of 20 caught
     - 20 of 20 caught

The mutants check still lists 16 as a survivor, since its own equivalence
proof on the whole design did not decide it, and our proof does not change
that count. Mutant 29 (``runs[0]`` stuck at 0) is now reported as hung
instead of caught. The ``clock_nobp`` run fails it at 9.3 us on the new
check, but then waits in a switch to ``clk_bp`` that can never start until
the watchdog at 2 ms, and that took 9.9 s. The new check has not yet run on
the netlists (gatesim), which only ``make signoff`` runs.
