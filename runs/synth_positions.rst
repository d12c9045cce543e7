First synthesis and the choice of POSITIONS
===========================================

The first synthesis of the full ``trg`` ran the flow's own Yosys script
(``make synth``) once with ``POSITIONS = 8`` and once with ``POSITIONS = 4``, on
the RTL of commit fd93b48 with the top's default changed for the second run.
Both netlists hold every unit at full size: 64 encoders, 8 row sums, 6 patch
rows, the former, 8 banks with their SRAMs, the rate counters, the servo and
the west end.

From ``build/trg/reports/synth_area.txt`` of each run (slow corner library,
cells without ABC buffers and ties, scan area from the scan flip-flop swap):

.. list-table::
   :header-rows: 1

   * - Figure
     - POSITIONS = 8
     - POSITIONS = 4
   * - Logic cells (no buffers, ties)
     - 88,538
     - 71,315
   * - Flip-flops
     - 11,007
     - 10,031
   * - Cell area, plain flip-flops
     - 1.246 mm2
     - 1.056 mm2
   * - Cell area with scan flip-flops
     - 1.406 mm2
     - 1.202 mm2
   * - Macro area
     - 0.770 mm2
     - 0.770 mm2
   * - Core at 48 % and 4:1
     - 4354.56 x 1088.64 um
     - 4142.88 x 1035.72 um
   * - North band above the strips
     - 365.8 um
     - 312.9 um

Both are far above the plan's estimate of about 32,000 cells. The unit
syntheses show where the cells go: the trigger path alone is 31,246 cells at 4
positions and 47,154 at 8 (the kit has no full-adder cell, so every adder bit
costs about four cells), the eight banks 14,800, the rate counters, servo and
core registers 13,200, and the west end about 1,000.

The rule is to take the value that comes nearer 32,000 placed cells, so
``POSITIONS`` is 4. The trigger resolution is then two fine bins, and the end
bins are 1, 3, 5 and 7. The floorplan still needs at least 0.73 mm2 of cells
for the strips, band and trunk to fit, and 1.20 mm2 clears it with room, so
the core grows to about 4.14 x 1.04 mm instead of the plan's 3.66 x 0.92 mm.

Both counts stay under the specification's ceiling on synthesized cells (1.5
times 64,000), so sign-off's size check passes. The gap to the 32,000 estimate
is a fact of the function at this size, not a target that was missed.
