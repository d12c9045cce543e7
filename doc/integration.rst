Liardel-TRG integration notes
=============================

``trg`` is a flat hard block of 4223.52 x 1073.52 um in IHP SG13G2, the
outline frozen at RTL freeze. It sits between the analog front end to the
north and the readout serializer to the south, takes its clocks, resets, APB
and scan from the west, and gets its supply from TopMetal2 straps that run
the full length of the block. Inside, a glitch-free multiplexer at the west
edge picks ``clk_bp`` or ``clk_loc`` and drives one clock tree, clk_core, for
the whole block. The front end and the serializer get copies of clk_core on
``fe_clk`` and ``ser_clk``, so their port registers run on the same stretched
phases as ours when the clock is switched.

The port behaviour is specified in Liardel-TRG interface, and the
constraints are explained in Liardel-TRG timing constraints. Every measured
figure here comes from release 1.2.1, commit e0050fa (RTL of commit 0c40430, flow of commit f741fe4,
final database from the timing ECO), built by ``make signoff`` from a clean
checkout, and its sign-off run (``build/signoff/trg`` of that checkout), as
recorded in Release 1.2.1. What changed for the chip since release 1.2 is
listed under Changes from release 1.2, and what stays open under What is
open.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - ``clk_bp``
     - west
     - 7.5 ns
     - backplane reference, clk_core in fast mode
   * - ``clk_loc``
     - west
     - 10 ns
     - local oscillator, clk_core in slow mode, asynchronous to ``clk_bp``
   * - ``pclk``
     - west
     - 20 ns
     - APB clock, asynchronous to both sources
   * - ``scan_clk``
     - west
     - 40 ns
     - both domains while ``test_mode`` is high
   * - ``fe_clk``
     - north, west end
     - as clk_core
     - forwarded clk_core for the front end's port registers
   * - ``ser_clk``
     - south, centre
     - as clk_core
     - forwarded clk_core for the serializer's port registers

The core registers see clk_core about 2.3 ns after the edge at the source
pin at the slow corner and 1.1 ns after it at the fast corner. Every core
port budget counts from the mean of those register arrivals, not from the
source pin. ``fe_clk`` and ``ser_clk`` each have a buffer that hangs on the
leaf net of the tree whose arrival, with the buffer's own delay added, comes
closest to that mean (``fe_clk`` on a leaf of the west end, ``ser_clk`` on one
of slice 3). They are held within 0.3 ns of the mean, so a neighbour that
launches and captures on them sees the budgets as written. The table gives
the arrivals that ``make clock-report`` measured on release 1.2.1's final
database with the extracted SPEF of each corner. The offsets are read at the
output of each forwarded clock's buffer, which stands in the row beside its
pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Mean register arrival (ns)
     - Latest sink (ns)
     - Skew (ns)
     - ``fe_clk`` from the mean (ns)
     - ``ser_clk`` from the mean (ns)
   * - ``func_fast``
     - slow
     - 2.296
     - 2.501
     - 0.504
     - +0.133
     - +0.064
   * - ``func_fast``
     - fast
     - 1.088
     - 1.174
     - 0.227
     - -0.029
     - +0.026
   * - ``func_slow``
     - slow
     - 2.293
     - 2.498
     - 0.504
     - +0.133
     - +0.064
   * - ``func_slow``
     - fast
     - 1.090
     - 1.176
     - 0.227
     - -0.029
     - +0.026

The latest sinks at the slow corner are the west end's free group behind
the padding of the west end's branch (the flip-flop ``bus_wdata[17]`` and
the lockup latch ``scan_lockup_0_0``, both at 2.501 ns), 0.199 ns under the
2.7 ns insertion limit of the specification in ``func_fast`` and 0.202 ns
under it in ``func_slow``; at the fast corner it is a flip-flop of slice 7's
rate counter. Skew and both forwarded clocks are inside their limits in
every mode and corner. Skew at the slow corner is 0.504 ns, 4 ps over the
plan's aim of 0.50 ns and under the 0.6 ns limit.

Port timing
-----------

