Clock reconvergence credit in the timing models
===============================================

Release 1.0's ``make model-compare`` missed on four rows: at the slow corner
the Liberty models of func_fast and func_slow read hold at ``fe_thermo``
(0.083 ns, all 512 bits) and ``ser_ready`` (0.076 ns) more pessimistically
than flat timing, against an allowed difference of 50 ps. The measured cause
(runs/release_1.0.rst, "The cause of the model misses, measured") is the
clock reconvergence pessimism that flat timing takes back on the clock
multiplexer, which the capturing flop shares with the register that the port
budget counts from, and which a model's arcs, beginning at the clock pin,
do not carry.

Change
------

flow/views.tcl, model view: before the clocks of the model are rebuilt, the
session keeps the root of the tree (the source pin of ``clk_core``, the core
bypass's output). For every setup and hold check that it times again at a
data input, and whose capture clock path passes that root, it takes off the
late and early difference of the clock arrival at the root, less the same
difference at the clock port's first load (the point from which the latency
of the check is counted). That is the smallest credit that flat timing takes
at any flop below the root, since their clock paths part at the root or
below it. Only the inputs that the Makefile lists as launched on the
forwarded clocks (``FORWARDED_INPUTS := fe_thermo* ser_ready``) take it; a
session in which none of them does stops with an error. The session prints
each credit and the inputs that took it.

The credit is valid in the chip where ``fe_thermo`` and ``ser_ready`` are
launched on ``fe_clk`` and ``ser_clk``, which leave the tree below the root
and share that path with the capturing flops. The integration notes
(Liardel-TRG integration notes, "Views") state this assumption and
what a chip that launches those inputs otherwise must add back.

Trial on release 1.0's views
----------------------------

The model sessions of flow/views.tcl with the change were run by hand on
release 1.0's final database and SPEF (``/var/cache`` build of release 1.0,
views written to a trial folder), one session a mode and corner, then ``make
model-compare`` on those models. Nothing else was changed. The models'
lines:

::

   func_fast slow: reconvergence credit clk_bp rise 0.0541 ns (root 0.0582, u_system.u_clock_mux.u_gate_bp.u_cell/A 0.0041)
   func_fast fast: reconvergence credit clk_bp rise 0.0216 ns (root 0.0231, u_system.u_clock_mux.u_gate_bp.u_cell/A 0.0014)
   func_slow slow: reconvergence credit clk_loc rise 0.0533 ns (root 0.0583, u_system.u_clock_mux.u_gate_loc.u_cell/A 0.0050)
   func_slow fast: reconvergence credit clk_loc rise 0.0213 ns (root 0.0231, u_system.u_clock_mux.u_gate_loc.u_cell/A 0.0018)
   each: reconvergence credit taken by the checks of 513 inputs: fe_thermo ser_ready

.. list-table:: Model minus flat slack at the credited inputs (ns)
   :header-rows: 1

   * - Mode, corner
     - ``fe_thermo`` hold
     - ``fe_thermo`` setup
     - ``ser_ready`` hold
     - ``ser_ready`` setup
   * - func_fast slow, release 1.0
     - -0.083
     - -0.046
     - -0.076
     - -0.042
   * - func_fast slow, with the credit
     - -0.029
     - +0.019
     - -0.022
     - +0.012
   * - func_fast fast, with the credit
     - -0.014
     - +0.012
     - -0.011
     - +0.008
   * - func_slow slow, with the credit
     - -0.030
     - +0.015
     - -0.023
     - +0.008
   * - func_slow fast, with the credit
     - -0.014
     - +0.011
     - -0.011
     - +0.007

``make model-compare``: ``model_compare: PASS, 0 misses over 50 ps, 0
errors``; worst difference 0.030 ns (func_slow, slow corner, ``fe_thermo``
hold). No other port moved. The setup side of the credited inputs is now up
to 0.019 ns optimistic against flat timing, where release 1.0's models were
0.046 ns pessimistic; hold stays the pessimistic side by up to 0.030 ns. The
remaining 0.016 to 0.023 ns were not traced.

The scan_shift models and the typical corner models were written in the same
way in the trial and their sessions ended without error; ``make
model-compare`` does not compare them. A first version gave the credit to
every input captured below the root, so ``scan_in`` took it in the
scan_shift models too (0.036 ns at the slow corner). ``scan_in`` is launched
by the tester or the chip's scan logic, on a clock that need not pass the
multiplexer, so the credit would be optimistic there; the inputs are now
listed. With the list the func_fast slow model came out byte for byte the
same as before, and the scan_shift slow model's credit went to
``fe_thermo`` and ``ser_ready`` alone (513 inputs, was 521).

What decided
------------

The trial ran on a hand-built folder. The figures of record come from
release 1.1 (runs/release_1.1.rst), one ``make signoff`` of a clean checkout
of commit 8b0531a, which wrote the models with this change from its own
layout (byte for byte release 1.0's): the same credits to four digits, the
same table as above, and ``model_compare: PASS, 0 misses over 50 ps, 0
errors``.
