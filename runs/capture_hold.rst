Hold in scan capture
====================

In scan capture (``test_mode`` high, ``scan_en`` low) both domains run on
scan_clk, and the paths from the APB flip-flops into the core are ordinary
synchronous paths that no sign-off mode times: the functional modes treat
the domains as asynchronous, and ``scan_shift`` holds ``scan_en`` high. The
own check ``make check-capture-hold`` reads the shift mode's constraints with
``scan_en`` at 0 (``constraints/scan_capture.sdc``) on a database with its
clock tree and fails on any negative hold between the two clocks.

On the trial tree of the first four-position placement (``build/trg/5_cts.odb``
of commit 11cce8c, placement parasitics, propagated clocks)::

   PASS slow scan_clk to clk_core: worst hold slack 0.005 ns
   PASS slow clk_core to scan_clk: worst hold slack 0.382 ns
   FAIL fast scan_clk to clk_core: 85 endpoints with negative hold, worst -0.774 ns
   PASS fast clk_core to scan_clk: worst hold slack 0.603 ns
   capture_hold: 1 failed

The failing paths are the ones the second review predicted: the bridge's
held address and data (``u_system.held_address[4]`` and ``held_wdata``) into
the core's bus registers (``bus_address[4]``, ``bus_wdata``), launched by the
APB tree about 1 ns before the core's flip-flops are clocked. The fix is hold
repair with this mode loaded, after the clock tree, which the flow does not
do yet. The check has not run on a routed database.
