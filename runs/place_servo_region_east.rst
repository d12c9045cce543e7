Servo held at the east side of a wider west end
===============================================

Both tree runs showed the servo's one gate driving flops spread along the
strip, so we held the servo and its gate in the west end again, on the netlist
of the placement with timing repair.

A region over the whole west end, widened to 250 um, still failed detailed
placement after 32 min 16 s::

   Total Placement Failures:         17
   [INFO DPL-0035]  input13121
   [INFO DPL-0035]  u_servo.codes\[31\]\[1\]$_DFFE_PP__57603
   [ERROR DPL-0036] Detailed placement failed.

The failures were port input buffers of the west pins and ties made for servo
flops. Both placers keep every cell outside a group out of its region, so a
port buffer next to the west edge had to move past the region's east edge,
more than the legalizer's 240 um. The region is now ``WEST_END_REGION_UM``
(150 um) wide at the east side of the west end, which leaves 100 um along the
west edge for the port buffers and lets the ties step out sideways. That run
placed legally in 26 min 9 s on 8 threads (setup +0.074 ns, hold -0.268 ns).
``make check-floorplan`` passed all 46 checks, with the west end at 34.6% and
its 787 held cells inside, but on a second placement with the same settings
on 4 threads, which the check's make rule rebuilt. The tree below was built on
the 8-thread placement.

The clock tree (45 s) and its report (2 min 35 s) on that placement gave::

   FAIL func_fast slow: insertion 3.308 ns (limit 2.7) at servo_rdata[1]$_SDFF_PP0_/CLK
   FAIL func_fast slow: skew 1.006 ns (limit 0.6) over 10363 pins, earliest 2.165 at bus_wdata[11]$_DFFE_PP_/CLK, common path credit 0.137
   PASS func_fast fast: insertion 1.592 ns (limit 2.7) at servo_rdata[1]$_SDFF_PP0_/CLK
   PASS func_fast fast: skew 0.539 ns (limit 0.6) over 10363 pins, earliest 0.991 at bus_wdata[11]$_DFFE_PP_/CLK, common path credit 0.062
   FAIL func_slow slow: insertion 3.292 ns (limit 2.7) at servo_rdata[1]$_SDFF_PP0_/CLK
   FAIL func_slow slow: skew 1.006 ns (limit 0.6) over 10363 pins, earliest 2.151 at bus_wdata[11]$_DFFE_PP_/CLK, common path credit 0.135
   PASS func_slow fast: insertion 1.589 ns (limit 2.7) at servo_rdata[1]$_SDFF_PP0_/CLK
   PASS func_slow fast: skew 0.539 ns (limit 0.6) over 10363 pins, earliest 0.989 at bus_wdata[11]$_DFFE_PP_/CLK, common path credit 0.061

.. list-table::
   :header-rows: 1

   * - func_fast, slow corner (ns)
     - Servo free
     - Servo in the west end
   * - Servo
     - 3.05 to 3.81
     - 2.94 to 3.31
   * - Banks
     - 2.66 to 3.19
     - 2.78 to 3.06
   * - Free flops
     - 2.53 to 2.86
     - 2.40 to 2.93
   * - Insertion
     - 3.812
     - 3.308
   * - Skew
     - 1.395
     - 1.006
   * - Fast corner insertion, skew
     - 1.954, 0.839
     - 1.592, 0.539

The fast corner now passes in both modes. The slow corner still misses, by the
trunk (taps at 1.74 to 1.76 ns) and the four or five cells below each tap, as
the record of the fanout-8 trees explains. Setup after the tree was -0.348 ns
and hold -2.900 ns, with no repair. The region is not yet the Makefile's
default (``WEST_END_CELLS`` is still empty and ``WEST_END_UM`` 150), and no
later stage has been run on this placement.
