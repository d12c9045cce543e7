First synthesis
===============

The first synthesis of the full RTL (``POSITIONS`` = 8) ran in 3 min 24 s
with the flow's delay-mapping ABC script and the Kogge-Stone carry map. From
``build/trg/reports/synth_area.txt``::

   cells (no buffers, ties)      88538
   cells (all, no macros)        186173
   flip-flops                    11007
   clock gates                   17
   cell area (no buffers, ties)  1.246 mm2
   cell area with scan flops     1.406 mm2
   macro area                    0.770 mm2

The area is well above the 0.73 mm2 that the 880 um core height needs, so the
outline check holds. But the cell count is 2.8 times the plan's 32,000. The limits
file sets 64,000 cells, and the synthesized netlist may hold 1.5 times that
(96,000), which it still meets. The flip-flop count (11,007) is
close to the plan's 9,000, so the excess is in the gates: about 77,500 against
the plan's 23,000. About 98,000 buffers came with it from ABC, and the
floorplan removes them.

For the choice of ``POSITIONS``, we also synthesized with 4 positions in a
scratch folder.

.. list-table::
   :header-rows: 1

   * - POSITIONS
     - Cells without buffers and ties
     - Flip-flops
     - Cell area with scan
   * - 8
     - 88,538
     - 11,007
     - 1.406 mm2
   * - 4
     - 71,315
     - 10,031
     - 1.202 mm2

Neither comes near 32,000, so the parameter alone does not bring the block to
its planned size. The floorplan is sized from the 8-position netlist: a core
of 4354.6 x 1088.6 um at 47.9% (die 4374.7 x 1111.3 um), with slices of
525.6 um, a band 365.8 um tall and channels 348.6 um wide.

Not checked here: equivalence, and whether the gate count comes from one unit
or is spread over all of them.
