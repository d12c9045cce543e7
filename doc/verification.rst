Liardel-TRG verification
========================

The block is verified at the top level by the self-checking testbench
``trg_tb`` (``tb/trg_tb.sv`` with the register map and encoder functions in
``tb/trg_tb_pkg.sv``). It was written from the interface specification
(Liardel-TRG interface) and the requirements, not from the RTL. The bench
holds its own cycle model of the trigger path, the histogram bookkeeping and
the servo walk, and compares the ports against it in every cycle. The Python
model (``model/trg_model.py``) follows the same specification. It is the
reference that produced the directed trigger case in ``tests/cases/``, and the
bench checks its own model against that case before it trusts it.

How the bench drives and samples
--------------------------------

The bench drives ``fe_thermo`` and ``ser_ready`` 1 ns after each rising edge
of ``fe_clk``, as the front end does, and samples ``ser_*`` and ``fe_dac_*`` on
the falling edge of ``fe_clk``. APB inputs change 1 ns after ``pclk`` rises
and ``PREADY``, ``PRDATA`` and ``PSLVERR`` are sampled while ``pclk`` is low.
In test mode the bench stops ``pclk`` low and clocks the bus with ``scan_clk``
in the same way.
Nothing is judged before the first core reset has been released, so the same
bench can run on netlists that start from random state. The bench counts
``fe_clk`` rising edges, and the word driven after edge N-1 is the word that
the input register captures on edge N. A stopped or switched core clock
therefore needs no special handling.

Stimulus comes from a ring of future words per pixel. Generators write pulses
into it 12 cycles ahead (long ToT pulses start up to 8 cycles before they end)
and the driver pops one word per pixel each cycle. The model sees exactly the
words that the block sees.

The model checks, per cycle:

* ``ser_valid`` and ``ser_data`` against the output register and skid entry
  of the specification, with ``ser_ready`` as driven. A direct load is 6 edges
  after capture and a load from the skid entry 7 edges after it.
* every ``fe_dac_valid`` strobe against an ordered list of expected updates
  (64 codes of 0x80 after each core reset, four codes after each
  ``DAC_CODE`` write, the servo walks), including "one per cycle" where the
  specification asks for it.
* every ``fe_clk`` high and low phase is at least 3.4 ns.
* ``ser_valid`` and ``fe_dac_valid`` are low while the core is in reset.

Histogram counts are read over APB after each load. Where the load keeps
every pixel inside the lossless spacing of the specification, every word must
equal the events offered to it and ``BANK_LOST`` and ``BANK_SKIPPED`` must be
zero. Otherwise each bank must account for every offered event as written,
lost or skipped, and no word may hold more than was offered to it.

Runs
----

