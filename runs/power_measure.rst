Workload power of release 1.2 by group, and the SRAM figure
===========================================================

Release 1.2's sign-off read 61.600 mW on the workload at the typical corner
(clock 21.367, sequential 36.758, combinational 2.542, macro 0.934 mW). Before
any recovery we split that figure and traced the SRAM line, which sits far
under what the kit's SRAM Liberty charges per access.

Groups
------

``make power-groups POWER_DIR=<release 1.2's sign-off power folder>
POWER_DB=<its 8_final.odb>`` reads the check's per-instance table and the
final database. Unnamed cells go to the unit that holds most of the inputs
their output reaches, and each flip-flop's clock pin is traced through the
tree to a gate, the root or a port. The groups add up to the check's figures
exactly. The table is in the Liardel-TRG plan, section Power. The lines that
decide the recovery::

   tree free level 0 (leaf)                         701     6.808     5.190   0.0005   11.998
   tree free level 1 (inner)                         95     1.834     1.937   0.0001    3.770
   flip-flops, behind a gate                       5007     5.282     0.127   0.0034    5.413
   flip-flops, free-running on clk_core            5331    30.472     0.257   0.0036   30.733
   SRAMs                                              8     0.930     0.002   0.0013    0.934

A free-running leaf with its eight flip-flops takes about 63 uW, 45.9 uW of
it in the flip-flops. The clock-pin share of a flip-flop (0.0324 pJ a cycle)
comes from a one-flop OpenSTA run on the typical Liberty at 46 ps of slew
with data, reset and scan held, so it is an estimate.

SRAM
----

OpenSTA charges a clock pin's ``when`` group as its energy times the
condition's probability times the pin's transition density, and takes the
probability from each pin's duty as if the pins were independent. Re-evaluated
that way from the activity file, the eight banks give 0.1157 to 0.1167 mW,
equal to sign-off's table to four digits. An experiment on one macro with
hand-set activity shows it (bank 0's clock, port A alone)::

   MEN=REN duty 0.213204      42.26 uW
   MEN=REN duty 0.5          225.47 uW
   MEN=REN duty 1            891.52 uW   (quadratic in the duty)
   MEN duty 1, REN 0.213204  190.08 uW   (the product of the two)
   full rate, read on A and write on B every edge   7927.42 uW

``MEN`` and ``REN`` are one net, so the product squares the duty (0.045 for
0.213), and the gated bank clock runs mostly while the enables are high, so
the duty over time also undercounts the edges that read (2,428 of 2,928
against 21%). ``make sram-activity`` runs the locked bench's workload on the
RTL with a monitor bound into the SRAM model and counts each port's edges:

.. list-table::
   :header-rows: 1

   * - Each bank
     - Edges
     - Reads
     - Writes
     - Of them in the 2,402-cycle window
   * - Port A
     - 2,928 to 2,942
     - 2,428 to 2,430
     - 0
     - 2,399 reads
   * - Port B
     - 2,928 to 2,942
     - 0
     - 2,655
     - 2,399 writes

At 26.006 pJ a read and 33.450 pJ a write that is 1.78 mW a bank over the
workload, 14.24 mW for eight against sign-off's 0.93, and 7.93 mW a bank at
full rate, 63.4 mW for eight. These are estimates from the typical model at
the clock pins. The other macro pins stay at the timer's reading, about
8 uW a bank.

Not done
--------

Sign-off power was not run again; every figure is from release 1.2's own
table and activity. The edge counts come from the RTL; bank 0's clock count
agrees with the netlist activity. The repair-buffer group here holds 13,940
cells against the census's 13,613, because it also takes the port buffers'
kind of names; the two counts were not reconciled.
