Mutant 22 of the sign-off draw
==============================

Mutant 22 holds the ``scan_clk`` input (pin A1) of ``u_apb_bypass``, the
multiplexer cell that gives the APB domain its clock, at 1. In test mode the
APB domain then has no clock at all. It survived the mutants check because no
bench run made an APB access in test mode. ``clock_nobp`` raised
``test_mode`` and measured clk_core on ``scan_clk``, and then ended.

Fix
---

The interface specification (Liardel-TRG interface, Clocks) now says that in
test mode with ``scan_en`` low the APB ports are sampled and driven on
``scan_clk`` and every register answers, core registers included. We let the
bench's APB master follow ``scan_clk`` while ``test_mode`` is high and stop
``pclk`` low before ``test_mode`` rises. ``clock_nobp`` then reads ``ID`` and
writes and reads back ``TRIG_HOLDOFF`` through the bridge.

The bench was built by hand with the signoff command's Verilator line on a
copy of the RTL in which ``.A1`` of the bypass cell is tied to ``1'b1``. The
``clock_nobp`` run fails at each of the three accesses and ends at 258 us, well
inside the 2 ms watchdog::

   BENCH FAIL 97880.0 ns: APB access to 0000 never ended
   BENCH FAIL 97901.0 ns: read of 0000 gave 00000000, expected 54524701 (mask ffffffff)
   BENCH FAIL 178000.0 ns: APB access to 010c never ended
   BENCH FAIL 258120.0 ns: APB access to 010c never ended

In the mutants check the same run now catches it::

   22,all,caught,test=clock_nobp,rtl/trg_clock_cell_mux.sv:9: u_system.u_clock_mux.u_apb_bypass.clock_1 stuck at 1 ...

Results
-------

Both columns come from
``signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the new check
   * - bench
     - pass, 12 runs
     - pass, 12 runs
   * - RTL simulation, all runs
     - 3.1 s
     - 3.3 s
   * - shortest run (``clock_nobp``)
     - 1,709 cycles
     - 1,740 cycles
   * - line and branch coverage
     - 99.242 %, 98.516 %
     - 99.242 %, 98.516 %
   * - mutants, all draws
     - 28 of 30 caught, 16 and 22 survive
     - 29 of 30 caught, 16 survives
   * - mutants, control
     - 20 of 20 caught
     - 20 of 20 caught

Mutant 16 is the equivalent one that the clock multiplexer proof covers.
Mutants 14, 18, 100 and 104 end on the 2 ms watchdog of ``clock_nobp`` (18
and 100 after failing at 2.9 us), which takes 5 to 10 s. Between the two runs
some of them moved between caught and hung, and both verdicts count as
caught. The new
check has not run on the netlists (gatesim), which only ``make signoff`` runs.
