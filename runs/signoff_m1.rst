Whole sign-off of run m1
========================

Run ``m1`` is the first layout built end to end by ``make`` from committed scripts with the synthesis margin (see
:doc:`synthesis_margin`), the planned clock trunk (see :doc:`clock_trunk`), the lock-up latch net renamed and the
ECO stage as the signed layout. Its whole ``signoff run`` took 45 minutes on 8 cores and was recorded into
``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst _049905_/S 1.134 ns (at most 1), _063797_/S 1.111 ns
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
   SIGNOFF FAIL styrax_sync (not signed off): 28 passed; failed: mutants, electrical

Figures: setup slack +0.943 ns (func, ss), hold +0.138 ns (shift, ff), clock latency 3.225 ns, clock skew 0.269 ns,
port skew 0.176 ns, clock slew 115 ps at tt, IR drop 0.19% (3.4 mV), power 68.7 mW on the workload (35.3 mW of it in
the SRAMs, which carry 4 mW each on top of their own view), utilization 76.1% after routing, 0 router and DRC
violations.

Electrical. The three remaining slew misses were all on one net: a ``buf_6`` driving the select pins of the two
reset-bypass multiplexers (``mux2_8`` in the core reset synchronizer, ``mux2_4`` in the register reset synchronizer),
600 um apart, from ``test_mode``. Both modes hold ``test_mode`` constant by case analysis, so the flow's timer saw
no slew on the net and the ECO's repair left it, while sign-off's electrical check measures every net. The ECO now
frees ``test_mode`` for its slew repair, and extracts with the kit's maximum-RC rules as sign-off does. On a copy of
this layout (run ``m2``) that ECO inserted 26 buffers in 19 nets and ``--only slack,electrical`` passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        48 of 48 items passed, 351 s
   figures: period_ns=12.5 setup_slack_ns=0.94184 hold_slack_ns=0.134

Mutants. The testbench is being strengthened against the survivors; see the README's open items.