Every run is one plusargs entry (``+test=NAME``). The signoff command adds
``+period_ns=7.5`` for ``clk_bp``. ``clk_loc`` runs at 10 ns, ``pclk`` at 20 ns
and ``scan_clk`` at 40 ns. ``+positions=8`` tells the bench that ``trg`` was
built with 8 window positions (4 by default, as the specification now states).
``+seed=N`` changes the random stimulus.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Every bank gets exactly one ToT event per cycle (each pixel every 8
       cycles, staggered by column) for 2,400 cycles at 7.5 ns, with
       triggers enabled and 8% of cycles back-pressured.
     - Every histogram word exact, no loss, every trigger word. Prints
       ``FIGURE hist_updates_per_cycle``, ``FIGURE trigger_latency_cycles`` and
       ``FIGURE cycles``.
     - throughput, latency bound, power activity
   * - ``trigger``
     - A bin-7 coincidence, one across a cycle boundary, random clusters at
       window lengths 2 to 8 with various thresholds and hold-offs, random
       delays, threshold 36, and the directed case from the reference model.
     - Trigger words cycle by cycle, latency 6 for the bin-7 case, bench model
       against the reference model's expected candidates.
     - R13, window and patch rules, hold-off, delay correction
   * - ``backpressure``
     - Dense triggers under long stalls (up to 25 cycles), short frequent
       stalls, and hold-off against the skid entry; then a core reset while a
       trigger is dropped on every edge (every pixel hits bin 0 of every
       cycle, window 8, threshold 1, no hold-off, ``ser_ready`` low).
     - Skid and drop table, ``TRIG_COUNT``, ``TRIG_DROPPED``, latency at
       most 7; ``TRIG_DROPPED``, ``TRIG_COUNT`` and ``TRIG_CTRL`` read 0
       after the reset, and the drop count starts again from 0.
     - R9
   * - ``hist_hazard``
     - Pairs of events of one pixel at gaps 1, 2 and 3 on the same or
       another word in all banks, two events on every pixel at once (both
       queue entries waiting), word 0 after idle cycles, eight events in one
       cycle with a ninth 3 cycles later, one word every cycle, every pixel
       of bank 7 every cycle, and finally every pixel of every bank every
       cycle while each bank is cleared.
     - Exact counts for the lossless loads, accounting and a minimum
       ``BANK_LOST`` for the overload, ``BANK_LOST`` clears on write, and
       ``BANK_SKIPPED`` of each clear under the full load (the full queues
       plus eight events per closed cycle).
     - R1, R3, R14, queue-full loss
   * - ``hist_read``
     - APB reads of one word with event pairs placed 0 to 13 cycles around
       each read, then a clear of bank 3 under a lossless load on every bank,
       a second clear during it, and a read during the clear.
     - Each read lies between the events that must and that may precede its
       slot and never decreases. After the clear, bank 3 holds only events
       that came in after it and ``BANK_SKIPPED`` matches the closed window.
     - R2, R3, the specification's rules for reads and clears
   * - ``servo``
     - Stationary hit rates under, inside and over the band, two stuck-high
       pixels, random delays, narrow code limits, then an APB code write, a
       core reset during a walk and a second servo period.
     - Every DAC update in order, codes read back, refused code writes, 64
       codes after the reset, ``SERVO_CTRL`` back to its reset value.
     - R19, R20
   * - ``apb``
     - Every register's reset value, holes, read-only registers, field
       ranges at and beyond their limits, write-to-clear registers.
     - ``PSLVERR`` where the specification asks for it and no change behind
       it, at least one wait state per access.
     - register map
   * - ``reset_core``
     - ``core_rst_n`` for 2 cycles in mid-traffic with an access in the
       first ``pclk`` cycle after it, then a core reset at each of 16 cycle
       offsets into a core write.
     - Immediate ``PSLVERR`` during the reset, registers back to reset
       values, no repeated write, next accesses carry their own data, 64
       codes each time, histograms after a clear.
     - R6, R7
   * - ``reset_apb``
     - ``presetn`` for 3 cycles in mid-traffic with an access in the first
       cycle after it, then at each of 7 ``pclk`` offsets into a core write.
     - Core state kept, the write either took effect or not, the bridge
       answers again, no loss.
     - R6
   * - ``reset_both``
     - Both resets together at their minimum lengths, as above.
     - As for ``reset_core``.
     - R6, R7
   * - ``clock``
     - Three switches each way under lossless load, one switch each way with
       hits only after the new clock starts, a switch to a stopped
       ``clk_loc``, ``clk_loc`` stopping while it drives the core and the
       switch away from it, ``clk_bp`` stopping likewise, a core access and a
       core reset while it is stopped, a switch away from it and its return.
       The stopped ``clk_loc`` is also stepped one rising edge at a time.
     - Periods after each switch, skipped events only inside the drain
       windows and no loss, the cycle at which each drain window ends,
       refusal, the 256-cycle timeout, the busy rule, the late acknowledge,
       the stopped-source clear of each source, the sticky ``CLK_STATUS``
       bits and their write-1-to-clear, a reset that is taken once the
       clock runs, and that exactly every 16th edge of the stepped source
       changes its divider (``CLK_STATUS`` bit 3).
     - R5, R8, R18
   * - ``clock_nobp``
     - Start-up without ``clk_bp``, triggers on ``clk_loc``, ``clk_bp``
       stepped one rising edge at a time, the backplane arriving, a switch to
       it, ``presetn``, then ``test_mode`` with ``scan_clk`` and ``pclk``
       stopped, and APB accesses on ``scan_clk``. Last, a scan test as a
       tester drives it: ``clk_bp`` and ``clk_loc`` stop too, ``presetn``
       and ``core_rst_n`` fall together, ``presetn`` is released after 12
       ``scan_clk`` cycles and ``core_rst_n`` 2 rising edges later, then
       core register accesses, a ``DAC_CODE`` write, random clusters with
       back-pressure and a lossless histogram load, all on ``scan_clk``.
     - ``clk_loc`` chosen and reported, refused switch to the absent source,
       exactly every 16th ``clk_bp`` edge changes its divider (``CLK_STATUS``
       bit 2), ``clk_bp`` kept after ``presetn``, ``clk_core`` at 40 ns in
       test mode, ``ID`` read and ``TRIG_HOLDOFF`` written and read back in
       test mode. With ``scan_clk`` alone: ``CLK_STATUS`` shows neither the
       core in reset nor a running source, ``TRIG_WINDOW`` (4),
       ``TRIG_THRESHOLD`` and ``SERVO_TARGET`` read at their reset values
       without ``PSLVERR``, writes read back, a refused window length, the 64
       codes of the reset and four DAC updates, trigger words cycle by cycle,
       ``TRIG_COUNT``, exact histogram words in every bank,
       ``BRIDGE_STATUS`` 0.
     - R8, APB in test mode, scan test with a tester that drives only
       ``scan_clk``

