Liardel-TRG interface
=====================

Liardel-TRG takes one 8-bit thermometer word per pixel from the front end in
every clk_core cycle, finds bursts of photon hits in 3x3 pixel patches within a
sliding time window, and sends a 56-bit trigger word to the serializer. Beside
the trigger path it keeps a time-over-threshold (ToT) histogram of every pixel
in eight SRAM banks and steps each pixel's discriminator threshold towards a
target dark rate. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from. The floorplan, clocking and
budgets are in the plan (Liardel-TRG plan).

Ports
-----

All ports are on the top module ``trg``. Side is the block edge that the pin
sits on. Pixel p is sensor row p/8, column p%8.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``fe_thermo``
     - in
     - 512
     - clk_core
     - north
     - Thermometer word of pixel p on bits ``[8p+7:8p]``, bit k for fine bin k
       (bin 0 first in time). Pin order from west to east is bit 0 to bit 511.
   * - ``fe_clk``
     - out
     - 1
     - clk_core
     - north, west end
     - Copy of clk_core for the front end's output registers, taken from the
       balanced tree.
   * - ``fe_dac_valid``
     - out
     - 1
     - clk_core
     - north, west end
     - One-cycle strobe of a threshold DAC update.
   * - ``fe_dac_pixel``
     - out
     - 6
     - clk_core
     - north, west end
     - Pixel of the update, valid with ``fe_dac_valid``.
   * - ``fe_dac_code``
     - out
     - 8
     - clk_core
     - north, west end
     - New 8-bit DAC code, valid with ``fe_dac_valid``.
   * - ``ser_clk``
     - out
     - 1
     - clk_core
     - south, centre
     - Copy of clk_core for the serializer's port registers.
   * - ``ser_valid``
     - out
     - 1
     - clk_core
     - south, centre
     - Trigger word valid.
   * - ``ser_data``
     - out
     - 56
     - clk_core
     - south, centre
     - Trigger word (below).
   * - ``ser_ready``
     - in
     - 1
     - clk_core
     - south, centre
     - The serializer takes the word on an edge where ``ser_valid`` and
       ``ser_ready`` are both high.
   * - ``clk_bp``
     - in
     - 1
     -
     - west
     - Backplane reference, 133 MHz (7.5 ns).
   * - ``clk_loc``
     - in
     - 1
     -
     - west
     - Local oscillator, 100 MHz (10 ns), asynchronous to clk_bp.
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 50 MHz (20 ns), asynchronous to both.
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - Scan clock, 25 MHz (40 ns), used when ``test_mode`` is high.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low.
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB and clock control reset, active low.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - west
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 14
     - pclk
     - west
     - Byte address. Bits ``[1:0]`` are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - west
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - west
     - Read data, valid when ``apb_pready`` is high in the access phase.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - west
     - Transfer end and error.
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - High in scan test. Selects ``scan_clk`` for both clock domains.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - west
     - Scan chain ends. ``scan_out`` is low until scan insertion.

Outputs are registered, except ``fe_clk`` and ``ser_clk``. In the functional
modes ``test_mode`` and ``scan_en`` must be low.

Port timing
~~~~~~~~~~~

Port delays count from the mean arrival of clk_core at the block's registers.
``fe_clk`` and ``ser_clk`` leave the block within 0.3 ns of that mean, so the
neighbours can launch and capture on them with the budgets below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Fast mode (clk_bp)
     - Slow mode (clk_loc)
   * - ``fe_thermo`` input delay
     - 3.0 ns
     - 4.0 ns
   * - ``fe_dac_*``, ``ser_valid``, ``ser_data`` output delay
     - 3.4 ns
     - 4.5 ns
   * - ``ser_ready`` input delay
     - 3.4 ns
     - 4.5 ns
   * - APB ports, against pclk
     - 10 ns
     - 10 ns

Clocks
------

clk_core is a glitch-free multiplexer of ``clk_bp`` and ``clk_loc``, followed by
a test bypass that selects ``scan_clk`` when ``test_mode`` is high. The APB
domain runs on ``pclk``, or on ``scan_clk`` in test mode. Every register except
those of the APB slave, the clock control and the APB half of the bridge is in
the clk_core domain.

