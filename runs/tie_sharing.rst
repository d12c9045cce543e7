Shared ties at placement
========================

Release 1.2 placed 12,831 ties, one for each tied pin: every flip-flop of
the kit has a reset pin, and each flip-flop without a reset had a tie-high of
its own, as had each constant pin of the SRAMs. The floorplan still gives
each pin its own tie, so that global placement sees no 9-pin tie nets
pulling flip-flops together and the floorplan's utilization is unchanged.
``flow/ties.tcl`` then replaces the two ``repair_tie_fanout`` calls after
global placement and ``repair_design``.

The step groups tied pins by tie kind and placement region, sorted by x, y
and name, and grows each group from its first free pin by the pin that
enlarges its box least, until it has eight pins (``TIE_MAX_FANOUT``, the
kit's default maximum fanout) or nothing more fits in a box of 80 um
half-perimeter (``TIE_SPAN_UM``). An SRAM pin counts from the outer edge of
its 20 um halo, where its tie can stand. A new tie goes at the median of its
pins and is legalized with the rest. Ties that are dont_touch (the spare
groups') and ties on ports are left alone, and the servo's held registers get
ties of their own inside the west end's region. On release 1.2's placement a
first version of the grouping gave 2,093 ties at 60 um, 1,730 at 80 um and
1,636 at 100 um. Eight tied flip-flops usually fill a box of about 60 um.

Run
---

``make place THREADS=4`` from release 1.2's floorplan and power grid, run
twice with byte-identical logs, then ``make scan``, ``make cell-census``
and ``make check-floorplan`` on the scanned placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Shared ties
   * - Ties after scan
     - 12,831
     - 2,008 (1,740 shared, 264 spare, 4 at the lockups)
   * - Placed cells after scan
     - 100,118
     - 89,295
   * - Worst setup slack at placement
     - +0.112 ns
     - +0.110 ns
   * - Legalizer displacement, total
     - 350,545 um
     - 208,799 um
   * - HPWL after detailed placement
     - 5,366,438 um
     - 5,311,382 um
   * - Floorplan check
     - 62 of 62
     - 62 of 62

Of the 1,740 shared ties 1,221 drive eight pins; the median net is 64.8 um of
half-perimeter. The widest net is 84.8 um with seven pins and 50.6 fF, the
heaviest 73.4 fF with eight SRAM pins, against 0.3 pF allowed by the kit. The
electrical report at placement shows no tie net. Scan stitching gives the
same eight chains and four lockups. The CI placement (no timing) gives 1,773
ties and passes.

The aim of about 1,700 ties is not reached: at eight pins a tie, the tied
pins need at least 1,571 ties, and the 264 spare ties stay. Taking the
10,823 ties off release 1.2's final count gives about 93,300 placed cells,
which leaves about 700 cells for new gates, pads and shift-hold buffers under
94,000. That is a projection. The tree and later stages had not run on this
placement when this was written, and tie nets of up to 85 um were not
analysed for coupling noise.