Input and output delays count from the mean register arrival of the port's
clock. Every minimum delay is 0 ns, so the outside gives no hold credit and
the block closes hold on its own. Clock inputs are driven by
``sg13g2_buf_8``, other inputs by ``sg13g2_buf_4``, and every output carries
20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func_fast`` (ns)
     - ``func_slow`` (ns)
     - ``scan_shift`` (ns)
   * - ``fe_thermo`` in
     - clk_core
     - 3.0
     - 4.0
     - 10
   * - ``fe_dac_*`` out
     - clk_core
     - 3.4
     - 4.5
     - 10
   * - ``ser_valid``, ``ser_data`` out
     - clk_core
     - 3.4
     - 4.5
     - 10
   * - ``ser_ready`` in
     - clk_core
     - 3.4
     - 4.5
     - 10
   * - APB in and out
     - ``pclk`` (``scan_clk`` in shift)
     - 10
     - 10
     - 10
   * - ``scan_in`` in, ``scan_out`` out
     - clk_core
     - held
     - held
     - 10

In the functional modes ``test_mode``, ``scan_en`` and ``scan_in`` must be
held low, and ``scan_out`` is then constant. The reset pins are asynchronous
and need no timing at the pin.

The slack left inside the block at each interface shows how much of the
budget the neighbours may really use. It is the flat column of ``make
model-compare`` on release 1.2.1's final database (flat timing of the
final netlist with the extracted SPEF and the port constraints of the
mode). Its worst port hold is +0.040 ns at ``fe_thermo``, fast corner. Setup slack is taken at the slow corner and hold
slack at the fast corner, where each is worst. The table gives the worst port
of each group.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack, ``func_fast`` (ns)
     - Setup slack, ``func_slow`` (ns)
     - Hold slack, both modes (ns)
   * - ``fe_thermo`` in
     - 2.379
     - 3.804
     - 0.040
   * - ``fe_dac_*`` out
     - 1.873
     - 3.198
     - 0.209
   * - ``ser_valid``, ``ser_data`` out
     - 2.673
     - 3.998
     - 0.121
   * - ``ser_ready`` in
     - 1.062
     - 2.387
     - 0.185
   * - APB in
     - 5.632
     - 5.632
     - 0.066
   * - APB out
     - 8.182
     - 8.182
     - 0.137

Because the neighbours run on the forwarded clocks, their offsets from the
mean move the budgets a little. The worst cases in release 1.2.1, from the
offsets in the clock table and the slacks above, are these:

- The front end launches ``fe_thermo`` on ``fe_clk``, which leaves 0.133 ns
  after the mean at the slow corner, so it has 3.0 - 0.133 = 2.867 ns for
  its clock-to-output and wire in fast mode (2.815 ns with release 1.2). At
  the fast corner ``fe_clk`` leaves 0.029 ns before the mean, which the
  0.040 ns of hold slack covers, so no minimum clock-to-output is needed.
  Against the 0.3 ns limit on the offset the front end would need 0.260 ns.
- The front end captures ``fe_dac_*`` on ``fe_clk``, 0.029 ns early at the
  fast corner, so it gets 3.4 - 0.029 = 3.371 ns of the fast-mode output
  budget for its wire and setup.
- The serializer captures ``ser_valid`` and ``ser_data`` on ``ser_clk``, which
  leaves 0.026 ns after the mean at the fast corner. Our outputs change at
  the earliest 0.05 + 0.121 = 0.171 ns after the mean, so the serializer's
  hold time plus its wire skew must stay under 0.145 ns (0.179 ns with
  release 1.2).
- The serializer launches ``ser_ready`` on ``ser_clk``, up to 0.064 ns late at
  the slow corner, so it has 3.4 - 0.064 = 3.336 ns for its clock-to-output
  and wire in fast mode.

Resets
------

Both reset pins are active low and asynchronous. Each is captured in every
domain that it resets and released there through two flip-flops, so the
block needs no timing between the pins and the clocks. While the core is
in reset, ``ser_valid`` and ``fe_dac_valid`` stay low and an APB access to a
core register ends with PSLVERR.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Clears
     - Keeps
   * - ``presetn``
     - 3 ``pclk`` cycles
     - APB slave, clock control, both bridge halves
     - everything else in clk_core, SRAM contents
   * - ``core_rst_n``
     - 2 cycles of a running clk_core
     - trigger pipeline and former, histogram control and counters, rate
       counters, servo and DAC codes, core registers, both bridge halves
     - SRAM contents, clock select

