Liardel-TRG plan
================

Liardel-TRG is the trigger of the 64-pixel SiPM camera readout ASIC. In every
clk_core cycle it takes one 8-bit thermometer word per pixel from the analog
front end, looks for bursts of photon hits in 3x3 pixel patches inside a short
sliding window, and hands a 56-bit trigger word to the serializer. Beside the
trigger path it keeps a ToT histogram of each pixel in eight SRAM banks and
steps each pixel's discriminator threshold towards a target dark rate. The
block is one flat level with the top module ``trg``, about 32,000 placed cells
and eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros in IHP SG13G2, at 133 MHz
in the slow corner (1.08 V, 125 C).

What is seen at the ports and registers is specified in Liardel-TRG
interface, and where this plan and that document differ, the interface wins.
No measured figure exists yet. The first synthesis
and placement will record cell area, region density and the trial clock tree
in runs/ (the runs table and one record per run).

Block overview
--------------

We keep the block flat because 32,000 cells and eight macros fit one OpenROAD
run, and because a partition would split the one clk_core tree that has to
meet skew through the clock multiplexer in both functional modes. Flat timing
is then the sign-off timing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Placed in
   * - Clocking, resets, APB slave, bridge
     - ``trg_system``, ``trg_clock_mux``, ``trg_apb_slave``,
       ``trg_bridge_core``, ``trg_drain_control``
     - pclk, clk_bp, clk_loc, clk_core
     - west end
   * - Core registers
     - ``trg_core_regs``
     - clk_core
     - west end
   * - Servo
     - ``trg_servo``
     - clk_core, gated
     - west end
   * - Slice (one per sensor row, 8)
     - ``trg_slice``
     - clk_core
     - one band, strip and channel
   * - Edge encoder (E1, E2)
     - ``trg_edge_encoder``
     - clk_core
     - north band
   * - Row sums (E3), patch row (E4)
     - ``trg_row_sum``, ``trg_patch_sum``
     - clk_core
     - north end of the channel
   * - Rate counters
     - ``trg_rate_counter``
     - clk_core, gated per slice
     - channel
   * - Histogram bank
     - ``trg_hist_bank``, ``trg_hist_queue``, ``trg_hist_ram``
     - clk_core, gated per bank
     - channel and strip
   * - Trigger former (E5, E6)
     - ``trg_former``
     - clk_core
     - centre channel, beside the serializer pins

SRAMs, clock gates and synchronizers are reached only through their wrappers,
and kit cells appear only inside wrappers.

Trigger pipeline
----------------

Pixel p is sensor row p/8 and column p%8, so the eight pixels of a row sit
side by side on the north edge above their slice. The pipeline has one
register edge per step, and each edge is placed where its logic lands.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Logic in front of it
     - Placed in
   * - E1
     - input register
     - none
     - north band, under the pixel's pins
   * - E2
     - aligned hits, ToT events
     - edge encoder, delay select from 23 bins of history
     - north band
   * - E3
     - row sums
     - window counts per pixel, sums of three neighbours in a row
     - north end of the row's channel
   * - E4
     - patch fire bits
     - sum of three row sums, threshold compare
     - north end of the channel of the patch's middle row
   * - E5
     - trigger candidate
     - OR per position, first firing position, patch map
     - former
   * - E6
     - trigger output
     - hold-off, timestamp, skid entry, late-trigger drop
     - former

