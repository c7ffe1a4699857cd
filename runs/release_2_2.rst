Release 2.2, the correlator's confirmation floor in metal only (runs c1 and x4): in progress, not released
=========================================================================================================

Release 2.2 is to be release 2.1's layout (run ``n13``) with the fix ``eco/xcorr_floor`` made on the metal masks
alone. This record holds what has been run so far. Release 2.2 is **not signed off**: the ECO's whole sign-off,
the release run from a clean clone and the hand-off documents are still open (see the last section).

The defect and the fix
----------------------

``XCORR_THRESHOLD`` accepts 0, and with 0 a search over samples of exact zero is confirmed. The confirmation pass
ties at 0 as well, so the timing index lies 128 positions before the searched range (515 for a search that starts at
643), and the block hands over whatever samples lie there as the averaged LTF. The case ``tests/cases/zero_search``
shows it.

The fix makes a threshold of 0 act as 1, as a length of 0 already does in ``PLATEAU_BW2`` and ``SEARCH_LENGTH``.
Every threshold from 1 up behaves as before, and the register reads back what was written.
``eco/xcorr_floor/source.patch`` changes ``rtl/xcorr_peak.sv`` (and no other RTL file), the reference model in the
same way, and the case generator's description of ``zero_search``. ``eco/xcorr_floor/cases.txt`` names
``zero_search`` as the case that the patched model writes anew in the patched copy; its samples stay as they were,
and its expected packets become an abort after the search. The repository's ``rtl/``, model and ``tests/cases``
stay as release 2.1's, so make still rebuilds release 2.1's layout from them.

The case, failing on release 2.1 and passing on the patched copy (run c1)
--------------------------------------------------------------------------

Run ``c1`` (commit 234d382, the same content uncommitted before it) wrote the patched copy and ran the locked
testbench's ``+test=straddle``, which plays ``zero_search``, in it twice:

.. code-block:: shell

   make eco-case ECO_PATCH=eco/xcorr_floor ECO_START=build/n13

.. code-block:: text

   case zero_search
     detected on 2 MHz at sample 313 (edge 6260), unconfirmed, ... 2 MHz search: timing 515, metric 0 (not confirmed)
   PASS test=straddle (7.9 s)                                       patched copy
   FAIL test=straddle (3.1 s)                                       copy with release 2.1's RTL
   BENCH ERROR at 765037.5 ns, cycle 61203: detection 0: hand-over, the model expects an abort
   BENCH ERROR at 765037.5 ns, cycle 61203: detection 0: beat 0, the model has 0 beats
   eco-case: the rewritten cases passed on the patched copy and failed on the released RTL, as they must

The same session's ``make test-eco-sim-rtl ECO_PATCH=eco/xcorr_floor`` (the step that CI now runs) passed: the
fix's own testbench passed on the patched RTL and failed on release 2.1's RTL with ``ECO FAIL: 2 errors``.

The ECO stage with the wires held (run x4)
------------------------------------------

Run ``x3`` showed the router moving clock wires beside the patch (latest ``core_clk`` pin 3.459 to 3.461 ns). The
stage now routes the patch's nets in a scratch session from the reconnected layout's DEF, in which every other net
is special with its wire as special wiring and each clock wire carries a copy widened by two tracks, and takes only
the new wires back. Run ``x4`` (commit 1acfcdc) ran it on run ``n13``, rebuilt in the same session from commit
acf26cb, whose flow is release 2.1's (its byte identity with run ``r6``'s layout was not checked in this session):

.. code-block:: shell

   make metal-eco eco-clock-report ECO_PATCH=eco/xcorr_floor ECO_START=build/n13 THREADS=8

.. code-block:: text

   metal eco: 76 pin edits, 12 new nets, 33 nets touched
   metal eco: 1317 clock nets, which no routing here may move or pass close by
   metal eco: patch, scratch routing 1, 33 nets routed with every other wire held, 6 router violations
   metal eco: patch, 23 nets within 1 um of the markers may give way
   metal eco: patch, scratch routing 2, 56 nets routed with every other wire held, 0 router violations
   metal eco: spare_g017_buf_8_0 put on eco_xcorr_floor_found_confirmed_n ahead of 1 pins for slew
   metal eco: mend round 1, scratch routing 3, 3 nets routed with every other wire held, 0 router violations
   setup  ss_100C_1v60       0.554     0.557
   hold   ff_n40C_1v95       0.129     0.129
   Through the patch (33 pins): worst setup 7.927 ns, worst hold 0.490 ns, at both corners
   Nets that gave way to the new wires: 22
   Wires changed on the 59844 other nets: 0, on the 1317 clock nets: 0
   Cells added, removed, moved or resized: 0

