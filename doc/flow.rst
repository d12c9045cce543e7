Liardel-TRG physical flow
=========================

The block is built by our own OpenROAD stages under make. Synthesis runs in
Yosys, the floorplan is a Python script on OpenDB, and the power grid, placement
and clock tree are OpenROAD Tcl scripts. Each stage reads the database of the
stage before it and writes its own into ``build/trg/``. The kit's files (LEF,
Liberty, ``setRC.tcl``, ``abc_area.script``, the Kogge-Stone adder map) are
used where they lie in ``$PDK_ROOT`` and ``$FLOW_HOME``, and none is copied into
the repository.

Running it
----------

``make gds`` runs every stage from synthesis to the GDS. Each stage has its
own target.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
     - What it does
   * - ``make rtl-lint``
     -
     - Verilator lint (``-Wall``) of ``rtl/``, with the eight waivers of
       ``rtl/lint_waivers.vlt``, each by rule, file and signal with its
       reason; ``make rtl-lint-case`` adds an unused signal to a file that the
       waivers name and must fail
   * - ``make synth``
     - ``1_synth.v``
     - Flat Yosys synthesis at the slow corner
   * - ``make floorplan``
     - ``2_floorplan.odb``
     - Scan flops, outline, SRAM strips, pins, tracks
   * - ``make pdn``
     - ``3_pdn.odb``
     - Power grid
   * - ``make place``
     - ``4_place.odb``
     - Placement, electrical repair, timing report, picture
   * - ``make scan``
     - ``4_scan.odb``
     - Scan chains stitched by location, chain list
   * - ``make cts``
     - ``5_cts.odb``
     - Clock tree
   * - ``make repair``
     - ``5_repair.odb``, ``5_capture.odb``
     - Setup and hold repair on the tree, then hold in scan capture
   * - ``make grt``
     - ``6_grt.odb``
     - Global route, repair, antennas
   * - ``make route``
     - ``7_route.odb``
     - Filler cells, detailed route
   * - ``make finish``
     - ``8_final.odb``
     - Final checks of the database
   * - ``make gds``
     - ``8_final.gds``
     - GDS with the kit's cells and SRAMs
   * - ``make views``
     - ``views/``
     - Hand-off views
   * - ``make clock-report``
     -
     - clk_core insertion delay and skew in both functional modes
   * - ``make check-floorplan``
     -
     - Floorplan and scan targets on the placed database
   * - ``make check-scan``
     -
     - Shift simulation through every chain
   * - ``make place-timing``
     -
     - Setup at placement with each functional mode's sign-off constraints
   * - ``make check-capture-hold``
     -
     - Hold in scan capture between the APB domain and the core, on the tree,
       one corner a session
   * - ``make check-reset-x``, ``make check-switch``
     -
     - Four-state reset and timed clock-switch simulations (tests/checks.mk)
   * - ``make ci``
     -
     - Everything that CI runs
   * - ``make check-tm2``
     -
     - TopMetal2 spacing of wide lines on the GDS

A stage is redone when the content of its inputs changes, not their dates. Each
stage writes a SHA-256 of its scripts, its input files, its settings and the
previous stage's hash into ``build/trg/N.hash``, and the file is only replaced
when the hash differs. A fresh checkout therefore rebuilds everything once, and a
``touch`` rebuilds nothing. Placement runs with 8 threads, fixed in the Makefile,
so two runs of the same inputs give the same database.

The stages took these times on the full design (POSITIONS = 8, about 108,000
placed cells), on 8 threads where the tool uses them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3 min 24 s
   * - Floorplan
     - 12 s
   * - Power grid
     - under 10 s
   * - Placement (global 4 min, ``repair_design`` 8 min)
     - 19 min 17 s
   * - Trial clock tree
     - 6 min 38 s
   * - Clock report, four sessions
     - about 6 min
   * - ``signoff run --early``
     - about 5 min

From a clean checkout CI therefore needed about 30 minutes, over its aim of
20. The later netlist (4 positions, about 90,000 placed cells) went from
synthesis through the clock report in 14 minutes.

