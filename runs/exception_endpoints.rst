Excepted endpoints: release 1.1 against the eighth pass
=======================================================

The signoff command's ``excepted_endpoints`` figure rose from 670 (release 1.1)
to 678 (eighth pass), which the record check flagged in the eighth pass's
``make signoff``. The exceptions themselves did not change between the two
commits; only the clock root pin named in the mode files did (``/X`` of the
old bypass cell to ``/Y`` of the NAND3 merge).

Method
------

``make exception-endpoints`` (scripts/exception_endpoints.tcl) reads each
signed-off mode's constraints back from their text, gives the ``-from`` and
``-to`` lists of every ``set_max_delay`` to ``find_timing_paths`` on
``8_final.odb`` with the slow Liberty, and writes one line for each endpoint
that the exception reaches, to ``reports/exception_endpoints.MODE.txt``. Each
``set_max_delay`` in the constraints has a ``set_false_path -hold`` on the
same lists. The census is a report, not a check: it stops only when an
exception reaches no endpoint or the session stops, and
``make exception-endpoints-case`` (tests/cases/exception_unreached.sdc, a
``set_max_delay`` from ``test_mode``, which func_fast holds at 0) was seen to
stop on its ERROR line.

We ran it on the eighth pass's database (the dev build, the same layout as the
clean clone of 7941e03) with the checkout's constraints, and by hand with the
same script on release 1.1's ``8_final.odb`` with release 1.1's constraints
(commit 8b0531a).

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.1
     - Eighth pass
   * - func_fast (11 exceptions)
     - 153
     - 155
   * - func_slow (11 exceptions)
     - 153
     - 155
   * - scan_shift (9 exceptions)
     - 29
     - 29
   * - Sum
     - 335
     - 339

The signoff command's figure is twice the sum in both builds (670 and 678),
which fits one count for the ``set_max_delay`` and one for the
``set_false_path -hold`` on the same endpoints; we did not read how the
command counts.

Every difference lies in the two exceptions between ``pclk`` and
``clk_core`` (func_fast.sdc and func_slow.sdc, lines 46 and 48), and every one
is a scan data pin. The 151 other endpoints of each functional mode are the
same in both builds::

   release 1.1 only   pclk -> clk_core   bus_wdata[3]$_DFFE_PP_/SCD
   release 1.1 only   clk_core -> pclk   u_system.held_address[4]$_DFFE_PP_/SCD
   eighth pass only   pclk -> clk_core   bus_address[5]$_DFFE_PP_/SCD
   eighth pass only   pclk -> clk_core   bus_wdata[8]$_DFFE_PP_/SCD
   eighth pass only   clk_core -> pclk   apb_pready$_SDFF_PN0_/SCD
   eighth pass only   clk_core -> pclk   u_system.held_address[7]$_DFFE_PP_/SCD

Cause
-----

The scan chains are stitched by location after global placement. Where a
chain passes from a ``pclk`` flip-flop to a ``clk_core`` one, or back, the
link's ``Q`` to ``SCD`` path crosses between the two clocks in the functional
modes and falls under their ``set_max_delay``; ``scan_en`` is held at 0 there,
so the path carries no function. Release 1.1 has two such links in each
functional mode and the eighth pass four. The scan chain lists of the two
builds (``build/trg/scan_chains.txt``, written by ``make scan``) say why: in
release 1.1 the 169 flip-flops of the APB domain lie in one run on chain 0,
between two lockup latches, so the chain passes into and out of that domain
once; in the eighth pass they lie in two runs, 154 on chain 0 and 15 on
chain 1, each between two lockup latches, so the chains pass into and out of
it twice. The placement, and with it the stitching order, differs between
the two layouts. In scan_shift every chain runs on ``scan_clk`` and the
census is the same in both builds.

The rise from 670 to 678 is therefore traced in full: four more scan links
between ``pclk`` and ``clk_core`` flip-flops, counted in two modes, and no
change in what the functional exceptions cover. The renewed record
(runs/signoff.csv, 678) holds for release 1.2, whose layout is rebuilt from the
same flow.