The latency from the ``fe_thermo`` pins to the output register is 6 edges at
zero delay correction, counting E1 and E6. The bound is 7 edges (52.6 ns in
fast mode, inside the front end's 60 ns analog buffer), so one stage stays in
reserve for timing closure. A trigger that waits behind a held output
register moves into the single skid entry and loads the output register at
edge 7, or it is dropped and counted. The bound therefore holds for every
delivered trigger, with or without back-pressure, and the bench reports it as
``trigger_latency_cycles``.

Patch j = 6r + c covers rows r to r+2 and columns c to c+2. The E3 sums of
sensor row k go to the channels of rows k-1, k and k+1 (where those exist),
which form the patch rows that use them, and the 36 x ``POSITIONS`` fire bits go to the former.

Histogram banks
---------------

Bank b serves sensor row b, so it lives in slice b. Each pixel has a two-entry
queue of ToT events. A round-robin arbiter has nine requesters (the eight
pixel queues and the APB histogram read) and issues one request per cycle into
the read-modify-write pipeline below. The word address is
``{pixel in row, ToT/2}``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - n
     - address registered, drives port A
   * - n+1
     - SRAM samples the read
   * - n+2
     - ``A_DOUT`` captured in flip-flops placed beside the pins
   * - n+3
     - count + 1, forwarded from writes in flight, registered onto port B
   * - n+4
     - SRAM samples the write

Because the arbiter serves a waiting requester within nine slots, no event is
lost while each pixel's ToT events are at least 9 cycles apart, or 8 cycles
while no histogram read is issued. A burst of two per pixel fits in its
queue. The bench's workload saturates all eight banks and must report at least
7.8 increments per cycle (``hist_updates_per_cycle``).

The macro has no collision handling. A read issued in the three cycles after
an increment of the same word would return a stale count, and a read sampled
on the edge that writes its word is undefined. We forward from the write
register and two delayed copies of its address and count, newest match first,
so a read always sees the latest count. The loop from the write register through
compare, select and increment back to itself is the hardest path in the block
and must stay in one cycle. The wrapper's simulation model drives X on a
same-edge collision so that the bench sees a missed case.

An APB histogram read takes an arbiter slot and goes through the same
forwarding, so it returns the count with all increments issued before its
slot. A clear closes intake, counts the queued events as skipped, waits 4
cycles for the pipeline to empty, drops the forwarding entries and writes the
256 words through port B with the arbiter stopped. It takes 260 cycles, which
is 2.6 us on clk_loc. The clear write is acknowledged when the clear starts,
and in the functional modes a read that waits for a clear still ends well
inside the bridge timeout of 256 pclk cycles (5.12 us). In test mode both
counts are scan_clk cycles, so such a read can time out.

SRAM timing
~~~~~~~~~~~

At the slow corner the macro's clock to ``A_DOUT`` is 5.25 to 5.5 ns. The
capture flip-flops sit beside the pins with nothing in front of them and share
the macro's local clock branch, so the read capture slack in fast mode is
7.5 - 5.5 - 0.225 (uncertainty) - 0.28 (5% OCV on 5.5 ns) - setup (about
0.2 ns), about 1.3 ns. In slow mode the same sum gives about 3.8 ns.

The macro inputs also need hold after the clock at the slow corner, up to
1.38 ns on ``ADDR`` and 1.2 ns on ``DIN`` and ``BM``, and up to 0.64 ns at the
fast corner. At the tree's clock slew that is about two
``sg13g2_dlygate4sd3_1`` (16.3 um2 each) on each driven ``ADDR``, ``DIN``,
``BM``, ``MEN``, ``WEN`` and ``REN`` pin. Pins tied to a constant need none.
The BIST pins are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1, as
the macro's datasheet requires. The channel keeps room for the delay cells
beside the pin edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_bp``
     - 7.5 ns
     - backplane reference pin
   * - ``clk_loc``
     - 10 ns
     - local oscillator pin, asynchronous to clk_bp
   * - ``clk_core``
     - that of its source
     - glitch-free multiplexer of clk_bp and clk_loc, then the test bypass
   * - ``pclk``
     - 20 ns
     - APB clock pin, asynchronous to both sources
   * - ``scan_clk``
     - 40 ns
     - scan clock pin, through both test bypasses

The multiplexer sits next to the west edge, and the output of its test bypass
is the root of the one core tree. Each mode's SDC creates clk_core there as a
generated clock of that mode's source. A second bypass gives the APB domain
``scan_clk`` when ``test_mode`` is high. The three modes share one layout and
one tree.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core from
     - Case analysis
     - Setup / hold uncertainty
   * - ``func_fast`` (main)
     - clk_bp, 7.5 ns
     - select clk_bp, ``test_mode`` = 0, ``scan_en`` = 0
     - 0.225 / 0.05 ns
   * - ``func_slow``
     - clk_loc, 10 ns
     - select clk_loc, ``test_mode`` = 0, ``scan_en`` = 0
     - 0.30 / 0.05 ns
   * - ``scan_shift``
     - scan_clk, 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
     - 1.20 / 0.05 ns

Setup uncertainty is 3% of the period, so pclk carries 0.60 / 0.05 ns wherever
it is defined. Derates are 5% early and late on cells and nets. Port delays
count from the mean clock arrival at the registers and have a minimum of 0 ns,
so the outside gives no hold credit.

Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is not a sign-off mode, but
it runs both domains on scan_clk and opens paths from the APB flip-flops into
the core that no functional mode times. We check their hold with a separate
STA script in a capture mode and add delay where it fails.

Source monitor
~~~~~~~~~~~~~~

Each source drives a divider that toggles once every 16 of its cycles, and the
divider output is synchronized into pclk. A source counts as stopped when that
output has not changed for 32 pclk cycles. We divide because a plain toggle of
clk_loc has a 20 ns period, the same as pclk, and can be sampled at the same
level on each pclk edge, so a running clock could look stopped. Divided by 16,
clk_loc holds each level for 160 ns (8 pclk cycles) and clk_bp for 120 ns
(6 pclk cycles), and a change is always seen well inside the 32-cycle limit.

Multiplexer and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CLK_SELECT`` write starts a switch only when the new source runs. A switch
first closes histogram intake in all banks and lets the queues and pipelines
drain. The old enable then falls on the old clock's falling edge, and the new
enable rises on the new clock's falling edge once the old enable is seen low
through a synchronizer. clk_core thus carries only whole phases of one source
and stays low for up to about three cycles of each source. Intake reopens 16
clk_core cycles after the core sees the drain request end, between 16 and 32
cycles after the new enable rises, and that is the end of the drain window.

The multiplexer is two inverting stages. Each source has a NAND gate of its
clock and enable, and one NAND3 merges the two gates with a third that passes
``scan_clk`` while ``test_mode`` is high. ``test_mode`` also holds both
enables low on their data side, so the test bypass adds no cell to the
functional clock path. An enable changes only while its clock is low, where
its gate's output stays high, so the merge never sees a partial phase.

The shortest phase on clk_core is the shorter phase of the two sources. At 50%
duty that is 3.75 ns from clk_bp, so 0.35 ns remains for duty-cycle
distortion in the multiplexer and tree against the 3.4 ns pulse limit. The
timed switch simulation (20 switches each way under sustained hits) checks
this at clk_core, ``fe_clk`` and ``ser_clk``.

If the old source has stopped, its enable cannot fall on its own clock. The
clock control then clears that enable and its select synchronizer
asynchronously and holds both clear until that source is selected again, when
they are released through the source's own synchronizer. This is the only
asynchronous control in the block, and it acts only on a source the monitor
has seen stopped. After ``presetn`` the clock control starts clk_bp if it runs
and clk_loc otherwise, so a module without a backplane gets a core clock
without software.

Forwarded clocks
~~~~~~~~~~~~~~~~

The front end's output registers and the serializer's port registers run on
copies of clk_core, ``fe_clk`` (north, west end) and ``ser_clk`` (south,
centre). Each is taken from the balanced tree one level above the register
leaves and leaves the block through ``trg_clock_buffer``, so it reaches the pin
within 0.3 ns of the mean register arrival. The neighbours then see the same
stretched low phase at a hand-over as our own registers, and the north and
south port budgets hold against these pins. The SDC declares each as a
generated clock on its output port.

Resets
------

Each reset pin is captured asynchronously and then passes through two ordinary
flip-flops in each domain it resets. Only the output of those flip-flops
drives functional resets, clock-gate enables and multiplexer enables, so
assertion and release are both synchronous to the destination clock and no
edge can see a half-applied reset. A pulse that arrives while a clock is
stopped is held by the capture stage and acts when the clock runs again.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domains
     - Clears
     - Minimum low time
   * - ``core_rst_n``
     - clk_core, pclk (bridge)
     - trigger pipeline and former, histogram control, rate counters, servo,
       core registers, both bridge halves
     - 2 cycles of a running clk_core
   * - ``presetn``
     - pclk, clk_bp, clk_loc, clk_core (bridge)
     - APB slave, clock control, both bridge halves
     - 3 pclk cycles

After ``core_rst_n`` is seen high, the core stays in reset for 32 more clk_core
cycles. That covers the trigger pipeline (6 stages), the histogram pipeline
(5 stages), the pixel queues, the clock gates and the bridge handshake. The
gate enables include the core reset, so the flip-flops behind a closed gate
still get edges while reset is asserted. SRAM contents and the clock select
survive a core reset. After it, the servo sends all 64 codes once so that the
front end's DACs agree with the block.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Bridge request with address and data
     - pclk to clk_core
     - toggle through a two-flop synchronizer, data held stable until the
       acknowledge
   * - Bridge acknowledge with read data and error
     - clk_core to pclk
     - toggle through a two-flop synchronizer, data held stable
   * - Bridge resets of the other half
     - both ways
     - asynchronous capture, two flip-flops in the destination domain
   * - ``core_rst_n``, ``presetn``
     - pins to each domain
     - asynchronous capture, two flip-flops in each destination domain
   * - Clock select
     - pclk to clk_bp and to clk_loc
     - two-flop synchronizer in each source domain
   * - Multiplexer enables
     - clk_bp to clk_loc and back
     - two-flop synchronizer in the receiving source domain
   * - Source monitor
     - clk_bp and clk_loc to pclk
     - divide-by-16 toggle, two-flop synchronizer
   * - Multiplexer status
     - source domains to pclk
     - two-flop synchronizer of each enable
   * - Stopped-source clear
     - pclk to a stopped source domain
     - asynchronous clear of the enable and select synchronizer, released
       through that source's synchronizer
   * - Drain request and drained status
     - pclk to clk_core and back
     - level through a two-flop synchronizer each way
   * - Core in reset status
     - clk_core to pclk
     - two-flop synchronizer

The SDC bounds each crossing with a maximum delay and a reason, and the
sign-off configuration names each scheme.

Clock gates
-----------

Seventeen ``sg13g2_slgcp_1`` gates, each behind ``trg_clock_gate``, sit in
front of each histogram bank (8), each slice's rate counters (8) and the servo
(1). A gated unit drives ``clock_request`` from signals that are valid while
its gate is closed, and the top opens the gate on ``clock_request`` or the core
reset, with ``scan_en`` on the test enable. The gates sit at one depth
directly under their slice's tap, each driving a single buffer, and the free
branches are padded to that depth, so gated and free sinks balance by
construction. The gates themselves are judged by the clock-gating checks, and
skew is counted over register and SRAM clock pins only.

Floorplan
---------

The outline is 4:1 with its long side east to west and is sized so that cells
and macros fill 48% of the core. One macro is 702.83 x 136.97 um, which is
96,267 um2, and the eight come to 0.770 mm2. The plan started from 0.84 mm2
of cells (estimate, about 9,000 scan flip-flops of 64 um2 and 23,000 gates),
which gives (0.84 + 0.77) / 0.48 = 3.35 mm2 and a core of about
3.66 x 0.92 mm. The figures below were derived from that estimate.

The first synthesis at four positions (runs/synth_first.rst) gave 10,482
flip-flops and 1.238 mm2 of cells with scan, and the floorplan stage counts
1.328 mm2 once ties and port buffers are in. With the macros that is
(1.328 + 0.770) / 0.48 = 4.37 mm2, and the flow's core is 4,188 x 1,047 um
(47.8%). Each slice is then 505 um wide, the north band 324 um deep and the
channel 328 um wide, so every region has more room than the estimate below,
and the first placements held all of them under 47% (runs/place_first.rst).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - West end
     - 150 um x full height
     - clock multiplexer, APB slave, bridge, core registers, servo, DAC port
   * - Slice b (8)
     - (3,660 - 150) / 8 = about 440 um wide
     - band, strip and channel of sensor row b
   * - North band
     - 915 - 703 = about 210 um deep, less the macro halo
     - E1 and E2 of the row, under its 64 thermometer pins
   * - Strip
     - 137 x 703 um
     - bank b's macro, turned upright, flush with the south core edge
   * - Channel
     - 440 - 137 = about 300 um wide
     - E3 and E4 at its north end, then bank logic, SRAM delay cells and rate
       counters

Each slice has its strip on the west and its channel on the east, and the
macro is turned into an R90-family orientation with its pin edge facing the
channel. The former is placed in channel 3, which holds the centre of the
core (x = 1,830 um), beside the serializer pins. ``fe_dac_*`` and ``fe_clk``
sit on the north edge at the west end, the clock, reset, APB and scan pins on
the west edge, and ``fe_thermo`` runs west to east along the north edge, bit 0
westmost.

The floorplan check holds each region under about 60% placement density. The
estimates are as follows. The three regions offer 2.58 mm2 (0.14 west end,
0.75 band, 1.70 channels), so the average is 33%. A slice's band of
93,000 um2 holds about 450 flip-flops (29,000 um2) plus 64 delay selects and
the encoders, about 55%. A channel of 212,000 um2 holds about 20%. The west
end is the tight one because the servo's 512 code bits and the 256 delay bits
bring it to about 1,100 flip-flops, about 70% of 0.14 mm2. If the first
placement confirms that, the west end grows to about 200 um and each slice
gives up 6 um.

The strip, a band deep enough for E1 and E2 and the clock trunk need a core at
least 0.88 mm tall (estimate). At 4:1 and 48% that core needs
4 x 0.88 x 0.88 x 0.48 - 0.77 = 0.72 mm2 of cells, which the first synthesis
and RTL freeze must confirm.

Metal5 over the strips
~~~~~~~~~~~~~~~~~~~~~~

The macros block Metal1 to Metal4 and TopMetal1 runs north to south, so
Metal5 is the only east-west layer over a strip. Its pitch in the kit's
technology LEF is 0.42 um, which gives 703 / 0.42 = 1,673 tracks across a
strip. The TopMetal1 straps reach the macro's Metal4 supply stripes through
stacked vias, and each via lands a Metal5 pad as wide as its stripe (4.42 or
2.81 um), blocking 12 or 8 tracks. The macro has 40 stripes per supply net.
Connecting all 80 would block about 900 tracks, so the straps connect to every
second stripe of their net, which blocks about 450 tracks and leaves about
1,220.

The table counts the nets that cross strip 0, the worst case, which carries
everything between the west end and all eight channels. Metal5 power straps
stay off the strips.

.. list-table::
   :header-rows: 1

   * - Nets over strip 0
     - Tracks
   * - Core bus request (request, write, address, write data)
     - 48
   * - Core bus responses (valid, read data, error) of 8 banks, if ORed at
       the west end
     - 272
   * - Delays to the bands, 8 x 32
     - 256
   * - Rate counts, 8 x 12, with select, enable, clear and clock request
     - 102
   * - Window, threshold, intake and other control (estimate)
     - 20
   * - Clock trunk, double width and spacing
     - 3
   * - Total
     - 701, 57% of 1,220

The row sums are kept off the strips. They carry 6 x ``POSITIONS`` x 4 = 192
bits each way, 384 per slice boundary, and start and end at the north end of
the channels, so they cross in the southern part of the band, where Metal3 and
Metal5 both run east to west. Over strip 1 they would add 384 tracks to its
620 and reach 82%. The rate counts are reduced in their slice to one 12-bit
count selected by pixel, because all 768 counter bits would add 672 tracks
over strip 0. How many stripes the straps connect is a plan figure, and the
sign-off IR check must confirm it. The fire
bits of the patch rows (6 x ``POSITIONS`` = 48 per row) cross at most three
strips to the former. Strip 4 carries the most of them (144), and it totals
about 530 tracks, below strip 0.

Clock tree
----------

The tree starts at the multiplexer on the west edge. A buffered trunk runs
east on Metal5 with double width and spacing along the north end of the
strips, with a ``sg13g2_buf_16`` about every millimetre and one delay-matched
tap per slice. Below a tap the clock gates sit at one depth and the tree
builder fills in the rest at fanout 8. A slice has about 1,000 to 1,100 sinks,
which takes four fanout-8 levels under one tap (8 x 8 x 8 = 512 is too few),
so a slice may take up to three taps to save a level. ``fe_clk`` is taken from
the west end's branch and ``ser_clk`` from slice 3's tap.

.. list-table::
   :header-rows: 1

   * - Insertion delay, slow corner
     - Budget
     - Trial tree (estimate)
   * - Port buffer, multiplexer and test bypass
     - 0.80 ns
     - 0.55 ns
   * - Trunk, about 3.4 mm to the tap of slice 7
     - 0.75 ns
     - 1.13 to 1.19 ns
   * - Local tree with tap buffer, gate and three fanout-8 levels
     - 1.00 ns
     - 0.8 to 1.5 ns, servo up to 2.1 ns
   * - Margin
     - 0.15 ns
     -
   * - Total, against 2.7 ns in both functional modes
     - 2.70 ns
     - 3.19 ns without the servo, 3.81 ns with it

The margin of 0.15 ns is all there is, so a trial tree on the first placement
must show it before the outline is frozen. The trial tree with fanout-8 trees
of our own on the placement with timing repair (run record of that name,
before routing, func_fast) does not. The four ``buf_16`` stages of the trunk
cost 0.2 to 0.36 ns each at the slow corner, and the servo's flops that the
placer spreads along the strip make its one gate's tree as wide as the block.
At the fast corner the same tree reads 1.95 ns of insertion.

.. list-table::
   :header-rows: 1

   * - Skew over register and SRAM clock pins
     - Budget
   * - Taps against each other
     - 0.10 ns
   * - Local tree under a tap
     - 0.20 ns
   * - Gated against free branches at equal depth
     - 0.10 ns
   * - OCV on the branches that are not shared
     - 0.10 ns
   * - Total, against 0.6 ns
     - 0.50 ns

The clock report script measures insertion from the block's clock pins and
skew over register and SRAM clock pins at each corner in func_fast and
func_slow, and the offset of ``fe_clk`` and ``ser_clk`` from the mean register
arrival. Hold must close at the fast corner in each mode.

Insertion budget
~~~~~~~~~~~~~~~~

Release 1.1 missed the insertion limit by 0.10 ns. Its latest path ran
through slice 5's bank, and the clock multiplexer was its largest share. The
kit and sign-off hold clock nets to a fanout of 8, so the four cells under a
branch (gate, gate buffer and two levels) are already the fewest for a bank's
411 sinks, and the saving has to come from the multiplexer, the distance
stages and the padding. The eighth pass (release 1.2's layout) takes it from the multiplexer, which is
now two NAND stages (Multiplexer and hand-over, above), and puts the first
trunk buffer beside it, where the NAND3 drives only that buffer's input.

We budget for the latest flip-flop or SRAM clock pin at the slow corner after
extraction and aim at 2.55 ns, which leaves 0.15 ns to the limit. The tree is
built on estimated wires, and on release 1.1 extraction put each branch 0.03
to 0.14 ns later than the tree stage's estimate (the west end's 0.13 ns
earlier). The tree stage therefore judges every branch on its estimate plus
that branch's measured difference (``flow/clock_correlation.csv``, from
release 1.1), and a tree is routed only when that sum stays under the aim.
Stages in the table run from a cell's input to the next cell's input, wire
included (``make clock-path``, ``func_fast``).

