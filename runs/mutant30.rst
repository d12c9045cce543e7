Mutant 30 of the clock-gating draw
==================================

Mutant 30 survived the mutants check on the clock-gating RTL (28 of 30
caught). That RTL was on the branch ``clock-gating`` (commit 2189684), which
never landed and is not in the repository; the check that catches the mutant
is on the main line. It sets ``read_waiting`` of slice 1's histogram bank to 1 instead of
0 in reset (``rtl/trg_hist_bank.sv`` line 200). The bank then comes out of
every core reset with a histogram read waiting that nobody asked for. The
bank's clock gate is open during the reset and stays open while the bank is
busy, so the read goes through the whole pipeline and the bank answers on the
core register bus. The bank module has not changed since release 1.2, and only
the new draw picked this line.

What the mutant does
--------------------

We traced the bank in Icarus on a copy of the RTL with the mutation and on the
RTL as written. Edges are counted on clk_core from the rise of
``core_rst_n``. The core leaves reset on edge 35 and the slice's registered
copy of the reset follows on edge 36.

.. list-table::
   :header-rows: 1

   * - Edges
     - Mutant, against the RTL as written
   * - every edge of the reset, up to 36
     - ``read_waiting`` is high, so bank 1 is busy and ``hist_idle`` is low
   * - 37
     - The arbiter grants the read slot. Port A reads the word of the last
       address that an access loaded into bank 1, and the priority mask goes
       to zero.
   * - 38 to 40
     - The read passes stages 2 and 3, and bank 1 raises ``response_valid``
       on edge 40 with that word's count and no error.
   * - 41
     - The merged response register in ``trg`` loads it.
   * - 42
     - The bridge takes it as the answer to its transfer, if one is pending.

From edge 40 on the two copies hold the same state, apart from the priority
mask. A zero mask grants the same request as the mask of all ones, so the
arbiter behaves the same. The SRAM read changes no stored word.

The phantom answer reaches the ports only if a core transfer is pending on
edge 41. With every clock running this never happens. The APB half sees the
core out of reset only two pclk cycles after edge 36, and the request toggle
then needs two more clk_core edges to reach the core half. In fast mode a
master that polls ``CLK_STATUS`` and writes at once got its transfer pending
on edge 56 at the earliest. In test mode, where the APB domain also runs on
``scan_clk``, a write placed on the first cycle that the bridge accepts was
pending on edge 42, one edge too late.

It does show once clk_core stops in its first cycles out of reset. The
specification provides for a source that stops while it drives the core
(Liardel-TRG interface, Switching), and the bench stops each source in that
way, but never right after a core reset. The APB half then launches the
access while the core waits, and the transfer is pending on the third edge
after the clock runs again. A write to ``BANK_STATUS`` of
bank 0 must end with PSLVERR (Liardel-TRG interface, APB), but the phantom
answer ends it first, without an error.

There is a second effect at the ports that no check can judge. ``hist_idle``
stays low until edge 40, so a drain requested during the reset finishes two
edges later. In a clock switch that starts just before the core leaves reset,
the drain request then falls a pclk cycle later and intake reopens 2 or 3
edges later. In a sweep of the ``CLK_SELECT`` write over 20 positions around
the end of a core reset, 6 moved the end of the drain window in this way, from
25 to 27 edges after the new enable to 27 to 30. Both stay inside the 16 to 32
edges that the specification gives, so we built no check on it.

Check
-----

``make check-bank-read-waiting`` runs ``tests/bank_read_waiting_tb.sv`` on the
RTL in Icarus. After power-up the bench reads ``BANK_LOST`` of bank 1, so that
bank 1's address fields, which have no reset, hold a known word. It then
gives the core a 2-cycle reset five times and stops ``clk_bp`` after edge 35,
36, 37, 38 and 39 in turn. While the clock is stopped it polls ``CLK_STATUS``
until the core shows out of reset, writes ``BANK_STATUS`` of bank 0 and lets
the clock run again 300 ns into the write. Every write must end with PSLVERR,
and after each one ``TRIG_WINDOW`` and ``BANK_STATUS`` must read their reset
values. On the RTL as written it passes::

   CHECK clk_core stopped after edge 35: core in reset when the write started, PSLVERR 1
   CHECK clk_core stopped after edge 36: core out of reset when the write started, PSLVERR 1
   CHECK clk_core stopped after edge 37: core out of reset when the write started, PSLVERR 1
   CHECK clk_core stopped after edge 38: core out of reset when the write started, PSLVERR 1
   CHECK clk_core stopped after edge 39: core out of reset when the write started, PSLVERR 1
   CHECK 1144 clk_core edges, end at 11358.000 ns
   CHECK PASS

The stop after edge 35 comes while the core is still in reset, so that write
ends with PSLVERR at once. It is kept as the edge case on the other side.

``tests/cases/bank_read_waiting_reset_value.patch`` is the mutation, limited
to bank 1 as in the draw. ``make check-bank-read-waiting-case`` passes because
the same run fails on it at the three stops that leave the transfer pending
by edge 41::

   CHECK FAIL 4278.000 ns: write to BANK_STATUS 0 with clk_core stopped after edge 36 of the core reset ended without PSLVERR
   CHECK FAIL 6218.000 ns: write to BANK_STATUS 0 with clk_core stopped after edge 37 of the core reset ended without PSLVERR
   CHECK FAIL 8178.000 ns: write to BANK_STATUS 0 with clk_core stopped after edge 38 of the core reset ended without PSLVERR
   CHECK FAIL 3 errors

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``check-bank-read-waiting``
     - pass, 5 stops, every write ended with PSLVERR
     - 2 s
   * - ``check-bank-read-waiting-case``
     - fails as it must, stops after edges 36, 37 and 38
     - 2 s

The same bench and patch, run by hand on the main line's RTL (commit
385a80b), gave the same lines.

The other survivor
------------------

Mutant 17 of this draw reads ``count_loc[1]`` of the clock multiplexer
inverted at ``rtl/trg_clock_mux.sv`` line 126. Its entry in the draw is word
for word that of mutant 16 in release 1.2's draw, and the module has not
changed since, so it is the same equivalent mutation. ``make
check-clock-mux-equiv`` on this branch proves it again::

   Invariant F[49] : 106 clauses with 0 flops (out of 94) (cex = 0, ave = 9.82)
   Verification of invariant with 106 clauses was successful.  Time =     0.00 sec
   Property proved.  Time =     0.68 sec

and ``make check-clock-mux-equiv-case`` fails as it must::

   Output 0 of miter "miter" was asserted in frame 21.  Time =     0.11 sec

Not run
-------

The mutants check was not run again. It judges mutants with the locked bench
alone, which never stops clk_core right after a reset, so it will still list
30 as a survivor, as it lists 17. Its own equivalence proof left no verdict on
either of them. The new check ran only on the RTL in Icarus, not in Verilator
and not on a netlist. The traces, the runs with every clock running, the test
mode run and the switch sweep were made on copies of the bench with probes
into the design and are not kept.