On the frozen RTL (04d1f43) the later stages took these times (8 threads, 12
for detailed routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 4 min 32 s
   * - Placement and scan stitching, timing-driven
     - 30 min
   * - Clock tree
     - about 4 min
   * - Repair on the tree and in scan capture
     - about 6 min
   * - Global route, repair, antennas
     - 11 min 36 s
   * - Fillers, detailed route, three antenna rounds
     - 106 min
   * - Final database and GDS
     - about 5 min
   * - Views
     - about 10 min

The timing-driven placement is single-threaded for most of its run, and each
antenna round reruns the whole detailed router (15 to 20 minutes), so most of
the two hours to GDS are in those two steps.

All settings stand at the top of the Makefile, grouped by stage. For a trial on
other inputs, override them on the command line (for example ``make place
BUILD=build/flow_scratch/trg RTL_FILES=...``).

Synthesis
---------

``flow/synth.tcl`` reads ``rtl/*.sv`` with ``read_slang`` and flattens the
design. ``POSITIONS`` keeps the RTL's own value unless the make command names
one (for example ``make synth POSITIONS=8 BUILD=build/flow_scratch/p8``). Register names are kept (``splitnets`` and ``rename -wire`` before
flip-flop mapping), so that equivalence and the scan scripts find the RTL's
names. Logic is mapped by ABC with the flow's ``abc_area.script``, which in
spite of its name maps for delay. On IHP the default script gives slow logic.
Adders go through the Kogge-Stone carry map, because the histogram increment is
a 32-bit add in a loop that no pipelining removes.

The servo is mapped as a module of its own. ``read_slang`` flattens the
design, and ABC renames every gate it maps, so on the first four passes only
the servo's registers kept a ``u_servo.`` name and its 4,810 logic gates left
synthesis as ``_NNNNN_``. After the generic steps the cells whose source is
``trg_servo.sv`` are moved into a module (``submod``), which is kept through
mapping and flattened back at the end, and each of its cells is renamed to
``u_servo.`` and its old name (registers) or ``u_servo.logic_N`` (gates). The
servo's cells can then be found by name (5,723 cells, 847 of them
flip-flops), for the floorplan's region and for reports. Mapping it apart
costs no flip-flop and about 50 gates.

``submod`` fills the new module and names the nets that cross its boundary in
the order of the objects' addresses in memory, which differs from one checkout
to another. On the fifth pass a clean clone numbered the servo's nets in
another order than the working copy, so its layout differed. The script
therefore names the servo's unnamed nets in module order before ``submod``, and
sorts the design (``sort``) after it and again before the servo's cells are
numbered. Two syntheses in different folders then give the same netlist byte
for byte.

The SRAM macros and the kit cells in the RTL's wrappers (clock gates, clock
multiplexers, forwarded-clock buffers) are black boxes and pass through
untouched. The platform's ``DONT_USE_CELLS`` list and the pad cells are barred.

``build/trg/reports/synth_area.txt`` gives the cell count and area without
buffers and ties, and the area with every flop swapped for its scan twin. The
floorplan needs at least 0.73 mm2 of cells (see below), and the report says
whether synthesis reaches it.

Floorplan
---------

``flow/floorplan.py`` runs in ``openroad -python`` and works in this order.

1. Every plain flop becomes its scan twin (``sg13g2_dfrbpq_1`` to
   ``sg13g2_sdfrbpq_1``), with ``SCE`` on ``scan_en`` and ``SCD`` on its own
   ``Q``. The clock multiplexer's flops stay plain. We swap by OpenDB here
   because ``scan_replace`` crashes on IHP once the power grid exists. An
   unstitched scan flop holds its value in shift, so the netlist stays usable
   until the chains are stitched after placement.
2. Buffers from synthesis are removed, except the kit cells of the wrappers,
   which are held with ``dont_touch`` for that step.
3. Ties are added, one for each load. Every flop of the kit has a reset pin,
   so each flop without a reset gets a tie of its own (about 11,000 here), and
   they are counted in the utilization at the floorplan. Placement shares them
   later (see Placement).
4. The core is set to the outline frozen at RTL freeze, 4203.36 x 1050.84 um.
5. The eight SRAMs, the pins, the clock multiplexer's cells and the
   forwarded-clock buffers are placed.

Outline
~~~~~~~

The core area is (cells + macros) / 0.48. With the plan's 0.84 mm2 of cells
and 8 x 0.0963 mm2 of macros, that is 3.35 mm2, so a 4:1 core is 3.66 mm wide
and 0.915 mm tall. The die adds a margin of about 10 um on each side for the
pins, and there is no ring because the TopMetal2 straps carry the supply to the
block edge.

At RTL freeze the netlist (POSITIONS = 4) had 1.33 mm2 of cells at the
floorplan, scan flops and ties included, which gave a core of 4203.36 x
1050.84 um and a die of 4223.52 x 1073.52 um. That outline is now frozen and
set directly (``CORE_WIDTH_UM``, ``CORE_HEIGHT_UM``), so that a later RTL or
synthesis change cannot move it. On the fifth pass the core was still sized
from the cell area, and the servo's read-ahead change had lowered that area by
2%, so the die came out 4208.64 x 1069.74 um and missed the frozen outline.
The floorplan script prints the utilization that the current netlist gives in
the frozen core, and the floorplan check holds it to 48% within one point and
the die to the frozen size. The slices are then 505.4 um wide.

The height has a floor. An upright SRAM is 703 um tall, the band above it needs
about 150 um for the input and aligned-hit registers, and the clock trunk runs
in the halo between them. That is 880 um, which at 4:1 and 48% needs
0.73 mm2 of cells. The frozen core is 1050.84 um tall, so it has room.

Slices
~~~~~~

The west end was planned 150 um wide and is laid out ``WEST_END_UM`` = 250 um
wide (runs/place_servo_region_east.rst); it holds the clock multiplexer, the
APB slave, the bridge, the core registers and the servo. Eight slices of
(W - 250) / 8 follow, one per sensor row, which is 494.2 um at the frozen core
width of 4203.36 um (439 um in the plan). The table gives the plan's sizes.

.. list-table::
   :header-rows: 1

   * - Region
     - Size at the planned core
     - Contents
   * - West end
     - 150 um x full height
     - Clock multiplexer, APB, bridge, core registers, servo
   * - SRAM strip
     - 137 x 703 um, against the south edge
     - Histogram bank b in slice b
   * - Halo
     - 20 um round each strip
     - No cells
   * - Band
     - slice width x 192 um
     - E1 and E2 of the slice's eight pixels
   * - Channel
     - 262 x 723 um
     - E3 and E4, bank logic, rate counters, delay cells at the SRAM pins

Each SRAM is turned to an R90-family orientation, chosen by the script so that
its pin edge (the macro's south edge in R0) faces east into the slice's
channel. It stands flush with the south core edge at the west side of its
slice, 20 um in from the slice boundary. The script finds the bank number as
the first index in the instance name and checks that the orientation really
puts ``A_CLK`` on the east edge. Rows under each strip and its halo are cut,
so no cell can land there.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``fe_thermo[511:0]``
     - north
     - Metal4
     - Bit 0 westmost, the 64 bits of row r spread evenly over slice r
   * - ``fe_clk``, ``fe_dac_*``
     - north
     - Metal4
     - Spread over the west end
   * - ``ser_clk``, ``ser_valid``, ``ser_ready``, ``ser_data``
     - south
     - Metal4
     - 1.92 um pitch about the core centre, inside slice 3's channel
   * - Clocks, resets, ``test_mode``, ``scan_en``, APB, scan
     - west
     - Metal3
     - 4.2 um pitch, clocks first, starting at the height of the trunk

The cells named in ``WEST_END_CELLS`` (the servo's registers and its clock
gate ``u_servo_gate.*``) are held in a region at the east side of the west
end, ``WEST_END_REGION_UM`` wide. Both placers keep every other cell out of a
region, so the region leaves the strip along the west edge to the port
buffers and the clock multiplexer, and the ties and repair buffers that
placement adds beside held cells must be able to step out of it within the
legalizer's reach (240 um). A region over the whole west end failed on exactly
those cells at 150, 200 and 250 um (see the run records). Left free, the placer
puts most of the servo in slices 0 to 2 but leaves about 80 of its flops along
the strip beside the rate counters they read, and the servo's one gate then
drives a clock tree as wide as the block.

On the fifth pass the region was tried with the servo's logic in it as well
(``WEST_END_CELLS`` of ``u_servo.*``, every cell that synthesis now names for
the servo), 200 um wide. The servo has 847 flip-flops (53,800 um2 as scan
flops), 4,240 logic gates (36,400 um2) and 622 synthesis buffers (5,100 um2),
95,000 um2 in all, and with the tree and repair growth of earlier passes
about 114,000 um2, which at the placement density of 0.60 needs 190,000 um2.
The region of 200 by 1,050.8 um gave 210,000 um2 and the placer filled it
evenly (43% to 50% in every 100 um band of height). Setup at placement was
-1.092 ns (TNS -96.8 ns) against -0.294 ns (TNS -1.19 ns) with the registers
alone held in 150 um, on the same netlist. Its worst paths ran from the core
reset's hold counter into the codes' write logic, which then spanned the
full height of the region. After the repair on the tree the legalizer moved
4,570 of the region's cells by 205 mm in all (up to 344 um) to fit upsized
buffers at the region's edge, and setup went from -0.223 ns before
legalization to -1.509 ns after it (TNS -323 ns). So the region holds the
registers and the clock gate only (``u_servo.*$_*``, the registers' names
ending in Yosys's cell suffix), 150 um wide, and the servo's logic is placed
freely (runs/fifth_pass.rst).

The clock multiplexer's kit cells are placed by the script in one row at the
west edge beside the clock pins. Left to the placer, the root of a net with
thousands of sinks can end up anywhere, and its wire then adds nanoseconds of
insertion delay.

Tracks use a pitch of 0.48 um in x and 0.42 um in y on Metal1 to Metal5, which
is the cells' own grid. The kit's tracks miss it, and routing took three times
as long with them. Signals may use Metal1 to TopMetal1, and the block records
that range. TopMetal2 carries the supply only.

Power grid
----------

``flow/pdn.tcl`` builds one core grid and one macro grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width / pitch
     - Where
   * - Metal1
     - east-west
     - 0.44 um, every row
     - Cell rails
   * - Metal5
     - east-west
     - 1.6 / 30.24 um
     - Over the logic only
   * - TopMetal1
     - north-south
     - 2.2 / 75.6 um
     - Everywhere
   * - TopMetal2
     - east-west
     - 4.0 / 91 um
     - Everywhere, with the block's supply pins at the east and west edges

Once turned, the SRAM's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!`` on
Metal4) run east to west, so the TopMetal1 straps of the macro grid cross them
and reach them through stacked vias. The macro grid has a 20 um halo, which
also keeps the core grid's Metal5 straps off the strips, where Metal5 is the
only east-west signal layer. The TopMetal2 straps are 4 um wide, below the
5 um at which the kit's TM2.bR spacing rule starts to apply.

The stage fails when any supply pin of any instance is left off its net. The
grid's connectivity is checked after placement (``check_power_grid``), because
the check counts unplaced cells as unconnected.

Placement
---------

``flow/place.tcl`` reads ``constraints/func_fast.sdc``, runs ``check_setup``
before touching anything, and then buffers the ports, places globally at a
target density of 0.60, repairs slew, capacitance and fanout, places in detail
and checks the placement and the grid. The forwarded
clocks ``fe_clk`` and ``ser_clk`` already leave through the RTL's own buffers
and get no port buffer. A second buffer there would hang on the clock root net
and stop the tree builder, which skips a net that already has a clock buffer.

Routability mode is off by default (``PLACE_ROUTABILITY=0``). On the first
full-size placement it ran 523 extra iterations over about half an hour and
moved the router's congestion estimate only from 1.086 to 1.081, which CI's
20 minutes cannot afford (see the run record). It can be turned on for a
single run with ``make place PLACE_ROUTABILITY=1``.

Right after global placement every used SRAM output (``A_DOUT``, 32 per
SRAM; ``B_DOUT`` is unused) gets a ``sg13g2_buf_2`` at its pin
(``flow/sram_outputs.tcl``), named ``sram_<bank>_a_dout_<bit>_buffer`` and
``dont_touch`` once ``global_connect`` has joined their supply pins (it skips
``dont_touch`` cells, and the first placement of the fifth pass left all 512
of them open), so that the SRAM drives only a short net. The output pins may
drive 64 fF, and on the fourth layout one read data net that ran to a
capture flop read 66.67 fF after extraction.

After the electrical repair ``repair_tie_fanout`` gives every tied pin a tie
of its own, next to the pin. This is what the release layouts carry. With
``TIE_SHARING=1`` the ties are shared instead (``flow/ties.tcl``), a measure of
the power and area recovery that no release holds yet. Up to
then every tied pin has a tie of its own, so global placement sees only
two-pin tie nets and does not pull the tied flops together. The script sweeps
the tied pins of each kind from west to east. The first free pin starts a
cluster, and the free pin that grows the cluster's box least joins it, until
the cluster holds ``TIE_MAX_FANOUT`` = 8 pins (the kit's
``default_max_fanout``) or no pin fits within a half-perimeter of
``TIE_SPAN_UM`` = 80 um. Each cluster gets a new tie at the median of its pins,
named ``tie_high_<n>`` or ``tie_low_<n>``, with a ``_net`` suffix on its net.
An SRAM pin counts from the outer edge of the 20 um halo, because its tie
cannot stand nearer. The servo's held registers get ties of their own, which
join the west-end group, because no other cell may stand in its region.
Spare ties and the ties on the scan outputs are left alone.

The span follows from the density of the tied flops. Eight neighbouring ones
lie in a box of about 60 um half-perimeter (61 um for the median tie net with
eight loads on release 1.2's netlist), so a span of 80 um lets most clusters
fill up while every tie stays next to its loads. With release 1.2's netlist
the 12,563 tied pins (10,531 flop pins and 2,032 SRAM pins) hang on 1,740
ties instead of 12,563, and 1,221 of these serve eight pins. Legalization
moves a tie a little, and the widest tie net after detailed placement is
85 um. The heaviest tie net carries eight SRAM pins and 73 fF (slow corner,
placement estimate), far below the 0.3 pF of the kit's
``default_max_capacitance``, which the global-route repair holds to 0.225 pF
with its 25% margin. So the span, not the capacitance, limits a cluster. In
all, 10,823 fewer ties are placed, and the tie nets' total half-perimeter
fell from 167 mm to 113 mm.

Spare cells for metal-only changes are added after the electrical repair
(``flow/spares.tcl``), in 88 groups of nine: a ``sg13g2_dfrbpq_1``, two
``nand2_1``, two ``nor2_1``, an ``inv_2``, a ``mux2_1``, an ``and2_1`` and a
``buf_4``, with their inputs on three ``sg13g2_tielo`` cells of their own (at
most eight pins each). ``SPARE_GROUPS`` spreads one column of eight groups over
the servo's region in the west end (they join its group), three by two groups
over each slice's band and one column of four in each channel. That is 792
spare cells, 1.1% of the 74,132 synthesized cells without buffers and ties.
A tie net is named after its tie cell with a ``_net`` suffix
(``spare_band3_2_tie_0_net``), since a net and a cell of one name make a
netlist that Verilator refuses; on the fifth pass only the final stage
renamed them, and the scan check's bad-input netlist, made earlier, could not
be built. The gates, ties and tie nets are ``dont_touch``. The flip-flops are left free,
as the kit note on the tree commands advises, and stay off the scan chains
because scan stitching takes only scan flops. Their names start with
``spare_`` (``spare_band3_2_4_sg13g2_nor2_1`` is the fifth cell of the third
group of band 3), and ``make check-floorplan`` finds them by that name and
checks their count, their ties, their areas and that none is on a chain.

The global router's layer adjustment is left at the kit's 0.05 during
placement, because the placer reads it too and inflates cells when it is high.
The heavier per-layer adjustments are for the global routing stage.

The timing report is taken at the slow corner in ``func_fast`` with ideal
clocks and the SDC's 5% derates, and is written to
``build/trg/reports/place_setup.txt``. ``flow/picture.py`` then draws the
placed block as a small PNG (``build/trg/reports/place.png``), with the cell
density in 16 um squares in grey and the macros in green. A full-resolution
screenshot of 100,000 cells is about a megabyte.

Scan chains
-----------

The floorplan has already made every flop outside the clock multiplexer a
scan flop, each holding its own value in shift. ``flow/scan_stitch.py`` then
stitches them on the placed database into 8 chains by location and writes
``4_scan.odb`` and the chain list ``scan_chains.txt``. It runs in ``openroad
-python`` and finishes with ``detailed_placement`` and ``check_placement``, so
the cells it adds are legal. In the final flow it belongs between global and
detailed placement, where ``repair_design`` will also buffer the new nets.

Each flop is given the clock domain that its clock pin reaches through
buffers and clock gates. That is clk_core for the clock multiplexer's last
gate (``u_core_bypass``) and the APB domain for the APB test bypass
(``u_apb_bypass``, which passes ``pclk`` or ``scan_clk``). Flops named in
``SCAN_EXCLUDE`` stay off the chains, and so does any flop that reaches
neither bypass or sees an inverted clock. The log lists each of them.

The chains are cut west to east into runs of equal flop count, so chain 0
holds the west end and chain 7 the east end of the strip. Within its stretch
a chain runs east through the northern half of its flops and back west
through the southern half, each half in a serpentine of 20 um stripes. Both
ends of a chain thus lie at the west side of its stretch, nearest the scan
ports on the west edge. A synchronizer's capture and first stages are always
followed by the stage that they feed. Their outputs then gain no extra load,
and no chain can end on a first stage.

Every chain starts and ends on clk_core flops. In scan shift the APB flops
are clocked about 1.5 ns before the mean clk_core arrival, so they are
gathered into one run in the middle of the chain that holds the west end.
A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` on a tie of its own) is
placed at each change of domain. It is clocked by the launching flop's clock
and is open while that clock is low, so the bit reaches the capturing flop
half a cycle after launch whatever the skew between the two domains. A
latch adds no shift cycle.

``scan_in[c]`` drives the first flop of chain c through a port buffer. The
last flop drives ``scan_out[c]`` through an ``sg13g2_and2_1`` with
``scan_en``, which replaces the RTL's tie, and a port buffer. The output is
then low in the functional modes, where it has no budget. Placement buffers
the ports while the scan ports are still open or tied low, so the script adds
an ``sg13g2_buf_4`` beside the pin of every scan port that has none
(``scan_in_buffer_c``, ``scan_out_buffer_c``) and keeps one that is there.
Before this, the global-route repair buffered only the longer port nets, and
on the third layout sign-off found ``scan_in[0..2]`` and ``scan_out[0..1]``
joined to the chain ends with no buffer (runs/third_pass.rst); on the fourth
pass's placement all 16 scan ports got one here.

On the placed database of the 4-position netlist the script took 8 s
and gave these chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - APB flops
     - Lockups
     - Stretch (um)
   * - 0
     - 1,306
     - 165
     - 2
     - 21 to 597
   * - 1
     - 1,307
     - 0
     - 0
     - 597 to 1,068
   * - 2
     - 1,306
     - 0
     - 0
     - 1,068 to 1,555
   * - 3
     - 1,307
     - 0
     - 0
     - 1,555 to 2,045
   * - 4
     - 1,306
     - 0
     - 0
     - 2,045 to 2,601
   * - 5
     - 1,307
     - 0
     - 0
     - 2,601 to 3,102
   * - 6
     - 1,306
     - 0
     - 0
     - 3,102 to 3,589
   * - 7
     - 1,307
     - 0
     - 0
     - 3,589 to 4,184

The hops between neighbours average 22 um. Together with the port nets the
scan wiring is about 272 mm by half-perimeter, against 4,944 mm for the whole
placed design. The longest nets are the port nets of the eastern chains
(3.9 mm to the start of chain 7), which the repair step must buffer.

Each line of ``scan_chains.txt`` gives the chain, the position, the kind
(``flop`` or ``lockup``), the clock domain and the instance, and every chain
starts with a header line that gives its length, for example::

   chain 0 length 1306 lockups 2 in scan_in[0] out scan_out[0]
   0 0 flop clk_core bus_address\[4\]$_DFFE_PP_
   0 1 lockup clk_core scan_lockup_0_0
   0 2 flop apb u_system.held_wdata\[25\]$_DFFE_PP_

Shift simulation
~~~~~~~~~~~~~~~~

Sign-off does not trace chains, so ``scripts/scan_shift.py`` shifts through
them on the stitched netlist. It writes the netlist from the database, takes
the cell models from the slow Liberty through Yosys ``read_liberty`` (with a
model of its own for the clock gate, which ``read_liberty`` leaves out, and a
black box for the SRAM) and builds ``tests/scan_shift_tb.sv`` in Verilator.
The bench holds ``test_mode`` and ``scan_en`` high and the resets released,
runs ``scan_clk`` at 40 ns, and applies a random bit to every ``scan_in`` in
each cycle for the longest chain plus 300 cycles. A chain passes when
``scan_out`` repeats its input delayed by exactly its length in
``scan_chains.txt``, over every bit after the first full chain. Finally
``scan_en`` falls and ``scan_out`` must read zero. A failing chain is reported
with the delay at which the pattern does arrive, or with the value that
``scan_out`` sticks at.

On the database above the check took 4 min 10 s, nearly all of it the
Verilator build, and passed on all 8 chains. ``tests/cases/scan_broken_link.py``
cuts chain 3 halfway and ties the cut flop's scan input low, and the check
must then fail on chain 3 alone (``tests/cases/scan_broken_link.expect``).

The simulation has no delays, so it shows the connections and the lockups'
phases but not hold on the shift paths. That is judged by sign-off's timing
in ``scan_shift`` once the tree is built. On the trial tree the two lockups
had about 19 ns of hold slack, while 219 hops inside clk_core, most of them
into the servo's late gated branch, missed hold by up to 1.2 ns and need the
flow's hold repair.

Clock tree
----------

``flow/cts.tcl`` builds the whole clk_core tree on the scan-stitched database:
the plan's trunk and taps, and below them a fanout-8 tree for every gate and
every group of free flops.

The root is the clock multiplexer's test bypass at the west edge. It drives
one ``sg13g2_buf_16`` in the west end (``clock_trunk_0``), which drives, over
about 2 mm of trunk in the first row above the strips' halo, two buffers at the
centre of the slices (``clock_trunk_centre_0`` and ``_1``), one for each half
of the strip, and the west end's branch buffer (``clock_branch_west``). Each
centre buffer drives the branch buffers of its half. A branch buffer
(``clock_branch_N``) stands in the middle of its ``CTS_SLICES_PER_BRANCH`` (2)
slices and drives each slice's two clock gates and the slice's tap
(``clock_tap_N``); the tap drives the roots of the slice's free groups. Every
slice gate is therefore three trunk buffers from the root, and the branches of
each half stand at the same distances from their centre buffer. The trunk and
branch nets get a non-default rule of ``CTS_TRUNK_WIDTH`` (2) times the
minimum width and double spacing on Metal4 and Metal5, and the global router
keeps every clock net that drives only buffers on Metal4 and Metal5
(``set_routing_layers -clock``), so the trunk's long runs, which go east to
west, are on Metal5. The west end's branch is one stage ahead of the slices'
branches, because the servo's gate drives the largest tree in the block.

Each ``sg13g2_buf_16`` stage costs about 0.25 ns at the slow corner. The tree
of the first full pass (runs/first_full_pass.rst) had one centre buffer that
drove all eight taps (0.72 pF, 0.50 ns before routing) and a tap buffer above
each slice's gates, and the router put the centre net on single-width Metal3;
it measured 3.47 ns of insertion after routing. Its successor
(runs/cts_spine.rst) has a stage less on every path and the centre's load
split in two. A wider trunk (three times the minimum) was tried and was slower,
since the buffers, not the wire's resistance, set the trunk's delay, and the
wider wire adds capacitance. Routed again alone and among the release 1.1
wires at two, three and four times the minimum and extracted, the trunk was
no faster beyond twice the minimum (runs/trunk_width.rst). The kit's
extraction rules hold one width per layer, so they cannot credit a wider
wire's lower resistance.

A gated flop and a free flop are the same number of cells from the branch:
gate, gate buffer and two levels, or tap, group root and two levels. Each gate
drives one ``sg13g2_buf_16`` beside it for each ``CTS_BRANCH_MAX_SINKS``
(448) of its loads (the servo's gate drives two), and the free flops of a slice
are split by location into groups of at most 448, each with a
``sg13g2_buf_16`` root at its centre. Three fanout-8 levels serve 512 sinks,
and the rest is room for leaves that are split for their width (below).

Below each gate's buffer and each free group's root we build the tree
ourselves, bottom up. The sinks are split by recursive bisection (each cut
across the longer side of the group's box) into groups of at most 8, a buffer
is placed at the centre of each group, and the same is done with those
buffers until at most eight are left for the root. The last level, which
drives the flops, is ``sg13g2_buf_8``; the levels above it, whose nets carry
eight buffer inputs and a few hundred microns of wire, are ``sg13g2_buf_16``
(a ``buf_8`` took about 0.3 ns there). A bank of 411 sinks thus gets 52 leaves
and 7 buffers above them. A leaf whose pins span more than
``CTS_LEAF_SPAN_UM`` (200 um, half perimeter) is bisected again, widest first,
as long as the tree keeps its three levels. Bisection by count puts the few
flops that stand far from the rest of their bank into one group with nearer
ones: on the fifth pass such leaves spanned up to 684 um, and the one in slice
7's bank set the latest branch before padding (2.718 ns on the estimate, 0.19 ns
after that branch's median), so that every other branch was padded up to it. Each SRAM's two clock pins get a leaf
``sg13g2_buf_8`` of their own (``..._level0_sram_N``), placed beside the
SRAM's pin edge just outside its halo, which joins the next level with the
flops' leaves. Until the fourth pass the SRAM pins were sinks like any other,
and bisection put both pins of slice 5's SRAM on a leaf about 300 um away
with six flops beside it: that pin came last in the tree, at 2.706 ns against
the limit of 2.7 ns. We left the tree builder
(``clock_tree_synthesis``) for this because its H-trees put five or six
buffers between a gate's buffer and the flops, about 0.3 ns more than three
fanout-8 levels at the slow corner, and because it gave the SRAM pins a net of
their own at the top of each bank's tree, 0.6 ns ahead of the bank's
registers.

The branches still differ in depth and load. The west end's branches sit one
trunk stage early, and a rate counter's 113 sinks need one level less than a
bank's 411. The script therefore times every branch (the latest sink below a
gate's buffers, or below a free group's root) and puts an ``sg13g2_buf_8``
(``clock_pad_N``) in front of each branch that is more than
``CTS_PAD_MIN_NS`` (0.12 ns) ahead of the latest one, at its gate's clock pin
or its free group's root. It repeats this up to ``CTS_PAD_ROUNDS`` (16) times.
The new buffers go in at their ideal places and ``detailed_placement``
legalizes them.

Extraction puts the branches 0.03 to 0.14 ns later than this stage's
estimate, and unevenly, so from the eighth pass on each branch is judged on
its estimate plus the difference measured on that branch of an earlier
layout. ``flow/clock_correlation.csv`` holds the differences of release 1.1
(``make clock-correlation`` writes such a file from a routed build, and
``scripts/clock_correlation.py`` reads the tree stage's and the extracted
clock report of one build). The target is the latest branch so corrected,
fixed before the first round, and a pad is taken out again when its branch
then ends more than ``CTS_PAD_OVER_NS`` (0.02 ns) after the target. On
release 1.1 a padded branch had come out 0.025 ns after the unpadded one
that the padding aimed at, and set the insertion delay. The first trunk
buffer stands ``CTS_ROOT_OFFSET_UM`` (24 um) east of the multiplexer's last
gate, a NAND3 whose fall depends on its load (runs/clock_mux_nand.rst).

The other clocks get trees of their own in the same script. pclk reaches the
APB half through the multiplexer that puts ``scan_clk`` in its place in test
mode; its output (``CTS_APB_ROOT_PIN``) drives 171 flip-flops, and gets a
fanout-8 tree built as above (``clock_apb_level*``), with a
``CTS_ROOT_BUFFER`` (``clock_apb_root``) beside the multiplexer: without it,
the multiplexer's ``mux2`` drove the five level-1 buffers over 423 by 741 um
itself, at an edge of 0.94 ns at the slow corner on the tree stage's estimate
(0.74 ns on the sixth layout). Leaves of these trees wider than
``CTS_LEAF_SPAN_UM`` are split as in the clk_core trees, since one pclk leaf
on the sixth layout drove a flop 530 um from its other six and broke the
clock slew limit there. The source clocks
``clk_bp`` and ``clk_loc`` (``CTS_SOURCE_CLOCKS``) keep only the clk_core
multiplexer's own inputs (its gate and an inverter) on their ports, and reach
their 14 registers each (the source monitors' dividers, the multiplexer's
dividers and its synchronizers) through two buffers (``clock_source_*``). The
first full pass had no tree on these nets: the APB multiplexer drove 170 clock
pins at 3.3 ns of slew, and sign-off failed its clocks and electrical checks
on them. The second pass matched register clock pins by name, and the four
divider registers of each source, whose names hold escaped brackets, stayed
on the ports; the stage now matches them as database objects and fails if a
register clock pin is left on a source port. None of these trees is
balanced against clk_core: they meet it only through synchronizers, and in
scan through lockup latches and the hold repair in capture.

The buffers of ``fe_clk`` and ``ser_clk`` stand next to their pins. They are
held off the root net while the tree is built and then join the free tree net
whose clock arrives closest to the mean register arrival, among the nets with
room under the fanout limit. A net below a clock gate is never taken, since the
gate would stop the port's clock with its branch. The net must lie within
``CTS_JOIN_RADIUS_UM`` (500 um) of the buffer. The port's clock leaves the
buffer a cell delay and a wire after the joined net's driver, and the join
lengthens that net, so since the eighth pass the nets are ranked on their
arrival against the mean less ``CTS_JOIN_DELAY_NS`` (0.11 ns), with
``CTS_JOIN_NS_PER_UM`` (0.00025 ns) for each micron of distance, and the
first ``CTS_JOIN_TRIALS`` (4) are joined in turn and timed on fresh wire
estimates. Arrivals and the mean carry the branches' measured differences,
as in the padding. On the eighth pass's tree every leaf within 400 um of
``ser_clk``'s buffer came 0.14 ns or more after the mean, and a level-1 net
of slice 3's free tree 459 um away put it at +0.07 ns. From the fifth to the
seventh pass each buffer joined the best net first, the stage measured the
delay from that net's driver to the buffer's output, and the buffer then
joined the net closest to the mean less that delay, without estimating the
join's wire. With the mean itself as the
target, fe_clk read +0.318 ns from the mean on the fifth pass's repaired tree
(limit 0.3 ns) and +0.242 ns this way; the measured delay (0.12 ns) is
estimated without the port's wire and so falls short of the report's
(runs/fifth_pass.rst).

``scripts/clock_report.tcl`` then measures clk_core in each functional mode at
each corner, one OpenROAD session per corner (with two corners loaded, the
timer mixes their latencies). Insertion delay is the latest arrival, from the
block's clock pin, at any register or SRAM clock pin behind clk_core. Skew is
that latest late arrival less the earliest early arrival, so it includes the
5% derates, less the derates up to the output of the first trunk buffer,
which every sink shares (the common path credit in the report's line). Clock
gates are left out of both, since their gating checks judge them. The limits
are 2.7 ns and 0.6 ns. The script also prints the arrival at each tap, the
earliest, median and latest arrival of each branch, and the offset of each
forwarded clock from the mean register arrival, which must stay within 0.3 ns.

Before routing, ``flow/clock_rc.tcl`` sets the clock wire estimate. Clock nets
get the kit's Metal4 figures (0.63 ohm/um) rather than its generic clock wire
(2.49 ohm/um). Each trunk and branch net gets its own pi model and Elmore
delays from Metal5's resistance and capacitance in the technology LEF at the
trunk's width (0.342 ohm/um, 0.171 fF/um at double width). A net's wire is the
span of its pins in x and y, and each load sees the resistance of its own run
from the driver. The tree stage, the repair stages and the report all use this
estimate. On a routed database the report reads the extracted parasitics of
its corner instead (``CLOCK_SPEF``).

Timing repair
-------------

``flow/repair.tcl`` reads the flow constraints with the tree built, so the
port budgets count from the mean register arrival, and repairs slew, setup
and hold at both corners with 0.05 ns margins. The tree's own cells are
``dont_touch`` meanwhile. Hold repair also covers the SRAM inputs, which need
hold after the clock at the slow corner too.

The floorplan holds the servo's flops and its clock gate in the region
``west_end``, and both placers keep every other cell out of a region. No cell
that a later stage adds joins a group, so until the fourth pass the tree,
repair and hold buffers that their tools put inside the region, next to the
servo's flops, were pushed out of it by legalization: up to 154 um in the
third pass's global-route stage, where setup went from -0.086 ns before
legalization to -0.557 ns after it. ``flow/west_end.tcl`` therefore adds
every new cell that stands inside the region to its group before each
legalization, in the tree, both repair stages and both global-route rounds.
On the fourth pass the first global-route round's legalization still moved
a cell by up to 170 um and the second by 8.6 um, and global route ended at
+0.075 ns of setup against -0.557 ns on the third pass; sign-off on the
routed wires then read -0.414 ns (runs/fourth_pass.rst).

On the fifth pass the region held more cells (the servo's registers, the
tree's buffers below its gate and a column of spare groups), and legalization
no longer kept them near their places once the repairs grew them: at
placement, 982 new cells joining the group before legalization took setup from
+0.161 to -1.107 ns and moved the region's flip-flops by up to 442 um, and in a
trial global route the first round's legalization moved servo flip-flops by up
to 537 um, although no 50 um band of the region was more than 68% full. So
placement legalizes without adding its new cells to the group (they are pushed
out of the region, about 1,000 ties and buffers by 100 to 166 um), the tree and
the repair on it add theirs (133 and 14 cells, moves up to 93 and 156 um,
the largest of them buffers put over an SRAM), and global route releases the
region (``west_end_release`` in ``flow/grt.tcl``): from there on its cells move
like any other, and the first round's legalization moved no cell more than
93 um. Every legalization prints its largest moves and the moves by name
prefix (``moves <stage>:`` lines, ``flow/moves.tcl``).

Released cells can still cross the west end's east edge: on the sixth layout
one servo flip-flop (``u_servo.counts_held[31]``) stood 0.5 um east of it from
global route on, and the floorplan check failed on the final database
(runs/sixth_pass.rst). Global route therefore keeps the names of the released
group and the region's east edge, and after each of its legalizations
(``west_end_restore``) puts any of those cells that stands across the edge
back west of it, at the nearest site, holds it ``LOCKED`` while its
neighbours are legalized again, and frees it after. Each such move is
printed (``west end: ... back from``). A trial on the sixth pass's repaired
database moved two servo flip-flops 1 um across the edge; both came back
inside it and ``check_placement`` passed.

Moving the servo's own logic gates into the region too was tried on the
fourth pass's placement and dropped (runs/fourth_pass.rst). Flat synthesis
names them ``_NNNNN_``, so the floorplan never held them, and 4,810 gates
whose every load is a held cell stood on both sides of the region. Moved to
their loads, they took setup at the tree from -0.048 to -1.007 ns, and the
150 um region then overflowed in global routing past 57 extra rounds.

In scan capture the APB domain and the core both run on ``scan_clk``, so the
bridge's held address and data reach the core over short same-clock paths
that no functional mode times. ``flow/capture_hold.tcl`` repairs their hold in
a session of its own with ``constraints/scan_capture.sdc``. That session loads
both corners, and with both loaded the generated clk_core takes latencies
that mix them: the check (``make check-capture-hold``), which now times one
corner a session, read the fast corner 0.225 ns more pessimistic that way
(runs/capture_hold_corners.rst). The repair thus works against a pessimistic
figure. With ``CAPTURE_HOLD_FAST_ONLY=1`` it loads the fast corner alone and
puts a floor of ``CAPTURE_HOLD_MARGIN_NS`` = 0.10 ns on the crossings as hold
uncertainty, which took 126 hold buffers on release 1.2's tree against 175.
The release layouts keep the session with both corners.

Routing
-------

``flow/grt.tcl`` routes globally on Metal2 to TopMetal1, with the clock nets
that drive only buffers on Metal4 and Metal5 (the first full pass allowed
Metal3 too, and the trunk's centre net went there at single width). Metal2 loses 50% of its capacity to the router's estimate
and Metal3 30%, because they carry most of the pin access, and TopMetal1
10%. Metal4 and Metal5 keep their whole capacity, because with 10% on them
a few gcells in the core's bottom rows east of the west end stay one track
over after 60 rounds while both layers are under 20% used
(runs/release_1.2.1.rst). With 65%, 50% and 15%, 230 gcells still overflowed after 100 rounds, on
Metal5 and Metal3 at the east edge of the servo region and across the SRAM
strips, where Metal5 is the only layer that runs east to west over a macro.

Before the first global route, ``flow/diodes.tcl`` puts an
``sg13g2_antennanp`` beside each SRAM input that a signal drives (54 of each
SRAM's pins, the clocks among them) and beside each gate that an SRAM output
drives (the 256 output buffers), and legalizes them. ``check_antennas`` and
``repair_antennas`` see an SRAM only through its LEF, without the metal and
gates inside it, and count a gate as protected by any diffusion on its net;
on the GDS a diode or driver protects a gate only from the metal that joins
it, and an SRAM's own metal takes up to 41% of the limit, so a net into an
SRAM can break the rule there while ``check_antennas`` passes. After each
repair round below, and in the timing ECO, a pin whose net lost its diode to
a new buffer gets it back beside the pin. The 254 tied inputs of each SRAM
get none: each has a tie cell of its own next to the pin, and the tie's
diffusion protects the gate from the highest layer of the short route between
them. ``make check-antenna-strict`` measures every net on the GDS (Checks).

Setup and hold are repaired again on the global routes, in two rounds: one
before the antenna repair (30% ratio margin) and one after it, for the nets
that the diodes and the new routes changed. A round repairs slew, capacitance
and fanout with margins (``REPAIR_SLEW_MARGIN`` 30% and ``REPAIR_CAP_MARGIN``
25%: an SRAM output that this estimate put at 60 fF read 75 fF on the
extracted second layout, and with a 15% slew margin three SRAM inputs read
0.596 to 0.628 ns at sign-off on the third layout, against their Liberty
limit of 0.595 ns; ``set_max_transition`` takes no pins, so the margin is
the design's), then setup, then the electrical limits again (one
round on the second pass left a 1.75 ns edge on a servo net behind a setup
miss), then hold. The setup repair removes no buffer (``-skip_buffer_removal``):
on the second pass it removed five scan port buffers, and sign-off wants a
buffer at each port. ``flow/port_buffers.tcl`` lists the ports with a
``sg13g2_buf_*`` on their net before the repairs and prints a warning for each
that has none after; a port where the hold repair put a delay cell
(``sg13g2_dlygate4sd3_1``) between the port and its buffer is printed too, so
the warnings count such ports as well (180 inputs after the repair on the
tree of the third pass).

With both corners loaded, the flow's fast-corner view of the SRAM clock pins
is early against sign-off's, which loads one corner: on the second pass the
reconvergence credit at the fast corner was 0.44 ns here and 0.10 ns at
sign-off, and SRAM inputs that this stage left at +0.05 ns missed hold by up
to 0.083 ns at sign-off. The SRAM clock pins therefore get
``SRAM_HOLD_EXTRA_NS`` (0.2 ns) more hold uncertainty in this stage, on top of
the constraints' 0.05 ns (``HOLD_UNCERTAINTY_NS``). ``flow/route.tcl`` fills the rows with plain filler cells
(decap cells break Metal1 spacing beside some cells) and routes in detail with
a fixed seed, then repairs any antenna left and routes again, at most three
times. ``flow/final.tcl`` checks placement, antennas and the grid and writes
``8_final.odb``.

Parasitic estimate
------------------

Global route times the design on ``estimate_parasitics -global_routing``,
which multiplies each net's global-route wire on every layer by that layer's
resistance and capacitance per um, adds a resistance for each via, and treats
all of it as capacitance to ground. The kit's ``setRC.tcl`` was fitted on other
designs. On the fourth pass it left global route at +0.075 ns of setup in
``func_fast`` at the slow corner, while the extracted layout read -0.414 ns on
the servo's paths. Since the fifth pass ``flow/layer_rc.tcl`` is sourced after
it in global route and sets the values we measured on the fourth pass. The
stages before it keep the kit's values, because ``flow/clock_rc.tcl`` derives
the trunk's wire from the technology's Metal5 figures, which ``set_layer_rc``
overwrites: with both loaded, the repair on the tree of the fifth pass read the
trunk at 0.388 fF/um instead of 0.171 and its clock arrivals 0.2 to 0.7 ns late.

We took each net's routed wire per layer from the fourth pass's final database
and fitted capacitance and resistance per um by least squares over its 100,871
signal nets, against the sign-off SPEF at the slow corner. That SPEF carries
the corner's factor of 1.12 on every capacitance, and 42% of its 1,164 pF is
coupling, which the timer grounds as the estimate does. The values therefore
hold for the slow corner as they stand, and the fast corner gets them with 0.88
in place of 1.12. Capacitance is in fF/um and resistance in ohm/um.

=========  ===========  =====  ==========  =====  ==========
Layer      Routed (mm)  Kit C  Measured C  Kit R  Measured R
=========  ===========  =====  ==========  =====  ==========
Metal2     1,684        0.169  0.169       2.54   0.44
Metal3     2,257        0.183  0.187       1.54   0.44
Metal4     849          0.166  0.175       0.63   0.44
Metal5     1,317        0.086  0.194       0.68   0.44
TopMetal1  19           none   0.136       none   0.011
=========  ===========  =====  ==========  =====  ==========

Metal5 had the largest error. The kit's 0.086 fF/um is about the edge
capacitance of a lone line, but Metal5 is the only layer that runs east to west
over the SRAM strips and is crowded there. The extraction rules give Metal2 to
Metal5 the same 0.44 ohm/um, so the kit charged long Metal2 and Metal3 wires
three to six times too much, and it charged 2 ohm for a via cut where
extraction charges 20 (4 on TopVia1). The kit sets nothing for TopMetal1, so the
estimate took those wires as free. Before routing, ``set_wire_rc`` gets the
totals per um of routed wire with the vias included: 0.183 fF and 2.47 ohm for
signal nets and 0.159 fF and 2.98 ohm for clock nets.

On the fourth pass's global-route database the new values give the following
slack, in ns. The last two columns are the mean of the estimated slack less the
extracted one over the 20 and the 200 worst endpoints at extraction.

=================  ===========  ======  ========  =========
Global route with  Worst slack  TNS     Worst 20  Worst 200
=================  ===========  ======  ========  =========
Kit values         +0.075       0.000   +0.538    +0.132
Measured values    -0.390       -2.311  +0.102    -0.166
Extraction         -0.414       -1.692
=================  ===========  ======  ========  =========

Single paths still differ by up to 0.35 ns, for two reasons that no layer
value removes. Global route puts 1.61 times the routed length on Metal2 because
it counts pin access from the gcell, mostly on short nets (a net routed in
under 10 um gets 2.4 times its length). Paths of many short nets, such as the
slices' write data, therefore read about 0.34 ns pessimistic. Nets in the
servo region carry 7 to 11% more capacitance per um than the block average, so
the servo's long nets read 15 to 25% light. On the servo's paths the two
roughly cancel. A Metal2 value matched to global route's length made the worst
servo path optimistic again, so we kept the measured values. Among the
endpoints that failed at extraction the estimate was at most 0.35 ns
optimistic. The global-route repair therefore works to a setup margin of
0.2 ns (``GRT_SETUP_MARGIN_NS``) instead of the 0.05 ns of the other stages:
the servo's cells now stand together, which shortens the long nets behind the
worst optimism, and a larger margin would repair hundreds of paths of short
nets that the estimate reads pessimistic. ``make rc-compare`` repeats the
measurement on each pass and is one of ``make signoff``'s checks. Up to
release 1.2 its script read the mode's SDC before the parasitics and without
the tree flag, so the port budgets counted from the ideal clock edge and port
paths read as setup misses that sign-off does not have (-0.127 ns at
``fe_dac_pixel[4]`` on release 1.2, whose worst setup is +0.501 ns). It now
reads the SDC after the parasitics with the tree flag set, and on release
1.2's build its worst extracted slack is sign-off's +0.501 ns
(runs/release_1.2.rst). The pass records before that hold the old reading,
and the table above was not computed again.

Timing ECO
----------

``make eco`` repairs the routed database on its own extracted wires, and with
``ECO=1``, the default since the fifth pass, the final database is taken from
it (``ECO=0`` takes the routed database as it is). On the third pass the ECO
met setup and hold and routed without a router violation, but its detailed
route left three buffer-only clock nets open, which only sign-off's extraction
showed (runs/third_pass.rst). It now runs in three sessions:
``flow/eco_rcx.tcl`` (extraction), ``flow/eco_repair.tcl`` (repair, patched
database) and ``flow/eco_route.py``, which routes the touched nets in a
scratch design read from the patched DEF in which every other routed net is a
special net with its shapes as special wires, so that the router cannot change
them, and copies the new wires back. ``flow/eco.tcl`` then checks the clock
wires and writes ``7_eco.odb``. On the fifth pass the ECO also repairs the
antennas that the route left (one net), and it routes again every net whose
wire its repair changed while its pins stayed: there the hold repair behind
two port buffers left the ports' nets with the long wires of the nets their
buffers drive, and the extraction wrote those nets without pins
(runs/fifth_pass.rst). ``flow/eco_rcx.tcl`` extracts ``7_route.odb`` with
OpenRCX and the platform's rules in a session of its own and writes the slow
and fast corners' SPEF, scaled by +12% and -12% as the hand-off SPEF is.
``flow/eco.tcl`` then reads the routed database and those two files. The
extraction has to stay out of the routing session: on the second pass it ran
in the same session, and the router then read the reordered wires of 30 nets
as unsupported non-orthogonal wires (DRT-1010) and, with those nets cleared,
found 886,071 violations in its first pass.

With the tree's cells ``dont_touch`` the ECO repairs setup with a 0.07 ns
margin by sizing and pin swaps only, then hold with a 0.05 ns margin by delay
cells at the loads. It adds no buffer for slew, capacitance, fanout or setup
and clones no gate: a net that the repair creates has no extracted wire, and
on a trial run on the second layout ``repair_design`` here split a 600 um
servo net into ``sg13g2_buf_1`` groups that the timer saw unloaded, which
after routing drove 0.3 pF at 2.1 ns of slew (runs/third_pass.rst). The
electrical limits are met with margins on the global routes instead. Every cell that the repair did not add or resize is locked while
``detailed_placement`` legalizes the new and resized ones, so the rest keep
their places and wires. Nets that touch a new, moved or resized cell, and nets
whose pins changed (where a buffer was added or removed), lose their wires.
The incremental global route and ``detailed_route`` then route only those,
after the fillers have been put back, and antennas are repaired and routed
again up to three times, as in the routing stage.

The margin was 0.02 ns up to the first layout with the SRAM diodes, where the
ECO ended at +0.024 ns on its own figures and sign-off read -0.018 ns on the
same path (``bus_address[3]`` to ``regs_rdata[0]``); 0.07 ns covers that
difference (runs/sram_diodes.rst). Three more inputs serve single faults of a
layout that sign-off or the strict antenna check found, and name that layout's
nets and cells, so a layout from other inputs stops the stage on a name it
lacks: ``ECO_REROUTE_NETS`` lists nets that the ECO routes again with their
pins unchanged (two long nets that the router had put closer than TM1.b's
1.64 um on TopMetal1, with no violation of its own), ``ECO_MAX_ROUTING_LAYER``
(Metal5) is the top layer of the ECO's route, so the rerouted nets cannot meet
on TopMetal1 again, and ``flow/eco_diodes.txt`` names gate inputs that get a
diode beside them (and ``sram_diodes eco`` in ``flow/diodes.tcl`` moves an SRAM
pin's diode onto the pin's new net where the repair put a buffer in front of
the pin).

The router does not keep to those nets. On the third pass's ECO it moved
``clock_tap_3``'s connection on ``clock_branch_1_clock`` from Metal5 to
Metal3 and dropped the Metal4 run at x = 2131.68 um from y = 732.48 to
841.26 um, so ``clock_pad_3/A`` was cut off, with no router violation
(runs/fourth_pass.rst). ``flow/clock_wires.tcl`` therefore records every
clock net's wire (its number of wire entries and shapes) and pins before the
repair, and the ECO stage fails, writing ``7_eco.failed.odb`` instead of
``7_eco.odb``, if the route changed the wire of a clock net whose pins stayed
the same. It counts changes and does not trace connections: a net rerouted to
the same counts would pass it. On the third pass's databases it listed 8
clock nets for the ECO's (the three open branch nets among them) and none for
the routed one.

GDS
---

``make gds`` streams the final database to ``build/trg/8_final.gds``, which is
the layout that sign-off's DRC and LVS read. OpenROAD writes ``8_final.def``
from ``8_final.odb``, and ``flow/gds.py`` reads that DEF in KLayout's Python
module with the technology, standard-cell and SRAM LEFs and the platform's
layer map (``sg13g2.map``). Every placed cell is replaced by its layout from
the kit, ``sg13g2_stdcell.gds`` or the SRAM's own GDS, and the top cell is
``trg``. No metal fill is added yet.

The LEFs are handed to KLayout by absolute path. KLayout looks for a relative
LEF path in the DEF's folder, and when it misses the technology LEF there it
drops the vias that the technology LEF defines with nothing but a warning.

The layer map puts each port shape on both the drawing and the pin datatype of
its metal (30/0 and 30/2 for a Metal3 port) and the port's name as a text on
datatype 25 over it. The kit's cells carry their pins the same way, and the
kit's LVS reads pin shapes on datatype 2 and labels on datatype 25.

The script compares the layout with the DEF before it writes anything. The
stage fails, and leaves no GDS, on any of these:

- a warning from KLayout's LEF/DEF reader
- a placed cell without a layout in the kit's GDS files
- a top cell whose instance count differs from the DEF's components
- a via whose count in the GDS differs from its count in the DEF's routing
- an empty layer where the DEF draws wires or vias
- a port without a label on a pin shape

``8_gds.log`` lists the shapes per layer. We tried the stage on the placed and
stitched database, which has the power grid but no signal routing yet. It took
14 s, and a comparison of every instance's master and box with the database
found no difference.

.. list-table::
   :header-rows: 1

   * - Item
     - DEF
     - GDS
   * - Instances (52 masters, 8 SRAMs)
     - 91,445
     - 91,445
   * - Vias (11 kinds, on Via1 to TopVia2)
     - 65,100
     - 65,100
   * - Ports with a label on a pin shape
     - 696
     - 696

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them
is wider than 5 um and the two run side by side for over 50 um.
``scripts/check_tm2_spacing.py`` measures it on a GDS, and ``make check-tm2``
runs it on ``build/trg/8_final.gds`` (``GDS=`` names another file).

The drawing and pin shapes of TopMetal2 are merged over the whole hierarchy.
Shrinking them by 2.5 um and growing them back leaves the parts wider than
5 um, and every TopMetal2 edge is measured against those parts with projection
metrics and a run of at least 50.001 um. Two straps that merge into a ring are
therefore still two lines across the slot between them. Each gap is printed
once with its box, spacing and run, and the last line says PASS or FAIL. The
check also fails on a file that it can't read, on a GDS without layer 134/0
and on a top cell without TopMetal2.

The measurement must be unshielded. A wide part lies on its own line's edges,
and in a shielded check those edges hide every neighbour. The kit's deck
writes the rule as a shielded check and runs it only among its recommended
rules, and on our test case below it reports nothing.

Our straps are 4 um wide at a 91 um pitch, so no part of them is wide. On the
trial GDS above the check printed ``PASS TopMetal2 spacing: 0 violations, 23
polygons, 0 with parts wider than 5 um``.

``tests/cases/tm2_wide_pair.py`` draws two 6 um lines 3 um apart over 80 um,
the same pair 6 um apart, a ring of two 6 um lines 3 um apart with one of them
on the pin purpose, a pair 3 um apart over only 40 um and two 4 um straps 3 um
apart. ``make check-tm2-case`` requires the check to fail on the first pair and
on the ring alone (``tests/cases/tm2_wide_pair.expect``).

Hand-off views
--------------

``make views`` writes the files that chip integration takes from the block
into ``build/trg/views/``. All of them come from the final database,
``build/trg/8_final.odb``, through ``flow/views.tcl``. The script runs once
for each kind of view, and once for each mode and corner of the timing
models, in an OpenROAD session of its own. Like the other stages it is redone
only when the database, the script, the constraints or the named Liberty and
rule files change. The sessions are separate make targets, so ``make -j3
views`` runs three at a time. A session that leaves its file missing or empty
fails the target.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How it is written
   * - ``trg.lef``
     - Abstract with the 694 signal pins, ``VDD`` and ``VSS`` on the
       TopMetal2 straps, and an obstruction over the whole outline on every
       layer from Metal1 to TopMetal2
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``trg.v``
     - Final netlist without fill and decap cells
     - ``write_verilog``, leaving out every master of LEF class ``CORE SPACER``
   * - ``trg.pg.v``
     - The same netlist with supply connections and with the decap cells,
       which contain devices
     - ``write_verilog -include_pwr_gnd``, leaving out ``sg13g2_fill_*``
   * - ``trg_CORNER.spef``
     - Parasitics at the slow, fast and typical corner
     - ``extract_parasitics`` once with the platform's
       ``IHP_rcx_patterns.rules``, then ``adjust_rc`` for each corner
   * - ``trg_MODE.sdc``
     - Constraints of ``func_fast``, ``func_slow`` and ``scan_shift`` as
       read on the final database, with the reference pins of the port
       budgets resolved
     - ``write_sdc`` after ``read_sdc`` with ``clock_tree_built`` set, at the
       slow corner
   * - ``trg_MODE_CORNER.lib``
     - Timing model of each mode at each corner, nine in all
     - ``write_timing_model`` in a session with that corner alone

The obstruction in the LEF covers every layer, so a top routes around the
block and meets its supply where the TopMetal2 straps end at the east and west
edges.

The platform's extraction rules are nominal only. The slow and fast SPEF
scale the ground and coupling capacitance by the spread of the kit's max and
min OpenRCX rule sets (``ihp-sg13g2.max.magic.rules`` and
``ihp-sg13g2.min.magic.rules``) against the nominal set, and leave the
resistance as extracted.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell Liberty
     - SRAM Liberty
     - Capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 x nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 x nominal
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal

Timing models
~~~~~~~~~~~~~

Each model has a session with one corner loaded. With several corners in one
session the fast model gets the slow corner's clock-to-output, and a top would
then miss hold violations at its boundary with the block.

The model reads a copy of the mode's SDC, kept in ``build/trg/views/runtime/``,
in which ``constraints/common.tcl`` is inlined and every ``set_driving_cell``
is left out. ``write_timing_model`` would otherwise count the driving cell of
the clock port into every arc. On the trial tree the drivers added 0.08 ns to
the slow clock-to-output of ``ser_data[0]`` and 0.03 ns to the fast one.

``write_timing_model`` relates an arc only to a clock that is defined on a
port. clk_core is a generated clock on the multiplexer's test bypass, so all
paths of the core registers dropped out, and our first ``func_fast`` model
had arcs for the APB ports alone. The session therefore deletes clk_core and
the forwarded clocks ``fe_clk`` and ``ser_clk`` once the constraints are read.
The mode's source clock then reaches the core registers through the
multiplexer as a propagated clock, and the core ports refer to it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock pins of the model
     - Core ports refer to
   * - ``func_fast``
     - ``clk_bp``, ``clk_loc``, ``pclk``
     - ``clk_bp``
   * - ``func_slow``
     - ``clk_bp``, ``clk_loc``, ``pclk``
     - ``clk_loc``
   * - ``scan_shift``
     - ``clk_bp``, ``clk_loc``, ``scan_clk``
     - ``scan_clk`` (the APB ports too)

``fe_clk`` and ``ser_clk`` get clock-to-output arcs from the same clock, and
a top creates its forwarded clocks on those pins. The copy is read without
``clock_tree_built``, because the model drops port delays anyway and OpenSTA
can crash once a delay with a reference pin is deleted along with its clock.

Note that the models carry no on-chip variation. ``write_timing_model``
ignores ``set_timing_derate`` (a late derate of 1.5 left the arcs unchanged),
so a top must derate the trg cell itself. The model also lists ``VDD`` and
``VSS`` as plain inputs, and the session turns them into pg_pins with a
voltage map at the corner's voltage, so that the power-aware netlist links
against it.

The session times every input check again with the derates and the SDC's
drivers and puts those values in place of the model's own. For the inputs
that the neighbours launch on the forwarded clocks (``FORWARDED_INPUTS`` in
the Makefile: ``fe_thermo`` and ``ser_ready``) every setup and hold value
whose capture clock passes the root of clk_core also takes the clock
reconvergence credit at the root: the late and early difference of the
clock arrival there, less the same difference at the clock port's first
load, from where the check's latency counts. Flat timing takes at least that
much back between the capturing flop and the port budget's reference
register, and a model, whose arcs begin at its clock pin, would otherwise
read those inputs 0.05 ns too pessimistically at the slow corner (release
1.0's model comparison). The credit holds where the chip launches those
inputs on ``fe_clk`` and ``ser_clk``, which leave the tree below the root;
``scan_in`` takes none. Each session prints its credit and the inputs that
took it, and stops with an error if none did (runs/model_credit.rst).

Trial runs
~~~~~~~~~~

No routed database exists yet, so we ran the stage on the placed and
stitched database of the 4-position netlist (91,445 instances with the eight
SRAMs, no clock tree) and on the trial-tree database, both with
``VIEWS_NO_SPEF=1``. That setting skips extraction, removes any SPEF left in
the folder, and ends the target with a line that starts with ``SKIPPED``. The
SDC and model sessions then use parasitics estimated from placement. It is
never set by default, and without it the stage stops on an unrouted database
with ``trg has no routed signal net, so no SPEF can be extracted``.

With ``make -j3`` and 4 threads on the placed database the layout views took
9 s, each SDC 26 to 28 s and each model 22 to 34 s, and the whole target
1 min 56 s. The
LEF's signal pins and the pins of all nine models equal the ports of
``rtl/trg.sv``, and every mode's clocks are clock pins. A written SDC read
back on the trial tree gave the same worst setup and hold slack as the
original, and ``check_setup`` reported only the two forwarded clock ports, as
the original does.

These arcs from the ``func_fast`` models of the trial tree rest on placement
estimates, so they only show that each corner gets delays of its own. Outputs
are read at the smallest load (1 fF).

.. list-table::
   :header-rows: 1

   * - Pin
     - Arc
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``fe_thermo[0]``
     - setup, rising, to ``clk_bp``
     - -2.753
     - -2.118
     - -1.723
   * - ``fe_thermo[0]``
     - hold, rising, to ``clk_bp``
     - 2.855
     - 2.175
     - 1.759
   * - ``ser_data[0]``
     - ``clk_bp`` to output, rising
     - 4.112
     - 2.935
     - 2.246
   * - ``apb_prdata[0]``
     - ``pclk`` to output, rising
     - 3.217
     - 2.095
     - 1.407

Checks
------

``scripts/check_floorplan.py`` holds the placed database and the Makefile's
settings to the floorplan and scan targets, one line per check.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Utilization
     - Cells and macros of ``2_floorplan.odb`` fill 48% of the core, within 1 point
   * - Outline
     - Core width over height is 4, within 1%, and the core is at least 880 um tall
   * - Region density
     - Placed cell area over row area is at most 60% in the west end, each band and each channel
   * - West end
     - Every cell named in ``WEST_END_CELLS`` lies in the west end
   * - SRAMs
     - Eight, R90 family, pins facing the channel, flush with the south core edge, one per slice, fixed, with a halo that no cell enters
   * - Pins
     - Sides and order as in the pin table above, every port placed
   * - Layers
     - The router's top signal layer is TopMetal1, no signal on TopMetal2, supply pins on TopMetal2 only
   * - TopMetal2 spacing
     - 5 um between parallel lines wider than 5 um that run side by side for over 50 um
   * - Scan
     - Every flop outside ``SCAN_EXCLUDE`` is a scan flop. Once stitched, 8
       chains run from ``scan_in`` to ``scan_out``, each starting and ending on
       clk_core flops and not ending on a synchronizer stage, with a lockup on
       the launching clock at every change of domain and ``scan_out`` gated by
       ``scan_en``. Lengths differ by at most 1%, and every scan flop outside
       ``SCAN_EXCLUDE`` is on a chain

``tests/cases/floorplan_sram_turned.py`` turns one SRAM back to R0 and lifts it
off the south edge, and ``make check-floorplan-case`` requires the check to
fail on exactly those rules.

Strict antenna check
~~~~~~~~~~~~~~~~~~~~

``make check-antenna-strict`` runs ``scripts/check_antenna_strict.py`` on
``build/trg/8_final.gds``: the kit's KLayout antenna deck, copied at run time
into the check's folder with three edits, so that a diode or driver diffusion
protects a gate only from the metal that joins it (a layer's metal counts
unless the net, joined up to that layer, reaches a diffusion of over
0.16 um2, and the limit without a diode then holds for every net). It reads
the GDS with the metal and gates inside the SRAMs, lists each marker with its
place and ratio, and passes only with no marker. The check fails when an edit
matches nothing in the kit's deck, when KLayout stops or the deck does not
reach its last rule, and when the report has no cumulative metal category.
It takes about half an hour on the final layout with 4 threads.
``make check-antenna-strict-case`` runs it on
``tests/cases/antenna_long_wire.py``'s layout (one SRAM, a 400 um Metal2 wire
on ``A_ADDR[1]``, no diode), where it must report Ant.b_Metal2 at a ratio of
574.2. The signoff command's own antenna check reads the database and is not
replaced by this one.

CI
--

``.ci/run`` installs the few Debian packages it uses and runs ``make ci``,
which counts each of these as one check and ends with ``N passed, N failed``.

1. ``signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants``,
   beside the flow
2. The flow through placement, in ``build/ci``. It fails on an unconstrained
   endpoint or unclocked register, on an SDC name that matches nothing, on an
   illegal placement or macro, and on an unconnected supply pin.
3. ``signoff run signoff/trg.toml --early build/ci/4_place.odb``
4. ``make check-floorplan`` on the scanned database
5. ``make check-floorplan-case`` and ``make check-floorplan-spare-case``
6. ``make check-drop-reset-case`` (the bench's run ``test=backpressure`` on
   a former whose drop strobe is left out of the reset, Liardel-TRG
   verification, Own simulation checks) and ``make check-antenna-strict-case``

CI places with ``PLACE_TIMING=0``: global placement without its timing-driven
mode, and no ``repair_design`` or ``repair_timing``. The stage then takes 4.5
minutes against 27 for the layout's placement on the sixth pass, and none of
the checks above depends on what it leaves out. Constraints, taps,
macros, supplies, pin sides, chains and the regions' contents are the same,
and the setup figure at placement is still printed, though it is not the
flow's. The flow for the layout keeps ``PLACE_TIMING=1``, and CI's folder of
its own leaves ``build/trg`` alone.
