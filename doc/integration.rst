Integration notes
=================

This page tells you what you need to place ``styrax_sync`` in the station chip: the hand-off views, the timing
at the ports, the clocks, power and the scan test. The behaviour at the ports is in :doc:`interface` and the
arithmetic in :doc:`specification`.

Figures on this page are from run ``m6``, the signed layout of release 1.1: the ECO stage (``eco.odb``) of the
layout that ``make`` built from the RTL of commit 2a0ea7f with the flow scripts of commit 7e153e3. A figure that
names run ``m5`` is from release 1.0. Each figure names the make
target that writes it, and those targets are rerun on every new layout.

Hand-off views
--------------

``make views`` writes the hand-off set into ``views/`` of the build folder (``build/styrax_sync/`` unless
``BUILD`` names another) from the signed layout, with ``flow/views.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - File
     - Content
     - Corner or mode
   * - ``styrax_sync.gds``
     - Layout with the kit's cells and the six SRAM macros merged
     - none
   * - ``styrax_sync.lef``
     - Abstract of 2,202.94 x 1,387.20 um (class BLOCK): signal pins on met3 (west and east edges) and met2
       (north and south edges), the ``VDD`` and ``VSS`` pins on met5, obstructions on the wells, li1 and met1 to met5
     - none
   * - ``styrax_sync.v``
     - Final netlist with scan, without supply pins and without fill cells
     - none
   * - ``styrax_sync_power.v``
     - The same netlist with the supply pins of every cell (``VPWR``, ``VGND``, ``VPB``, ``VNB`` and the SRAMs'
       ``vccd1``, ``vssd1``)
     - none
   * - ``styrax_sync_ss_100C_1v60.lib``, ``styrax_sync_tt_025C_1v80.lib``, ``styrax_sync_ff_n40C_1v95.lib``
     - Timing model of the block at its ports, with the clock insertion of ``core_clk`` and ``reg_clk``
     - that corner, functional mode
   * - ``styrax_sync_ss_100C_1v60.spef``, ``styrax_sync_tt_025C_1v80.spef``, ``styrax_sync_ff_n40C_1v95.spef``
     - Parasitics of the routed layout
     - that corner's RC: maximum, nominal, minimum
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of each mode as the layout resolves them
     - functional, scan shift
   * - ``pin_order.csv``
     - Every pin with its edge, layer and position, in order along each edge
     - none
   * - ``port_timing.csv``
     - Setup, hold and clock-to-output of each port group in the slow and fast timing views against the port
       budgets (``make port-timing``, below)
     - ss, ff

The pin order of the current layout is also kept in ``doc/pin_order.csv``, and sign-off checks that it equals the
one rebuilt from the layout.

Each parasitics file is extracted with the kit's RC rules of its corner (the maximum rules at ss, nominal at tt,
minimum at ff) and the kit's contact resistances, which are the RC models that sign-off uses at the same corners.
The extractors differ: on run ``m5`` the router's files hold 8.1% (ss), 5.9% (tt) and 5.3% (ff) more total
capacitance than sign-off's extraction of the same layout with the same rules, and the median net 20 to 23% more.

Each timing view is written in a session of its own with only its corner's libraries loaded, so that no corner
takes another's clock-to-output, and it is timed on the parasitics file of the same corner. Its constraints are
``constraints/func.sdc`` without the ``set_driving_cell`` lines, which would otherwise count a driver into every
arc. The SRAMs have a typical timing view only, so every view uses that one, and arcs through an SRAM are
estimates.