In test mode with ``scan_en`` low the APB ports are sampled and driven on
``scan_clk``, and every register answers as in the functional modes. Core
registers answer too, because clk_core then runs on ``scan_clk`` as well.
``pclk`` is not used in test mode and may stop. Counts of pclk cycles in this
document are then counts of scan_clk cycles.

Source monitor
~~~~~~~~~~~~~~

Each source drives a divider that toggles once every 16 source cycles. Its
output is synchronized into pclk. A source counts as running while its
synchronized divider output has changed within the last 32 pclk cycles, and as
stopped otherwise. The divider keeps each level for at least 6 pclk cycles, so
a source near a multiple of the pclk frequency is still seen to run (clk_loc at
10 ns gives a 320 ns period, 16 pclk cycles).

A change of the divider output shows in the source's ``CLK_STATUS`` runs bit
at most 3 pclk cycles later, after two synchronizer flip-flops and the change
detector. The divider keeps its count while its source is stopped. ``presetn``
clears it through the source's reset synchronizer, so a source that has not
run since ``presetn`` counts from its fourth rising edge on.

Switching
~~~~~~~~~

A write of ``CLK_SELECT`` that names the other source starts a switch if that
source runs. If it does not run, the write completes without error, the
select is unchanged and ``CLK_STATUS.refused`` is set. A write that names the
active source has no effect and does not set refused. A switch goes through
these steps:

1. Histogram intake closes (the drain window opens) and the banks finish their
   queued events and pipelines.
2. When the banks report empty, or the old source is seen stopped, the old
   source's enable falls on the old clock's falling edge.
3. The new source's enable rises on the new clock's falling edge, after the
   old enable is seen low through a synchronizer.
4. The clock control ends the drain request once it sees the new enable high.
   Histogram intake reopens 16 clk_core cycles after the core sees that, which
   is between 16 and 32 clk_core cycles after the new source's enable has
   risen, depending on the phases of the clocks. The drain window ends
   there.

clk_core thus carries only whole high and low phases of one source, and the
shortest high or low phase on it is the shorter phase of the two sources. During
steps 2 and 3 clk_core stays low for up to about 3 cycles of each source.

If the old source has stopped, step 2 cannot finish on its clock. The clock
control then clears the old source's enable and its select synchronizer
asynchronously and holds both clear until that source is selected again. This
is the block's only asynchronous control, and it acts only on a source that is
seen stopped. Intake then closes only in the first few cycles on the new
clock, and events that arrive before that are counted. The banks finish their
queued events on the new clock, so intake reopens later, at most 48 clk_core
cycles after the new source's enable has risen, and the drain window ends
there.

After ``presetn`` the clock control starts ``clk_bp`` if it runs and
``clk_loc`` otherwise, and reports which one in ``CLK_STATUS``. A module without
a backplane thus gets a core clock without software. ``presetn`` drops both
enables at once, without a drain, and the start-up decision watches the sources
for 32 pclk cycles after the APB reset ends, so clk_core pauses for about
0.7 us. Core state is kept through the pause. If neither source runs, the
clock control keeps watching. A new source that stops during a switch leaves
the switch waiting, with clk_core stopped, until it runs again or
``presetn``. A write of ``CLK_SELECT`` while a switch is in progress, or after
``presetn`` before a source has started, completes without error and has no
effect beyond setting ``CLK_STATUS.refused``.

Resets
------

Each reset pin is captured asynchronously and passed through two ordinary
flip-flops in each domain that it resets, so every functional reset, clock gate
enable and multiplexer enable asserts and releases on its own clock. A pulse on
a pin is never lost while the destination clock is stopped. It takes effect
when the clock runs again.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clears
     - Keeps
     - Minimum low time
   * - ``core_rst_n``
     - trigger pipeline and former, histogram queues and control, bank counters,
       rate counters, servo and DAC codes, core registers, both bridge halves
     - SRAM contents, clock select
     - 2 cycles of a running clk_core
   * - ``presetn``
     - APB slave, clock control, both bridge halves
     - everything in clk_core except the bridge's core half
     - 3 pclk cycles

Once ``core_rst_n`` is seen high in clk_core, the core stays in reset for
another 32 clk_core cycles. This clears the trigger pipeline (6 stages), the
histogram pipeline (5 stages), the pixel queues, the clock gates (whose
enables include the core reset) and the bridge handshake. While the core is in
reset ``ser_valid`` and ``fe_dac_valid`` are low, and an APB access to a core
register ends with PSLVERR.

