Worst setup paths of runs p4 and n13
=====================================

Run ``p4`` signed +0.545 ns of setup slack at ss and run ``n13`` +0.690 ns (``runs/release_2_1.rst``). Both
layouts come from the same synthesized netlist (``synth.v`` is the same byte for byte) and the same flow, except
for release 2.1's spare plan (commit 105b147, merged in 179b351), which changes only ``flow/spares.tcl``,
``flow/spare_cover.py`` and the spare settings in ``flow/setup.tcl``. No spare cell lies on any of the paths
below. The spares moved the placement by about a micron, the repairs then landed differently, and the 0.145 ns
come from those repairs.

How the paths were read
-----------------------

``make path-places`` reads a signed layout with its sign-off's slow-corner parasitics and effective functional
constraints, as ``make clock-loss`` does, and writes the worst register-to-register setup path of each of the
worst endpoints, and of every endpoint listed in ``PLACES_ENDPOINTS``, point by point with the place of every pin
(``analysis/path_places``). ``scripts/path_moves.py`` sets two such folders side by side, and adds how far the
synthesized cells moved between the two layouts' DEF files and every data pin's slack in both sign-off runs'
``sta.tsv``. Each run's ten worst endpoints were timed in the other run as well (18 endpoints, since two are in
both lists):

.. code-block:: text

   make path-places BUILD=build/p4 CHECK_DATABASE=build/p4/eco.odb SIGNOFF_OUT=build/p4_slack
   make path-places BUILD=build/n13 CHECK_DATABASE=build/n13/eco.odb SIGNOFF_OUT=build/signoff_n13_whole
   (tail -n +2 build/n13/analysis/path_places/paths.csv; tail -n +2 build/p4/analysis/path_places/paths.csv) \
     | cut -d, -f2 | awk '!seen[$0]++' > build/p4_n13_endpoints.txt
   make path-places ... PLACES_ENDPOINTS=build/p4_n13_endpoints.txt      (both runs again)
   python3 scripts/path_moves.py p4=build/p4/analysis/path_places n13=build/n13/analysis/path_places \
     --defs build/p4/eco.def build/n13/eco.def \
     --slacks build/p4_slack/timing/func/ss_100C_1v60/sta.tsv build/signoff_n13_whole/timing/func/ss_100C_1v60/sta.tsv \
     --out build/p4_n13_paths.csv

``build/p4_slack`` is run ``p4``'s ``signoff run --only slack`` output and ``build/signoff_n13_whole`` run
``n13``'s whole sign-off. Both targets name their layout and never rebuild it (review row G8).

The worst paths
---------------

