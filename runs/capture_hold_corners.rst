Hold in scan capture, one corner a session
==========================================

``make check-capture-hold`` (scripts/capture_hold.tcl) read both corners'
Liberty into one OpenSTA session and timed the slow and fast corner there.
The signoff command reads one corner a session, and its notes on closing say
that with several corners loaded a generated clock's latency mixes them.
clk_core is a generated clock (on the multiplexer's last gate), and the
check times paths between it and ``scan_clk``, so its figures were open to
that.

Trial
-----

A session with one corner loaded (the checkout's scripts/clock_session.tcl
with ``constraints/scan_capture.sdc``, the final database and the views'
SPEF of that corner), run by hand on the final databases of release 1.1 (in
a copy of release 1.1's constraints) and of the eighth pass, against the
two-corner figures of their ``make signoff`` runs (worst hold slack, ns):

.. list-table::
   :header-rows: 1

   * - Corner, paths
     - Release 1.1, both corners
     - Release 1.1, one corner
     - Eighth pass, both corners
     - Eighth pass, one corner
   * - slow, scan_clk to clk_core
     - 0.997
     - 1.010
     - 0.828
     - 0.841
   * - slow, clk_core to scan_clk
     - 1.324
     - 1.542
     - 1.340
     - 1.551
   * - fast, scan_clk to clk_core
     - 0.151
     - 0.383
     - 0.072
     - 0.297
   * - fast, clk_core to scan_clk
     - 0.691
     - 0.696
     - 0.692
     - 0.697

With both corners loaded the fast corner's worst hold read 0.232 ns
(release 1.1) and 0.225 ns (eighth pass) less than with the fast corner
alone. The one-corner path of the eighth pass runs from
``u_system.held_wdata[18]`` (launched on the APB tree, 0.380 ns) through
three hold buffers to ``bus_wdata[18]``, clocked at 1.067 ns behind the west
end's padded branch, with 0.297 ns to spare. The two-corner figure was the
pessimistic one on both layouts, so no hold miss was hidden. The capture
hold that the eighth pass gives away against release 1.1 is 0.086 ns (0.383
to 0.297 ns), where the two-corner figures said 0.079 ns (0.151 to
0.072 ns).

Fix
---

scripts/capture_hold.tcl now times one corner a session through
scripts/clock_session.tcl, and ``make check-capture-hold`` runs it once for
each corner. The target also fails when the SPEF names nets or pins that the
database does not have (OpenSTA's STA-1650 to STA-1652 warnings), which the
old check would have passed over. Seen on the eighth pass's database:

- with the views' SPEF of the same build: PASS, the one-corner figures
  above;
- with the SPEF of an earlier layout (a stale ``views/`` folder of the dev
  build): ``FAIL slow: 3003 SPEF lines name a net or pin that the database
  does not have``, the same at fast, and the target failed.

Release 1.2 was built by ``make signoff`` of commit 883b4ce, which still had
the two-corner check; its figures are given both ways in Release 1.2.

Not changed
-----------

The flow's own hold repair in scan capture (flow/capture_hold.tcl, stage 5)
also loaded both corners in one session. It repaired from a worst of
-1.000 ns and inserted 175 hold buffers on the eighth pass. Changing it
changes the layout, so it waited for the work after release 1.2.

Repair on the fast corner alone
-------------------------------

The repair now loads the fast corner alone and puts a floor of +0.10 ns on
the crossings (``CAPTURE_HOLD_MARGIN_NS``), by hold uncertainty between
``scan_clk`` and ``clk_core``; the core's own paths keep the functional
margin of 0.05 ns. Both versions were run on a copy of release 1.2's
``5_repair.odb`` (lead build, estimated wires):

.. list-table::
   :header-rows: 1

   * - Repair session
     - Worst before
     - Hold buffers
     - Check, fast, scan_clk to clk_core
     - Check, slow
   * - Both corners, 0.05 ns (release 1.2)
     - -1.000
     - 175
     - +0.272
     - +0.761
   * - Fast alone, 0.10 ns on every path
     - -0.475
     - 404
     - not run
     - not run
   * - Fast alone, 0.05 ns and +0.10 ns on the crossings (the flow)
     - -0.525
     - 126
     - +0.109
     - +0.545

A floor of 0.10 ns on every path buffered the core's own paths between 0.05
and 0.10 ns too, mostly the SRAM data inputs (its last endpoint was
``B_DIN[26]`` of slice 4's SRAM), and more than doubled the count, so the
floor was kept to the crossings. The check's figures are on estimated wires;
release 1.2's +0.297 ns was read on the extracted layout. The new layout's
capture hold will be read after extraction.