.. list-table:: clk_core insertion, slow corner, extracted (ns)
   :header-rows: 1

   * - Stage
     - Release 1.1, slice 5's bank
     - Budget
     - Eighth pass, slice 1's bank
   * - ``clk_bp`` pin
     - 0.043
     - 0.05
     - 0.034
   * - Multiplexer
     - 0.565 (AND, OR, MUX2)
     - 0.25
     - 0.224 (NAND2, NAND3)
   * - First trunk buffer
     - 0.190
     - 0.22
     - 0.206
   * - Centre buffer with the 2.1 mm trunk
     - 0.530
     - 0.55
     - 0.558
   * - Branch buffer
     - 0.322
     - 0.33
     - 0.337
   * - Padding buffer
     - 0.221
     - none on the latest branch
     - 0.207
   * - Clock gate
     - 0.209
     - 0.21
     - 0.208
   * - Gate buffer, level 1, leaf and pin
     - 0.719
     - 0.73
     - 0.576
   * - Total
     - 2.800
     - 2.34
     - 2.351

On the eighth pass the latest sink is not in a slice. The west end's branch hangs
one stage ahead of the slices' branches, so the servo's gate and the west
end's free group carry seven and more padding buffers of about 0.10 ns each,
and they end at 2.389 ns (servo) and 2.378 ns against 2.351 ns for the latest
slice. The padding aimed them at 2.341 ns with the west end's measured
difference of release 1.1 (-0.13 ns), which did not hold once the first
trunk buffer moved beside the multiplexer. That is 0.04 ns of padding on the
latest branch, inside the aim.

