Clock tree with a Metal5 trunk estimate
=======================================

This tree was built on the placement of 11:37 (POSITIONS = 4, 150 um west
end, no servo region), the same database as the second trial tree. It took
1 min 47 s on 8 threads, and the clock report took four sessions of about
40 s each.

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
clock pins sat on a net of their own at the top of the bank's branch
(2.50 to 2.69 ns), about 0.6 ns ahead of the bank's registers, because the tree
builder splits macro sinks from register sinks. The second branch level of the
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
   * - SRAM clock pins (ns)
     - 2.26 to 2.69
     - 2.82 to 2.98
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

The arrivals at the slow corner in func_fast split as follows.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Delay (ns)
     - Budget (ns)
   * - Port, multiplexer and test bypass (``clk_bp`` to the bypass output)
     - 0.55
     - 0.80
   * - Trunk, four ``buf_16`` stages to the tap inputs
     - 1.17 to 1.26
     - 0.75
   * - Tap, gate and local tree, free and gated branches
     - 0.85 to 1.60
     - 1.00

The servo is the latest branch (819 pins, median 3.84 ns, latest 4.43 ns). The
placer puts most of it in slices 0 to 2, but about 80 of its flops
(``counts_held``, ``gate_counter``, ``gate_last`` and others) lie out to 3.5 mm
east, so its one gate drives a tree as wide as the block. Without the servo
the latest branch is slice 1's bank (3.36 ns) and the earliest free leaves of
slice 7 arrive at 2.61 ns late and 2.36 ns early. The 5% derates alone put
about 0.3 ns between late and early arrivals at 3 ns, because the skew figure
counts them on the shared trunk too.

The trunk is the part that no local change recovers. A ``buf_16`` stage with
about a millimetre of Metal5 costs 0.2 to 0.28 ns at the slow corner, and the
farthest tap is 3.9 mm of wire from the root whatever the topology. Feeding the
centre straight from the root buffer over 2.1 mm saved only 0.04 ns (taps at
1.68 to 1.77 ns), so the buffer every millimetre stays. Even with every local
tree at the plan's 1.0 ns, insertion comes to about 2.8 ns at the slow corner.

Not checked
-----------

The trunk estimate rests on the router keeping the trunk on Metal5 at double
width, and no tree has been routed or extracted. func_slow was measured by
``make clock-report`` and is listed in the table of runs only. A placement
with the servo and its gate held in a 250 um west end was started on the same
netlist and had not finished its timing-driven global placement when this was
written. Setup after the tree was -8.563 ns and hold -2.876 ns, with no repair,
read by the tree script with the kit's clock wire everywhere.
