Leaf drive and inverter-pair pads, tree-stage trials
====================================================

Release 1.2 drives every clk_core leaf with a ``sg13g2_buf_8`` and every
level above it with a ``sg13g2_buf_16``; clock slew is 46 ps at the typical
corner against the 150 ps bar, and the 701 free-running leaves take
12.0 mW. The tree now sizes each leaf and level-1 buffer for its load, the
smallest that keeps 0.16 ns of slew at its loads at the slow corner (about
0.105 ns typical), and pads with pairs of ``sg13g2_inv_2``, whose rise and
fall differ by 1.8 ps where release 1.2's ``buf_8`` pads differ by 9.4 ps.
The code was on the branch ``leaf-drive`` (commits b6828c1 and b474b0e),
since no version had been accepted. The branch never landed and is not in
the repository, so the code has to be written again from this record. Every version was built on the tie-sharing placement
(runs/tie_sharing.rst) and judged at the tree stage on estimated wires with
the scripts of that branch: ``scripts/clock_report.tcl``,
``scripts/clock_offsets.tcl``, ``scripts/clock_phase.tcl`` (low phase from
rise and fall arrivals; 3.432 ns at ``fe_clk`` on release 1.2's tree, where
the timed switch measured 3.429 ns) and ``scripts/tree_power.tcl`` (typical
corner, release 1.2's workload activity; 62.30 mW on release 1.2's tree
against sign-off's 61.60).

First tree and its routed trial
-------------------------------

The first version kept the capture registers' leaves at ``buf_8`` and let
the padding stack its pairs at each branch entry. At the tree stage it read
2.618 ns of insertion and 0.792 ns of skew: the capture leaves arrived up to
0.4 ns before the rest of their branches, and legalization spread the west
end's 16 stacked pairs over 20 um, which made the west branches 0.15 to
0.21 ns later than the padding had aimed. It was routed anyway, from
placement, to measure the new stages against extraction (clone of the main
line at 9f041fb with the first tree, ``make views THREADS=8
ROUTE_THREADS=10``). Global route repaired to setup +0.209 ns and hold
+0.051 ns, the detailed route ended with 0 violations, and the extracted
timing needed no ECO (setup +0.242 ns, hold +0.057 ns). With nothing to
route, ``flow/eco_route.py`` stopped::

   [INFO DRT-0157] Number of guides:     0
   [ERROR DRT-0626] Guide loading failed.
   ERROR eco_route: detailed_route: DRT-0626

It now keeps the routed database when the ECO touched no net (commit
ea498fc), and the trial's last stages were started again with that fix.

Against the clock report on the routed trial with its extraction, the
estimate was 2.618 ns and the extraction 2.628 ns, skew 0.792 and 0.801 ns.
Per branch the slices came out about 0.07 ns earlier against their estimate
than on release 1.2, the west free group +0.010 ns and the servo's branches
+0.095 and +0.114 ns: small leaves and inverter pads lose more to routed
wire than the estimate shows. Release 1.2's own estimate against its
extraction also differs from ``flow/clock_correlation.csv``, which is still
release 1.1's: west free group -0.066 ns against -0.131, servo -0.023 and
+0.004 against -0.094. Both tables are on the branch
(``runs/clock_correlation_release_1.2.csv``,
``runs/clock_correlation_leaf_trial.csv``).

Later versions
--------------

The fixes that followed: pads placed in rows, a shared pad chain on the
west spine before branch pads, the branches timed again after legalization
(up to three rounds), capture leaves sized with their neighbours and grown
only while a capture register is later than its bound, pads on launch leaves
only where no branch passes the target, and SRAM leaves at full drive. At
the tree stage (func_fast, slow corner unless said):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First tree
     - v7, release 1.2's differences
     - v8, the trial's differences
   * - Leaves ``buf_1/2/4/8``
     - 0/0/0/1380
     - 40/830/130/380
     - 32/790/142/416
     - 28/722/149/481
   * - Insertion estimate, func_fast / func_slow (ns)
     - 2.444 / 2.465
     - 2.618 / 2.639
     - 2.329 / 2.350
     - 2.317 / 2.337
   * - Skew, slow / fast (ns)
     - 0.510 / 0.231
     - 0.792 / 0.296
     - 0.508 / 0.283
     - 0.496 / 0.348
   * - ``fe_dac`` launch, fast, from the mean (no earlier than -0.049)
     - -0.049
     - +0.010
     - -0.054
     - -0.126
   * - ``ser_valid`` launch, fast (no earlier than -0.009)
     - -0.009
     - -0.039
     - -0.037
     - -0.027
   * - ``ser_data`` earliest launch, fast (no earlier than -0.043)
     - -0.043
     - -0.071
     - -0.072
     - -0.062
   * - SRAM pins after their earliest launch, fast (at most 0.045)
     - 0.045
     - 0.048
     - 0.022
     - 0.048
   * - Low phase at ``fe_clk``, slow (ns)
     - 3.432
     - 3.574
     - 3.582
     - 3.579
   * - Clock group (mW)
     - 22.28
     - 15.30
     - 14.99
     - 15.04
   * - Worst clock-pin slew, typical (ps)
     - 48.8
     - 108.2
     - 106.3
     - 106.0

No version is accepted. Insertion, fanout (at most 8), clock-pin slew, the
low phase and the saving (7.2 to 7.3 mW in the clock group) pass, but the
launch registers' fast-corner offsets are earlier than release 1.2's in every
version, and v8's ``fe_dac`` leaf is 0.077 ns early, because the trial puts
the servo's branch later, the servo is padded less, and the pad that would
fix ``fe_dac`` is refused for passing the target. ``ser_data`` and
``ser_ready`` share leaves, and their joint window is narrower than one pad
pair. Measured against ``ser_clk``, the serializer's hold is better than in
release 1.2 (``ser_data`` earliest less ``ser_clk``: -0.018 ns in v8 against
-0.033 ns), but the bound is on the offsets.

Launch leaves of their own
--------------------------

The clock paths of the worst launch registers showed two causes. All 56
``ser_data`` registers and the ``ser_valid`` register also capture
``ser_ready``, so the capture rule had grown their shared leaves to
``buf_8`` before the padding, against a mean that then came later. And the
``fe_dac`` registers hung under the west end's padded spine, whose delay is
mostly cells and pads that run at about 0.45 of their slow delay at the fast
corner, where the slices' trunk wire shrinks less, so the west end drifts
early at the fast corner. v10 (branch ``leaf-drive``, commit b474b0e) gives
launch registers leaves of their own, sizes them for slew only, leaves them
out of their branch's latest sink, and pads them up to the insertion aim
(``CTS_INSERTION_AIM_NS``, 2.55 ns with the differences) while their capture
registers stay within bounds. Against v7, both with release 1.2's
differences:

.. list-table::
   :header-rows: 1

   * - Figure (tree stage)
     - Bound
     - v7
     - v10
   * - Insertion estimate / with the differences (ns)
     - 2.55 aim
     - 2.329 / 2.325
     - 2.329 / 2.322
   * - Skew, slow / fast (ns)
     - 0.50 aim
     - 0.508 / 0.283
     - 0.508 / 0.283
   * - ``fe_dac`` launch, fast
     - -0.049
     - -0.054
     - -0.028
   * - ``ser_valid`` launch, fast
     - -0.009
     - -0.037
     - -0.028
   * - ``ser_data`` earliest launch, fast
     - -0.043
     - -0.072
     - -0.032
   * - ``ser_ready`` capture latest, fast
     - -0.009
     - -0.037
     - -0.018
   * - ``fe_thermo`` capture latest, fast
     - +0.066
     - +0.031
     - +0.031
   * - SRAM pins after their earliest launch, fast
     - 0.045
     - 0.022
     - 0.022
   * - ``ser_clk``, slow / fast
     - +0.122 / +0.060
     - -0.091 / -0.054
     - +0.078 / +0.017
   * - ``ser_data`` earliest less ``ser_clk``, fast
     - -0.033 in release 1.2
     - -0.018
     - -0.049
   * - Clock group (mW)
     -
     - 14.99
     - 14.91

``ser_valid`` still fails. The one register launches ``ser_valid`` and
captures ``ser_ready``, so both its fast bounds are -0.009 ns and only that
value passes, while a pad pair moves it about 0.045 ns at the fast corner.
The serializer's hold against ``ser_clk`` got worse, because ``ser_clk``
joined a later net once slice 3's leaves changed. Skew is 0.508 ns against
the 0.50 aim. The builder still aims the port registers with slow-corner
stand-in bounds: timing the fast corner inside its two-corner session gives
wrong fast arrivals, since ``flow/clock_rc.tcl``'s trunk wire models reach
only the slow corner (``fe_dac_code[0]`` read 1.115 ns there against 0.963 ns
in a session of the fast corner alone). v10 was not routed.

v8 to global route
------------------

v8's tree was taken on through repair, the capture-hold repair and global
route by hand (the branch's scripts, ``-threads 8``). Global route ended with
no overflow on any layer, setup +0.205 ns and hold +0.050 ns on its
estimate. ``scripts/cell_census.py`` on ``6_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Global-routed database
     - Release 1.2
     - v8 on shared ties
   * - Placed cells
     - 103,886
     - 93,161
   * - Ties
     - 12,831
     - 2,008
   * - Clock tree buffers
     - 1,724
     - 1,693
   * - Repair buffers
     - 13,613
     - 13,572
   * - Hold buffers
     - 1,017
     - 1,190

Release 1.2 gained 247 cells after global route, so v8 would end near
93,400, under the 94,000 aim before any clock gate. The hold buffers rose
because the capture-hold repair, timing the fast corner alone, inserted 406
buffers where it inserted 126 on release 1.2's tree: its last endpoint was a
core path (``bin_before[2]`` of an edge encoder), not a crossing. The
functional repair before it times both corners in one session, where the
small leaves' latencies mix, and left core paths that the one-corner reading
finds under its 0.05 ns. The functional repair may then be short of what
sign-off reads at the fast corner; that is to be checked on the next routed
trial, and the functional repair is to move to one corner a session too.

Open
----

- The per-branch differences are not settled: the trial had the first
  tree's stacked pads, and its extraction was read before the ECO stage. A
  routed trial of v8 is the next step, and ``flow/clock_correlation.csv``
  is renewed from it before any padding is aimed.
- The trunk's centre buffer input reads 0.293 ns of slew at the slow corner
  on the estimate (0.426 ns on the trial's extraction, 0.256 ns in release
  1.2); it is not a register clock pin, but it was not reworked.
- The forwarded clocks after extraction are predicted, not measured: v8's
  ``fe_clk`` about +0.09 ns slow and -0.106 ns fast against the bounds of
  -0.035 and -0.125 ns.
- The combinational group reads 3.16 mW on every tie-sharing database
  against 2.34 mW on release 1.2's tree stage. It comes from the placement,
  not the tree, and was not traced.