Before routing, the tree stage read 2.444 ns on its estimate and 2.34 ns
with the measured differences. The insertion delay in ``func_slow`` is
0.026 ns longer, because ``clk_loc``'s pin and NAND gate are slower.

The shortest clk_core phase is the low phase, and each cell whose fall is
slower than its rise shortens it. From the kit's tables, the NAND2 and NAND3
chain falls 0.118 ns after it rises into the first trunk buffer's 0.020 pF
at the slow corner, against 0.112 ns for the AND, OR and MUX2 chain into its
0.036 pF, so the budget moved the low phase at the root by about -0.006 ns.
The timed switch on the final netlist with SDF (Liardel-TRG verification,
Timed clock switch) measured more at the slow corner:

.. list-table:: Shortest low phase of clk_core, slow corner (ns, limit 3.4)
   :header-rows: 1

   * - Where
     - Release 1.1
     - Eighth pass
   * - Root
     - 3.650
     - 3.624
   * - Leaves of the slices
     - 3.616 to 3.633
     - 3.526 to 3.553
   * - ``fe_clk``
     - 3.528
     - 3.429

The root lost 0.026 ns, and the leaves and ``fe_clk`` about 0.1 ns. The
padding buffers of the west end's branch, where ``fe_clk`` is taken, each
fall a little later than they rise, and the branch now carries seven and
more of them. At the fast corner the shortest low phase is 3.620 ns at
``fe_clk`` (3.658 ns on release 1.1). The 29 ps left at ``fe_clk`` at the
slow corner is the smallest margin of the pass.