The end of ``clock_nobp`` checks the APB bypass of the clock multiplexer.
With ``pclk`` stopped, the ``ID`` read and the ``TRIG_HOLDOFF`` write and read
back complete only if ``scan_clk`` reaches the APB domain, and clk_core for
the bridge. With the bypass's ``scan_clk`` input
tied to 1 in a copy of the RTL (mutant 22 of the sign-off draw), the run fails
at the first access::

   BENCH FAIL 97880.0 ns: APB access to 0000 never ended

Before its last part ``clock_nobp`` enters test mode with clk_core already
started from ``clk_loc`` and ``clk_bp``. A tester drives ``scan_clk`` alone,
and then the clock control never leaves its start-up watch, because neither
source runs. The last part covers that case. On the RTL before commit 0c40430
the APB half waited for a started source before it counted the core's 8
settling cycles, so it never let a core access through. The run fails there
at the first status read and at every core access after it::

   BENCH FAIL 24321.0 ns: CLK_STATUS 00000022 in test mode with the core ready
   BENCH FAIL 24481.0 ns: read of 0104 ended with PSLVERR
   BENCH FAIL 24961.0 ns: write of 00000006 to 0104 ended with PSLVERR
   BENCH FAIL 762 errors

On the RTL of commit 0c40430 it passes in 281 us of simulated time, with
``POSITIONS`` at 4 and, in a copy of the RTL built with 8 and run with
``+positions=8``, at 8. The scan test is a part of ``clock_nobp`` and not a
run of its own, because the signoff command takes at most twelve runs and the
bench has twelve.

Figures
-------

``hist_updates_per_cycle`` is the sum of all histogram words after the
workload, divided by the number of cycles in which events were offered. Every
bank is offered exactly one event per cycle, so the figure reaches 8.0 only if
no event is lost, and any bubble in the increment pipeline shows up as a loss
because the queues hold only two events per pixel. ``trigger_latency_cycles``
is the worst delivered trigger, counted from the capture edge to the output
register load, both included, with the cycle of each word taken from its own
coarse time.

Reference model
---------------

``python3 model/trg_model.py selftest`` checks the encoder against the
examples of the specification and the former against the skid table.
``make-directed STEM`` writes the directed trigger case (``.hex`` words,
``.cfg`` settings, ``.expect`` candidates) and ``triggers STEM`` prints the
expected candidates of any case in the same format. ``histogram``, ``servo``
and ``encode`` give offered events, servo walks and single words. The
directed case must be written again when the window position count changes.

Ambiguities and how the bench treats them
-----------------------------------------

* Coarse time zero is "the end of the core reset", which the pins fix only
  to within the synchronizer. The bench takes the offset from the first
  trigger after each core reset, requires it within 28 to 44 edges after
  ``core_rst_n`` rises, and then checks every later word exactly.