The timing views carry the clock insertion as the clock tree paths of the clock pins, so the chip's clock tree
balances to the block's ports and not to the registers inside. At a clock transition of 0.1 ns, run ``m6``
(``make port-timing``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock pin
     - Corner
     - Earliest to latest tree path
     - Midpoint
   * - ``core_clk``
     - ss_100C_1v60
     - 2.962 to 3.302 ns
     - 3.132 ns
   * - ``reg_clk``
     - ss_100C_1v60
     - 2.980 to 2.984 ns
     - 2.982 ns
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.075 to 1.229 ns
     - 1.152 ns
   * - ``reg_clk``
     - ff_n40C_1v95
     - 1.155 to 1.159 ns
     - 1.157 ns

Port timing
-----------

``make port-timing`` reads the slow and fast timing views and writes ``port_timing.csv`` beside them, so you can
hold the views to the budgets without rerunning the block. For each port group it takes the worst setup and hold
requirement of the inputs and the latest and earliest clock-to-output of the outputs, at a clock and data
transition of 0.1 ns and an output load of 20 fF. The budgets come from the specification's port delays (in
``signoff/styrax_sync.limits.toml``), with 375 ps of setup and 50 ps of hold uncertainty, and count the partner's
clock as arriving at the midpoint of the block's own insertion, as sign-off counts the port budgets against the
mean clock arrival. With a period T, an outside delay D and that arrival L, an input's setup must be at most
T - 0.375 - D - L and its hold at most L - 0.05, an output's latest clock-to-output at most T + L - D - 0.375 and
its earliest at least L + 0.05. The scan ports are held to their functional budget of 6.25 ns, which is tighter
than the 20 ns of the 40 ns shift period.

Run ``m6``, every figure in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Group
     - Figure
     - ss_100C_1v60, value (budget)
     - ff_n40C_1v95, value (budget)
   * - West (``fe_*``)
     - Input setup
     - -1.038 (<= 0.893)
     - -0.474 (<= 2.873)
   * -
     - Input hold
     - 2.378 (<= 3.082)
     - 0.877 (<= 1.102)
   * -
     - Clock-to-output, latest
     - 5.507 (<= 7.157)
     - 1.971 (<= 5.177)
   * -
     - Clock-to-output, earliest
     - 4.949 (>= 3.182)
     - 1.828 (>= 1.202)
   * - East (``dm_*``)
     - Input setup
     - 1.162 (<= 3.393)
     - 0.305 (<= 5.373)
   * -
     - Input hold
     - 1.879 (<= 3.082)
     - 0.744 (<= 1.102)
   * -
     - Clock-to-output, latest
     - 5.290 (<= 9.657)
     - 1.853 (<= 7.677)
   * -
     - Clock-to-output, earliest
     - 4.286 (>= 3.182)
     - 1.539 (>= 1.202)
   * - North (``cfg_*``, ``reg_clk``)
     - Input setup
     - -0.634 (<= 26.643)
     - -0.445 (<= 28.468)
   * -
     - Input hold
     - 1.973 (<= 2.932)
     - 0.884 (<= 1.107)
   * -
     - Clock-to-output, latest
     - 4.792 (<= 32.607)
     - 1.753 (<= 30.782)
   * -
     - Clock-to-output, earliest
     - 4.517 (>= 3.032)
     - 1.643 (>= 1.207)
   * - Scan (``scan_*``)
     - Input setup
     - -0.753 (<= 2.743)
     - -0.423 (<= 4.723)
   * -
     - Input hold
     - 2.268 (<= 3.082)
     - 0.837 (<= 1.102)
   * -
     - Clock-to-output, latest (``core_clk`` chains)
     - 5.164 (<= 9.007)
     - 1.816 (<= 7.027)
   * -
     - Clock-to-output, earliest (``core_clk`` chains)
     - 4.453 (>= 3.182)
     - 1.616 (>= 1.202)

Every figure is within its budget. The smallest margins are the input holds at the fast corner (0.22 to 0.36 ns)
and the earliest clock-to-output there (0.34 to 0.63 ns). ``scan_out[2]``, the chain that ends on ``reg_clk``
flops, is timed from ``reg_clk``: 5.408 to 5.600 ns at ss and 1.972 to 2.040 ns at ff. ``make test-port-timing``
shows the table failing when the front end takes 12 ns of the period on its inputs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Clock
     - Pin edge
     - Frequency
     - Source and arrival
   * - ``core_clk``
     - west
     - 80 MHz
     - From the station PLL through the front end. The front end's own clock must arrive 3.5 ns after the edge at
       the ``core_clk`` pin at ss, the block's insertion to its west port registers, so that the 8.1 ns on either
       side of the boundary hold.
   * - ``reg_clk``
     - north
     - 20 MHz
     - From the MAC, asynchronous to ``core_clk``. Every crossing is inside the block.
   * - ``scan_clk``
     - west and north
     - 25 MHz
     - One chip-level clock on both clock pins in scan shift (see Test).

