Clock tree with a Metal5 trunk estimate
=======================================

This tree was built on the placement of 11:37 (POSITIONS = 4, 150 um west
end, no servo region), the same database as the second trial tree. It took
1 min 47 s on 8 threads, and the clock report 2 min 36 s for its four sessions.

Cause
-----

The first trials read the trunk with the kit's generic clock wire
(2.49 ohm/um) and put about 2.5 ns on the way to the taps. The clock report
now gives each trunk net its own pi model and Elmore delays from Metal5 at
double width (0.342 ohm/um and 0.171 fF/um from the technology LEF). Read that
way, the old tree reaches its taps at 1.83 ns instead of 2.47 ns. Its figures
then were::

   FAIL func_fast slow: insertion 4.472 ns (limit 2.7) at u_servo.counts_held[78]$_DFF_P_/CLK
   FAIL func_fast slow: skew 2.129 ns (limit 0.6) over 10319 pins, earliest 2.342 at g_slice[2].u_slice.u_bank.u_ram.u_macro/B_CLK

The per-branch lines showed two faults besides the servo. Each bank's SRAM
clock pins sat on a net of their own at the top of the bank's branch, about
0.6 ns ahead of the bank's registers, because the tree builder splits macro
sinks from register sinks. The second branch level of the
trunk cost about 0.2 ns for nothing that the taps needed.

Fix
---

The SRAM clock pins and the forwarded clocks' buffers are held off the tree
and then join the leaf whose arrival is closest to the mean register arrival,
an SRAM on its own bank's tree. The branches now drive four taps each. The
clock report also prints the tap arrivals, the arrivals per branch and the
offset of ``fe_clk`` and ``ser_clk`` from the mean.

.. list-table::
   :header-rows: 1

   * - func_fast, slow corner
     - Old tree
     - This tree
   * - Tap inputs (ns)
     - 1.83 to 1.88
     - 1.72 to 1.81
   * - SRAM clock pins against their bank's median (ns)
     - 0.4 to 0.6 early
     - 0.1 to 0.4 early
   * - Insertion (ns)
     - 4.472
     - 4.433
   * - Skew (ns)
     - 2.129
     - 2.078
   * - Insertion without the servo (ns)
     - 3.38
     - 3.36

The script's lines for this tree::

   FAIL func_fast slow: insertion 4.433 ns (limit 2.7) at u_servo.counts_held[78]$_DFF_P_/CLK
   FAIL func_fast slow: skew 2.078 ns (limit 0.6) over 10319 pins, earliest 2.355 at g_slice[7].u_slice.g_pixel[0].u_encoder.running[1]$_SDFF_PP0_/CLK
   FAIL func_fast slow: fe_clk -0.486 ns from the mean register arrival 3.045 (limit 0.3)
   PASS func_fast slow: ser_clk +0.190 ns from the mean register arrival 3.045 (limit 0.3)
   PASS func_fast fast: insertion 2.538 ns (limit 2.7) at u_servo.counts_held[95]$_DFF_P_/CLK
   FAIL func_fast fast: skew 1.469 ns (limit 0.6) over 10319 pins, earliest 1.069 at g_slice[7].u_slice.g_pixel[0].u_encoder.running[1]$_SDFF_PP0_/CLK
   PASS func_fast fast: fe_clk -0.235 ns from the mean register arrival 1.422 (limit 0.3)
   PASS func_fast fast: ser_clk +0.103 ns from the mean register arrival 1.422 (limit 0.3)

What remains
------------

The servo is the latest branch (819 pins, median 3.84 ns, latest 4.43 ns),
because about 80 of its flops lie along the whole strip. Without it, slice 1's
bank is the latest (3.36 ns). The trunk takes 1.17 to 1.26 ns to the tap inputs
against the plan's 0.75, and the tree builder puts five or six buffers below
each gate's buffer. The next tree (see the record of the fanout-8 trees) takes
up the latter.

These figures come from the first form of the Metal5 estimate, which summed
the wire of each trunk load separately and took no common path credit off the
skew. Feeding the centre straight from the root buffer over 2.1 mm (one stage
less) saved 0.04 ns, so the buffer every millimetre stays.

Not checked
-----------

The trunk estimate rests on the router keeping the trunk on Metal5 at double
width, and no tree has been routed or extracted. Setup after the tree was
-8.563 ns and hold -2.876 ns, with no repair, read by the tree script with the
kit's clock wire everywhere.