* An access to an APB-domain register in the first cycle after ``presetn``
  meets the slave still in its reset synchronizer. The bench accepts either
  the correct data or ``PSLVERR``.
* A write ended by a reset "may still take effect". The bench reads such a
  register back as either the old or the new value after ``presetn``, and as
  its reset value after a core reset, since that reset also clears the core
  half of the bridge.
* The bench treats its own APB transfer as aborted when ``presetn`` falls,
  because the master shares that reset.
* After ``presetn`` the clock control starts ``clk_bp`` again, and the
  specification does not say whether clk_core pauses meanwhile. The bench
  counts edges, so a pause costs it nothing, and it waits until
  ``CLK_STATUS`` shows neither a switch nor a core reset before it judges
  the bridge. Every pause over 100 ns is printed in the log.
* The specification promises no loss for bursts of two per pixel. The bench
  counts an event as safe when it is 9 cycles after the pixel's previous
  event or 20 cycles after the one before that (8 and 18 while no histogram
  read is issued). Loads outside that rule are checked by accounting only.
* A clear under a full load skips the queued events and eight events per
  closed cycle. The specification says neither whether a push into a full
  queue is taken on the edge that pops its head nor whether the cycle of the
  clearing write is closed, so the bench accepts 15 or 16 queued events and
  260 or 261 closed cycles. A queue count that is off by two or more still
  falls outside that set.
* The end of a drain window is given in clk_core cycles after the new
  enable rises, which happens half a cycle before the first edge of the new
  clock. The specification does not give the latency from the pins to the
  queues. The bench takes it as 2 or 3 edges from the capture of a word (E1
  and E2 in the Liardel-TRG plan, then the queue), so the last skipped word
  must lie 20 to 28 cycles after that first edge.
* A servo gate of exactly 2^G cycles cannot be aligned from the pins. The
  servo run uses hit patterns whose count over any 256 consecutive cycles is
  fixed and stays clear of the band edges.

Not covered
-----------

The timed switch simulation (20 switches each way, clk_core pulse widths with
delays), scan shift through the chains and the four-state reset simulation
are separate scripts. This bench checks clock phases at zero delay only, does
not preload SRAM words near saturation (no backdoor is allowed), does not
reach count saturation of ``BANK_LOST``, ``TRIG_DROPPED`` or the 12-bit rate
counters, does not check the ``CLK_SELECT`` write during a switch, and does not
drive gates longer than 2^8 cycles. Only the changes of each source's divider
are visible at the ports, not its level or the count behind it, since the
monitor only asks whether the divided clock has changed within 32 ``pclk``
cycles. A fault that changes the count but not the edges on which the divider
changes therefore cannot be caught by any bench. The clock multiplexer proof
below shows that mutant 16 of the sign-off draw is such a fault.

Own simulation checks
---------------------

