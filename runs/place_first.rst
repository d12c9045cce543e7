First complete placement
========================

The second placement of ``trg`` (POSITIONS = 8, routability mode off, 8
threads) completed in 19 min 17 s: global placement in about 4 minutes,
``repair_design`` in about 8, then detailed placement, the placement and grid
checks and the timing report. All regions stay well under the 60% density
limit, and every other floorplan check passes (45 of 45).

.. list-table::
   :header-rows: 1

   * - Region
     - Density
   * - West end
     - 27.2%
   * - Bands 0 to 7
     - 39.6, 44.6, 44.3, 43.9, 41.1, 44.1, 45.1, 29.5%
   * - Channels 0 to 7
     - 44.7, 45.8, 45.5, 45.3, 44.4, 46.0, 44.5, 36.8%

Timing at the slow corner in ``func_fast``, ideal clocks, 5% derates, from
``build/trg/4_place.log``::

   worst slack max -14.401
   tns max -46650.098
   worst slack min -0.378

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``bus_address[2]``
     - ``g_slice[1].u_slice.u_bank.read_enable1``
     - -14.401
   * - ``bus_address[2]``
     - ``g_slice[0].u_slice.u_bank.read_enable1``
     - -14.021
   * - ``g_slice[0].u_slice.u_row_sum.window_length[3]``
     - ``g_slice[2].u_slice.g_patch.u_patch_sum.sums_below[159]``
     - -13.894

Two causes stand out, and neither is a placement problem.

The core register bus is broadcast from the bridge in the west end to the
banks and registers of all eight slices, across about 4 mm, and the RTL takes
address decode and the arbiter's request in the same cycle. The worst path
spends 21 ns in 30 stages, half of them buffers. The bus holds address, write
and data stable from the request until the response, and a responder may
answer a cycle later, so each slice can register the bus on arrival and
decode from that register.

Static configuration (window length, threshold, delays) fans out to every
window and patch of a row. ``repair_design`` splits those nets to the kit's
fanout limit of 8 with ``sg13g2_buf_1``, and a chain of four such buffers on a
0.3 pF load costs 3 to 4 ns. A local copy of the configuration in each slice,
or a wider register bank per slice, removes the long nets.

No timing repair runs at placement, and none was tried, so these figures are
the RTL's own. The hold figure is with ideal clocks and means nothing yet.

After this run the RTL registers the bus, reset and configuration in each
slice and takes ``POSITIONS`` = 4. The same flow then gave::

   worst slack max -8.313
   tns max -7083.837
   worst slack min -0.404

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL, 8 positions
     - Bus registered per slice, 4 positions
   * - Cells without buffers and ties (synthesis)
     - 88,538
     - 72,974
   * - Core
     - 4354.6 x 1088.6 um
     - 4188.5 x 1047.1 um
   * - Design area after placement
     - 2,338,850 um2 (49%)
     - 2,156,110 um2 (49%)
   * - Worst setup slack
     - -14.401 ns
     - -8.313 ns
   * - Total negative slack
     - -46,650 ns
     - -7,084 ns
   * - Densest region
     - channel 5, 46.0%
     - channel 5, 46.6%

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``bus_address[3]``
     - ``delays[155]``
     - -8.313
   * - ``bus_address[3]``
     - ``delays[136]``
     - -8.289
   * - ``bus_address[3]``
     - ``delays[138]``
     - -8.289

The worst paths now end in the west end's DELAY registers (256 bits, 8.8 ns
of data path). Their write decode goes through ``sg13g2_buf_1`` fanout chains
from ``repair_design``, four of them at 1.5 ns each. The rest of the block
has moved up by 6 ns.

.. image:: place.png

Not run: global routing (so no overflow), timing repair, the scan stitching,
and timing in ``func_slow`` and ``scan_shift``.