At power-up ``presetn`` is released first. clk_core then starts 36 ``pclk``
cycles and about 3 cycles of the chosen source later (about 0.74 us with
``clk_bp``), and ``core_rst_n`` may be released after 2 of its rising edges.

After ``presetn`` the APB half of the bridge answers PSLVERR to core accesses
until the started source has run for 8 ``pclk`` cycles and the core half has
then taken the reset. In test mode the 8 cycles count from the end of the APB
reset, so the bridge answers once the core reset has ended, whether or not
``clk_bp`` or ``clk_loc`` runs. Until then the answers from clk_core still
hold their power-up or earlier values and are ignored. ``CLK_STATUS`` shows the
core in reset for the same time. After a core reset, the servo sends
all 64 codes at their reset value (0x80) once, pixel 0 to 63, one per cycle,
so the front end's DACs agree with the block.

Trigger path
------------

Hit flags and ToT
~~~~~~~~~~~~~~~~~

Let w be a pixel's word in cycle n and c bit 7 of its word in cycle n-1
(Trigger forming gives the first cycle after a core reset). Bin k has a hit
flag when it is high and the bin before it is low, where the bin before bin 0
is c. A word can hold up to four hit flags.

A pulse is a run of high bins. Its ToT is the number of its high bins,
counted across cycles and saturating at 63. The ToT is reported in the cycle
where the pulse ends, that is, in the first low bin after it. At most one ToT
event is reported per pixel and cycle: the first pulse that ends in the word.
Other pulses that start and end within the same word give hit flags but no ToT
event. Examples, with bins written 0 to 7 from left to right:

.. list-table::
   :header-rows: 1

   * - c
     - Word (bin 0 .. 7)
     - Running count before
     - Hit bins
     - ToT event
     - Running count after
   * - 0
     - 0 0 1 1 1 0 0 0
     - 0
     - 2
     - 3
     - 0
   * - 0
     - 0 1 1 0 1 1 0 1
     - 0
     - 1, 4, 7
     - 2
     - 1
   * - 1
     - 1 1 1 1 1 1 1 1
     - 5
     - none
     - none
     - 13
   * - 1
     - 1 1 0 0 0 0 0 0
     - 13
     - none
     - 15
     - 0
   * - 1
     - 0 0 0 0 0 0 0 0
     - 60
     - none
     - 60
     - 0
   * - 1
     - 1 1 1 1 1 1 1 1
     - 58
     - none
     - none
     - 63

Delay correction
~~~~~~~~~~~~~~~~

Each pixel has a delay d from 0 to 15 fine bins (``DELAY`` registers). The
aligned hit flag at absolute bin 8n+k is the raw hit flag at bin 8n+k-d. Only
hit flags are delayed. ToT events and the rate counters use raw words and
aligned flags respectively. After reset the history is empty, and for two
cycles after a delay change a hit can be lost or seen twice.

Window and patches
~~~~~~~~~~~~~~~~~~

Patch j = 6r + c (r, c from 0 to 5) covers rows r to r+2 and columns c to c+2.
Every cycle the block evaluates all 36 patches at each of ``POSITIONS``
window positions. ``POSITIONS`` is a parameter of ``trg`` that may be 4 or 8.
The first synthesis set it to 4, the value nearer the planned cell count
(runs/ has the figures). Position i ends at bin e(i) = 8(i+1)/POSITIONS - 1,
so with 4 positions the end bins are 1, 3, 5 and 7, and with 8 every bin is
an end bin. A burst that completes in bin 6 is thus seen at position 3 (bin 7)
of the same cycle. The window of length L (``TRIG_WINDOW``, 2 to 8) at position i covers
the aligned bins from 8n+e(i)-L+1 to 8n+e(i), which can reach into cycle n-1.
The patch count is the number of aligned hit flags in the window over the
patch's nine pixels. The patch fires when its count is at least
``TRIG_THRESHOLD``.

Trigger forming
~~~~~~~~~~~~~~~