The checks below, which the signoff command does not make, run from
``tests/checks.mk``. Each has a bad input in ``tests/cases/``, and a second
make target passes only when the check fails on it with the expected lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``check-reset-x``
     - ``tests/reset_xcheck_tb.sv`` in Icarus on the RTL, or with
       ``NETLIST=build/trg/1_synth.v`` on a netlist
   * - ``check-reset-x-case``
     - the same on the RTL with ``tests/cases/reset_x_valid_unreset.patch``,
       which drops the reset of ``ser_valid``
   * - ``check-switch``
     - ``tests/clock_switch_tb.sv`` in Verilator on the RTL
       (``SWITCH_SEED`` picks the random phases, 1 by default)
   * - ``check-switch-case``
     - the same with ``tests/cases/clock_switch_early_enable.patch``, which
       lets each enable of the clock multiplexer rise without waiting for the
       other to fall
   * - ``check-clock-mux-equiv``
     - a proof that ``trg_clock_mux`` and a copy with
       ``tests/cases/clock_mux_count_loc_bit1.patch`` (``count_loc[1]`` read
       inverted) have equal outputs in every cycle
   * - ``check-clock-mux-equiv-case``
     - the same proof with ``tests/cases/clock_mux_count_loc_bit0.patch``,
       which reads ``count_loc[0]`` inverted and so halves the divider's period
   * - ``check-bank-read-waiting``
     - ``tests/bank_read_waiting_tb.sv`` in Icarus on the RTL: five short
       core resets, each with ``clk_bp`` stopped after one of edges 35 to 39,
       and a write to bank 0's ``BANK_STATUS`` during the stop, which must end
       with PSLVERR (runs/mutant30.rst)
   * - ``check-bank-read-waiting-case``
     - the same with ``tests/cases/bank_read_waiting_reset_value.patch``,
       which sets slice 1's ``read_waiting`` in reset, so that the bank answers
       a read nobody asked for and the write ends early without PSLVERR
   * - ``check-drop-reset-case``
     - the bench's run ``test=backpressure``, built with Verilator as the
       signoff command builds it, on the RTL with
       ``tests/cases/former_drop_strobe_reset.patch``, which leaves the
       former's drop strobe out of its reset; the strobe of the last drop
       before a core reset then reaches ``TRIG_DROPPED`` when the reset ends,
       and the run must fail on the read of ``TRIG_DROPPED`` (1 for 0)
   * - ``check-antenna-strict``
     - the strict antenna check of the final GDS (Liardel-TRG physical flow,
       Checks)
   * - ``check-antenna-strict-case``
     - the same check on ``tests/cases/antenna_long_wire.py``'s layout, one
       SRAM with a 400 um Metal2 wire on ``A_ADDR[1]`` and no diode, which it
       must report under Ant.b_Metal2 at a ratio of 574.2

The simulation benches use only the ports, the PDK's cell models and the
SRAM model in ``tb/models/``.

Four-state reset
~~~~~~~~~~~~~~~~

Icarus starts every register and SRAM word at X. The bench runs all four
clocks at their nominal periods for 200 ns, then pulls both reset pins low on
one ``pclk`` edge. ``presetn`` is released after 60 ns (three ``pclk``
cycles). ``core_rst_n`` is released 1 ns after the second clean rising edge of
``fe_clk``, because clk_core does not run until the clock control has started
a source. Both are the minimum lengths of the specification. A pin passes a
capture flip-flop and two plain flip-flops, so a register with a synchronous
reset is known after the third edge of its clock. From the edges below on, any
X or Z fails the check.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Known from
   * - ``apb_pready``, ``apb_pslverr``
     - the third ``pclk`` rising edge after ``presetn`` falls
   * - ``fe_clk``, ``ser_clk``
     - the fourth ``pclk`` rising edge after ``presetn`` falls, because the
       clears of the clock control are known after the third and each source
       then has a falling edge that clears its enable
   * - ``ser_valid``, ``fe_dac_valid``, ``scan_out``
     - the falling edge after the third clean rising edge of ``fe_clk`` after
       ``core_rst_n`` falls

clk_core starts only after the clock control has watched the sources for 32
``pclk`` cycles, so the core outputs are armed about 0.8 us after the pins
fall. ``ser_valid`` and ``fe_dac_valid`` must also stay low up to the 32nd
edge, while the core is held in reset. ``ser_ready`` is held low until then,
so that a valid bit without its reset cannot clear itself through a
handshake.

The bench then idles for 300 cycles and expects the 64 DAC updates of the
reset. It reads ``ID``, ``CLK_STATUS`` and ``TRIG_WINDOW``, writes and reads
back ``TRIG_WINDOW``, writes ``TRIG_CTRL`` and a ``DAC_CODE`` word (four DAC
updates), reads ``BANK_STATUS`` and one histogram word, and then applies
``core_rst_n`` alone and ``presetn`` alone at their minimum lengths. Data
outputs are not judged, but unknown bits at the end are printed.
``ser_data`` stays unknown until the first trigger, which is allowed.

