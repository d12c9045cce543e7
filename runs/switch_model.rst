Clock switch on the netlist: a false collision in the SRAM model
=================================================================

On the fifth layout the timed clock switch on the final netlist (``make
check-switch-netlist``, SDF of the extracted parasitics, Icarus) passed its
clock phases and lost counters but failed its bookkeeping at both corners::

   SWITCH FAIL 188905.932 ns: bank 0 wrote 9051 and skipped 1397 of 10629 events offered
   SWITCH FAIL 302292.735 ns: bank 2 wrote 9234 and skipped 1401 of 10643 events offered
   SWITCH FAIL 529066.341 ns: bank 6 wrote 9148 and skipped 1394 of 10642 events offered

The same check on the RTL (Verilator) passed. The cause is in the bench's model
of the SRAM macro, not in the design, and a second fault in the check hid it.

Cause
-----

A bank reads port A and writes port B on the same clock. The model recorded
each port's last access (time and address) with nonblocking assignments and
looked for a collision in a separate ``always`` block. Icarus ran that block
after the two times had been updated but before the two addresses. When the
previous read and the previous write had both gone to one word, every read on
the next shared edge looked like a collision, whatever its address. ``A_DOUT``
then went unknown, the bank's write stage wrote the unknown word back, and
every later increment of that word stayed unknown. Verilator is two-state and
applies all nonblocking updates before the check runs, so the RTL run never
met it.

The first case, traced at the fast corner in bank 4:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 12562.250
     - the edge reads word 119 and writes word 56; both records' times change
       to 12562.250 while both addresses still hold 86 from earlier
       accesses, so a collision is marked
   * - 12564.129
     - ``A_DOUT`` goes unknown after the annotated read path (1.88 ns)
   * - 12592.247
     - ``B_DIN`` is unknown and word 119 is written unknown

The check then added the unknown words as zero (``written += data``), and the
word comparisons against them were never true, so no word was reported. The
missing events are not drain-window events: several unknown words are short
words outside any window (bank 6 word 195, bank 0 word 43).

Probes on every bank (the encoder's ``tot_valid`` and ``tot_value``,
``intake_close_local``, ``skipped_count``, the macro's write port and memory)
reproduced the official figures with the old model and accounted for every
missing event:

.. list-table::
   :header-rows: 1

   * - Corner
     - Bank
     - Events in unknown words
     - Shortfall of the check
   * - slow
     - 0
     - words 34, 43 and 217: 181
     - 10629 - 9051 - 1397 = 181
   * - slow
     - 2
     - word 209: 8
     - 8
   * - slow
     - 6
     - words 195, 58 and 112: 100
     - 100
   * - fast
     - 0, 1, 2, 4, 6
     - 100, 94, 6, 119, 6
     - the same

In every bank at both corners the bench's event count equals the encoder's,
the events skipped while intake was closed equal ``skipped_count``, and every
write other than these was the old value plus one. The other suspects were
ruled out: the timed model does get the SDF read path (5.28 ns slow, 1.92 ns
fast), Icarus's "multi-bit module path delays" message does not fall back to
zero delay (it takes the smaller of the rise and fall delays), and the drain
window and the events offered match the design event for event.

A second fault: ``scripts/check_switch.py`` could not read a connection to one
bit of an escaped bus (``\trg_servo.n3 [i]``, 27 connections) and dropped it,
so six servo flip-flops ran with open pins, which Icarus reported as 21
"Could not find intermodpath" errors. It touched only the servo.

Fix
---

- The model (tb/models) now lets each port update its own record with
  blocking assignments in its clocked block and compare it with the other
  port's record. Whichever port runs second on a shared edge sees both, so a
  real collision still gives an unknown read. A small Icarus test with no
  delays gives the right data for "read 119, write 56" after both ports had
  accessed 86, and an unknown read for a real collision.
- The bench (tests/clock_switch_tb.sv) fails when a histogram word or a
  skipped count reads unknown.
- The check reads an escaped bus bit as a bus bit and stops when it cannot
  read every connection of a cell.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-switch`` (RTL)
     - SWITCH PASS, figures as before (92,519 offered, 10,968 skipped)
   * - ``make check-switch-case``
     - fails with the expected lines
   * - the recipe of ``make check-switch-netlist-case`` (slow)
     - fails as expected, no SDF message
   * - fifth-layout netlist, fast SDF, two switches each way, no stops
     - SWITCH PASS, no SDF error, every bank exact; the span holds the
       bank 4 word 119 case (46 minutes)
   * - probe runs, 20 switches each way and the stopped-source cases, old
       model, slow and fast
     - reproduce the failures of the table above
   * - the same probe runs with the fixed model
     - no unknown write; written plus skipped equals offered in every bank
       (slow bank 0: 9,232 + 1,397 = 10,629)

The probe runs stop before the APB readback and take the memory and
``skipped_count`` from the probes. The full check with the fixes on a final
netlist is recorded in runs/release_1.0.rst.

The same model serves the signoff command's benches. With the fixed model,
``signoff run --only lock,design,bench,coverage,mutants`` passes (5 passed,
bench 18 of 18, folder ``build/signoff/s8_function``), and the recorded
sign-off run on the sixth layout passes gatesim (24 of 24,
runs/sixth_pass.rst).