``core_clk`` runs through one trunk buffer beside its pin to the four regional clock gates, which stand together
near the pin, and each region is balanced below its gate. Below the search region's gate and in the root, 47 local
clock gates stop the banks that load only on a strobe and the history SRAMs' ``clk0`` (the specification lists
them). Each drives a tree of its own, padded ahead of the gate so that its registers share the region's latency. The
trunk latency and the latency and skew of each region were measured by ``make clock-report`` on the ECO layout of
run ``m6`` at ss, underated, from the ``core_clk`` pin (``reg_clk`` from its own pin), with the kit's maximum-RC
rules that sign-off uses at ss. The late-derated figures are 5% higher. A region's pins include those behind its
local gates.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 32 20

   * - Region
     - Trunk to gate
     - Clock pins
     - Latency, mean (earliest to latest)
     - Skew
   * - root (no regional gate)
     - none
     - 377
     - 3.055 (2.978 to 3.136) ns
     - 0.158 ns
   * - ``search``
     - 0.293 ns
     - 3,123
     - 3.102 (2.978 to 3.301) ns
     - 0.323 ns
   * - ``cfo``
     - 0.293 ns
     - 1,773
     - 3.162 (3.115 to 3.193) ns
     - 0.078 ns
   * - ``xcorr``
     - 0.292 ns
     - 5,410
     - 3.215 (3.074 to 3.280) ns
     - 0.206 ns
   * - ``avg``
     - 0.293 ns
     - 399
     - 3.144 (3.121 to 3.162) ns
     - 0.041 ns
   * - ``reg_clk``
     - none
     - 50
     - 3.024 (3.022 to 3.025) ns
     - 0.003 ns

The skew over every ``core_clk`` pin is 0.323 ns, the latest pin sees 3.466 ns late-derated (limit 3.5 ns), and the
117 west port registers see 3.271 to 3.286 ns late-derated, within the window of 3.2 to 3.5 ns that the front end's
3.5 ns arrival needs. The local gates see the clock at 1.77 to 2.55 ns, 0.6 to 1.3 ns before the registers below
them. Of the 11,071 ``core_clk`` flops, 10,929 (98.7%) have a clock gate between them and the trunk, counted once
whether the gate is regional or local; 3,216 of them sit behind a local gate.

Front end
---------

The front end feeds ``fe_cfo_word`` unregistered into its NCO adder and ``fe_agc_freeze`` into its gain hold. What
it must do with them is specified in :doc:`interface`, section "CFO word and front-end integration" (the take-over
sample n1, the NCO phase at n1, the return to zero and the latency bound on the word), and section "Normal
operation" (the AGC freeze, captured exactly 9 cycles after the sample that completes detection). Its timing at the
west edge is in the port table above.

Power
-----

Power is given at tt (1.80 V, 25 C) on the layout, with the nominal parasitics, for three windows of the
testbench. ``make power-activity`` simulates the hand-off netlist with the simulator in each window, gives every
pin the switching activity of its net, and reports power with the router's timer on the tt parasitics file.
Sign-off's power check takes one run and one window a configuration, with the window's ends given as times or as
figures that the run prints. These windows start and end on events at the ports, so they are reported here
instead.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Activity
     - Window
   * - Search on noise
     - Run ``aborts``: 16,000 cycles from the first 2 MHz strobe, inside its 300 us of noise. The block searches
       with the ``cfo``, ``xcorr`` and ``avg`` gates closed (their clocks do not toggle in the window), and
       ``fe_agc_freeze`` stays low.
   * - One packet
     - Run ``bw2_cfo``: from the rise of ``fe_agc_freeze`` to the last beat handed over (11,166 cycles).
   * - Workload
     - Run ``workload``, whole: six back-to-back packets with searches between them, as sign-off's power check runs it.

