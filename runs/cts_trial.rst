Trial clock tree
================

The trial tree on the first complete placement (``make cts``, 6 min 38 s)
built the plan's trunk and taps: a chain of ``sg13g2_buf_16`` from the
multiplexer at the west edge to the centre, a binary trunk from there to the
eight slice taps, the 17 clock gates directly on their taps, and the tree
builder below each gate and each slice's free buffer. It placed 2,484 clock
buffers, at most 6 deep below a tap. ``scripts/clock_report.tcl`` gave::

   FAIL func_fast slow: insertion 6.299 ns (limit 2.7) at u_servo.counts_held[87]$_DFF_P_/CLK
   FAIL func_fast slow: skew 3.287 ns (limit 0.6) over 10844 pins, earliest 3.012 at g_slice[7].u_slice.u_bank.u_ram.u_macro/B_CLK
   FAIL func_fast fast: insertion 4.000 ns (limit 2.7) at u_servo.counts_held[87]$_DFF_P_/CLK
   FAIL func_fast fast: skew 2.294 ns (limit 0.6) over 10844 pins, earliest 1.706 at g_slice[6].u_slice.g_pixel[1].u_encoder.tot_value[1]$_DFF_P_/CLK
   FAIL func_slow slow: insertion 6.300 ns (limit 2.7) at u_servo.counts_held[87]$_DFF_P_/CLK
   FAIL func_slow slow: skew 3.288 ns (limit 0.6) over 10844 pins, earliest 3.012 at g_slice[7].u_slice.u_bank.u_ram.u_macro/B_CLK
   FAIL func_slow fast: insertion 3.998 ns (limit 2.7) at u_servo.counts_held[87]$_DFF_P_/CLK
   FAIL func_slow fast: skew 2.294 ns (limit 0.6) over 10844 pins, earliest 1.703 at g_slice[6].u_slice.g_pixel[1].u_encoder.tot_value[1]$_DFF_P_/CLK

The arrivals split by group at the slow corner in ``func_fast`` were:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
   * - Servo, behind its one gate
     - 786
     - 4.45
     - 5.12
     - 6.30
   * - Rate counters
     - 910
     - 3.26
     - 3.68
     - 5.19
   * - Histogram banks and SRAMs
     - 3,000
     - 3.01
     - 4.07
     - 4.24
   * - Free flops
     - 6,132
     - 3.04
     - 3.61
     - 5.25

The servo is the worst branch. Its gate sits at the west end, but 786 of its
flops (``counts_held`` among them) were placed along the whole strip next to
the rate counters they read, so one gate drives a tree 4 mm wide. This is the
case of the review's R10 again, now for the servo's own registers: they must
either sit in the west end or move behind the slices' rate gates.

The trunk itself reaches the taps at about 2.5 to 2.7 ns, which is already the
whole budget. The run from the multiplexer to the centre and the first
branches cost 0.4 to 0.5 ns a stage, because the estimate takes the kit's
clock wire of 2.49 ohm/um for every clock net. A double-width Metal5 trunk has
several times less resistance. As a bound we estimated all clock wires as
Metal5, which is optimistic for the leaves: the medians then fall to 2.5 to
2.9 ns and the latest free flop to 3.45 ns, still over 2.7 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, func_fast
     - Kit clock wire
     - All clock wire as Metal5
   * - Insertion, all sinks
     - 6.30 ns
     - 4.49 ns
   * - Insertion, without the servo
     - 5.25 ns
     - 3.45 ns
   * - Median arrival, free flops
     - 3.61 ns
     - 2.52 ns

On the later netlist (bus registered per slice, 4 positions) the same tree
gave, in 10,319 pins::

   FAIL func_fast slow: insertion 5.061 ns (limit 2.7) at u_servo.counts_held[78]$_DFF_P_/CLK
   FAIL func_fast slow: skew 2.144 ns (limit 0.6) over 10319 pins, earliest 2.917 at g_slice[2].u_slice.u_bank.u_ram.u_macro/B_CLK
   FAIL func_fast fast: insertion 3.184 ns (limit 2.7) at u_servo.counts_held[95]$_DFF_P_/CLK
   FAIL func_fast fast: skew 1.533 ns (limit 0.6) over 10319 pins, earliest 1.652 at g_slice[2].u_slice.u_bank.u_ram.u_macro/B_CLK
   FAIL func_slow slow: insertion 5.056 ns (limit 2.7) at u_servo.counts_held[78]$_DFF_P_/CLK
   FAIL func_slow slow: skew 2.143 ns (limit 0.6) over 10319 pins, earliest 2.913 at g_slice[2].u_slice.u_bank.u_ram.u_macro/B_CLK
   FAIL func_slow fast: insertion 3.179 ns (limit 2.7) at u_servo.counts_held[95]$_DFF_P_/CLK
   FAIL func_slow fast: skew 1.532 ns (limit 0.6) over 10319 pins, earliest 1.647 at g_slice[2].u_slice.u_bank.u_ram.u_macro/B_CLK

The servo is still the latest branch. Holding it in the west end did not
place legally (see that record).

Note that the trunk's non-default rule was not applied in either run.
``create_ndr`` wants ``{Metal5 *2}``, and the first form we wrote was
refused with ``ODB-1009``. The script is corrected, but no tree has been built
with it yet, and the rule does not change the placement estimate anyway.

So the trial does not show the budget's margin, and the outline should not be
frozen on it. Next steps, in order: the servo's registers (RTL or placement
region), a measurement after global routing with the trunk on Metal5, and then
more taps per slice to take one level out of the trees below them.
Setup after the tree was -14.137 ns and hold -2.768 ns, with no repair.
