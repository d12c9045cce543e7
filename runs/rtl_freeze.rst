RTL freeze
==========

The RTL is frozen at commit 04d1f43. Its last change came from a failing
check: the four-state reset simulation failed on the synthesized netlist
because the bridge's reset request read its answer from clk_core before
clk_core had run (runs/reset_xcheck.rst). From here on an RTL change needs a
reason from a report, a review finding or a failing test.

Figures of the frozen RTL, from ``make synth`` and ``make floorplan`` on that
commit (``build/trg/reports/synth_area.txt`` and ``floorplan.txt``)::

   cells (no buffers, ties)      72588
   flip-flops                    10530
   clock gates                   17
   cell area (no buffers, ties)  1.094 mm2
   cell area with scan flops     1.247 mm2
   macro area                    0.770 mm2

   die                4223.52 x 1073.52 um
   core               4203.36 x 1050.84 um (4.417 mm2)
   utilization        47.7%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area, with scan flip-flops
     - 1.247 mm2 (1.094 mm2 before scan)
   * - Macro area, eight ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 0.770 mm2
   * - Core at 48 % utilization and 4:1
     - 4203.36 x 1050.84 um, 47.7 % at the floorplan
   * - Die, with 10 um core margins
     - 4223.52 x 1073.52 um

The outline is the specification's to add to its limits; the project's copy
of the limits is not edited here.

Bench, coverage and mutants on the frozen RTL (``signoff run --only
lock,design,bench,coverage,mutants``): bench 18 of 18, 99.2 % of lines and
98.5 % of branches, mutants 29 of 30 and 20 of 20.
