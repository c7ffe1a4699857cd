Clock trunk and regional trees
==============================

These runs took the clock structure from the stock tree builder's single tree to a planned trunk with one tree
per region start, so that every ``core_clk`` pin lands at most 3.33 ns underated at the slow corner. Figures are
from ``flow/clock_report.tcl`` on the routed database (late arrivals derated by 5%) and from the route log,
with the SRAMs' typical-only views, so the SRAM clock pin figures are estimates.

Starting point
--------------

Run ``flow2`` built one tree from the ``core_clk`` pin with ``clock_tree_synthesis`` alone. It routed clean
with setup +0.54 ns and hold +0.06 ns, but its clock report failed:

.. code-block:: text

   core_clk insertion, latest pin (<= 3.5 ns)   3.855 ns                     MISS
     at                                         u_sync_fsm.detect_index[0]$_DFFE_PP0P_/CLK
   trunk latency to u_gate_search               1.066 ns (late 1.119 ns)
   trunk latency to u_gate_cfo                  1.304 ns (late 1.369 ns)
   west port registers, 117 (3.2 to 3.5 ns late) 3.648 to 3.840 ns            MISS

Cause
-----

The clock path to the latest pin showed where the time went. From the pin, five buffers of fanout one or two
(0.2 ns each) stood ahead of the gates, which sit 25 um from the pin, because the tree builder balanced the gated
branches against the root registers with its own top levels. The root registers then took a chain of twelve
buffers. Below each gate the tree was an H-tree centred on the region's registers: each region's registers
spread over most of the die (the history port capture registers stand beside all four history SRAMs), so the
farthest pins were reached from the centre, 1.5 mm back from where the trunk arrived. Every level cost 0.3 to
0.5 ns at the slow corner, and ``clkbuf_16`` driving 150 fF or more of clock wire was the usual stage. The
synthesized netlist has no inferred clock gates below the four regional gates, so no level came from them.

Trials of the tree settings
---------------------------

Each trial built the trees below a hand-placed trunk buffer on the same placement, and was judged on the
placement estimate. Latencies are underated, from the pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree cells and options
     - ``search`` max
     - ``xcorr`` max
     - ``avg`` max
   * - ``clkbuf_8``, ``clkbuf_16``, skew 150 ps
     - 3.56
     - 4.29
     - 3.14
   * - ``clkbuf_16`` only
     - 3.32
     - 3.84
     - 3.01
   * - ``clkbuf_16`` with 32 sinks a leaf, 250 ps slew
     - 3.24
     - 4.49
     - 2.95
   * - ``clkinv_16``, ``clkinv_8``, ``clkbuf_16``
     - 2.75
     - 3.31
     - 2.42
   * - as above, ``xcorr`` split at x = 1250 um
     - 2.75
     - 3.03
     - 2.42

Inverters take about half of a buffer's delay a level, and splitting a region that lies on both sides of the
middle SRAM column stops its tree from reaching back across the die. The library's own choice of cells was
slightly faster still (``xcorr`` 3.18), but used data buffers (``buf_6``, ``buf_12``) in the clock, so the
clock cells were kept.

Structure
---------

``flow/place.tcl`` puts the registers of the state machine and the core reset synchronizer in a region of
159 um square just east of the gate cluster. ``flow/clock.tcl`` then builds:

* one ``clkbuf_16`` trunk buffer in the gate cluster, on a double-width, double-spacing rule, driving the four
  gates and the root tree's start buffer,
* a ``clkbuf_16`` start buffer for every tree: the root, ``reg_clk``, and each region, where a region with at
  least 32 registers on each side of the middle SRAM column's centre line gets a near and a far tree,
* one tree below each start, of ``clkinv_16``, ``clkinv_8`` and ``clkbuf_16`` with 24 sinks a leaf and a
  150 ps skew limit,
* delay cells ahead of each start until its registers' mean reaches 3.07 ns. After setup and hold repair,
  which sizes registers and moved the root tree 65 ps later, the pads are trimmed and set again.

Runs
----