At power-up the chip must apply them in this order:

1. Release ``presetn`` first, with ``pclk`` running.
2. The clock control watches both sources for 32 ``pclk`` cycles and then
   starts ``clk_bp`` if it runs, or ``clk_loc`` otherwise. clk_core, and with
   it ``fe_clk`` and ``ser_clk``, starts about 36 ``pclk`` cycles and 3 source
   cycles after the release, about 0.74 us with ``clk_bp``.
3. Release ``core_rst_n`` only after 2 rising edges of the started clk_core.
   A core reset that ends before clk_core starts is seen only by the stray
   edges that may pass the multiplexer before ``presetn`` takes hold, so the
   core reset would then last an unknown number of cycles.
4. The core stays in reset for 32 more clk_core cycles after it sees
   ``core_rst_n`` high. The APB half of the bridge answers PSLVERR to core
   accesses until then.

After every core reset the servo sends all 64 DAC codes at their reset
value (0x80) once, pixel 0 to 63, one per cycle, so the front end sees 64
``fe_dac_valid`` strobes. A later ``presetn`` alone stops clk_core for about
0.7 us while the clock control decides again, and the core keeps its state
through that pause.

In test mode (``test_mode`` high) both domains run on ``scan_clk``, and
``pclk``, ``clk_bp`` and ``clk_loc`` may stay stopped from power-up on.
Release ``presetn`` after at least 3 ``scan_clk`` cycles, and ``core_rst_n``
after 2 more rising edges of ``scan_clk``. The APB half of the bridge counts
its 8 settling cycles from the end of the APB reset, so core accesses are
answered once the core reset has ended, 32 ``scan_clk`` cycles after
``core_rst_n`` is seen high. ``CLK_STATUS`` bit 1 reads 1 throughout, since
no functional source is started.

Clock switch
------------

Software switches clk_core between the two sources over APB while the block
runs. The procedure is:

1. Read ``CLK_STATUS`` and check that the new source runs (bit 2 for
   ``clk_bp``, bit 3 for ``clk_loc``).
2. Write ``CLK_SELECT`` bit 0 (0 for ``clk_bp``, 1 for ``clk_loc``).
3. Read ``CLK_STATUS`` until bit 1 (switch in progress) is low and bit 0
   shows the new source. If bit 4 (refused) is set, the new source was not
   running and nothing changed. Write 1 to bit 4 to clear it.

The block first closes histogram intake and lets the banks drain. The old
source's enable then falls on its own falling edge, and the new one rises on
the new clock's falling edge once the old enable is seen low. The drain
window, in which arriving histogram events are counted in ``BANK_SKIPPED``
instead of being added, lasts from the ``CLK_SELECT`` write until intake
reopens, 16 to 32 clk_core cycles after the new enable rises. If the old
source had stopped, the clock control clears its enable asynchronously and
the window can last up to 48 cycles after the new enable rises. Intake then
closes only in the first few cycles on the new clock, and events that arrive
before that are counted.

The neighbours see the following during a switch:

.. list-table::
   :header-rows: 1

   * - Port
     - What is seen
   * - ``fe_clk``, ``ser_clk``
     - Low for up to about 3 cycles of each source between the last old and
       the first new phase, then the new period. No high or low phase is
       shorter than the shorter phase of the two sources.
   * - ``fe_thermo``
     - Captured on every clk_core edge. The front end's port registers run
       on ``fe_clk`` and see the same long cycle.
   * - ``ser_valid``, ``ser_data``, ``ser_ready``
     - Held through the gap. Triggers are formed before and after it with
       the same latency in cycles. The coarse time counts clk_core cycles,
       so it does not advance during the gap.
   * - ``fe_dac_*``
     - Unchanged through the gap. The servo's gate counts clk_core cycles,
       so its length in time follows the source.
   * - APB
     - ``pclk`` is not affected. A core access waits for clk_core and ends
       with PSLVERR if no answer comes within 256 ``pclk`` cycles (5.12 us),
       which happens when the new source stops during a switch.