Note that the RTL run is optimistic, because Icarus takes the else branch of
an ``if`` on X and treats a clock that goes from 0 to X as a rising edge. The
netlist run does not have that weakness. In Icarus the PDK's flip-flops have
no clock-to-output delay, so a flip-flop behind a clock gate or buffer takes
data that changed on the same edge. The script therefore runs a copy of the
netlist in which every flip-flop output reaches its net through a 0.1 ns
assignment. SDF would do the same, but with an SDF file for the 10,500
instances Icarus had not reached the first reset after a minute, and the
whole run with assignments takes five.

Timed clock switch
~~~~~~~~~~~~~~~~~~

The sources run with fixed offsets (``clk_bp`` +150 ppm, ``clk_loc``
-120 ppm, ``pclk`` +60 ppm) from random start phases, so the phase between
``clk_bp`` and ``clk_loc`` slides through every value during the run. Every
pixel ends a pulse every 9 to 12 cycles, inside the lossless spacing of the
specification, and the front end is driven from ``fe_clk``. Each switch is
made as software would make it: a write of ``CLK_SELECT``, then reads of
``CLK_STATUS`` until no switch is in progress and the asked source is
active. There are 20 switches each way, 0.8 to 3.2 us apart. Then
``clk_bp`` stops low while it drives the core, the core is switched to
``clk_loc``, ``clk_bp`` returns and the core is switched back. The same
follows with ``clk_loc`` stopping high. At the end every histogram word,
``BANK_LOST`` and ``BANK_SKIPPED`` are read over APB.

The check fails on any of these:

* a high or low phase of ``fe_clk`` under 3.4 ns
* ``BANK_LOST`` other than 0
* a bank whose words and ``BANK_SKIPPED`` do not add up to the events offered
  to it, or that skipped more events than came inside drain windows
* an event offered outside a drain window that is not counted
* a switch that is refused or leaves no gap on ``fe_clk``

A drain window opens on the ``pclk`` edge that starts the access phase of the
``CLK_SELECT`` write. It closes on the 32nd rising edge of the new clock,
counting the first edge after the hand-over gap (the first low phase over
6 ns) as the first, because the new enable rises half a cycle before it. An
event counts as offered on the edge that captures its word at the pins. The
two or three edges from there to the queues are slack in the design's favour.

``BANK_SKIPPED`` is a count per bank, so on its own it cannot show which
events were skipped. The bench therefore makes the events of a window
distinguishable. Pulses that may end inside a window are 32 to 55 bins long
and land in words 16 to 27 of their pixel, and all others are 1 to 24 bins
long and land in words 0 to 12. Long pulses start 12 cycles before the
``CLK_SELECT`` write, or before a source is stopped, and short ones return
from the window's end edge, which the bench knows once it has seen the gap.
Words 0 to 12 must then hold exactly the events offered to them. For example,
a skipped event of pixel 4 of row 1 with ToT 17 shows as word 136 of bank 1
holding one count less than was offered.

The RTL's assertions stay on and are counted as failures, but they do not
stop the run. The check runs the RTL in Verilator and the final netlist with
SDF in Icarus. The SRAM model marks a same-edge collision from its own
records of both ports. Until commit 096e5e0 those records were updated with
nonblocking assignments and checked in a separate process, which Icarus
could run between the updates of the times and of the addresses, so it
reported false collisions (unknown words) on the netlist, and the check
added unknown words as zero. Each port now updates its own record and checks
the other's in its clocked block, and the bench fails on any unknown
histogram word or skipped count (Clock switch on the netlist: a false
collision in the SRAM model).

Results
~~~~~~~

Runs on the RTL of the commit that registers each slice's intake close, and
on the netlist that ``make synth`` wrote before it:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``check-reset-x``
     - pass, outputs known from the edges above, 64 DAC updates after each
       core reset
     - 2 s
   * - ``check-reset-x`` with ``NETLIST=build/trg/1_synth.v``
     - fails: the core reset is lost and the core outputs stay X
     - 5 min
   * - ``check-reset-x-case``
     - fails as it must: ``ser_valid`` is X from the arming edge on
     - 2 s
   * - ``check-switch``
     - fails: 46 switches, no phase under 3.4 ns (shortest 3.750 ns), no
       loss, but events are skipped after the window in both stopped-source
       switches
     - 33 s
   * - ``check-switch`` without the stopped-source switches (``+stops=0``),
       seeds 1 to 5
     - pass
     - 30 s each
   * - ``check-switch-case``
     - fails as it must: low phases down to 0.075 ns, no gap at the switches,
       and the multiplexer's own assertion
     - 34 s