Run ``m6`` (release 1.1), in mW, with the share of each group of the total:

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 12 10 10

   * - Activity
     - Total
     - Clock tree
     - Registers
     - SRAMs
     - Logic
     - Local gates open
     - All gates open
   * - Search on noise
     - 6.52
     - 3.07 (47.1%)
     - 2.01 (30.9%)
     - 0.42 (6.5%)
     - 1.01 (15.5%)
     - 34.43
     - 88.11
   * - One packet
     - 48.66
     - 11.74 (24.1%)
     - 21.01 (43.2%)
     - 7.56 (15.5%)
     - 8.35 (17.2%)
     - 76.39
     - 99.20
   * - Workload
     - 21.99
     - 6.10 (27.7%)
     - 8.83 (40.1%)
     - 2.81 (12.8%)
     - 4.26 (19.4%)
     - 49.82
     - 92.84

The clock tree is the trunk, the gates and the tree buffers. The registers include the internal power of their
clock pins. "Local gates open" is an estimate from the same activity with every pin below a local gate toggling at
the full clock rate, the data and the regional gates unchanged, and "All gates open" the same below every gate. In
search the local gates save 27.9 mW on top of the regional gates, 81% of what remains with only the regional
gates at work, and over the workload 27.8 mW.

Against release 1.0 (run ``m5``), the same windows of the same runs:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Activity, mW
     - Total
     - Clock tree
     - Registers
     - SRAMs
     - Logic
     - 1.1 against 1.0
   * - Search on noise
     - 30.45 to 6.52
     - 7.31 to 3.07
     - 12.81 to 2.01
     - 8.93 to 0.42
     - 1.40 to 1.01
     - -78.6%
   * - One packet
     - 72.14 to 48.66
     - 15.72 to 11.74
     - 31.76 to 21.01
     - 15.92 to 7.56
     - 8.75 to 8.35
     - -32.5%
   * - Workload
     - 45.76 to 21.99
     - 10.25 to 6.10
     - 19.60 to 8.83
     - 11.24 to 2.81
     - 4.66 to 4.26
     - -51.9%

In search the SRAMs' clock pins, which the local gates now stop between samples, fall from 8.93 to 0.42 mW, the
registers from 12.81 to 2.01 mW and the clock tree from 7.31 to 3.07 mW. The tree's figure includes the feeds to the
local gates, which toggle at the full rate. Over one packet release 1.1 takes 23.5 mW less than 1.0, and its local
gates save 27.7 mW against the same layout with them open.

The SRAM figures rest on the macros' typical-only views and are estimates. Sign-off's power check adds 4 mW in each
SRAM, the figure that the IR-drop target assumes, and gave 45.8 mW on the workload of run ``m6`` (69.4 mW on
``m5``).

