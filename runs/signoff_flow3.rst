First whole sign-off run
========================

The first whole ``signoff run`` took the routed layout of run ``flow3`` (RTL as of the top-level integration,
24 lanes, synthesis without margin, ``final`` stage, no ECO) through every check, in both modes at all three
corners, in 40 minutes on 8 cores. It found the layout itself clean and the netlist unreadable.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2358 s
   PASS  coverage     3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 14 pins over; worst _047758_/S 1.487 ns (at most 1)
   ERROR rtl          0 of 1 items passed
           error run: yosys exited with 1: ... Cannot add cell `\scan_lockup_2' because a signal with the same
           name was already created
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught

Figures of the run: setup slack +0.328 ns at ss, hold +0.089 ns at ff, clock latency 3.26 ns, skew 0.32 ns, port
skew 0.21 ns, 0 router and DRC violations, utilization 76.2%, lines 99.5% and branches 98.7% covered.

Causes and fixes:

* The scan step named the lock-up latch's output net after the latch itself (``scan_lockup_2``). The netlist
  reader of sign-off refuses a cell and a net of one name, so every check that reads the final netlist (rtl,
  structure, crossings, equiv, gatesim, power, ir) stopped. The net is now ``scan_lockup_N_q``.
* Fourteen select pins of wide multiplexers exceeded the constraints' 1.0 ns slew limit after sign-off's
  extraction, which reads more wire capacitance than the flow's. The layout now ends with the ECO stage, whose
  repair keeps slew 20% and load 10% under their limits, and sign-off reads the ECO's layout.
* The committed supply feed points belonged to an older outline (``rebuilt``). They are rewritten from each new
  floorplan.
* ``record`` had no row yet; the next whole run is recorded.
* Eight surviving mutants change only the correlation metric or redundant logic; the testbench gains exact checks
  of the peak metric and the counters.