The patch took 12 spares in three groups (``g003``, ``g004``, ``g017``, farthest 69.1 um) and one ``buf_8`` of
group ``g017`` as a mend for slew, 125 s in all. The stage's slack above is its own estimate; sign-off's figures
are not in yet.

The first try of the scratch session counted 198,276 router markers, all but 6 of them between held wires and the
widened clock copies, which are not in the layout; the stage now sets aside the markers that name no routed net and
keeps the whole report beside the kept one.

Clock report of run x4 beside run n13's
---------------------------------------

Every clock wire stayed as it was, yet the clock report still moves, by more than on run ``x3``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Line of ``flow/clock_report.tcl``'s report
     - ``n13`` (release 2.1)
     - ``x4``
   * - ``core_clk`` insertion, latest pin
     - 3.459 ns
     - 3.466 ns
   * - ``core_clk`` skew, all pins
     - 0.438 ns
     - 0.445 ns
   * - Region ``root``, skew (range)
     - 0.169 ns (3.022 to 3.192)
     - 0.175 ns (3.022 to 3.197)
   * - Region ``search``, skew (range)
     - 0.438 ns (2.856 to 3.294)
     - 0.445 ns (2.856 to 3.301)
   * - Region ``xcorr``, skew (range)
     - 0.210 ns (2.944 to 3.154)
     - 0.206 ns (2.948 to 3.154)
   * - Local gate ``u_fe_capture.u_clock_gate_bw1``, gate
     - 2.578 ns
     - 2.581 ns
   * - Local gate ``u_history_ctrl.u_clock_gate_capture_c1_bw1``, pins
     - 3.285 to 3.294 ns
     - 3.293 to 3.301 ns

Every other line, the west port registers (3.332 to 3.409 ns) and the share of flops behind a gate (98.6%)
included, is the same. The cause is not yet found. Since no clock wire changed, the change must come from what the
clock nets' extraction sees beside or below them, or from the loads on them; the new wires, the 22 nets that gave
way and the mend buffer have not yet been compared with the clock wires' places. This is open.

The ECO's whole sign-off (run x4)
---------------------------------

The ECO's whole sign-off ran on run ``x4``'s layout in the patched copy, with the record written back
(``make eco-signoff ECO_PATCH=eco/xcorr_floor ECO_START=build/n13 THREADS=8 RECORD=1``, 2,140 s), and the lock check
ran from the repository's root:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared     (in the patched copy)
   PASS  rebuilt      2 of 2 items passed
   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        48 of 48 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=44.963 period_ns=12.5 setup_slack_ns=0.68975 hold_slack_ns=0.10167 ...
   SIGNOFF PASS styrax_sync_xcorr_floor: 30 passed; not applicable: lock, levels, faults, record
   PASS  lock         2 of 2 items passed                                     (repository root, --only lock)

Every other group (design, size, structure, grid, antenna, crossings, placement, parasitics, electrical, corners,
constrained, exceptions, clocks, sdc, macros, routing, lvs, power, ir, gatesim, rtl, drc) passed as well. The
frozen check, with ``clock_tree`` kept, passed although the project's clock report moved (above). Setup +0.690 ns
and hold +0.102 ns are those of release 2.1 (0.68967 and 0.10167); power 44.963 mW against 44.96 mW.

Open
----

* The cause of the clock report's change (above), and a stage that leaves the report as release 2.1's.
* The record check of the ECO's rows, which needs a release run; the lock check is not applicable in the copy.
* The hand-off views from the ECO layout, the project's own scripts on it, the gate-enable figures on it, power,
  IR and decap.
* The release run from a clean clone (``make signoff RELEASE=1``) with both configurations.
* The integration change note, the README's release 2.2 section, and the design review rows.