The timed switch simulation checks this on the RTL with 20 switches each way
under sustained hits. In the clean-checkout run of release 1.2.1 it passed
with a shortest phase of 3.750 ns on ``fe_clk`` against the 3.4 ns limit, and
nothing lost or skipped outside a drain window. It runs at zero delay, so
duty-cycle distortion in the multiplexer and tree is not in that figure. The
plan keeps 0.35 ns for it. On release 1.2.1's final netlist with SDF from
the extracted layout, in the same ``make signoff``, the same 20 switches each
way gave a shortest phase of 3.454 ns at the slow corner (a low phase at
``fe_clk``; 3.548 ns at the slices' leaves and 3.644 ns at the root) and
3.626 ns at the fast corner, no count lost, and a longest drain window of
62 clk_core cycles from the ``CLK_SELECT`` write. ``fe_clk``'s low phase meets
the limit with 54 ps to spare: the thirteen padding buffers of the west
end's branch, where ``fe_clk`` is taken, each fall a little later than they
rise. The
simulator takes no conditional delay paths and no timing checks from the
SDF, and each run lists what it left out.

Supply and power grid
---------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal and
1.08 V at the slow corner. Its pins are the TopMetal2 straps of its own grid,
4.0 um wide, which run east to west across the whole die and end at both the
west and the east edge. Signals use Metal1 to TopMetal1 only, so TopMetal2
carries nothing else.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Where
   * - Metal1
     - east-west
     - 0.44
     - 7.56
     - rails on every row boundary, the nets alternating
   * - Metal5
     - east-west
     - 1.6
     - 30.24
     - over the logic only, kept off the SRAM strips and their halos
   * - TopMetal1
     - north-south
     - 2.2
     - 75.6
     - whole core, down to the SRAMs' Metal4 supply stripes by via stacks
   * - TopMetal2
     - east-west
     - 4.0
     - 91.0
     - whole die width, the block's supply pins

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 straps
     - Centre lines (y, um)
   * - ``VSS``
     - 12
     - 31.34, then every 91.0 up to 1032.34
   * - ``VDD``
     - 11
     - 76.84, then every 91.0 up to 986.84

VDD and VSS straps alternate 45.5 um apart. No TopMetal2 line of the block
is wider than 5 um, so the kit's TM2.bR spacing rule applies only where the
chip runs its own wider TopMetal2 beside the straps for more than 50 um
(``make check-tm2`` found no violation over the block's 23 TopMetal2 polygons
in release 1.2.1). The chip connects the straps where they end at the west
and east edges, or lays its own TopMetal2 of the same net exactly over them.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The sign-off run of release 1.2.1 computed 62.03 mW from the workload test
(``test=workload``, a sustained hit load that saturates every histogram
bank) in ``func_fast`` at 7.5 ns, on the typical corner (1.2 V, 25 C), with
all 323,122 pins annotated. The activity comes from a simulation without
cell delays, so glitch power is not included. The split by part below is
release 1.2's (61.60 mW in all, over 85.4 us of activity and 320,515 pins);
release 1.2.1's total was not split by part.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Flip-flops and latches
     - 36.76
   * - Clock network
     - 21.37
   * - Combinational logic
     - 2.54
   * - SRAM macros, all eight
     - 0.93
   * - Total
     - 61.60

Leakage is 0.02 mW of the total. The SRAM line is not the SRAMs' power.
The kit's SRAM Liberty charges a bank's clock pin 26.0 pJ for each rising
edge that reads and 33.4 pJ for each that writes, and the timer weighs those
conditions by the enables' duty over time as if the enables were
independent, which counts about one edge in eighteen on this design. Counted
edge by edge in the same workload (Liardel-TRG plan, SRAM power), the SRAMs
take the following, as estimates from the kit's typical model at their
clock pins:

.. list-table::
   :header-rows: 1

   * - SRAM case
     - Per bank (mW)
     - Eight banks (mW)
   * - Workload as above (2,429 reads and 2,655 writes a bank in 85.4 us)
     - 1.78
     - 14.24
   * - Full rate, a read and a write every cycle at 133.33 MHz
     - 7.93
     - 63.4

The SRAM figures are release 1.2's workload counted edge by edge; the RTL
change of release 1.2.1 does not touch the banks. The chip budget should
carry 63.4 mW for the SRAMs at full rate, on top of the logic's figure, and
about 75.3 mW for the workload as a whole (release 1.2.1's 62.03 mW with
release 1.2's SRAM line of 0.93 mW replaced by 14.24 mW) in place of
62.03 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Where
   * - ``VDD``
     - 1.28 mV (0.107%)
     - ``clock_tap_west_free_0_root`` at (79.4, 733.8) um, the west end
   * - ``VSS``
     - 1.19 mV (0.099%)
     - ``clock_tap_2_free_0_root_level0_31`` at (1724.1, 494.9) um, slice 2

The drop was computed at 1.2 V with the same workload power and with ideal
supplies on every TopMetal2 pin shape, so it covers the grid below TopMetal2
only. The straps themselves add drop when they are fed at their ends. A strap
is 4223.52 / 4.0 = 1,056 squares of TopMetal2 at 0.0145 ohm per square (the
platform's technology LEF), which is 15.3 ohm. The 51.7 mA of the workload
(62.03 mW at 1.2 V) spread evenly over 11 VDD straps gives 4.7 mA per strap.
Fed from both ends, a strap with evenly spread load drops I R / 8 = 9.0 mV
in its middle (0.75%), and fed from one end I R / 2 = 36 mV (3.0%). The
drops add, so with both ends fed the block's VDD sees about 10 mV (0.86%) at
the workload. Fed from one end alone it would see about 37 mV (3.1%), over
the 3% limit of the specification, so the chip must feed both ends
(estimate).

Pins and keep-outs
------------------

Every signal pin is a 0.2 x 1.0 um rectangle at the die edge, on the track
grid. The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip routes nothing over the block and reaches each pin from
outside it. Between the die edge and its core rows the block keeps 10.08 um
at the west and east and 11.34 um at the north and south.

.. list-table::
   :header-rows: 1

   * - Pins, in order
     - Side
     - Layer
     - Position (um)
   * - ``fe_clk``, ``fe_dac_valid``, ``fe_dac_pixel[0]`` to ``[5]``,
       ``fe_dac_code[0]`` to ``[7]``, west to east
     - north
     - Metal4
     - x = 24.48 to 245.28, about 14.7 apart
   * - ``fe_thermo[0]`` to ``fe_thermo[511]``, west to east
     - north
     - Metal4
     - x = 263.52 to 4209.12, 7.68 or 8.16 apart
   * - ``ser_clk``, ``ser_valid``, ``ser_ready``, ``ser_data[0]`` to
       ``[55]``, west to east
     - south
     - Metal4
     - x = 2055.84 to 2167.20, 1.92 apart
   * - ``clk_bp``, ``clk_loc``, ``scan_clk``, ``pclk``, ``core_rst_n``,
       ``presetn``, ``test_mode``, ``scan_en``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[0..13]``, ``apb_pwdata[0..31]``,
       ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr``,
       ``scan_in[0..7]``, ``scan_out[0..7]``, north to south
     - west
     - Metal3
     - y = 776.16 to 330.96, 4.2 apart
   * - ``VDD``, ``VSS``
     - west and east
     - TopMetal2
     - the straps above

The north pins follow the front end's order. Pixel p owns ``fe_thermo[8p+7:8p]``
with bin 0 west, and the 64 pins of sensor row r stand above slice r, whose
west edge is at x = 260.08 + 494.17 r. Within a slice the pins sit every
494.17 / 64 = 7.72 um, rounded down to the 0.48 um track grid, so for
example ``fe_thermo[64]``, bin 0 of pixel 8, is at x = 757.92. The same
positions stand in the LEF and as labels in the GDS.

Views
-----

``make gds views THREADS=8`` builds everything that the chip takes from the
final database. The GDS goes to ``build/trg/8_final.gds`` and the views to
``build/trg/views/``. Each view is written in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How to read it
   * - ``8_final.gds``
     - Top cell ``trg`` with the kit's cell and SRAM layouts, pins labelled
     - Merge into the chip GDS. DRC and LVS at the top use the kit's decks.
   * - ``trg.lef``
     - Abstract, ``CLASS BLOCK``, 694 signal pins and the supply straps, full
       obstruction on every layer
     - Read after the kit's technology LEF.
   * - ``trg.v``
     - Final netlist without fill cells
     - With the kit's cell Liberty and the SRAM Liberty for flat STA or
       simulation.
   * - ``trg.pg.v``
     - The same netlist with supply connections
     - For LVS at the top.
   * - ``trg_slow.spef``, ``trg_fast.spef``, ``trg_typical.spef``
     - Extracted parasitics of the slow, fast and typical corner
     - With ``trg.v`` in flat STA, one corner each.
   * - ``trg_func_fast.sdc``, ``trg_func_slow.sdc``, ``trg_scan_shift.sdc``
     - The block's constraints of each mode as read on the final database
     - For flat STA of the block. Each port budget refers to the register
       nearest the mean arrival as it was found when the file was written
       (in release 1.2.1
       ``g_slice[2].u_slice.g_pixel[0].u_encoder.hits[7]`` for the core ports
       in ``func_fast``).
   * - ``trg_MODE_CORNER.lib``
     - Timing model of each mode at the slow, fast and typical corner,
       nine in all
     - For STA of the chip with the block as one cell (below).

In each functional model the core ports refer to the mode's source clock
pin (``clk_bp`` in ``func_fast``, ``clk_loc`` in ``func_slow``) and the APB
ports to ``pclk``. In ``scan_shift`` every port refers to ``scan_clk``.
``fe_clk`` and ``ser_clk`` have clock-to-output arcs from the source, so the
chip creates its forwarded clocks on those pins. The models carry no
on-chip variation, because ``write_timing_model`` ignores derates, so the
chip must derate the ``trg`` cell itself (5%, as inside the block). ``VDD``
and ``VSS`` are pg_pins with a voltage map at the corner's voltage.

The setup and hold arcs of ``fe_thermo`` and ``ser_ready`` carry a clock
reconvergence credit. Flat timing of those inputs takes back the late and
early difference of the clock path that the capturing flop shares with the
register its port budget counts from: the clock port's first cell, the
multiplexer and the core bypass, down to the root of the tree at least. A
model's arcs begin at its clock pin, so a top would see none of that path in
common, and would read those holds about 0.02 ns worse than they are at the
slow corner. Each model therefore takes the late and early difference at the
root, counted from the clock port's first load, off every setup and hold
value of an input captured below the root: 0.020 ns in ``func_fast`` and
0.021 ns in ``func_slow`` at the slow corner, 0.008 and 0.009 ns at the fast
corner (release 1.2.1; 0.054 and 0.053 ns at the slow corner in release 1.1,
whose multiplexer was three non-inverting cells; runs/model_credit.rst).
With it the models agree with flat timing within 0.027 ns at every port
(``make model-compare``): hold at the credited inputs stays up to 0.026 ns
on the pessimistic side, and their setup reads up to 0.018 ns optimistic. The credit holds where the chip
launches ``fe_thermo`` and ``ser_ready`` on ``fe_clk`` and ``ser_clk``, as
Liardel-TRG interface ("Port timing") plans, because both forwarded clocks
leave the tree below the root and so share that path with the capturing
flops. A chip that launches either input from a clock that does not pass
through ``trg``'s multiplexer must add the credit back to those arcs: the
model would otherwise be optimistic there by that much. The inputs that take
the credit are listed in the Makefile (``FORWARDED_INPUTS``); no other input
takes it, ``scan_in`` among them, whose launch clock need not pass the
multiplexer, although the ``scan_shift`` models would allow 0.034 ns there
at the slow corner. Each model session prints its credit and the inputs that
took it in ``build/trg/views/model_MODE_CORNER.log``.

The scan chain order is written to ``build/trg/scan_chains.txt`` by
``make scan``. Release 1.2.1 has 8 chains of 1,313 to 1,314 flip-flops, each
starting and ending on a clk_core flip-flop at ``scan_in[i]`` and
``scan_out[i]``. The 169 flip-flops of the APB domain lie in one run on
chain 0, between 2 lockup latches. In scan capture the worst hold slack on
the final layout is +0.338 ns, at the fast corner from ``scan_clk`` to
clk_core, timed one corner a session.

Changes from release 1.2
------------------------

Release 1.2.1 changes one thing at the ports: in test mode the core
registers answer on ``scan_clk`` alone (Resets, above); in release 1.2 they
answered PSLVERR until ``clk_bp`` or ``clk_loc`` had started. The RTL change
is in the APB half of the bridge, and the block was laid out again from
synthesis with release 1.2's flow and one global-route setting, so every
cell position, the tree and its padding are new. The figures that a neighbour uses moved as follows (slow
corner, then fast corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Mean register arrival, ``func_fast`` (ns)
     - 2.271, 1.088
     - 2.296, 1.088
   * - Latest sink, ``func_fast`` / ``func_slow`` (ns)
     - 2.389 / 2.415, 1.150 / 1.158
     - 2.501 / 2.498, 1.174 / 1.176
   * - Skew (ns)
     - 0.383, 0.240
     - 0.504, 0.227
   * - ``fe_clk`` from the mean (ns)
     - +0.185, -0.025
     - +0.133, -0.029
   * - ``ser_clk`` from the mean (ns)
     - +0.061, +0.021
     - +0.064, +0.026
   * - Hold slack at the ports, fast corner: ``fe_thermo``, ``ser_ready``,
       ``ser_data`` and ``ser_valid``, APB in, APB out (ns)
     - 0.036, 0.114, 0.150, 0.201, 0.081
     - 0.040, 0.185, 0.121, 0.066, 0.137
   * - Front end's time for clock-to-output and wire into ``fe_thermo``,
       fast mode (ns)
     - 2.815
     - 2.867
   * - Shortest clk_core phase at ``fe_clk`` in a switch, final netlist,
       slow corner (ns)
     - 3.429
     - 3.454
   * - Clock reconvergence credit in the models, slow corner,
       ``func_fast`` / ``func_slow`` (ns)
     - 0.021 / 0.023
     - 0.020 / 0.021
   * - Power, ``test=workload`` (mW)
     - 61.60
     - 62.03

The outline, the pin positions, the supply straps, the port budgets, the
reset rules of the functional modes and the switch procedure did not change.
The views, SPEF and timing models of release 1.2 do not fit release 1.2.1's
layout: take every view from the release 1.2.1 build.

What is open
------------

Release 1.2.1 passes the signoff command (Release 1.2.1 says how). What a
chip should know that is not a miss of a limit:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2.1
     - What it means for the chip
   * - Shortest clk_core phase at ``fe_clk``
     - 3.454 ns at the slow corner in the timed switch on the final
       netlist, 54 ps above the 3.4 ns limit (3.429 ns in release 1.2)
     - The front end's port registers see a low phase of at least
       3.454 ns at a switch; the margin is small, and comes from the
       padding on the west end's branch.
   * - Skew at the slow corner
     - 0.504 ns, 4 ps over the plan's aim of 0.50 ns, under the 0.6 ns limit
     - Nothing for the chip: the block's own paths carry it, and setup and
       hold are met.
   * - Hold at ``ser_data`` and ``ser_valid``
     - the outputs change at the earliest 0.171 ns after the mean at the
       fast corner (0.200 ns in release 1.2)
     - The serializer's hold time plus its wire skew must stay under
       0.145 ns.
   * - Extra DRC rules of the kit
     - left out of sign-off, the main deck passes; run once on release
       1.0's layout (the same as release 1.1's, not release 1.2.1's) by the
       signoff command's drc check with the extra rules switched on in a
       copy of the configuration: 862 rules, no marker
       (runs/release_1.1.rst)
     - Not run on release 1.2.1's layout. Density was not checked and the
       SRAMs were black boxes.