Runs 1 to 4 went to detailed route in ``build/flow3`` on one synthesized netlist. Run 5 is the same flow
through ``make`` from synthesis, after the detection front and the state machine changed in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Insertion, late
     - West window, late
     - Skew
     - Setup WNS
     - Hold ff
     - Router DRC
   * - flow2 (stock tree)
     - 3.855
     - 3.648 to 3.840
     - 0.237
     - +0.54
     - +0.06
     - 0
   * - 1, target 3.15 ns
     - 3.518
     - 3.442 to 3.514
     - 0.386
     - -0.020
     - +0.095
     - 0
   * - 2, target 3.07 ns
     - 3.501
     - 3.243 to 3.497
     - 0.393
     - +0.139
     - +0.085
     - 0
   * - 3, trees kept from repair
     - 3.501
     - 3.243 to 3.497
     - 0.393
     - +0.139
     - +0.085
     - 0
   * - 4, pads set again after repair
     - 3.309
     - 3.257 to 3.308
     - 0.181
     - +0.201
     - +0.084
     - 0
   * - 5, new RTL, from synthesis
     - 3.387
     - 3.206 to 3.386
     - 0.231
     - +0.191
     - +0.104
     - 0

Times are in ns. Setup is at ss with ``scan_en`` held low, hold at ff with the shift paths, and TNS was 0 in
every run but run 1 (-0.020 ns, one path in ``stf_detect``). The trunk to the four gates measured 0.270 ns
underated in runs 1 to 4 and 0.282 ns in run 5. Hold in shift on the extracted routes was +0.068 ns in run 4
and +0.131 ns in run 5.

Run 1 missed by 18 ps at a ``history_ctrl`` capture register and by 14 ps at a west port register: routing
added 0.06 to 0.1 ns over the placement estimate, so run 2 lowered the target. Run 2 missed by 1 ps at the root
tree, whose mean had risen from 3.14 ns to 3.21 ns during repair at the clock stage. Setting the tree cells
``dont_touch`` (run 3) changed nothing, so the rise comes from the registers that repair sizes, and run 4
trims and sets the pads again after repair.

In run 1 the route stage also padded on the global routes. There every latency read 0.2 to 0.3 ns later than
on the extracted routes (``search`` mean 3.51 ns against 3.28 ns), so that padding added nothing, and trimming
there would have taken off pads that the routed design needs. From run 4 the route stage keeps the clock
stage's pads.

Run 4 passed the clock report:

.. code-block:: text

   core_clk insertion, latest pin (<= 3.5 ns)   3.309 ns                     PASS
     at                                         u_history_ctrl.stored_index_bw2[3]$_DFFE_PP0P_/CLK
   reg_clk insertion, latest pin (<= 3.5 ns)    3.264 ns                     PASS
   core_clk skew, all pins (<= 0.6 ns)          0.181 ns                     PASS
   region root       349 pins, skew (<= 0.6 ns) 0.041 ns (3.083 to 3.124, mean 3.114) PASS
   region search    3085 pins, skew (<= 0.6 ns) 0.181 ns (2.970 to 3.151, mean 3.080) PASS
   region cfo       1754 pins, skew (<= 0.6 ns) 0.090 ns (3.032 to 3.122, mean 3.070) PASS
   region xcorr     5402 pins, skew (<= 0.6 ns) 0.104 ns (2.972 to 3.076, mean 3.013) PASS
   region avg        399 pins, skew (<= 0.6 ns) 0.167 ns (2.972 to 3.139, mean 3.039) PASS
   region reg_clk     50 pins, skew (<= 0.6 ns) 0.003 ns (3.105 to 3.108, mean 3.107) PASS
   trunk latency to u_gate_search               0.271 ns (late 0.285 ns)
   west port registers, 117 (3.2 to 3.5 ns late) 3.257 to 3.308 ns            PASS
   core_clk flops behind a clock gate (>= 85%)  96.8% (10629 of 10978)       PASS

Hold in shift is now repaired at the end of the clock stage (four hold buffers on the reset synchronizers'
reset pins, -0.73 ns before) and reported on the extracted routes at the end of the route stage.

What is open
------------

In run 5 the earliest west port register (``u_sync_fsm.fe_cfo_word[15]``, 3.206 ns late) stands 6 ps inside the
window's lower edge, and the latest pin 113 ps below the insertion limit. A target a little above 3.07 ns would
centre the window better, at the cost of the upper margin.

The state machine's region raised global routing congestion around it: 811 gcell edges over their adjusted
capacity at the first global route of run 2, against 249 in ``flow2``, all within the real track count, and
detailed routing was clean. Final, the ECO and sign-off were not run on these databases.
