Liardel-TRG timing constraints
==============================

The block has one layout and one clock tree, timed in three modes. In fast
functional mode (``func_fast``) clk_core comes from ``clk_bp``, in slow
functional mode (``func_slow``) from ``clk_loc``, and in scan shift
(``scan_shift``) both clock domains run on ``scan_clk``. Each mode has its own
SDC file in ``constraints/``, and all three source ``constraints/common.tcl``
for what they share. The files are read from the repository root, as the flow
and sign-off both do.

Clocks
------

The source clocks are created on their ports. clk_core is a
combinational generated clock on the output of the clock multiplexer's last
gate (``u_system.u_clock_mux.u_core_bypass.u_cell/Y``, an ``sg13g2_nand3_1``
that merges the two source gates and the scan clock's gate), which is the root
of the one tree. Its master is the mode's source, so the same
clock name and the same register set serve every mode, and the tree builder
sees one root whatever the glitch-free multiplexer does upstream. The APB
domain needs no clock of its own. Its bypass (``u_apb_bypass``) passes ``pclk``
or ``scan_clk`` by case analysis, and the APB registers are timed on that
source clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Created on
     - Period (ns)
     - Modes
     - Setup / hold uncertainty (ns)
   * - ``clk_bp``
     - port ``clk_bp``
     - 7.5
     - all
     - 0.225 / 0.05
   * - ``clk_loc``
     - port ``clk_loc``
     - 10
     - all
     - 0.3 / 0.05
   * - ``pclk``
     - port ``pclk``
     - 20
     - ``func_fast``, ``func_slow``
     - 0.6 / 0.05
   * - ``scan_clk``
     - port ``scan_clk``
     - 40
     - ``scan_shift``
     - 1.2 / 0.05
   * - ``clk_core``
     - ``u_system.u_clock_mux.u_core_bypass.u_cell/Y``
     - 7.5, 10, 40
     - from ``clk_bp``, ``clk_loc``, ``scan_clk``
     - 3% of the period / 0.05
   * - ``fe_clk``, ``ser_clk``
     - ports ``fe_clk``, ``ser_clk``
     - as clk_core
     - all
     - as clk_core

``clk_bp`` and ``clk_loc`` are defined in scan shift too, because the
multiplexer's own flip-flops stay off the scan chains and keep running on
their sources. ``scan_clk`` is left out of the functional modes, where it
reaches nothing past the bypasses, and ``pclk`` is left out of scan shift for
the same reason.

``fe_clk`` and ``ser_clk`` carry clk_core from the tree to the front end and
the serializer through an ``sg13g2_buf_8`` each. We create them as
combinational generated clocks of clk_core on their own ports, so sign-off
takes each port as a clock source. Without them its ``constrained`` check
fails both ports as outputs without a delay. Plain ``check_setup`` still lists
them that way, so a flow check of our own must skip clock sources. The data
ports beside them keep their budgets against the mean clk_core arrival at the
registers, as the interface specification states. The 0.3 ns window between
the forwarded clocks and that mean is not measured by sign-off and needs a
check of our own on the routed layout.

Derates are 5% early and late on every cell and net. The SRAM macros ship
slow, typical and fast views, so no instance needs the 10% typical-only
derate.

Modes and case analysis
-----------------------

We select the clock path of each mode by case analysis, never by clock groups.
Holding the NAND gate of the idle source closed leaves clk_core with one
master, while the idle source still clocks its synchronizers and divider and
keeps the crossings out of it timed. The enable of the live source stays free,
so the inferred clock-gating check on its NAND gate is timed in both
functional modes. In ``scan_shift``, ``test_mode`` holds both source enables
low ahead of their gates, so no gating check is left there.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held
     - Reason
   * - ``func_fast``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_in`` = 0,
       ``u_system.u_clock_mux.u_gate_loc.u_cell/B`` = 0
     - Scan is off, and clk_core carries ``clk_bp`` alone.
   * - ``func_slow``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_in`` = 0,
       ``u_system.u_clock_mux.u_gate_bp.u_cell/B`` = 0
     - Scan is off, and clk_core carries ``clk_loc`` alone.
   * - ``scan_shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Both bypasses pass ``scan_clk``, every scan flip-flop takes its scan
       input and the clock gates are open.

``scan_in`` is held in the functional modes because it reaches only scan
inputs that ``scan_en`` deselects. For the same reason the flow must gate
``scan_out`` with ``scan_en`` when it stitches the chains, so that the output
is constant in the functional modes, where the specification gives it no
budget.

Interfaces
----------

Port delays count from the mean arrival of the clock at the registers, through
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. Before the tree is built this
gives the clock alone. Once the flow sets ``clock_tree_built`` and reads the
SDC again, it adds the register nearest the mean as the reference pin. Every
minimum delay is 0, so the outside gives no hold credit.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func_fast`` max (ns)
     - ``func_slow`` max (ns)
     - ``scan_shift`` max (ns)
   * - ``fe_thermo`` in
     - clk_core
     - 3.0
     - 4.0
     - 10
   * - ``fe_dac_*``, ``ser_valid``, ``ser_data`` out
     - clk_core
     - 3.4
     - 4.5
     - 10
   * - ``ser_ready`` in
     - clk_core
     - 3.4
     - 4.5
     - 10
   * - APB inputs and outputs
     - ``pclk``, ``scan_clk`` in shift
     - 10
     - 10
     - 10
   * - ``scan_in`` in, ``scan_out`` out
     - clk_core
     - held
     - held
     - 10

The budgets leave the following time inside the block at the slow corner.
In fast mode a thermometer input has 7.5 - 3.0 - 0.225 = 4.275 ns from pin to
the E1 register, including its setup. An output has 7.5 - 3.4 - 0.225 =
3.875 ns for the output register's clock-to-output and the route to its pin,
and ``ser_ready`` the same 3.875 ns to the former's registers. In slow mode
these grow to 5.7 and 5.2 ns. APB ports have 20 - 10 - 0.6 = 9.4 ns in the
functional modes, and every port has 40 - 10 - 1.2 = 28.8 ns in scan shift.
The chains start and end on clk_core flip-flops, so ``scan_in`` and
``scan_out`` count from the clk_core mean in scan shift, while the APB ports
count from the mean of the APB registers.

Clock inputs are driven by ``sg13g2_buf_8``, every other input by
``sg13g2_buf_4``, and every output carries 20 fF.

Crossings and exceptions
------------------------

Every path between unrelated clocks gets a ``set_max_delay
-ignore_clock_latency`` and a ``set_false_path -hold``. There is no full false
path and no clock group. We bound each crossing to the shorter period of its
two clocks. Every signal that crosses is either a level held for many cycles
or a toggle whose data is held until the far side has answered, and each
enters a two-flop synchronizer or is taken only after one. The bound keeps the
first stage's input settled early in its cycle, so it gets most of a period
to resolve. It also keeps held data ahead of its toggle. For example, the core
half of the bridge takes ``held_address`` on the edge after the toggle's
second stage, at least two clk_core cycles after launch, so data that arrives
within one cycle is settled a full cycle early.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ns)
     - What crosses
   * - ``clk_bp``
     - ``clk_loc``
     - 7.5
     - ``enable_bp`` into the clk_loc synchronizer
   * - ``clk_loc``
     - ``clk_bp``
     - 7.5
     - ``enable_loc`` into the clk_bp synchronizer
   * - APB clock
     - ``clk_bp``
     - 7.5
     - ``select_bp``
   * - ``clk_bp``
     - APB clock
     - 7.5
     - ``divider_bp``, ``enable_bp``
   * - APB clock
     - ``clk_loc``
     - 10
     - ``select_loc``
   * - ``clk_loc``
     - APB clock
     - 10
     - ``divider_loc``, ``enable_loc``
   * - ``pclk``
     - clk_core
     - 7.5 fast, 10 slow
     - request toggle, bridge reset request, drain request, and the held
       address, data and direction
   * - clk_core
     - ``pclk``
     - 7.5 fast, 10 slow
     - acknowledge toggle, drain status, reset flags, and the held result
   * - ``clear_bp``, ``clear_loc`` registers
     - ``clk_bp``, ``clk_loc``
     - 7.5, 10
     - stopped-source clear
   * - ``core_rst_n``, ``presetn``
     - capture flip-flops
     - 7.5
     - reset pins