The block's grid ends on met5 horizontal straps over the whole outline, including the macros, at a pitch of
27.2 um. Connect the chip's met5 straps to them. The static IR drop is judged by sign-off's ir check at the
workload's power, with 4 mW added in each SRAM. The signed figure assumes feeds at both ends of every strap, at the
west and east edges. ``make ir-feed`` repeats the check fed at the west ends only (the ``feed`` variable of
``signoff/styrax_sync.toml``, ``-D feed=west``, with the points in ``signoff/power_sources_west.toml``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Feed points
     - ``VDD``
     - ``VSS``
     - Worst place
   * - West and east ends (signed)
     - 0.13% (2.32 mV)
     - 0.13% (2.30 mV)
     - ``u_hist_c1_bw1`` (1203, 1121 um)
   * - West ends only
     - 0.40% (7.27 mV)
     - 0.40% (7.18 mV)
     - ``u_avg_c0`` and ``u_avg_c1`` (1869 um)

These are run ``m6``'s. The check fed at both ends is the one that sign-off runs. Both variants are within the
3% limit of each rail. The limit is the block's share of the chip's budget, since the drops at each level add, so
the chip's own drop to the feed points must fit in the rest.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - ``test_mode``
     - High for the whole test. It passes ``core_rst_n`` and ``reg_rst_n`` around their synchronizers, so the
       resets come straight from their pins. Low in functional use.
   * - ``scan_en``
     - High during shift. It selects the scan inputs of every flop and forces every clock gate open. Low in
       functional use.
   * - Shift clock
     - 25 MHz (40 ns), one chip-level ``scan_clk`` driving both ``core_clk`` and ``reg_clk``
   * - Clock pin skew in shift
     - The hop from the last ``core_clk`` flop to the first ``reg_clk`` flop passes a lock-up latch, so either
       pin may lead the other by nearly half the shift period. The scan shift simulation passed with ``reg_clk``
       1 ns early, and 1 ns and 10 ns late.
   * - Port timing in shift
     - 20 ns of the 40 ns period outside the block on every input and output (``shift.sdc``)

``make scan-chains`` traces the chains on the signed layout from each ``scan_in`` through the scan inputs of the
flops, the buffers that repair added and the lock-up latch to its ``scan_out``, and checks that they hold every
scan flop. The clock domains are the regions of ``core_clk`` and the ``reg_clk`` tree. Run ``m6``:

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 24 38

   * - Scan in
     - Scan out
     - Flops
     - Lock-up latch
     - Clock domains, flops in each
   * - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,391
     - none
     - search 1,382, root 9
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,391
     - none
     - search 1,354, cfo 37
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,391
     - ``scan_lockup_2`` (dlxtn_1), before the ``reg_clk`` flops
     - cfo 982, search 213, xcorr 51, root 95, ``reg_clk`` 50
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,391
     - none
     - cfo 700, xcorr 284, root 266, search 134, avg 7
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,391
     - none
     - xcorr 1,167, cfo 53, search 36, root 7, avg 128
   * - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,391
     - none
     - xcorr 1,383, avg 8
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,391
     - none
     - xcorr 1,137, avg 254
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,384
     - none
     - xcorr 1,384

The eight chains hold all 11,121 scan flops. Within ``core_clk`` the chains cross regions without lock-up latches,
since in shift every gate is open and the regions share one tree with 0.312 ns of skew. ``make test-scan-chains``
shows the trace failing on the floorplan, where the chains are not stitched yet.

SRAM models
-----------

The sky130 SRAM macros have typical timing views only. Every figure that passes through them is an estimate:
their read paths and clock pins in the timing views, which carry a 10% derate on the macros' cell delays, and their share of the
power. Confirm those paths with the chip's own SRAM characterization where it has one.

Rerunning the figures
---------------------

The targets below rewrite the figures on this page from the layout in ``BUILD``, after ``make views``. The
capacitance comparison of the parasitics files and sign-off's power total come from the sign-off run's own output
instead. The files named are in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Writes
   * - ``make port-timing``
     - ``views/port_timing.csv``: the port table and the clock insertion of the timing views
   * - ``make test-port-timing``
     - The same table on a front end 12 ns late, which must fail
   * - ``make scan-chains``
     - ``analysis/scan_chains.csv``: each chain's ports, length, lock-up latch and clock domains
   * - ``make test-scan-chains``
     - The same trace on the floorplan, which must fail
   * - ``make activity``
     - ``analysis/activity_NAME.saif`` and ``.window`` for the windows search, packet and workload
   * - ``make power-activity``
     - ``analysis/power.csv`` and ``power_NAME.rpt``: power by group, gated and with the gates open
   * - ``make feed-points``
     - ``signoff/power_sources_west.toml`` from the feed points that the floorplan wrote (``FEED_EDGE`` picks
       the edge)
   * - ``make ir-feed``
     - ``analysis/ir.csv``: sign-off's ir check fed at both ends and at one end, each in its own output folder
   * - ``make analysis``
     - ``port-timing``, ``test-port-timing``, ``scan-chains``, ``power-activity`` and ``ir-feed`` in turn
   * - ``make clock-report``
     - The clock figures of the Clocks section
