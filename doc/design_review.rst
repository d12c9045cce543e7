Liardel-TRG design review
=========================

Before design work began, the plan was reviewed by reviewers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show (R1 to R22). A second
review of the corrected plan found S1 to S6. A1 is the later change that added
the forwarded clocks ``fe_clk`` and ``ser_clk``, put through the same
questions. C1 to C3 were found by a reading of the clock-tree change for
insertion delay after release 1.1, aimed at what breaks at the limits, the
corners and the mode changes when the tree gets shallower and earlier. P1 to
P5 were found by the same kind of reading of the power and area recovery plan
after release 1.2, across ordinary operation, mode changes and the budgets.
The fixes below are part of the plan and of Liardel-TRG interface.

The last column names the bench run (by its plusargs), script or sign-off
check that covers each finding. Every bench run named here passes on the RTL
(``signoff run signoff/trg.toml --only lock,design,bench``). The scripts and
the layout checks are recorded in runs/ as they run, and a row whose check
has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All eight pixels of a row end a pulse in cycle t and pixel 7 ends another
       at t+3. With one pending register per pixel that ninth event is lost,
       although nine events in nine cycles is within capacity.
     - serious
     - Two-entry queue per pixel. No loss while a pixel's events are at least 8
       cycles apart (9 while histogram reads run). The switch simulation stays
       inside that load and requires ``BANK_LOST`` to stay at zero.
     - test=hist_hazard, timed switch simulation
   * - R2
     - An increment writes word X on port B on the edge where an APB read of X
       samples port A. A carry from 0x0000FFFF can then read as 0x0001FFFF.
     - serious
     - APB reads take an arbiter slot and use the increment's forwarding. The
       SRAM model drives X on a same-edge collision.
     - test=hist_read
   * - R3
     - A clear writes 0 to word 0 at edge n+2 and an increment issued at n then
       writes 1001 at n+4. Queued events also compete with the clear for
       port B.
     - serious
     - The clear closes intake, counts queued events as skipped, waits 4
       cycles, drops the forwarding entries and walks port B with the arbiter
       stopped.
     - test=hist_read
   * - R4
     - E1 to E3 need 610 to 660 scan flip-flops per slice, 55 to 60% of a
       440 x 160 um band before any logic, and near 100% with it, while the
       channels sit near 25%.
     - serious
     - E1 and E2 in the band, E3 and E4 at the north end of the channels. Core
       about 3.66 x 0.92 mm. Each region held under about 60% density.
     - scripts/check_floorplan.py on the first placement
   * - R5
     - clk_bp stops, a timeout clears only its enable and clk_loc takes over.
       When clk_bp returns, stale synchronizer stages raise its enable for a
       cycle and put 0.5 and 0.75 ns pulses on clk_core. A timeout could also
       cut a running clock that waits on a drain.
     - serious
     - A source monitor shows whether a source runs. The clear acts only on a
       stopped source, also clears its select synchronizer and holds both until
       that source is selected again.
     - timed switch simulation with a source that stops and returns,
       test=clock
   * - R6
     - After an odd number of transfers, ``core_rst_n`` alone returns the core
       half's toggle to 0, so the last write repeats and the next access can
       complete at once with stale data. After a timeout, the next transfer
       can complete on the old acknowledge.
     - serious
     - Each reset clears both bridge halves. The APB half answers PSLVERR until
       the core half has taken the reset. After a timeout the bridge stays
       busy until the late acknowledge or a reset.
     - test=reset_core, test=reset_apb, test=reset_both, test=apb
   * - R7
     - The servo is off after reset, so its gate gives its flip-flops no edge
       and ``fe_dac_valid`` can stay high through reset from a random start.
     - serious
     - Each gate enable includes the synchronized core reset, and the reset's
       minimum length allows for the gate.
     - sign-off gatesim from random starts, four-state reset simulation
   * - R8
     - Without a backplane, ``presetn`` selects clk_bp, which never runs, and
       the core freezes. A core reset applied while the clock is stopped is
       never seen.
     - serious
     - A switch to a stopped source is refused. After ``presetn`` clk_bp starts
       if it runs and clk_loc otherwise. A reset pulse is held until clk_core
       runs.
     - test=clock_nobp (no clk_bp from power-up), test=clock (reset while stopped)
   * - R9
     - T1 waits in the output register for 10 cycles and T2 waits in a
       four-entry queue, then loads 12 or more edges after E1, too late for the
       front end's buffer.
     - serious
     - One skid entry behind the output register. A trigger that cannot load
       it within 7 edges is dropped and counted.
     - test=backpressure, ``trigger_latency_cycles`` over all delivered
       triggers in test=workload
   * - R10
     - One servo gate at the west end clocks rate counters in all slices, up to
       3.3 mm away, for about 3.5 ns of insertion and 1 ns of skew.
     - serious
     - One rate-counter gate per slice under its tap, 17 gates in all.
     - clock report script after the tree
   * - R11
     - The multiplexer stages take 0.7 to 0.9 ns and a bank branch about
       1.0 ns at the slow corner, so insertion summed to 2.8 to 2.85 ns
       against 2.7.
     - serious
     - Budget of 0.8 + 0.75 + 1.0 + 0.15 ns with a ``sg13g2_buf_16`` trunk and
       up to three taps per slice. A trial tree must show the margin before
       the outline is frozen.
     - ``make clock-report``. The first routed layout missed (3.468 ns at
       the slow corner, runs/first_full_pass.rst). With the tree of
       runs/cts_spine.rst (split centre, gates on the branches, ``buf_16``
       above the last level, buffer-only clock nets on Metal4 and Metal5) the
       second routed layout measures 2.697 ns at the slow corner and
       1.281 ns at the fast one with extracted parasitics: met, with only
       3 ps to spare (runs/second_pass.rst). The third routed layout, with
       the same tree, measures 2.612 ns and 1.238 ns (runs/third_pass.rst).
       The fourth misses by 6 ps in func_fast: 2.706 ns at the slow corner
       (2.686 ns in func_slow) at slice 5's SRAM clock pin, whose leaf
       buffer stands about 300 um away and also drives six flops beside
       itself, and
       1.268 ns at the fast corner (runs/fourth_pass.rst). The fifth,
       with a leaf of its own for each SRAM's clock pins, misses by 65 ps:
       2.765 ns in func_fast and 2.747 ns in func_slow at the slow corner,
       at a rate counter of slice 2, since the tree is padded to its
       latest branch on estimated wires (a bank branch with leaf groups up
       to 400 um wide), and 1.283 ns at the fast corner
       (runs/fifth_pass.rst; own pending row clock_insertion_ns).
   * - R12
     - A gate's clock pin arrives about 0.65 ns before its own flip-flops, so
       counting gate pins fails by construction, and stock tree building
       leaves 270 to 330 ps between gated and free branches.
     - serious
     - Gates at one depth under each tap driving one buffer, free branches
       padded to that depth, skew counted over register and SRAM clock pins.
     - clock report script in func_fast and func_slow. The gates now hang on
       the branch buffers with the slice taps beside them, so gated and free
       flops are four cells below the branch; skew on the second routed
       layout is 0.526 ns at the slow corner and 0.368 ns at the fast one
       (runs/second_pass.rst), on the third 0.459 ns and 0.332 ns
       (runs/third_pass.rst), on the fourth 0.589 ns and 0.383 ns
       (runs/fourth_pass.rst), and on the fifth 0.482 ns and 0.291 ns
       (runs/fifth_pass.rst).
   * - R13
     - Five to seven positions do not spread evenly over 8 bins, and 4
       positions ending at bins 0, 2, 4 and 6 see a coincidence that completes
       in bin 7 one cycle late.
     - minor
     - ``POSITIONS`` is 4 or 8, and position i ends at bin
       8(i+1)/``POSITIONS`` - 1.
     - test=trigger (hits completing in bin 7), at the value set by the first
       synthesis. The bench cannot override the parameter, so the other value
       is not covered.
   * - R14
     - Events to one address two or three cycles apart miss a forwarding source
       that holds only the write register.
     - minor
     - Forwarding from the write register and two delayed copies, newest
       first.
     - test=hist_hazard (gaps of 1, 2 and 3 cycles)
   * - R15
     - The SRAM hold figure left out ``ADDR``, which needs up to 1.38 ns at the
       slow corner.
     - minor
     - About two ``sg13g2_dlygate4sd3_1`` on each driven macro input, with room
       beside the pins.
     - sign-off hold at both corners on the first routed run
   * - R16
     - East-west buses were routed on TopMetal1, which runs north to south.
     - minor
     - Metal5 is the only east-west layer over a strip. Metal5 straps stay off
       the strips, and the tracks at each crossing are budgeted.
     - global-route congestion over the strips, scripts/check_floorplan.py
       (routing layers)
   * - R17
     - The strip, band and trunk need a core at least 0.88 mm tall, which needs
       about 0.72 mm2 of cells at 4:1 and 48%.
     - minor
     - The cell area is checked at the first synthesis and at RTL freeze.
     - area record of the first synthesis in runs/
   * - R18
     - Bridge timeout and forced clear both took 64 pclk cycles, so an access
       during a stopped-source switch timed out just before its acknowledge,
       which then completed the next transfer.
     - minor
     - Longer timeout (now 256 cycles, see S4) and the busy rule of R6.
     - test=clock (an access times out on a stopped source, then the stopped-source switch)
   * - R19
     - ``core_rst_n`` clears the servo's codes while the front end keeps its
       DACs.
     - minor
     - The servo sends all 64 codes once after a core reset.
     - test=servo (across a core reset)
   * - R20
     - A discriminator stuck high makes no rising edges, reads a rate of 0, and
       the servo lowers its threshold to the limit.
     - minor
     - Cycles with all eight bins high are counted too, so a mostly high pixel
       is over target.
     - test=servo (stuck-high pixel)
   * - R21
     - The crossing list left out the multiplexer enables, the source monitor,
       the stopped-source clear, the drain handshake and the bridge's cross
       resets.
     - minor
     - All are listed with their schemes.
     - sign-off crossings check
   * - R22
     - In scan_shift the APB flip-flops are clocked about 1.5 ns before the
       core's mean, outside sign-off's port-register window of 0.8 ns
       (1.2 ns with macros), and a chain ending there breaks it.
     - minor
     - Chains start and end on clk_core flip-flops. APB flip-flops sit mid-chain
       behind a lockup latch.
     - sign-off clocks check in scan_shift, scan shift simulation
   * - S1
     - A toggle of clk_loc has a 20 ns period, the same as pclk, so its
       synchronized value can look constant and the monitor reports a running
       clk_loc as stopped.
     - serious
     - Each source is divided by 16 before its crossing, and a source is
       stopped after 32 pclk cycles without a change.
     - test=clock, timed switch simulation
   * - S2
     - Resets that assert asynchronously reach synchronous reset logic, clock
       gate enables and SRAM controls, so one edge can capture a half-applied
       reset.
     - serious
     - Each pin is captured asynchronously, then passes through two ordinary
       flip-flops in each domain. The core stays in reset 32 more cycles.
     - test=reset_core, test=reset_apb, test=reset_both (minimum length, alone and together), sign-off crossings
       check
   * - S3
     - The front end and serializer have clk_core ports but no clk_core. Across
       a switch the serializer takes one trigger several times, and the ports
       have no phase relation to their neighbours.
     - serious
     - ``fe_clk`` and ``ser_clk`` carry clk_core from the balanced tree (A1).
     - test=clock (triggers taken across switches), clock report
       script
   * - S4
     - A histogram read waiting for a clear outlasts the 128-cycle APB timeout
       on clk_loc (2,600 ns against 2,560 ns).
     - serious
     - Timeout of 256 pclk cycles (5,120 ns). A clear write is acknowledged at
       its start.
     - test=hist_read (read waiting behind a clear, on clk_bp only)
   * - S5
     - In scan capture both domains run on scan_clk, and paths from the APB
       flip-flops into the core have hold races that no sign-off mode times.
     - serious
     - Hold is checked by a separate STA script in a capture mode, and delay is
       added where it fails.
     - ``make check-capture-hold`` (constraints/scan_capture.sdc), and hold
       repair in this mode in ``flow/capture_hold.tcl``. On the trial tree 85
       endpoints missed by up to 0.774 ns (runs/capture_hold.rst). On the
       first routed layout 14 endpoints still missed by up to 0.137 ns at the
       fast corner (runs/first_full_pass.rst). With the pclk tree of the
       second pass, hold in capture passes on the routed layout with
       extracted parasitics, worst +0.060 ns at the fast corner
       (runs/second_pass.rst), +0.058 ns on the third
       (runs/third_pass.rst), +0.063 ns on the fourth
       (runs/fourth_pass.rst) and +0.009 ns on the fifth
       (runs/fifth_pass.rst). Those figures came from a session with both
       corners loaded, which mixes the generated clk_core's latencies; with
       one corner a session, as the check now runs, the fast corner reads
       +0.383 ns on release 1.1's layout and +0.297 ns on the eighth pass's
       (0.151 and 0.072 ns the old way; runs/capture_hold_corners.rst).
   * - S6
     - Histogram reads take arbiter slots, so a pixel with one event every
       8 cycles loses events while reads run.
     - serious
     - The read is the ninth requester. The lossless spacing is 9 cycles per
       pixel while reads are issued.
     - test=hist_hazard (reads under sustained load, ``BANK_LOST`` zero)
   * - A1
     - Adding ``fe_clk`` and ``ser_clk`` raises three questions. At a
       hand-over the neighbours see clk_core's stretched low phase. A forwarded
       clock that drifts from the mean register arrival breaks the north and
       south port budgets. Each edge gains a clock pin.
     - serious
     - Both clocks carry only whole phases of one source, like the block's
       registers. They are taken one level above the register leaves through
       ``trg_clock_buffer`` and must leave within 0.3 ns of the mean. Pins at
       the north west end and the south centre.
     - timed switch simulation at both pins, clock report script, sign-off
       timing with generated clocks on the ports, scripts/check_floorplan.py
       (pin sides)
   * - C1
     - Raising each tree level's fanout to use the slew margin (51.8 ps
       against 150 ps at the typical corner) fails electrical in every mode
       and corner, because the kit's slow Liberty and sign-off hold clock nets
       to a fanout of 8.
     - serious
     - Fanout stays at 8 at every level. The saving comes from the
       multiplexer (two NAND stages), the first trunk buffer beside it and
       the padding aimed through the measured differences. A wider trunk was
       measured on a real route and was not faster (runs/trunk_width.rst).
     - sign-off electrical check on the eighth pass (runs/eighth_pass.rst)
   * - C2
     - Hold at the ports and at the SRAM inputs at the fast corner depends on
       each capture register's offset from the mean register arrival and on
       each SRAM clock pin against its launching flip-flops, which no
       slow-corner aim bounds. A 50 ps shift fails up to 512 inputs.
     - serious
     - A fast-corner table of those offsets beside the insertion budget, at
       release 1.1's values or better, and the SRAM offsets measured again on
       the new tree's extraction.
     - ``make clock-offsets`` (Liardel-TRG plan, Fast-corner offsets) and
       sign-off hold at the fast corner on the eighth pass
   * - C3
     - Allowing the forwarded clocks 0.3 ns from the mean is too kind.
       ``ser_clk`` at +0.3 ns leaves the serializer -0.088 ns of hold, and
       ``fe_clk`` at -0.3 ns asks the front end for 0.257 ns of
       clock-to-output. A join chosen at the slow corner drifts about
       0.09 ns by the fast corner.
     - serious
     - ``ser_clk`` no later and ``fe_clk`` no earlier than in release 1.1 at
       both corners (+0.122 and +0.060 ns, -0.035 and -0.125 ns). The joins
       are timed on fresh wire estimates with the measured differences. They
       are still chosen at the slow corner alone, and the fast corner is
       read after routing.
     - ``make clock-report`` forwarded-clock lines at both corners in
       the eighth pass, and the neighbours' figures in Liardel-TRG integration
       notes
   * - P1
     - A clock gate in series with a leaf puts the servo's load-enabled code
       bytes, which hold the latest sink (2.415 ns in ``func_slow``), near
       2.70 ns at the slow corner. The tree's latest-sink search stops at
       any cell that is not a tree level, the servo's padding is shared at
       the branch entry, and a gate hung on a branch net would exceed its
       fanout of 8.
     - serious
     - A gate is a leaf, in place of a leaf buffer, and costs its branch
       about 0.14 ns in the budget. The servo's and slice 1's bank branches
       get none. The latest-sink search and the padding walk through gates.
     - clock report at the tree stage and after extraction, sign-off
       electrical check; not run yet on a gated tree
   * - P2
     - Choosing gated groups by enable activity alone picks port registers
       (``fe_dac_pixel``, ``fe_dac_code``, ``ser_data``). A gate moves them
       late against the mean, ``ser_data`` to between +0.2 and +0.35 ns at
       the slow corner, at the 300 ps window, and in ``scan_shift`` each hop
       from an ungated flip-flop into a gated group needs shift hold.
     - serious
     - No port register is gated (``fe_thermo`` and ``ser_ready`` capture,
       ``ser_data``, ``ser_valid`` and ``fe_dac`` launch). Shift hold is
       checked at each hop into a gated group and its buffers are counted in
       the cell aim.
     - sign-off clocks check (port-register window) in every mode and
       corner, sign-off hold in ``scan_shift``; not run yet on a gated tree
   * - P3
     - Smaller leaves are about 0.1 ns slower at the slow corner, which alone
       takes ``func_slow`` from 2.415 toward 2.52 ns, and the padding would
       be aimed with per-branch differences measured on ``buf_8`` and
       ``buf_16`` stages. Only insertion and skew bounded the tree, while
       fast-corner hold is +0.036 ns at ``fe_thermo``.
     - serious
     - Each leaf is sized for its load and the latest branches keep their
       drive. The per-branch differences are measured again on a routed,
       extracted trial of the resized tree before padding is aimed with
       them. The tree is accepted only with the port registers' and SRAM
       clock pins' fast-corner offsets no worse than release 1.2's.
     - ``make clock-offsets`` and ``make clock-correlation`` on the trial,
       sign-off hold; not run yet
   * - P4
     - The worst capture-hold path (``held_wdata[18]`` to ``bus_wdata[18]``,
       three hold buffers) was repaired from -1.000 ns against a figure
       about 0.225 ns pessimistic. Removing buffers that only the pessimism
       asked for lowers capture hold below release 1.2's +0.297 ns by
       construction, and the tree and pad changes move the west end's
       arrival.
     - minor
     - The repair times the fast corner in a session of its own after the
       tree and pads are final, with a floor of +0.10 ns. The saving is
       budgeted as at most the 175 buffers of release 1.2's repair.
     - ``make check-capture-hold``
   * - P5
     - Sign-off's 61.6 mW holds 0.93 mW for eight SRAMs, where the kit's
       typical SRAM Liberty charges about 26 pJ a read and 33 pJ a write at
       the clock pin, near 8 mW a bank at one of each per cycle. The
       recovery aim and the statement that nearly all of the power is clock
       would rest on a total that leaves most of the SRAM power out.
     - serious
     - The SRAM figure is traced first and reported on its own. The aim is
       at least 6 mW saved in the flip-flop, clock network and logic groups
       at the same workload, corner, activity and SRAM model.
     - sign-off power check's groups before and after, Liardel-TRG
       integration notes (power table)
