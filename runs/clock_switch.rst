Timed clock-switch check
========================

``make check-switch`` (``tests/clock_switch_tb.sv`` in Verilator 5.046, seed
1) was run on the RTL of commit 87a52c1. Build and run take 33 s, of which
the simulation of 596 us is under 2 s. It made 20 switches each way under a
load of one event per pixel every 9 to 12 cycles, then one switch away from a
stopped ``clk_bp`` and one away from a stopped ``clk_loc``, each followed by
the source's return and a switch back.

Result
------

The clock itself is clean, but the check fails on skipped events::

   SWITCH window to clk_loc from a stopped source: write after edge 13943, first new edge 13944, closed at edge 13975
   SWITCH window to clk_bp from a stopped source: write after edge 15015, first new edge 15016, closed at edge 15047
   SWITCH FAIL 145866.324 ns: bank 0 word 12 holds 49, but 50 events were offered outside drain windows
   SWITCH FAIL 158187.063 ns: bank 0 word 68 holds 105, but 106 events were offered outside drain windows
   ...
   SWITCH events offered 92543, 14385 inside drain windows, 10994 skipped
   SWITCH shortest high 3.750 ns, shortest low 3.750 ns, longest low 810.988 ns, 0 phases under 3.4 ns
   SWITCH FAIL 50 errors

``BANK_LOST`` stayed 0 in every bank and each bank's words and
``BANK_SKIPPED`` add up to the events offered. The same bench without the
stopped-source switches (``SWITCH_PLUSARGS=+stops=0``) passed with seeds 1 to
5, so every missing count comes from the two stopped-source switches.

Cause
-----

A probe on each bank's registered intake close (a scratch copy of the bench,
not kept) gave the edge of the new clock on which intake reopens at the
banks:

.. list-table::
   :header-rows: 1

   * - Switch
     - Count
     - Intake open again from edge
   * - ordinary, under load
     - 44
     - 23 to 26
   * - away from stopped ``clk_bp``
     - 1
     - 35
   * - away from stopped ``clk_loc``
     - 1
     - 38

When the old source has stopped, the clock control clears it at once and
the new enable rises before the core has seen the drain request, since the
core clock was stopped. The drain, its report back to ``pclk``, the end of
the request and the 16 cycles of tail all follow the hand-over, and the
extra intake register in each slice adds one more cycle. Words captured on
edges 32 to 35 of the new clock are thus skipped, although the specification
(Liardel-TRG interface, Clocks) closes the window by the 32nd cycle after the
new enable rises. Before this commit registered the intake close, the same
switches reopened on edges 32 to 38, depending on the phases.

No fix was made. Either the specification gives the stopped-source switch
its own, longer window, or the clock control must let the core finish the
drain sooner. The check stays failed until then.

Bad input
---------

``tests/cases/clock_switch_early_enable.patch`` lets each enable of the
multiplexer rise as soon as its select arrives, without waiting for the
other enable to fall. ``make check-switch-case`` passes only if the check
then fails with the lines in ``clock_switch_early_enable.expect``::

   SWITCH FAIL 38385.035 ns: clk_core low for 2.882 ns
   SWITCH FAIL 63581.314 ns: clk_core low for 2.185 ns
   SWITCH FAIL 87787.444 ns: clk_core low for 1.220 ns
   SWITCH shortest high 3.750 ns, shortest low 0.075 ns, longest low 811.764 ns, 12 phases under 3.4 ns
   SWITCH FAIL 86 errors

The RTL's hand-over assertion in the multiplexer failed 38 times in the same
run.

.. list-table::
   :header-rows: 1

   * - Input
     - Shortest low phase
     - Phases under 3.4 ns
     - Events skipped outside windows
   * - RTL, all switches
     - 3.750 ns
     - 0
     - yes, stopped-source switches only
   * - RTL, ordinary switches only
     - 3.750 ns
     - 0
     - none
   * - RTL with the early enable
     - 0.075 ns
     - 12
     - not judged, no window closes

Not checked
-----------

The run is at zero delay, so it cannot show a pulse that a gate delay in the
multiplexer would add, and it does not run on a netlist. Icarus was tried
first and gave false X counts, because the SRAM model in ``tb/models/``
evaluates its collision check between the updates of one port's time and
address. The probe showed ``ra 73 wa 73`` with equal times on an edge whose
final addresses were 136 and 195. That is why the check uses Verilator.

Rerun with the stopped-source window
------------------------------------

After this run the specification gave the switch from a stopped source its
own bound, because the banks can only drain on the new clock there: intake
reopens at most 48 clk_core cycles after the new enable rises. The bench
takes that bound for the two stopped-source switches and 32 for the others.
On commit e57ec8e, seed 1, ``make check-switch`` printed::

   SWITCH window to clk_loc from a stopped source: write after edge 13943, first new edge 13944, closed at edge 13991
   SWITCH window to clk_bp from a stopped source: write after edge 15024, first new edge 15025, closed at edge 15072
   SWITCH events offered 92519, 14575 inside drain windows, 10968 skipped
   SWITCH shortest high 3.750 ns, shortest low 3.750 ns, longest low 810.988 ns, 0 phases under 3.4 ns
   SWITCH PASS

``make check-switch-case`` still fails on the early-enable patch with the
expected lines.