A cycle n gives a trigger candidate when ``TRIG_CTRL.enable`` is set, some
patch fires at some position, and no trigger was formed in the h cycles before
n, where h is the ``TRIG_HOLDOFF`` value when that trigger was formed. A new
``TRIG_HOLDOFF`` thus applies from the next trigger on. The first firing
position i (the lowest i at which any patch fires) decides the word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[55:20]``
     - Patch map, bit 20+j set when patch j fires at position i
   * - ``[19:3]``
     - Coarse time, cycle n modulo 2^17
   * - ``[2:0]``
     - Fine time, e(i)

Cycle numbers count clk_core cycles from the end of the core reset. Cycle 0
is the cycle whose word is captured on the 36th rising clk_core edge after
``core_rst_n`` rises (the 37th if the rise comes too close to an edge to be
captured). The block ignores the word of cycle 0, so the edge encoder starts
with the word of cycle 1 and c = 0. A candidate counts as formed for hold-off
whether it is delivered or dropped.

The latency from the ``fe_thermo`` pins to the output register is 6 clock
edges, counting the edge that captures the word at the input register and the
edge that loads the output register, at delay zero. The front end's analog
buffer allows 7.

Output register and skid entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output register drives ``ser_valid`` and ``ser_data``. It is free on an
edge where ``ser_valid`` is low or ``ser_ready`` is high. One skid entry sits
behind it. On each edge:

.. list-table::
   :header-rows: 1

   * - Skid entry
     - Output register free
     - Outcome
   * - empty
     - yes
     - The candidate (if any) loads the output register (6 edges).
   * - empty
     - no
     - The candidate (if any) enters the skid entry.
   * - full
     - yes
     - The skid entry loads the output register (7 edges). The candidate (if
       any) enters the skid entry.
   * - full
     - no
     - The skid entry's trigger is dropped and counted in ``TRIG_DROPPED``. The
       candidate (if any) enters the skid entry.

Every delivered trigger thus loads the output register within 7 edges, with
or without back-pressure. ``ser_valid`` stays high until the word is taken.
``TRIG_COUNT`` counts words taken by the serializer.

Histograms
----------

Bank b serves the pixels of row b (pixels 8b to 8b+7). It holds 256 words of
32 bits. Word address ``{pixel in row, ToT/2}`` (pixel in row on bits
``[7:5]``) holds the number of ToT events of that pixel with ToT 2a and 2a+1
(ToT 1 falls into bin 0 with ToT 0). Counts saturate at 0xFFFFFFFF.

Each pixel has a queue of two ToT events. A round-robin arbiter issues one
request per cycle to the bank's read-modify-write pipeline. The requesters are
the eight pixel queues and the APB histogram read, nine in all. An event that
finds its pixel's queue full is lost and counted in ``BANK_LOST``. No event is
lost while each pixel's ToT events are at least 9 cycles apart (8 while no
histogram read is issued), and a burst of two per pixel is absorbed. Such a
burst is two events at any spacing, with the pixel's event before the pair at
least 9 cycles before it and the event after the pair at least 18 cycles after
it (8 and 16 while no histogram read is issued).

SRAM contents are undefined at power-up and are kept through both resets, so
software clears each bank before it trusts the counts. The SRAM's two ports
have no collision handling. The bank forwards every
increment in flight to later reads of the same word, so an increment always
adds to the latest count.

Histogram read
~~~~~~~~~~~~~~

An APB read of ``0x2000 + 0x400*b + 4*a`` takes one arbiter slot in bank b and
returns the count of word a including every increment issued to that bank
before the read's slot. Increments issued after it are not included. The order
of a read and an event that arrive in the same cycle is decided by the
round-robin pointer, so either outcome is correct.

Clear
~~~~~

A write of 1 to ``BANK_CLEAR`` bit 0 of bank b starts a clear. The write is
acknowledged at once. The clear closes intake, counts the events in the queues
as skipped (``BANK_SKIPPED``) and empties the queues, waits 4 cycles for the
pipeline to empty, drops the forwarding entries and writes 0 to all 256 words,
one per cycle, with the arbiter stopped. Intake then reopens. A clear takes 260
clk_core cycles (2.6 us on clk_loc). Events that arrive while intake is closed
are counted as skipped, never as lost. A histogram read of the bank issued
during a clear waits for it and returns 0 plus the increments issued after
the clear. In test mode, where the clear outlasts the 256-cycle timeout, such a
read can end with PSLVERR. A clear written during a clear has no further effect.