The slack is sign-off's own (``sta.tsv`` of each run at ss, with each run's rank among its worst where it is in
its ten worst). The places, the data path from the launch clock pin to D, and the clock, the late launch arrival
less the early capture arrival, are from ``make path-places``, whose slacks are within 4.2 ps of sign-off's. The
places (x, y in um) are those of the start register's clock pin and the end register's D pin. Where the start moved
more than 2 um, ``p4``'s place comes first. No end register moved more than 0.92 um. Times are in ns.

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 10 10 10 10

   * - Endpoint
     - Start point
     - Places
     - Slack, p4
     - Slack, n13
     - Data path, p4 and n13
     - Clock, p4 and n13
   * - ``u_stf_detect.g_sum[1].h_q[14]``
     - ``u_stf_autocorr_c0_bw1.corr_h_q[0]``
     - (775, 434) to (717, 600)
     - +0.545 (1)
     - +0.712 (2)
     - 11.014, 10.793
     - 0.228, 0.267
   * - ``u_stf_detect.g_sum[1].h_i[14]``
     - ``u_stf_autocorr_c0_bw1.corr_h_i[0]``
     - (763, 401) to (711, 624)
     - +0.588 (2)
     - +0.690 (1)
     - 10.968, 10.815
     - 0.229, 0.267
   * - ``u_stf_detect.g_sum[1].p_q[14]``
     - ``u_stf_autocorr_c0_bw1.corr_p_q[1]`` (p4), ``u_stf_autocorr_c0_bw1.corr_p_q[0]`` (n13)
     - (785, 377), (806, 363) to (952, 486)
     - +0.644 (3)
     - +1.685
     - 10.832, 9.796
     - 0.247, 0.283
   * - ``u_xcorr_array.g_lane[20].u_lane.product_q[12]``
     - ``u_xcorr_array.u_reference.live[5]``
     - (2074, 303) to (2087, 796)
     - +0.685 (4)
     - +1.185
     - 10.788, 10.188
     - 0.293, 0.350
   * - ``u_stf_autocorr_c0_bw1.product_h_i[8]``
     - ``u_stf_autocorr_c0_bw1.lagged[2][4]`` (p4), ``u_stf_autocorr_c0_bw1.lagged[3][0]`` (n13)
     - (809, 143), (795, 113) to (778, 336)
     - +0.683 (5)
     - +0.845
     - 10.349, 10.163
     - 0.250, 0.265
   * - ``u_xcorr_array.confirm_distance[15]``
     - ``u_xcorr_array.stored_index[0]``
     - (942, 621) to (1048, 580)
     - +0.699 (6)
     - +0.995
     - 10.591, 10.338
     - 0.367, 0.290
   * - ``u_xcorr_array.confirm_distance[13]``
     - ``u_xcorr_array.stored_index[0]``
     - (942, 621) to (1015, 569)
     - +0.701 (7)
     - +1.072
     - 10.614, 10.314
     - 0.364, 0.290
   * - ``u_xcorr_array.g_lane[21].u_lane.product_q[14]``
     - ``u_xcorr_array.leaf[5][3]`` (p4), ``u_xcorr_array.u_reference.live[5]`` (n13)
     - (1914, 540), (2074, 303) to (2100, 861)
     - +0.711 (8)
     - +1.057
     - 10.883, 10.474
     - 0.167, 0.224
   * - ``u_xcorr_array.g_lane[20].u_lane.product_q[11]``
     - ``u_xcorr_array.u_reference.live[5]``
     - (2074, 303) to (2107, 747)
     - +0.718 (9)
     - +1.213
     - 10.738, 10.178
     - 0.292, 0.350
   * - ``u_stf_autocorr_c0_bw1.product_h_q[8]``
     - ``u_stf_autocorr_c0_bw1.lagged[2][5]`` (p4), ``u_fe_capture.quant_i_c0_bw1[0]`` (n13)
     - (808, 154), (329, 551) to (765, 309)
     - +0.717 (10)
     - +0.947
     - 10.291, 10.162
     - 0.246, 0.202
   * - ``u_stf_detect.g_sum[1].p_i[14]``
     - ``u_stf_autocorr_c0_bw1.corr_p_i[0]``
     - (789, 382) to (938, 486)
     - +0.912
     - +0.737 (3)
     - 10.607, 10.746
     - 0.247, 0.284
   * - ``u_stf_autocorr_c0_bw1.product_p_i[8]``
     - ``u_stf_autocorr_c0_bw1.lagged[0][0]`` (p4), ``u_fe_capture.quant_q_c0_bw1[0]`` (n13)
     - (790, 116), (339, 545) to (808, 360)
     - +0.728
     - +0.758 (4)
     - 10.324, 10.349
     - 0.241, 0.187
   * - ``u_xcorr_array.g_lane[19].u_lane.product_i[14]``
     - ``u_xcorr_array.u_reference.live[4]``
     - (1968, 467) to (1970, 834)
     - +0.852
     - +0.757 (5)
     - 10.720, 10.767
     - 0.180, 0.217
   * - ``u_xcorr_array.g_lane[1].u_lane.product_q[14]``
     - ``u_xcorr_array.u_reference.live[0]``
     - (1613, 510) to (1794, 687)
     - +0.915
     - +0.762 (6)
     - 10.655, 10.621
     - 0.195, 0.383
   * - ``u_xcorr_array.g_lane[21].u_lane.product_i[14]``
     - ``u_xcorr_array.u_reference.live[5]``
     - (2074, 303) to (2097, 866)
     - +0.882
     - +0.762 (7)
     - 10.720, 10.765
     - 0.168, 0.224
   * - ``u_xcorr_array.g_lane[19].u_lane.product_i[13]``
     - ``u_xcorr_array.u_reference.live[4]``
     - (1968, 467) to (2042, 793)
     - +0.766
     - +0.764 (8)
     - 10.697, 10.655
     - 0.288, 0.337
   * - ``u_stf_autocorr_c1_bw2.product_h_q[8]``
     - ``u_fe_capture.quant_i_c1_bw2[3]`` (p4), ``u_fe_capture.quant_i_c1_bw2[0]`` (n13)
     - (68, 766), (59, 768) to (80, 864)
     - +0.819
     - +0.765 (9)
     - 10.289, 10.353
     - 0.272, 0.264
   * - ``u_stf_autocorr_c0_bw2.product_p_i[8]``
     - ``u_fe_capture.quant_q_c0_bw2[0]`` (p4), ``u_fe_capture.quant_q_c0_bw2[1]`` (n13)
     - (38, 589), (27, 586) to (87, 496)
     - +1.465
     - +0.771 (10)
     - 9.744, 10.260
     - 0.194, 0.377

The worst path of each run is the other's second. ``p4``'s worst, ``g_sum[1].h_q[14]`` at +0.545 ns, reads
+0.712 ns in ``n13``, and ``n13``'s worst, ``g_sum[1].h_i[14]`` at +0.690 ns, reads +0.588 ns in ``p4``. Both are
the carry chains of ``stf_detect``'s first sums, from ``stf_autocorr_c0_bw1``'s correlation registers through
11 to 13 full adders in a row.

What moved
----------

