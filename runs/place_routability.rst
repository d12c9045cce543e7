First placement, routability mode
=================================

The first full-size placement of ``trg`` (POSITIONS = 8) ran global placement
in routability mode on 8 threads. It took about 38 minutes of wall time, most
of it in the placer, and then stopped at the grid check after detailed
placement.

The placer's routability loop ran four rounds and reverted each time, because
the estimated congestion did not improve::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0859
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0867
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0882
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0906
   [INFO GPL-1003] Routability mode iteration count: 523
   [INFO GPL-1005] Routability final weighted congestion: 1.0812

So the mode bought almost nothing here and cost more than CI's whole budget.
We turned it off by default (``PLACE_ROUTABILITY=0``), and judge congestion at
global routing instead.

The stop itself came from the floorplan. The buffer of ``fe_clk`` was placed
in the top row with a fixed ``MX`` orientation, but that row is ``R0``, so its
rails missed the Metal1 followpins::

   [WARNING PSM-0039] Unconnected instance u_fe_clk_buffer.u_cell/VDD at location (21.557um, 1092.872um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan now takes the orientation from the row it places a cell in, for
the forwarded-clock buffers and the clock multiplexer alike. The check is
what CI relies on for an unconnected supply, and it caught this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routability on
     - Routability off (next run)
   * - Wall time of the stage
     - 38 min, stopped at the grid check
     - 19 min, complete
   * - Placer iterations
     - 896, of which 523 in routability mode
     - 459
   * - Weighted congestion at the end
     - 1.081
     - not reported outside routability mode
   * - Buffers from repair_design
     - 6,359 in 2,106 nets
     - 6,369 in 2,094 nets
   * - Largest legalisation move
     - 96.4 um
     - 94.9 um

The database of this run was not kept, so no timing was read from it, and
neither placement has been globally routed, so the congestion that matters is
still unmeasured.