Drain for a clock switch
~~~~~~~~~~~~~~~~~~~~~~~~

A clock switch closes intake in all banks. Queued events and increments in
flight are still written. Events that arrive while intake is closed are
counted as skipped. The drain window lasts from the switch command until 16
cycles after the new clock runs. If the old source has stopped, intake closes
only on the new clock, as described under Switching.

Rate counters and servo
-----------------------

Every pixel has a 12-bit saturating rate counter. While ``SERVO_CTRL.enable``
is set, it adds the number of aligned hit flags of each cycle, and 1 more in
each cycle where all eight bins of the raw word are high. A pixel whose
discriminator stays high therefore reaches 4095 in a gate of 2^12 cycles or
more, and counts as over target.

A gate lasts 2^G clk_core cycles (``SERVO_CTRL.gate``, G from 8 to 20). At the
end of a gate counting stops, and the servo walks pixels 0 to 63 in order. For
each pixel it compares the count with the target T and the dead band B:

.. list-table::
   :header-rows: 1

   * - Count
     - Action
   * - count > T + B
     - raise the code by 1 if it is below ``code_max``
   * - count + B < T
     - lower the code by 1 if it is above ``code_min``
   * - otherwise
     - keep the code

Only a change of ``SERVO_CTRL.enable`` from 0 to 1 starts a new gate. A new
G, target, band or limits take effect at the next gate or compare.

Each changed code is sent on the DAC port as a one-cycle ``fe_dac_valid``
with pixel and new code. Updates leave in increasing pixel order, at most one
per cycle, and the walk ends within 200 cycles after the gate. The counters
then clear and the next gate starts. Hits in the walk are not counted.
Clearing ``SERVO_CTRL.enable`` lets a walk in progress finish and stops the
counters. Clearing it during a gate abandons the gate without a walk. Setting
it starts a new gate with cleared counters.

The 64 codes can be read over APB at any time. They can be written only while
the servo is disabled and idle. Such a write sends the four codes of the word
on the DAC port, one per cycle in increasing pixel order. A write while the
servo is enabled or busy ends with PSLVERR and changes nothing. So a DAC update
from the servo and one from an APB write never meet.

APB
---

APB3, 32 bits, byte addresses. Every access takes at least one wait state.
Addresses below 0x0010 are served in the APB domain. Every other address,
mapped or not, is served in clk_core and is reached through a request and
acknowledge handshake across the domains. A transfer that gets no acknowledge
within 256 pclk cycles ends with PSLVERR. After such a timeout the bridge stays busy, holding address and
data, and answers PSLVERR at once to further core accesses until the late
acknowledge arrives or a reset clears both halves. A write ended by a timeout
or by a reset may still take effect. A read ended so returns 0.

An access to an unmapped address, a write to a read-only register or
histogram word, and a write of a value outside a field's range end with
PSLVERR and change nothing. Reserved bits read 0 and are ignored on writes.
``apb_prdata`` is 0 on writes and on every error. Registers with "W clears"
clear on a write of any value. A count event in the same cycle as the clearing
write leaves the count at 1.