The places hardly moved. The spares join the design after global placement and the first repair
(``flow/place.tcl``), so global placement saw the same netlist in both runs, and detailed placement then legalized
the cells around different spare sites. In the signed layouts 18,815 of the 45,252 cells that synthesis made sit
at the same place in both runs, half moved 0.92 um or less and 90% moved 6.4 um or less. On the two worst paths the
start and end registers sit at the same places (within 0.46 um), the cells between them moved 4.2 and 1.8 um at
the median, the pin-to-pin hops add up to 262 to 323 um, and the wires take 0.01 ns of the 10.8 to 11.0 ns data
path in both runs.

The repairs on those cells differ, and they account for the slack. On the two worst endpoints the clock is
0.04 ns worse in ``n13`` (0.267 against 0.228 ns), and the data paths are 0.22 and 0.15 ns shorter:

* The functional pass of ``p4``'s ECO stage put a hold buffer (``clkbuf_1``, 0.19 ns at ss) right ahead of both
  D pins (``hold12991`` and ``hold12848``, which ``eco_func.def`` holds and ``final.def`` does not). Sign-off gives
  ``h_q[14]`` +0.279 ns of hold at ff in ``p4`` with the buffer, and +0.210 ns in ``n13`` without one. Of the 100
  worst setup endpoints of each run (``PLACES_PATHS=100``), only these two carry a hold buffer.
* The setup repairs sized the chains differently. In ``h_q[14]``'s chain ``p4`` has four ``fa_2`` where ``n13``
  keeps ``fa_1`` (0.76 against 0.90 to 0.92 ns each, 0.61 ns in all), and ``n13`` took the second adder's carry
  (``_071954_``, ``fa_1``, 0.88 ns) off the chain and rebuilt it from an inverter and an ``o21ai_1`` (0.25 ns).
  In ``h_i[14]``'s chain ``p4`` has an ``fa_2`` for the first adder (0.70 against 0.85 ns), and ``n13`` rebuilt
  the chain's last two gates 0.07 ns faster.

The lines of sign-off's ``timing/func/ss_100C_1v60/setup.rpt`` at the end of ``h_q[14]``'s path, ``p4`` first:

.. code-block:: text

   p4     1    4.8686    0.1224    0.1649   14.0543 v _071971_/Y (sky130_fd_sc_hd__xnor2_1)
          1    2.3623    0.0462    0.1897   14.2441 v hold12991/X (sky130_fd_sc_hd__clkbuf_1)
                         0.0462    0.0001   14.2442 v u_stf_detect.g_sum[1].h_q[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
                                             0.5449   slack (MET)
   n13    1    1.9468    0.0848    0.1300   13.9914 v _071971_/Y (sky130_fd_sc_hd__xnor2_1)
                         0.0848    0.0001   13.9915 v u_stf_detect.g_sum[1].h_q[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
                                             0.7123   slack (MET)

Without its two hold buffers ``p4``'s worst path would be ``g_sum[1].p_q[14]`` at +0.644 ns, so the buffers
account for about 0.10 ns of the 0.145 ns. ``p_q[14]`` reads +1.685 ns in ``n13``, where the path starts at
another bit of the same register and its data path is 1.04 ns shorter. ``make clock-loss`` on each run
(``build/p4/clock_loss.log``, ``build/n13/clock_loss.log``) charges the clock 0.122 ns on ``p4``'s worst path
(skew -0.084, derate 0.207, credit 0.105) and 0.162 ns on ``n13``'s (skew -0.040, derate 0.202, credit 0.105), so
the tree did not give ``n13`` its gain either.

Endpoint by endpoint the two layouts differ by far more than 0.145 ns, in both directions. Over all 10,346
register data pins the slack changed by +0.002 ns at the median, with a standard deviation of 0.229 ns. Among the
18 endpoints above, ``stf_autocorr_c0_bw2.product_p_i[8]`` lost 0.694 ns in ``n13`` and ``g_lane[20]``'s products
gained about 0.50 ns. ``n13``'s critical tail came out better: 111 pins under +1.0 ns against 212 in ``p4``, and of
the 235 pins under +1.0 ns in either run 180 are better in ``n13``. The flow's own figures already differed by
0.15 ns after the route stage's repairs (``route.log``, +0.478 and +0.628 ns), before the ECO stage.

So ``n13``'s +0.690 ns is the same flow and netlist as ``p4``'s +0.545 ns, landing differently, and nothing on
these paths ties the gain to the spare plan. A later change that moves the placement by as little as the spare plan
did can give the 0.145 ns back, so you should not count on them in a budget.

What was not checked
--------------------

Run ``p4``'s own placed database is no longer in its folder. ``build/p4/place.def`` is byte for byte ``n13``'s,
written after the spare plan had landed, when a make target rebuilt ``p4``'s early stages (review row G8), and
``build/p4/cts.log`` stops in the middle of a clock tree run. This comparison therefore rests on the signed layouts
(``build/p4/eco.odb``, whose components the slack run exported unchanged, and ``build/n13/eco.odb``), sign-off's
reports and ``sta.tsv``, and the logs of ``p4``'s route, final and ECO stages. ``p4``'s clock stage and its layout
before routing were not read, and neither run was timed again at ff by the project's scripts.
