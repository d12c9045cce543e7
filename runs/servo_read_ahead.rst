Servo code read a cycle ahead
=============================

The fifth pass keeps the servo's logic gates with its registers in the west
end's region from global placement on (doc/flow.rst, Synthesis). Its first
placement, with the RTL of commit bb91256, still read -0.446 ns of setup at the
slow corner in ``func_fast`` with ideal clocks (TNS -3.487 ns), and every
failing path was the servo's own. The report named two causes.

1. **Code multiplexer.** From ``u_servo.state[1]`` to ``u_servo.code_now[3]``
   the data arrived at 7.333 ns against a required 6.888 ns, so the path
   needed 98% of the period. The read address ``read_pixel`` was a
   multiplexer of ``send_pixel`` and ``walk_pixel[2]`` selected by
   ``state == SEND``, and it drove the selects of the 64-way code multiplexer
   (8 bits, 512 inputs). The state decode took 1.0 ns and the placement
   buffers on its fanout (``place36167`` to ``place36161``, five levels)
   another 2.3 ns before the multiplexer itself::

      0.474   0.474 v u_servo.state[1]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.396   1.469 ^ u_servo.logic_5002/Y (sg13g2_inv_1)
      0.448   2.171 ^ place36167/X (sg13g2_buf_2)
      0.506   4.043 ^ place36161/X (sg13g2_buf_1)
      0.354   7.330 v place34181/X (sg13g2_buf_1)
     -0.446   slack (VIOLATED)

2. **Code write enable.** From ``bus_wdata[0]`` to ``u_servo.codes[18][6]``
   the path ran through 20 gates and missed by 0.155 ns, with about 40 more
   endpoints in the codes between -0.15 and -0.07 ns. ``code_write`` was
   ``write_accepted && is_code``, and ``write_accepted`` holds the data checks
   of the other registers (the gate exponent range and ``code_min`` against
   ``code_max``), so the write data reached the write enable of all 64 codes.

The RTL change (rtl/trg_servo.sv) is a retiming and a simplification that
keep the servo's behaviour cycle for cycle.

- ``read_pixel`` is now a register loaded from the next state and the next
  send pixel (``send_pixel_next``, now a combinational block of its own): on
  reset it takes 0, the send pixel that the reset state ``SEND`` selects; else
  ``send_pixel_next`` when ``state_next == SEND`` and ``walk_pixel[1]``
  otherwise. It therefore holds in each cycle what the old multiplexer
  selected from the state and pixel registers, and the code multiplexer's
  selects now come from six flip-flops.
- ``code_write`` is ``request_held && bus_write && is_code && !enable &&
  state == IDLE``. The register decodes (``is_ctrl`` to ``is_code``) are
  loaded from one word address in one register stage and cannot be set
  together, so with ``is_code`` set the only data check that applies is the
  one for the codes, and the two expressions are equal.

Checks on the changed RTL (``signoff run --only
lock,design,bench,coverage,mutants``, folder ``build/signoff/s6_fn2``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 197 s
           note: survivor 16 (all): rtl/trg_clock_mux.sv:126: u_system.u_clock_mux.count_loc[1] inverted

The one survivor is the one of every earlier run, in the clock multiplexer
(runs/rtl_freeze.rst). Synthesis gives 10,537 flip-flops (six more, the read
address) and 73,340 cells without buffers and ties. Equivalence of the
synthesized netlist with the final one, and the bench on both netlists, run
in the fifth pass's full sign-off run (runs/fifth_pass.rst). An equivalence
run against the fourth pass's final netlist, which is not this RTL's, failed
on the 531 servo registers that the change touches, as it must.
