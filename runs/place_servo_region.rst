Servo held in the west end
==========================

The trial tree showed the servo's one clock gate driving 786 flops spread
along the whole strip (see the trial tree's record). So we held the servo and
its gate in the west end with an inclusive region, the plan's place for it.

With the plan's 150 um west end, detailed placement failed::

   Total Placement Failures:         75
   [INFO DPL-0034] Detailed placement failed on the following 75 instances:
   [INFO DPL-0035]  u_servo.codes\[45\]\[6\]$_DFFE_PP__32505
   [ERROR DPL-0036] Detailed placement failed.

All 75 were tie cells made for servo flops. The floorplan had put the ties of
the servo's flops into the region with their loads, and the ties that
placement makes again after global placement went there too. The region had
no room left for them, because the servo alone is 1,573 cells and 55,600 um2,
and the APB slave, the bridge, the core registers, the clock multiplexer and
the buffers of 80 west pins share the 150 x 1088 um west end (163,000 um2 of
rows). The plan sized the west end for a servo of about half that.

We then left tie cells out of the region, so that they go wherever their
loads are, and widened the west end to 200 um (``WEST_END_UM``), which
shortens each slice by about 6 um. Detailed placement still failed, now on 36
cells, and ties of flops outside the servo were among them::

   Total Placement Failures:         36
   [INFO DPL-0035]  trg_21982
   [INFO DPL-0035]  apb_pslverr$_SDFF_PN0__22016
   [ERROR DPL-0036] Detailed placement failed.

So the west end is packed beyond what the legaliser can reach, whatever the
ties do, and widening it by a third was not enough. We went back to a 150 um
west end with no region (``WEST_END_CELLS`` empty), and the servo's clock
stays as in the trial tree. The fix belongs in the RTL: the servo keeps 786
flops behind one gate, and its held counts can either live in the slices
behind their rate gates or be read from the rate counters during the walk.

.. list-table::
   :header-rows: 1

   * - West end
     - Region
     - Detailed placement
   * - 150 um
     - none
     - legal (first complete placement)
   * - 150 um
     - servo and its ties
     - 75 cells failed
   * - 200 um
     - servo, ties left out
     - 36 cells failed

Both failed runs used about 20 minutes each, and no timing was read from them.