Fast-corner offsets
~~~~~~~~~~~~~~~~~~~

Hold at the ports and at the SRAM inputs depends on offsets that no
slow-corner aim bounds. Port budgets count from the mean register arrival,
so a capture register that arrives after the mean loses input hold, and an
SRAM clock pin that arrives after the flip-flops that launch into it loses
hold at the SRAM. ``make clock-offsets`` reads both at each corner.

.. list-table:: Fast corner, func_fast, extracted, offsets from the mean (ns)
   :header-rows: 1

   * - Registers
     - Release 1.1
     - Eighth pass
   * - Capture of ``fe_thermo`` (512)
     - -0.026 to +0.055
     - -0.030 to +0.039
   * - Capture of ``ser_ready`` (60)
     - -0.014 to +0.020
     - -0.036 to +0.025
   * - Launch of ``fe_dac_*`` (15)
     - -0.188 to -0.180
     - -0.090 to -0.080
   * - Launch of ``ser_valid``
     - +0.020
     - +0.025
   * - Launch of ``ser_data`` (56)
     - -0.014 to +0.019
     - -0.036 to +0.024
   * - SRAM clock pins after their bank's earliest launching flip-flop
     - 0.000 to 0.165
     - 0.000 to 0.024
   * - ``fe_clk``
     - -0.125
     - -0.025
   * - ``ser_clk``
     - +0.060
     - +0.021