APB-domain registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x54524701
     - Block identifier.
   * - 0x0004
     - ``CLK_SELECT``
     - RW
     - see below
     - Bit 0: requested source (0 clk_bp, 1 clk_loc). After ``presetn`` it
       reads the source that was started.
   * - 0x0008
     - ``CLK_STATUS``
     - R, W1C
     - 0
     - Bit 0 active source, bit 1 switch in progress, bit 2 clk_bp runs, bit 3
       clk_loc runs, bit 4 refused (sticky), bit 5 core in reset, bit 6
       stopped-source clear used (sticky). Writing 1 clears a sticky bit.
       Bit 1 also reads 1 from ``presetn`` until a source has started. Bit 6
       is set when the clock control clears a source that it sees stopped (at
       a start-up the source that is not started, in a switch the old
       source). A start on clk_loc without clk_bp thus reads 0x49 once the
       core is out of reset.
   * - 0x000C
     - ``BRIDGE_STATUS``
     - R, W clears
     - 0
     - Bits ``[15:0]`` timeouts (saturating), bit 16 set while the bridge
       stays busy after a timeout. A write clears bits ``[15:0]``. The count
       is cleared by ``presetn`` and kept through ``core_rst_n``.

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - ``TRIG_CTRL``
     - RW
     - 0
     - Bit 0 enable.
   * - 0x0104
     - ``TRIG_WINDOW``
     - RW
     - 4
     - Bits ``[3:0]`` window length L, 2 to 8.
   * - 0x0108
     - ``TRIG_THRESHOLD``
     - RW
     - 8
     - Bits ``[5:0]`` patch threshold, 1 to 36.
   * - 0x010C
     - ``TRIG_HOLDOFF``
     - RW
     - 0
     - Bits ``[7:0]`` hold-off in cycles.
   * - 0x0110
     - ``TRIG_COUNT``
     - R, W clears
     - 0
     - Words taken by the serializer, wrapping at 2^32.
   * - 0x0114
     - ``TRIG_DROPPED``
     - R, W clears
     - 0
     - Triggers dropped at the skid entry, saturating.
   * - 0x0140 + 4k
     - ``DELAY`` k (k 0 to 7)
     - RW
     - 0
     - Pixel 8k+j delay on bits ``[4j+3:4j]``.
   * - 0x0200
     - ``SERVO_CTRL``
     - RW
     - 0x00000C00
     - Bit 0 enable, bits ``[12:8]`` gate exponent G, 8 to 20.
   * - 0x0204
     - ``SERVO_TARGET``
     - RW
     - 100
     - Bits ``[11:0]`` target count T.
   * - 0x0208
     - ``SERVO_BAND``
     - RW
     - 10
     - Bits ``[11:0]`` dead band B.
   * - 0x020C
     - ``SERVO_LIMITS``
     - RW
     - 0x0000FF00
     - Bits ``[7:0]`` ``code_min``, bits ``[15:8]`` ``code_max``; min must
       not exceed max.
   * - 0x0210
     - ``SERVO_STATUS``
     - R
     - 0
     - Bit 0 busy (walk or code send in progress), bits ``[15:8]`` gates
       completed (wrapping).
   * - 0x0300 + 4k
     - ``DAC_CODE`` k (k 0 to 15)
     - RW
     - 0x80808080
     - Pixel 4k+j code on bits ``[8j+7:8j]``. Written only while the servo is
       disabled and idle. Any code can be written. ``code_min`` and
       ``code_max`` bind only the servo's steps.
   * - 0x0400 + 0x10b
     - ``BANK_STATUS`` b
     - R
     - 0x1
     - Bit 0 intake open, bit 1 clear in progress.
   * - 0x0404 + 0x10b
     - ``BANK_LOST`` b
     - R, W clears
     - 0
     - Events lost to a full queue, saturating.
   * - 0x0408 + 0x10b
     - ``BANK_SKIPPED`` b
     - R, W clears
     - 0
     - Events skipped while intake was closed, saturating.
   * - 0x040C + 0x10b
     - ``BANK_CLEAR`` b
     - W
     -
     - Writing 1 to bit 0 starts a clear. Reads 0.
   * - 0x2000 + 0x400b + 4a
     - histogram word a of bank b
     - R
     - unchanged
     - 32-bit count.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB histogram read and ToT events of the same word in flight
     - The read returns the count with every increment issued before its slot.
   * - APB histogram read during a clear
     - Waits for the clear, then as above.
   * - Clear during increments in flight
     - Queued events are skipped and counted, increments already issued finish
       before the clear writes, so every word reads 0 after it.
   * - Two events of one pixel in one cycle
     - Cannot happen: one ToT event per pixel and cycle.
   * - Event into a full pixel queue
     - Lost, ``BANK_LOST`` counts it.
   * - Trigger candidate against a held output register
     - Skid entry, then delivered or dropped as in the table above.
   * - DAC update from the servo and an APB code write
     - The write is refused with PSLVERR while the servo is enabled or busy.
   * - Core access ended by timeout or reset
     - PSLVERR. A write may still take effect, a read returns 0.
   * - Core access while the core is in reset
     - PSLVERR without waiting.
   * - CLK_SELECT write during a switch
     - No effect, ``CLK_STATUS.refused`` is set.