The APB clock is ``pclk`` in the functional modes and ``scan_clk`` in scan
shift. In scan shift the APB domain and clk_core share ``scan_clk``, so the
paths between them are timed as synchronous paths and need no exception.

The stopped-source clear is the only asynchronous control inside the block.
When a source has stopped, the clock control clears that source's enable and
its select synchronizer asynchronously. The same clear level enters a
two-flop synchronizer on the source, whose output keeps the enable low until
the release has passed it. The clear is released before the select rises
again, so both cleared registers take the release with a low input and no
metastable value can reach clk_core. Its bound is one period of the source,
and it has no removal check.

Each reset pin clears a capture flip-flop in every domain that it resets, and
two plain flip-flops of that domain pass the release on. The pins have no
input delay, only the bound to the capture stage, which is the shortest
period in the block. Sign-off lists the bridge, the clock multiplexer, the
stopped-source clear and both reset pins by scheme in ``signoff/trg.toml``.

Flow constraints
----------------

Placement, the clock tree and repair read ``constraints/flow.sdc``. It sources
the fast functional mode and then frees ``test_mode``, ``scan_en`` and
``scan_in``, because a held input gets no port buffer and the shift paths
would get no hold repair. Shift runs at 40 ns on ``scan_clk``, so ``scan_en``,
``scan_in`` and ``scan_out`` get the scan shift budget of 10 ns with a
multicycle of five clk_core cycles for setup (37.5 ns), and keep their hold
check on the launching edge. ``test_mode`` only selects the bypasses and gets
no delay. The flow must read the file again after the tree with
``clock_tree_built`` set, so that the port budgets take their reference pins.

Note that in the flow the scan hops from clk_core flip-flops through a lockup
latch into the APB domain are bounded crossings without a hold check. They
are timed for hold only in ``scan_shift``, where both domains run on
``scan_clk``.

Checks
------

The constraints were read in OpenSTA on the synthesized netlist in each mode
(slow corner, ideal clocks). Every name in the files matches an object, and
``check_setup`` reports only what is intended: the reset pins, which carry a
bound instead of an input delay, the clock input that the mode leaves unused,
and the two forwarded clock ports. Sign-off's early run passed its ``sdc``,
``constrained`` and ``exceptions`` checks in all three modes, both on the
synthesized netlist and on the first placed database, where the flip-flops
are already scan cells but the chains are not yet stitched. Its
``crossings`` check, run on a database linked from the synthesized netlist,
found every crossing listed with the structure of its scheme.

Slack was not judged. Before placement the netlist has unbuffered reset and
enable nets, so its setup figures say nothing about the design. Crossings
must be run again once the chains are stitched, and the clear entry is of the
scheme ``other``, which sign-off takes on its reason alone.