Two offsets moved the wrong way. The latest ``ser_ready`` capture register
is 0.005 ns later, which sign-off's hold check on that input covers. The
earliest ``ser_data`` launch is 0.022 ns earlier, but ``ser_clk`` moved
0.039 ns earlier too, so the serializer's hold gains 0.017 ns. At the slow
corner ``fe_clk`` reads +0.185 ns and ``ser_clk`` +0.061 ns, against -0.035
and +0.122 ns on release 1.1. Both forwarded clocks are chosen on the slow
corner's estimate only.

Power grid
----------

Signals use Metal1 to TopMetal1, and TopMetal2 carries only supply, since it
is the chip's power layer. The grid has Metal1 rails, Metal5 straps over the
logic regions only, TopMetal1 straps running north to south, and TopMetal2
straps running east to west that form the block's supply pins. The macro's
Metal4 stripes run east to west once turned, and the TopMetal1 straps reach
them through stacked vias as described above. TopMetal2 straps or rings wider
than 5 um keep 5 um apart where they run side by side for more than 50 um
(the kit's TM2.bR), and we measure that on the final layout with our own
script.

The limit is 3% static drop per rail, about 32 mV at 1.08 V, and we plan for
2.5%. We estimate about 45 mW of logic and clock (mostly the flip-flops'
clock energy in the typical Liberty) and up to 10 mW per bank at full
histogram load (two macro accesses per cycle at the datasheet's 38 uW/MHz),
about 125 mW in all. With TopMetal1 straps of each net about every 76 um, a
Metal1 rail is never more than about 38 um from one, so the rail drop is well
under a millivolt, and the via stacks and straps add a few millivolts
(estimate). Sign-off's IR check measures the drop with the workload's
activity.

Scan
----

The block has full scan with synchronous resets and 8 chains stitched by
location, about 1,100 flip-flops each. Each chain starts and ends on clk_core
flip-flops. In scan_shift the APB-domain flip-flops are clocked about 1.5 ns
before the core's mean arrival, outside the 0.8 ns window (1.2 ns with macros)
that sign-off allows for port registers at 40 ns, so they sit only in the
middle of a chain behind a lockup latch. The multiplexer's own flip-flops stay
off the chains. In the functional modes ``scan_out`` is held constant by
``scan_en``, and ``scan_in`` reaches only inputs that ``scan_en`` deselects.
About 1% spare gates and flip-flops with tied inputs are spread over the
channels for metal-only changes.

Sizing parameter
----------------

The window positions per cycle are the parameter ``POSITIONS`` of ``trg``, 8
planned. Only 4 and 8 spread evenly over the eight fine bins. Position i ends
at bin 8(i+1)/``POSITIONS`` - 1, so bin 7 is always an end bin (bins 1, 3, 5
and 7 with 4 positions) and a coincidence that completes in bin 7 is seen in
its own cycle. The trigger resolution is one cycle over ``POSITIONS``, 0.94 ns
with 8 at 133 MHz. The row sums, patch sums and fire bits scale with the
parameter, and the rest of the block does not. The first synthesis sets it to
whichever of the two values comes nearer to 32,000 placed cells.

Measured size
-------------

The figure of about 32,000 placed cells in this plan (introduction, Block
overview, Budgets) was the estimate made before the first synthesis, for
eight window positions, and the floorplan estimates above rest on it. The
frozen design has four positions and is more than three times as large.
``make cell-census`` counts the cells of the final database by kind and by
region with ``scripts/cell_census.py``. On release 1.2's final database
(RTL of commit 90f5658, commit 883b4ce, built from a clean checkout with the
timing ECO, runs/release_1.2.rst; the eighth pass's layout) it printed::

   kind                                  cells     mm2  west end    bands  channels  strips
   logic                                 63287   0.602      2294    26799     34194       0
   flip-flops                            10625   0.674      1007     3715      5903       0
   scan lockup latches                       4   0.000         2        0         2       0
   clock gates                              17   0.001         1        6        10       0
   clock tree buffers                     1724   0.046       175      602       947       0
   clock multiplexer and forwarding          8   0.000         7        0         1       0
   port buffers                            687   0.010       105      524        58       0
   repair buffers                        13613   0.128       938     4750      7925       0
   hold buffers                           1158   0.019       120      205       833       0
   ties                                  12831   0.093       768     4068      7995       0
   antenna diodes                          179   0.001        32       64        83       0
   fillers                              516556   1.813     43523   201180    271853       0
   macros                                    8   0.770         0        0         0       8
   placed cells (no fillers, macros)    104133   1.573      5449    40733     57951       0

So 104,133 cells with 1.573 mm2 are placed, against the estimate of 32,000
cells and 0.84 mm2. Logic, flip-flops, clock gates and the clock
multiplexer's cells make 73,937 of them, which synthesis gave except for the
spare cells: the 792 spares are counted by their kind (flip-flops, logic
gates and buffers), and the repair buffers' row also holds the 256 buffers
at the SRAM outputs. The flow adds the other 30,200 or so, most of them
repair buffers and ties. Each flip-flop
without a reset gets a tie-high on its reset pin, and the SRAMs' constant
pins and the spares' inputs take the rest of the ties. The flow places no tap
cells and no decap cells. The clock tree cells are those that the clock tree
script builds (trunk, branches, taps, pads, the fanout-8 levels, the SRAM
leaves and the APB clock's tree), and the repair buffers are those of
placement, repair and global route. Cells are counted in the region that
holds their centre, and nothing stands over a strip. Against the seventh
pass (release 1.0 and 1.1's layout) the NAND multiplexer has one cell less
(8 with the forwarding buffers, 9 before), the tree 36 buffers fewer, and
the chains 2 more lockup latches, since the APB flip-flops now lie in two
runs (runs/exception_endpoints.rst).

The same run gave the cell area of each region over the region's own area.
The west end holds 5,449 cells, 41.0% of its area.

.. list-table::
   :header-rows: 1

   * - Slice
     - Band cells
     - Band area used
     - Channel cells
     - Channel area used
   * - 0
     - 5,097
     - 40.5%
     - 7,358
     - 44.3%
   * - 1
     - 4,999
     - 46.2%
     - 6,860
     - 49.3%
   * - 2
     - 5,532
     - 49.3%
     - 7,411
     - 51.0%
   * - 3
     - 5,347
     - 48.1%
     - 7,873
     - 49.6%
   * - 4
     - 5,455
     - 48.2%
     - 8,134
     - 48.2%
   * - 5
     - 5,405
     - 48.9%
     - 7,520
     - 51.5%
   * - 6
     - 5,109
     - 47.4%
     - 6,926
     - 47.2%
   * - 7
     - 3,789
     - 34.7%
     - 5,869
     - 41.2%

Against the estimates of the Floorplan section, the bands are a little
emptier (up to 49% against about 55%) and the channels far fuller (up to 52%
against about 20%), because the channels take most of the repair buffers
and ties. The west end, widened to 250 um, is at 41.0% against the 70%
estimated for 150 um. Channels 0 and 7 and band 7 are the emptiest, since
patch row r sits in the channel of sensor row r + 1 and those two channels
hold none. Every figure in this section is release 1.2's and will change
with the next layout.

Power
-----

Sign-off reads release 1.2 at 61.600 mW on the workload at the typical
corner (the bench's ``workload`` test on the final netlist, 85,411 ns, of
which 2,402 cycles at full load). ``make power-groups`` splits the sign-off
power folder by cell group and by unit, tracing each flip-flop's clock pin
through the tree to a gate or to the root in the final database. Almost all
of it is clock: the tree's buffers and the flip-flops' clock pins.

.. list-table:: Release 1.2, workload power by cell group (mW, typical corner)
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - Free-running leaf buffers (``buf_8``)
     - 701
     - 12.00
   * - Free-running level 1 (``buf_16``)
     - 95
     - 3.77
   * - Gated trees (leaves, level 1, roots)
     - 787
     - 2.69
   * - Roots, taps, trunk, branches, pads, gates, APB and source trees
     - 165
     - 2.91
   * - Flip-flops on free-running ``clk_core``
     - 5,331
     - 30.73
   * - Flip-flops behind a gate
     - 5,007
     - 5.41
   * - Other flip-flops and latches (``pclk``, sources, spares)
     - 291
     - 0.61
   * - Logic
     - 62,663
     - 1.41
   * - Repair, hold and SRAM output buffers
     - 15,354
     - 1.13
   * - SRAMs (as sign-off reads them)
     - 8
     - 0.93
   * - Total
     -
     - 61.60

The check's own groups are clock 21.37, sequential 36.76, combinational 2.54
and macro 0.93 mW. A free-running leaf with its eight flip-flops takes about
63 uW: 9.7 uW inside the ``buf_8``, 7.4 uW switching its net and 45.9 uW in
the flip-flops, of which about 34 uW at their clock pins (0.032 pJ a cycle
from the typical Liberty at 46 ps of slew). So a leaf of eight flip-flops
that stops for a cycle saves about 0.47 pJ, and the flip-flops are the
larger share. By unit, the pixel edge encoders take 17.5 mW, the patch sums
3.8 mW and the banks with their queues and gates 7.4 mW.

SRAM power
~~~~~~~~~~

The kit's typical SRAM Liberty charges each clock pin's rising edge by the
state of the enables: 26.006 pJ for a read (``MEN`` and ``REN``) and
33.450 pJ for a write (``MEN`` and ``WEN``). Every other pin carries well
under 1 pJ. The timer evaluates such a condition from each pin's duty over
time as if the pins were independent, so a read counts 0.213 x 0.213 of the
bank clock's edges where ``MEN`` and ``REN`` are the same net, and the bank
clock is gated, so it runs mostly while the enables are high (2,428 of its
2,928 edges read). Both effects together put sign-off's 0.116 mW a bank about
18 times under the edge count. ``make sram-activity`` counts the edges from
an RTL run of the same workload with a monitor bound into the SRAM model:

.. list-table:: SRAM clock-pin power, kit's typical model (estimate)
   :header-rows: 1

   * - Case
     - Reads a bank
     - Writes a bank
     - Per bank
     - Eight banks
   * - Sign-off's reading of the workload
     -
     -
     - 0.116 mW
     - 0.93 mW
   * - Workload, edge count
     - 2,428 to 2,430
     - 2,655
     - 1.78 mW
     - 14.24 mW
   * - Full rate, a read and a write each cycle
     - every cycle
     - every cycle
     - 7.93 mW
     - 63.4 mW

With the edge count the workload's total comes to about 75.0 mW. The chip
budget carries 63.4 mW for the SRAMs at full rate on top of the logic. That
figure is an estimate from the typical model and counts the clock pins only.
The recovery below is measured in the flip-flop, clock network and logic
groups at the same workload, corner, activity and SRAM model, so the SRAM
reading does not enter it.

Recovery budget
~~~~~~~~~~~~~~~

The recovery is deferred to a later release, and the next layout leaves it
out. Two of its measures are in the flow behind switches that are off by
default (``TIE_SHARING``, ``CAPTURE_HOLD_FAST_ONLY``). The leaf drive with
inverter-pair pads, the clock gates and the tree-stage scripts
(``scripts/tree_power.tcl``, ``scripts/clock_phase.tcl``) were on branches
that never landed, so they have to be written again from this section and
runs/leaf_drive_trial.rst.

The aim is 6 mW saved in those groups and fewer than 94,000 placed cells,
with insertion at or under 2.55 ns after extraction, skew at or under 0.50 ns
and the fast-corner offsets of release 1.2 kept. Savings are estimated at
the tree stage with ``scripts/tree_power.tcl`` (typical corner, estimated
wires, release 1.2's workload activity), which reads release 1.2's tree at
62.30 mW against sign-off's 61.60.

.. list-table::
   :header-rows: 1

   * - Measure
     - Power
     - Cells
     - Insertion cost
   * - Leaf drive: each leaf the smallest buffer that keeps 0.16 ns of slew
       at its loads at the slow corner, level 1 from ``buf_4``
     - -7.2 mW clock group (tree stage, estimate; runs/leaf_drive_trial.rst)
     - none
     - about 0.1 ns a branch with ``buf_2`` leaves, taken back by padding
       the other branches
   * - Clock gating of idle register groups, a gate in a leaf buffer's place
     - -2.42 mW (estimate from the enable shares, 567 flip-flops)
     - +69 gates
     - 0.14 to 0.18 ns on a gated leaf, none on the servo's or slice 1's
       bank branch
   * - Inverter-pair pads
     - -0.58 mW (60 ``inv_2`` for 61 ``buf_8``)
     - +0 to +30
     - none (shorter pads, more of them)
   * - Shared ties, eight pins within an 80 um box
     - none
     - -10,823 (12,831 to 2,008 after scan)
     - none
   * - Capture-hold repair on the fast corner alone
     - none
     - -49 (175 to 126 buffers)
     - none

``make enable-activity`` measures the load-enable share of every register
group (flip-flops on one clock with one enable, found by Yosys in the RTL) in
the workload, on a netlist with the enables named, and ``make
gating-savings`` prices a gate for each eight flip-flops of a group against
the leaf power above. Of 10,600 flip-flops in 2,682 groups the idle ones on
free-running ``clk_core`` are the configuration (``delays``, 256 flip-flops,
loading in 0.38% of cycles), the slices' request fields, the bridge's held
fields and read data, and the trigger and drop counters. Gates pay 15 uW or
more on 69 groups of up to eight, 2.42 mW in all. The groups behind the bank
gates save only 5 to 8 uW a gate, because the bank clock already stops in
74% of cycles, and the largest idle registers, the slices' copies of the
configuration (324 flip-flops that change in 0.02% of cycles), have no load
enable. A gate drives eight flip-flops weakly: into the mean leaf net of
38.1 fF the ``sg13g2_slgcp_1`` output rises in 164 ps at the typical corner,
over the 150 ps bar, so a gated group's net must stay under about 33 fF.

Ties bring the placed cells to about 93,300, so the new gates, pads and
shift-hold buffers have about 700 cells. No resized tree is accepted yet
(runs/leaf_drive_trial.rst). The best one reads 2.317 ns of insertion and
0.496 ns of skew at the tree stage, 3.579 ns of low phase at ``fe_clk`` and
7.2 mW less in the clock group, but its launch registers sit earlier
against the mean at the fast corner than in release 1.2. Its padding was
aimed with the differences of a routed trial of the first resized tree,
which put the servo's branches about 0.1 ns later against their estimate
than release 1.2 did. ``flow/clock_correlation.csv`` still holds release
1.1's differences, which release 1.2's own extraction does not repeat (west
free group -0.066 ns against -0.131), so it is renewed from a routed trial
of the accepted tree before the release.
