Placement with timing repair
============================

The placement of the four-position netlist (commits 7ccf353 and 87a52c1: slice-local
copies of reset, configuration, bank requests and intake close, and a
registered bus response) read -8.313 ns at the slow corner before any timing
repair. Its worst paths were the DELAY registers' write enables, which the
placer had spread between the core registers in the west end and the slices
that read them, and the bus and intake-close nets that crossed the strip
through chains of ``sg13g2_buf_1`` left by ``repair_design``::

   Startpoint: bus_address[3]$_DFFE_PP_
   Endpoint: delays[155]$_SDFFE_PP0P_
   ...
     4    0.222    1.399    1.520    6.446 ^ fanout14697/X (sg13g2_buf_1)
     8    0.211    1.335    1.521    7.967 ^ fanout14696/X (sg13g2_buf_1)
   ...
                                    -8.313   slack (VIOLATED)

A trial ``repair_timing`` on that database brought it to -2.757 ns and
showed the next layer: ``intake_close`` into all eight banks, the merged
bank response into the bridge, and the window-length copies into the row
sums. The RTL took the first two (registered per slice and at the top), and
the flow changed in three ways:

* placement reads ``constraints/flow.sdc``, which frees the scan pins, so
  ``buffer_ports`` and ``repair_design`` buffer ``scan_en`` (10,473 loads)
  instead of leaving it as a constant net;
* the flow repairs to a 0.75 ns slew instead of Liberty's limit;
* global placement is timing-driven, and ``repair_timing -setup`` runs after
  ``repair_design``.

``make place-timing`` then reads the placed database with each functional
mode's sign-off constraints at the slow corner, ideal clocks and 5 %
derates::

   mode func_fast
   worst slack max 0.171
   tns max 0.000
   mode func_slow
   worst slack max 2.010
   tns max 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack, ``func_fast``, slow corner
     - -8.313 ns
     - +0.171 ns
   * - Total negative slack
     - -7,083.8 ns
     - 0
   * - Design area
     - 2,156,110 um2 (49 %)
     - 2,222,194 um2 (50 %)
   * - Placement run time, 8 threads
     - about 5 min
     - about 29 min

The worst endpoints are now the servo's code registers (``u_servo.codes``)
at +0.171 ns, whose flops still spread along the strip. The flow's own
report in ``4_place.log`` reads -3.461 ns, all of it on ``scan_en`` into the
APB flip-flops under the flow constraints' crossing bound, a path that the
functional modes hold at 0; ``constraints/flow.sdc`` now cuts it for the
flow alone. Hold was not judged at placement (ideal clocks).

Clean checkout
--------------

``.ci/run`` on a fresh clone of commit e57ec8e, with an empty ``HOME`` and no
cached build, passed all five checks in 32 minutes (ci-function, ci-place,
ci-early, check-floorplan with 55 items, check-floorplan-case). That
placement differs from the one above only by the scan exclusion list, which
moved the clock multiplexer's four remaining flip-flops out of the scan swap.
``make place-timing`` on it read::

   mode func_fast
   worst slack max 0.406
   tns max 0.000
   mode func_slow
   worst slack max 2.740
   tns max 0.000

The worst ``func_fast`` endpoints are the DELAY registers (``delays[244]``)
at +0.406 ns.

Clean checkout with the servo region
------------------------------------

Commit 113dbbc holds the servo in the east 150 um of a 250 um west end.
``.ci/run`` on a fresh clone passed all five checks in 49 minutes, 32 of them
in timing-driven global placement (check-floorplan now 56 items). ``make
place-timing`` on that placement read::

   mode func_fast
   worst slack max 0.074
   tns max 0.000
   mode func_slow
   worst slack max 2.462
   tns max 0.000

The worst ``func_fast`` endpoint is now in the servo (``u_servo.code_now[0]``).
The 0.33 ns lost against the run without the region is what the servo pays
for sitting 0.2 to 4 mm from the slices whose counts it reads; the trial
tree gains 0.5 ns of insertion and 0.4 ns of skew from it.