In a switch away from a stopped source the core sees the drain request only
once the new clock runs, so the drain starts after the hand-over. Intake then
reopens at the banks on edge 35 and edge 38 of the new clock, against 23 to 26
after an ordinary switch, and the events captured between the 32nd edge and
then are counted as skipped. Either the specification gives the
stopped-source switch a longer window, or the drain must finish sooner. The
check stays failed until one of them changes.

On the netlist, ``core_rst_n`` rises 15 ns after it fell, while clk_core is
still unknown because ``presetn`` has not yet cleared the multiplexer's
enables. The next unknown clock edge takes the capture flip-flop of the core
reset synchronizer from 0 to X, so the pulse never reaches the two flip-flops
behind it, and the hold counter, which is cleared only while the second stage
is low, stays X for good. The RTL run passes only because it takes the
unknown edge as a real one. Held until 60 ns after ``presetn`` rises, the
same pulse reaches the core on the netlist. In silicon the enables start at
random, so clk_core can pass a few edges of either source before ``presetn``
stops it, and a short core reset applied with ``presetn`` at power-up can be
taken by those edges and end with the hold counter at a random value. The
minimum length of ``core_rst_n`` in the specification does not cover this
case. With the longer pulse the netlist run still fails on the bridge, whose
reset handshake passes through synchronizers without a reset in both
domains and keeps an unknown value (see the run record).

The switch check runs at zero delay, with the PDK models' zero delays, so it
shows the order of enable and clock edges but not the pulse that a gate delay
could add. It does not run on a netlist.

Clock multiplexer proof
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 16 of the sign-off draw reads bit 1 of ``count_loc`` inverted wherever
the register is used, the increment included. The stored count then runs 0,
3, 2, 1, 4, 7, 6, 5, 8 after reset, so bits 2 to 4, and with them the
divider, equal those of the true count in every cycle. Bits 0 and 1 only
relabel the four states between two carries. No bench can see that, so we
prove it instead.

``scripts/clock_mux_miter.tcl`` reads ``trg_clock_mux`` as written and the
patched copy, each with its synchronizers and clock cells (their functions
taken from the PDK's Liberty), and builds a miter of all six outputs with
``miter -equiv``. ``clk2fflogic`` turns both source clocks, ``pclk``,
``scan_clk``, ``presetn`` and the asynchronous clears into free inputs sampled
on one global clock, so any step can raise or drop any of them, and every
register starts at zero. abc ``pdr`` then either finds an inductive
invariant, which holds in every reachable state without a bound, or a trace.
k-induction does not close this proof. Yosys ``sat -tempinduct`` proved the
base case to 40 steps and failed every induction step, because a stopped
clock lets an unreachable state repeat for as many steps as the induction
looks back. A time-out
(300 s) or a crash leaves no ``Property proved`` line and fails the target.

Runs on the RTL of releases 1.0 and 1.1 (unchanged since):

.. list-table::
   :header-rows: 1

   * - Target or run
     - Result
     - Time
   * - ``check-clock-mux-equiv``
     - pass, invariant of 99 clauses over the miter's 94 registers
     - 0.7 s
   * - ``check-clock-mux-equiv-case``
     - fails as it must: the miter's output is asserted in frame 21
     - 0.3 s
   * - bench ``clock`` with ``count_loc[0]`` read inverted
     - fails: the divider of ``clk_loc`` changes within 15 edges
     - 0.5 s
   * - bench ``clock_nobp`` with ``count_bp[0]`` read inverted
     - fails: the divider of ``clk_bp`` changes within 15 edges
     - 0.1 s

The same proof also passes with bit 2 or bit 3 read inverted, for the same
reason, and fails at once with bit 4 inverted, which is the divider itself.
With the new bench check the signoff command's bench, coverage and mutants
checks pass, and the mutants check still lists mutant 16 as its one survivor
(29 of 30 caught), because its own proof on the whole design does not decide
it.
