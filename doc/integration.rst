Integration notes
=================

This page tells you what you need to place ``styrax_sync`` in the station chip: the outline and pins, the hand-off
views, the timing at the ports, the clocks, power and decoupling, the scan test, and the spare cells for metal-only
fixes. The behaviour at the ports is in :doc:`interface` and the arithmetic in :doc:`specification`.

Figures on this page are from run ``n12``, the layout of release 2.0: the ECO stage (``eco.odb``) of the layout that
``make`` built from the RTL of commit 0988629 with the flow scripts of commit 886ce31, on the smaller outline that
release 2.0's cell area gives. That flow keeps every synchronizer stage off the ends of the scan chains and names
clock cells without brackets, the two faults on which sign-off stopped on the earlier layout ``n10``, and pads the
clock trees to 2.98 ns in place of 3.02 ns. The whole sign-off of run ``n12`` passed, and its output gives the
figures of sign-off's own checks below (the extraction comparison, the power total and the IR drop). A figure that
names run ``m8`` is from release 1.2, the layout of the larger outline, and is there for comparison or because
release 2.0's figure has not been measured yet. Each figure names the make target or the log that gives it, and
those targets are rerun on every new layout.

Outline and pins
----------------

Release 2.0 has the function and ports of release 1.2 on a smaller die. Its cells take 14% less area, and the
outline is sized from them at the same 45% starting utilization and 1.6:1 (``flow/floorplan.tcl``). The die is
2,127.96 x 1,343.68 um and the core 2,107.72 x 1,321.92 um, 10.12 um in from the west and east edges and 10.88 um
from the south and north edges. Release 1.2's die was 2,202.94 x 1,387.20 um, so every pin has moved and you must
place the block again. On run ``n12`` the floorplan check (``check_floorplan_place.log``) measures a starting
utilization of 45.0%, 570,269 um2 of cells over the 1,266,658 um2 of core less the macros, and 45.9% with the spare
cells.

The six SRAMs stand in two rows along the north and south edges, with the logic band of about 409 um between them.
Each row holds, west to east, the 2 MHz history SRAM, the 1 MHz history SRAM and the averaging SRAM of one chain.
Run ``n12`` (``floorplan.log``), corners in um:

.. list-table::
   :header-rows: 1
   :widths: 26 36 10 28

   * - Instance
     - Macro
     - Orientation
     - Lower left to upper right
   * - ``u_hist_c1_bw2.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 75.90, 872.26 to 759.00, 1,288.80
   * - ``u_hist_c1_bw1.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 824.78, 872.26 to 1,507.88, 1,288.80
   * - ``u_avg_c1.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - R0
     - 1,573.66, 888.30 to 2,053.44, 1,285.80
   * - ``u_hist_c0_bw2.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - MX
     - 75.90, 52.18 to 759.00, 468.72
   * - ``u_hist_c0_bw1.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - MX
     - 824.78, 52.18 to 1,507.88, 468.72
   * - ``u_avg_c0.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - MX
     - 1,573.66, 55.18 to 2,053.44, 452.68

The pins keep their edges, layers and order along each edge from release 1.2, and moved with the outline. Run
``n12`` (``views/pin_order.csv``, equal to ``doc/pin_order.csv``):

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 24 50

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Ports, in order
   * - west
     - 119
     - met3
     - y 752.42 down to 591.94
     - Chain 1's 2 MHz and 1 MHz samples, ``fe_cfo_word``, ``fe_agc_freeze``, ``core_clk`` (y 661.30),
       ``core_rst_n``, chain 0's 1 MHz and 2 MHz samples
   * - north
     - 45
     - met2
     - x 771.65 to 812.13
     - ``reg_clk``, ``reg_rst_n``, then the ``cfg_*`` port, in the west gap between the macros
   * - east
     - 68
     - met3
     - y 626.62 to 717.74
     - ``dm_*``
   * - south
     - 18
     - met2
     - x 787.75 to 796.03 and 1,537.55 to 1,543.99
     - ``scan_en``, ``test_mode`` and chains 0 to 3 in the west gap, chains 4 to 7 in the east gap

Against release 1.2 the west pins moved 21.76 um south, the east pins 21.76 um south (and the edge 74.98 um west),
the north pins 27.60 um west, and the south pins 27.60 um west in the west gap and 46.00 um west in the east gap.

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
     - Abstract of 2,127.96 x 1,343.68 um (class BLOCK): signal pins on met3 (west and east edges) and met2
       (north and south edges), the ``VDD`` and ``VSS`` pins on met5, obstructions on the wells, li1 and met1 to met5
     - none
   * - ``styrax_sync.v``
     - Final netlist with scan, the decap cells and the spare cells, without supply pins and without plain fill
       cells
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
The extractors differ: on run ``n12`` the router's files hold 9.4% (ss), 7.3% (tt) and 6.5% (ff) more total
capacitance than sign-off's extraction of the same layout with the same rules, and the median net 20 to 24% more
(release 1.2, run ``m8``: 8.9%, 7.0% and 6.4%).

Each timing view is written in a session of its own with only its corner's libraries loaded, so that no corner
takes another's clock-to-output, and it is timed on the parasitics file of the same corner. Its constraints are
``constraints/func.sdc`` without the ``set_driving_cell`` lines, which would otherwise count a driver into every
arc. The SRAMs have a typical timing view only, so every view uses that one, and arcs through an SRAM are
estimates.

The timing views carry the clock insertion as the clock tree paths of the clock pins, so the chip's clock tree
balances to the block's ports and not to the registers inside. At a clock transition of 0.1 ns, run ``n12``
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
     - 2.827 to 3.264 ns
     - 3.046 ns
   * - ``reg_clk``
     - ss_100C_1v60
     - 2.781 to 2.790 ns
     - 2.786 ns
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.052 to 1.220 ns
     - 1.136 ns
   * - ``reg_clk``
     - ff_n40C_1v95
     - 1.091 to 1.099 ns
     - 1.095 ns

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

Run ``n12``, every figure in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Group
     - Figure
     - ss_100C_1v60, value (budget)
     - ff_n40C_1v95, value (budget)
   * - West (``fe_*``)
     - Input setup
     - -0.827 (<= 0.979)
     - -0.425 (<= 2.889)
   * -
     - Input hold
     - 2.185 (<= 2.996)
     - 0.850 (<= 1.086)
   * -
     - Clock-to-output, latest
     - 5.337 (<= 7.071)
     - 1.895 (<= 5.161)
   * -
     - Clock-to-output, earliest
     - 4.798 (>= 3.096)
     - 1.756 (>= 1.186)
   * - East (``dm_*``)
     - Input setup
     - 0.638 (<= 3.479)
     - 0.027 (<= 5.389)
   * -
     - Input hold
     - 2.037 (<= 2.996)
     - 0.824 (<= 1.086)
   * -
     - Clock-to-output, latest
     - 5.373 (<= 9.571)
     - 1.780 (<= 7.661)
   * -
     - Clock-to-output, earliest
     - 4.409 (>= 3.096)
     - 1.562 (>= 1.186)
   * - North (``cfg_*``, ``reg_clk``)
     - Input setup
     - -0.866 (<= 26.839)
     - -0.468 (<= 28.530)
   * -
     - Input hold
     - 2.079 (<= 2.736)
     - 0.880 (<= 1.045)
   * -
     - Clock-to-output, latest
     - 4.633 (<= 32.411)
     - 1.696 (<= 30.720)
   * -
     - Clock-to-output, earliest
     - 4.326 (>= 2.836)
     - 1.584 (>= 1.145)
   * - Scan (``scan_*``)
     - Input setup
     - -0.732 (<= 2.829)
     - -0.395 (<= 4.739)
   * -
     - Input hold
     - 2.068 (<= 2.996)
     - 0.800 (<= 1.086)
   * -
     - Clock-to-output, latest (``core_clk`` chains)
     - 5.373 (<= 8.921)
     - 1.863 (<= 7.011)
   * -
     - Clock-to-output, earliest (``core_clk`` chains)
     - 4.274 (>= 3.096)
     - 1.538 (>= 1.186)

Every figure is within its budget. The smallest margins are the input holds at the fast corner (0.17 ns on the
north edge, 0.24 to 0.29 ns on the others) and the earliest clock-to-output there (0.35 to 0.57 ns).
``scan_out[2]``, the chain that ends on ``reg_clk`` flops, is timed from ``reg_clk``: 4.843 to 5.010 ns at ss and
1.782 to 1.833 ns at ff. ``make test-port-timing`` shows the table failing when the front end takes 12 ns of the
period on its inputs: on the views of run ``n12`` the west input setup then misses by 2.094 ns at ss and 0.586 ns
at ff.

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
near the pin, and each region is balanced below its gate. Below the gates of the search, CFO and averaging regions
and in the root, 65 local clock gates stop the register groups that load only on a strobe and the history SRAMs'
``clk0`` (the specification lists them). The correlator's region has no local gate. The coefficient ring's segment
flops stay on its regional clock, because in every layout tried with gates of their own, at the east end of the
band, the latest of their trees ended above the insertion limit. Each local gate drives a tree of its own, padded
ahead of the gate so that its registers share the region's latency. The flow pads every tree to 2.98 ns at ss, and
a tree that clocks west port registers to 3.12 ns.

A tree of more than 1,000 sinks is cut into parts from south to north, each with a start buffer of its own beside
the gate. On run ``n12`` (``cts.log``) the correlator's far tree is built in five parts of 891 to 895 sinks, beside
a near tree of 709. A regional gate with more than four loads drives them through a ``clkbuf_16`` beside it
(``clock_drive_*``): the search, CFO and correlator gates drive 15, 5 and 6 loads in this way, and the averaging
gate drives its three itself. The local gates are fed in groups, each from a driver at its middle that a spoke from
the gate cluster reaches: nine groups in the search region, four in the CFO region and one in the averaging
region. Five gates of the search region have spokes of their own, because their trees still ended late after
padding: ``u_stf_autocorr_c0_bw1.u_clock_gate_bank0``, ``bank1``, ``bank3`` and ``fetch``, and
``u_stf_detect.u_clock_gate_detect``. A spoke longer than 1,500 um is repeated halfway, and only the one to
``u_stf_autocorr_c0_bw1.u_clock_gate_bank3`` (1,577 um) is that long. The three local gates of the root hang from
one more start buffer on the trunk. The 19 spokes, the repeater and the three gate drivers are kept from timing
repair, which would otherwise buffer them as signal nets.

The trunk latency and the latency and skew of each region were measured by ``make clock-report`` on the ECO layout
of run ``n12`` at ss, underated, from the ``core_clk`` pin (``reg_clk`` from its own pin), with the kit's
maximum-RC rules that sign-off uses at ss. The late-derated figures are 5% higher. A region's pins include those
behind its local gates.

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
     - 3.109 (3.044 to 3.191) ns
     - 0.147 ns
   * - ``search``
     - 0.299 ns
     - 3,056
     - 3.030 (2.855 to 3.280) ns
     - 0.425 ns
   * - ``cfo``
     - 0.299 ns
     - 1,300
     - 3.017 (2.946 to 3.223) ns
     - 0.276 ns
   * - ``xcorr``
     - 0.298 ns
     - 5,180
     - 3.052 (2.944 to 3.169) ns
     - 0.225 ns
   * - ``avg``
     - 0.299 ns
     - 399
     - 3.043 (3.004 to 3.124) ns
     - 0.120 ns
   * - ``reg_clk``
     - none
     - 50
     - 2.862 (2.857 to 2.865) ns
     - 0.008 ns

The skew over every ``core_clk`` pin is 0.425 ns, that of the search region. The latest pin
(``u_history_ctrl.g_capture[3].read_word[3]``) sees 3.444 ns late-derated (limit 3.5 ns) and the latest ``reg_clk``
pin 3.008 ns. The 117 west port registers see 3.323 to 3.415 ns late-derated, within the window of 3.2 to 3.5 ns
that the front end's 3.5 ns arrival needs. The local gates see the clock at 1.70 to 2.61 ns, 0.65 to 1.26 ns before
the registers below them. Of the 10,301 ``core_clk`` flops, 10,159 (98.6%) have a clock gate between them and the
trunk, counted once whether the gate is regional or local, and 3,797 of them sit behind a local gate. Release 1.2
(run ``m8``) had 0.319 ns of skew, a latest pin of 3.457 ns and its west port registers at 3.298 to 3.383 ns.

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

Run ``n12`` (``analysis/power.csv``), in mW, with the share of each group of the total:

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
     - 6.67
     - 3.26 (48.9%)
     - 2.13 (32.0%)
     - 0.42 (6.3%)
     - 0.86 (12.8%)
     - 38.30
     - 85.77
   * - One packet
     - 46.85
     - 11.56 (24.7%)
     - 19.65 (42.0%)
     - 7.59 (16.2%)
     - 8.04 (17.2%)
     - 78.29
     - 96.66
   * - Workload
     - 21.27
     - 6.11 (28.7%)
     - 8.29 (39.0%)
     - 2.81 (13.2%)
     - 4.07 (19.1%)
     - 52.83
     - 90.44

The clock tree is the trunk, the gates and the tree buffers. The registers include the internal power of their
clock pins. "Local gates open" is an estimate from the same activity with every pin below a local gate toggling at
the full clock rate, the data and the regional gates unchanged, and "All gates open" the same below every gate. In
search the local gates save 31.6 mW on top of the regional gates, 83% of what remains with only the regional gates
at work, over one packet 31.4 mW and over the workload 31.6 mW.

Against release 1.2 (run ``m8``), the same windows of the same runs:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Activity, mW
     - Total
     - Clock tree
     - Registers
     - SRAMs
     - Logic
     - 2.0 against 1.2
   * - Search on noise
     - 6.65 to 6.67
     - 3.25 to 3.26
     - 2.01 to 2.13
     - 0.42 to 0.42
     - 0.97 to 0.86
     - +0.3%
   * - One packet
     - 48.29 to 46.85
     - 11.54 to 11.56
     - 20.99 to 19.65
     - 7.56 to 7.59
     - 8.19 to 8.04
     - -3.0%
   * - Workload
     - 21.95 to 21.27
     - 6.16 to 6.11
     - 8.82 to 8.29
     - 2.81 to 2.81
     - 4.17 to 4.07
     - -3.1%

Release 2.0 takes 0.02 mW more than release 1.2 in search, 1.44 mW less over one packet and 0.68 mW less over the
workload. In search the logic takes 0.11 mW less and the registers 0.12 mW more. Release 1.2's split of the search
window by unit and register bank (``make power-groups``) is not kept, so the cause of that rise is not measured,
although run ``n12``'s own split is in ``analysis/power_groups_search.csv``. Over a packet the registers take
1.34 mW less, and release 2.0 has 770 fewer flops.

The SRAM figures rest on the macros' typical-only views and are estimates. Sign-off's power check adds 4 mW in each
SRAM, the figure that the IR-drop target assumes. On the workload it gives 45.05 mW on run ``n12``, against
45.7 mW on release 1.2 (run ``m8``).

The block's grid ends on met5 horizontal straps over the whole outline, including the macros, at a pitch of
27.2 um. Connect the chip's met5 straps to them. The static IR drop is judged by sign-off's ir check at the
workload's power, with 4 mW added in each SRAM. The signed figure assumes feeds at both ends of every strap, at the
west and east edges (on run ``n12`` at x = 1.00 and 2,126.96 um, ``signoff/power_sources.toml``). ``make ir-feed``
repeats the check fed at the west ends only (the ``feed`` variable of ``signoff/styrax_sync.toml``,
``-D feed=west``, with the points in ``signoff/power_sources_west.toml``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Feed points
     - ``VDD``
     - ``VSS``
     - Worst place
   * - West and east ends (signed), run ``n12``
     - 0.12% (2.24 mV)
     - 0.12% (2.19 mV)
     - ``u_hist_c1_bw1`` (1166, 1081 um) for ``VDD``, ``u_hist_c0_bw1`` (1166, 260 um) for ``VSS``
   * - West and east ends, release 1.2 (run ``m8``)
     - 0.13% (2.31 mV)
     - 0.13% (2.29 mV)
     - ``u_hist_c1_bw1`` (1203, 1121 um)
   * - West ends only, release 1.2 (run ``m8``)
     - 0.40% (7.25 mV)
     - 0.40% (7.15 mV)
     - ``u_avg_c0`` and ``u_avg_c1`` (1869 um)

The figure fed at both ends on run ``n12`` is that of its whole sign-off, which passed. ``make ir-feed`` has not
been run on run ``n12``, so the west-fed figure is release 1.2's only. The check fed at both ends is the one that
sign-off runs. Each figure is within the 3% limit of each rail. The limit is the block's share of the chip's budget,
since the drops at each level add, so the chip's own drop to the feed points must fit in the rest.

Decoupling
~~~~~~~~~~

Every gap of three sites or more in the rows holds a decap cell, the largest that fits first. Plain fill takes the
gaps of one or two sites, and the place of any decap that would abut a tie cell. The capacitance of each decap cell
is estimated at tt from the kit's device models (``runs/decap/``). It is the gate capacitance of the cell's two
transistors alone, without wiring or well capacitance. Run ``n12`` (``make decap-report``, ``analysis/decap.csv``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - Cells
     - Area (um2)
     - Capacitance each (fF)
     - Capacitance (pF)
   * - ``decap_12``
     - 20,513
     - 307,990
     - 51.70
     - 1,060.4
   * - ``decap_8``
     - 8,177
     - 81,848
     - 31.73
     - 259.4
   * - ``decap_6``
     - 4,742
     - 35,599
     - 21.74
     - 103.1
   * - ``decap_4``
     - 6,978
     - 34,923
     - 11.77
     - 82.1
   * - ``decap_3``
     - 6,867
     - 25,776
     - 6.77
     - 46.5
   * - Total
     - 47,277
     - 486,137
     -
     - 1,551.5
   * - Release 1.2 (run ``m8``), total
     - 57,831
     - 592,068
     -
     - 1,887.5

On run ``n12`` the plain fill left is 19,566 cells and 32,836 um2 (12,994 ``fill_1``, 6,541 ``fill_2``, 20
``fill_4`` and 11 ``fill_8``).

On run ``n12`` one packet's 46.85 mW at 1.80 V and 80 MHz switches P / (V\ :sup:`2` f) = 180.7 pF a cycle, so the
decap is 8.6 times the capacitance switched in one cycle over the packet window. The step from search (6.67 mW) to
a packet adds 155.0 pF a cycle, or 279 pC a cycle at 1.80 V. Release 1.2 (run ``m8``) had 10.1 times (1,887.5 pF
against 186.3 pF) and a step of 160.6 pF, or 289 pC a cycle. The ratio of run ``n12`` falls short of the 10 aimed
at. Every gap that takes a decap already holds one, and the smaller outline leaves less free row area for them
(486,137 um2 of decap against 592,068 um2 on release 1.2).

The trunk buffer and the four regional gates stand together within about 30 um of the core's west edge, so part
of each circle below lies outside the rows. Decap within each distance of the cell's centre, run ``n12``:

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Cell
     - Centre (um)
     - Within 50 um (pF)
     - Within 100 um (pF)
     - Within 200 um (pF)
   * - Trunk buffer (``clock_trunk2441``)
     - 29.9, 675.9
     - 7.25
     - 17.63
     - 64.28
   * - ``u_gate_search``
     - 28.5, 659.6
     - 6.63
     - 17.53
     - 64.06
   * - ``u_gate_cfo``
     - 38.2, 659.6
     - 6.97
     - 19.61
     - 67.18
   * - ``u_gate_xcorr``
     - 26.2, 662.3
     - 6.50
     - 16.71
     - 63.08
   * - ``u_gate_avg``
     - 42.3, 662.3
     - 7.05
     - 20.59
     - 68.52

The nine buffers that feed the search region's local gates (``clock_feed_search_*``) have 2.2 to 6.6 pF within
50 um, 6.9 to 29.7 pF within 100 um and 24.9 to 110.1 pF within 200 um.

The Liberty files give each decap a leakage of 0.00324 nW at tt, and 0.0030 to 0.0038 nW at ss depending on the
cell. Times the counts above, the decaps of run ``n12`` leak 0.15 uW at tt and 0.16 uW at ss. These are Liberty's
figures. The device models give no DC current through a decap, since their gate tunnelling is off and every
junction is at zero bias. The power analysis reads the hand-off netlist, which holds the decaps, so the power
figures above include this leakage, 0.00015 mW of the 6.67 mW in search.

No tool on this machine computes dynamic drop, so the droop when a regional gate opens is an estimate only. At
detection only the ``cfo`` gate opens. The ``xcorr`` gate opens at the step to the cross-correlation, and the
``avg`` gate after it. For each of these regions ``make decap-report`` takes one cycle's charge of the region's
clock tree, gates, registers and SRAMs over the packet window, P / (V f) with the region's power from
``power_groups_packet.csv``. It draws that charge from the decap inside the box of the region's clock pins, with
no help from the supply or from the idle logic, and gives the droop as that charge over that decap. Run ``n12``:

.. list-table::
   :header-rows: 1
   :widths: 12 28 15 15 15 15

   * - Region
     - Box of the clock pins (um)
     - Power over the packet (mW)
     - Charge a cycle (pC)
     - Decap in the box (pF)
     - Droop (mV)
   * - ``cfo``
     - 166, 498 to 964, 966
     - 1.14
     - 7.9
     - 283.1
     - 28
   * - ``xcorr``
     - 76, 24 to 2118, 1314
     - 24.18
     - 167.9
     - 1,255.8
     - 134
   * - ``avg``
     - 939, 55 to 2053, 1286
     - 1.03
     - 7.2
     - 532.1
     - 13

Release 1.2 (run ``m8``) gave 35, 116 and 12 mV in the same way. The power is the mean over the whole packet
window, and each gate is open for part of that window only. By the clock toggles of their registers in
``power_groups_packet.csv``, the ``cfo`` gate is open for 21% of the window, ``xcorr`` for 73% and ``avg`` for 18%.
A cycle with the gate open therefore draws about 4.8, 1.4 and 5.7 times the charge in the table, and the estimate
scales with it, to about 133, 183 and 76 mV on run ``n12`` (about 165, 160 and 65 mV on release 1.2). The supply's
own help and the idle logic's capacitance work the other way, so these figures give an order of size, not a limit.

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
       pin may lead the other by nearly half the shift period. The scan shift simulation of release 1.2 (run
       ``m8``) passed with ``reg_clk`` 1 ns early, and 1 ns and 10 ns late.
   * - Port timing in shift
     - 20 ns of the 40 ns period outside the block on every input and output (``shift.sdc``)

``make scan-chains`` traces the chains on the signed layout from each ``scan_in`` through the scan inputs of the
flops, the buffers that repair added and the lock-up latch to its ``scan_out``, and checks that they hold every
scan flop. The clock domains are the regions of ``core_clk`` and the ``reg_clk`` tree. Run ``n12``:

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
     - 1,294
     - none
     - search 1,284, root 10
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,294
     - none
     - search 746, cfo 548
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,294
     - ``scan_lockup_2`` (dlxtn_2), before the ``reg_clk`` flops
     - search 502, cfo 666, root 76, ``reg_clk`` 50
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,294
     - none
     - search 479, cfo 86, root 291, xcorr 426, avg 12
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,294
     - none
     - xcorr 1,132, search 40, avg 122
   * - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,294
     - none
     - xcorr 1,293, avg 1
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,294
     - none
     - xcorr 1,032, avg 262
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,293
     - none
     - xcorr 1,293

Release 2.0's eight chains hold all its 10,351 scan flops (10,301 on ``core_clk`` and 50 on ``reg_clk``, by the
clock report), and none of the spare flops. Chain 2 ends on ``u_cfg_port.cfg_rdata[2]``, a ``reg_clk`` flop of the
register port, and no chain ends on a synchronizer stage, which sign-off's crossing check would reject. Release 1.2
(run ``m8``) stitched its 11,121 scan flops into the same eight chains, of 1,384 to 1,391 flops. Within
``core_clk`` the chains cross regions without lock-up latches, since in shift every gate is open and the regions
share one tree with 0.425 ns of skew (run ``n12``). ``make test-scan-chains`` shows the trace failing
on the floorplan, where the chains are not stitched yet.

Spare cells
-----------

A logic fix found after the masks are made must go into the metal layers alone, so the layout carries spare cells
in groups. Every group holds the same mix of sky130_fd_sc_hd cells, which the specification explains
(section "Spare cells and decoupling"). Release 2.0's group is 12 cells and 93.8 um2. It has no ``mux2_1`` and
one ``nor2_1`` and one ``inv_1`` where release 1.2's group of 15 cells had two, because that group would have taken
2.2% of the smaller cell area. Run ``n12`` has 112 groups (``place.log``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - In each group
     - In the block
   * - ``nand2_1``
     - 2
     - 224
   * - ``nor2_1``
     - 1
     - 112
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 112 each
   * - ``xor2_1``
     - 1
     - 112
   * - ``inv_1``
     - 1
     - 112
   * - ``buf_2``, ``buf_4``
     - 1 each
     - 112 each
   * - ``dfrtp_1`` (flop with an asynchronous reset)
     - 1
     - 112
   * - ``sdlclkp_1`` (clock gate with a test enable)
     - 1
     - 112
   * - ``conb_1`` (the group's tie cell)
     - 1
     - 112
   * - Total
     - 12
     - 1,344 (10,510 um2, 1.8% of the 569,943 um2 of cells that enter placement)

Release 1.2 (run ``m8``) had 115 groups of 15 cells, 1,725 cells and 12,950 um2.

The flow places the groups after global placement. It first puts one beside the register port's ``reg_clk`` logic
(``spare_g000``), one beside the west port registers (``spare_g001``) and one beside the east port registers
(``spare_g002``). It then adds groups until every point sampled on the rows (every 10 um along every fourth row)
lies within 100 um of one. On run ``n12`` this takes 112 sites, and the farthest of the 11,352 row points lies
100.0 um from one (``place.log``). The floorplan check measures each sampled point's distance to the nearest
group's centre. On run ``n12`` the farthest point lies 103.3 um from a group's centre on both the placed and the
signed layout (``check_floorplan_place.log``, ``check_floorplan_eco.log``), and every group is complete and
unused. Release 1.2 (run ``m8``) had 102.1 um on the placed layout and 103.2 um on the signed layout.
Legalization moves a group's cells away from its site, so the check allows 110 um.

.. figure:: images/spares.png
   :alt: Spare groups as red squares with their numbers, between and around the six SRAMs
   :width: 600

   The 112 spare groups of run ``n12``, each drawn at least 25 um wide so that it can be seen, among the six
   SRAMs. The flow draws the current layout's groups in ``spares.png`` of the build folder.

A spare cell is named ``spare_gNNN_CELL_K``, where NNN is the group, CELL the cell without the library prefix and
K its index among the group's cells of that type (``spare_g017_nand2_1_1``, for example). Each group's tie cell
``spare_gNNN_tie`` drives the net ``spare_gNNN_tie_low`` from its ``LO`` output. Every input of the group's other
cells is on that net and every output is open, so the cells switch nothing. They are created after the scan chains
are stitched, so no chain passes them. The clock pins of the flop and the clock gate are tied low as well, so the
spare cells are off every clock tree and outside the clock report's count of ``core_clk`` flops. The hand-off
netlist holds them. The flow keeps the spare gates from repair and resizing, and you must keep them, and the spare
flops, through any removal of unloaded cells in your own flow.

Metal-only fixes
----------------

A logic fix found after the masks are made goes through ``make metal-eco``. The stage starts from the signed
layout, never writes into its folder, and changes the metal and via layers alone: it reconnects spare cells,
reroutes the nets whose pins changed, mends timing with spare buffers and streams a new GDS. No cell is added,
removed, moved or resized, and the decaps and fill stay where they are.

.. code-block:: shell

   make metal-eco ECO_PATCH=eco/NAME ECO_START=build/styrax_sync
   make eco-equivalence ECO_PATCH=eco/NAME ECO_START=build/styrax_sync
   make eco-clock-report ECO_PATCH=eco/NAME ECO_START=build/styrax_sync
   make eco-signoff ECO_PATCH=eco/NAME ECO_START=build/styrax_sync ECO_SIGNOFF_ONLY=logic

``ECO_START`` is the build folder of the signed layout (its ``eco.odb``), and the stage works in
``build/eco_NAME`` (``ECO_BUILD``). A fix needs only its patch folder:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``rtl.patch``
     - The change to the RTL, which make applies to a copy in the build folder. The copy, synthesized with the
       normal script, is the reference for the equivalence check and the sign-off of the changed layout.
   * - ``patch.sv``
     - The new logic as one module. Its inputs are signals that the signed netlist already has, its outputs the
       signals that replace existing ones, and its registers keep the names that the RTL change gives them.
   * - ``bindings.txt``
     - One line a port: ``input PORT register NAME`` (a register's output), ``input PORT pin INST/PIN`` (the net
       on that pin now), ``input PORT net NAME``, ``output PORT pin INST/PIN`` (the pin moves to the port's net),
       or ``output PORT loads INST/PIN cone REGISTERS`` (the loads of that driver's net that lie in the fan-in
       cones of those registers move). A bus binds bit by bit, as in ``abort_count[15:12]``.
   * - ``patch.sdc``
     - Optional: the clock and port delays for the patch's synthesis.

Write the bindings against the signed netlist (``build/styrax_sync/eco.v``). Register names are the RTL's, and
the names of cells that synthesis made stay the same for as long as the signed layout does. Reuse what the
netlist already computes where you can: the drill on release 1.2 takes two four-bit partial products of
``ABORT_COUNT`` from cells that were there, which keeps the load on those registers' outputs as signed.

The stage then runs these steps:

1. It synthesizes ``patch.sv`` with every cell but the spare mix kept out (``tools/eco_synth.tcl``).
2. ``flow/eco_map.py`` gives each patch cell the nearest free spare of its type, from the mean place of what it
   connects to. A ``nand2_1`` may take an ``o21ai_1`` or an ``a21oi_1``, a ``nor2_1`` an ``a21oi_1``, an
   ``inv_1`` a ``nand2_1`` and each buffer the other, with inputs joined or left tied. It fails with a ``MISS`` line on a cell outside the mix, a binding to a net, pin or
   register that the layout lacks, a net driven twice or read by nothing, and a spare farther than
   ``ECO_REACH`` (200 um) from its place. ``make test-metal-eco`` shows it failing on two bad patches in
   ``tests/cases``, which bind registers only, so that they hold for any synthesis. On run ``n12`` each stops on
   its own fault: a cell outside the mix, and a register that the layout lacks.
3. ``flow/metal_eco.tcl`` makes the connections, reroutes the changed nets on met1 to met4, and times the patch at
   ss and ff on the extracted routes. A pin that misses setup, hold or the 1.0 ns slew limit gets a free spare
   buffer ahead of it, twice at most, and the stage fails if any miss remains. It writes ``metal_eco.def``, the
   netlist and the GDS, and ``metal_eco.rpt`` with the spares used, the nets rerouted and the slack before and
   after.

A spare flop reaches its clock and its reset by binding them like any input: the drill on release 1.2 joins its
flag flop's ``CLK`` to the net on ``u_cfg_regs.detect_count[0]/CLK``, the leaf of the counters' local gate, and
``RESET_B`` to the net on that flop's ``RESET_B``. The clock report then counts the new flop with the rest. A spare
clock gate takes its ``CLK`` from a leaf net in the same way, and its ``SCE`` from ``scan_en``. The spare flops are
not scan flops and stay outside the chains.

Layers. The sign-off configuration of a fix holds the cells and their places, the ports, pins, pin order and
outline, and the wires and vias of ``via4`` and ``met5``, which carry only the supply grid, to the signed layout
(its ``[frozen]`` table). Everything from ``mcon`` to ``met4`` may change: a new connection to a spare's pin lands
an ``mcon`` on the pin's ``li1`` and runs on ``met1`` and up. The cells' own ``li1`` and ``licon`` are part of
their drawn layouts and stay with them, but ``li1`` is not held in the frozen check, because each new ``mcon``
brings its landing pad on ``li1`` inside the pin; the router lays no ``li1`` wire.

The drill (``eco/drill``, not released) saturates ``DETECT_COUNT`` and ``ABORT_COUNT`` at 0xFFFF and shows the
lost count in ``STATUS[9]``. It closes on release 1.2: on the layout of run ``m8`` (run ``d2``) the stage, the
equivalence check, the drill's testbench and the four groups of sign-off that it ran (logic, timing, layout and
decks) all passed.

The drill does not close on release 2.0, so release 2.0 has no metal-only fix that has been shown to pass. Run
``d3`` derived the drill's bindings and patch again for release 2.0's netlist and ran the stage on the layout of run
``n9``, which has the same 12-cell mix as run ``n12``. The patch needs 35 gates, and a release 2.0 group holds six
gates that it can use, against eight in release 1.2, so the patch fills every gate of the six groups nearest the
counters. At the stage's reach of 200 um the mapper, which takes the nearest free spare for each gate in turn,
found no free ``nand2_1`` or stand-in within reach of one gate, although 207 were free in the whole layout and the
final assignment lies within 113 um. At a reach of 250 um it placed the patch on 36 spares in six groups, with the
slack of the layout unchanged, but seven patch pins still missed setup, hold or slew after mending. The worst is a
slew miss of 0.99 ns on a net to a group 150 um away. The slew misses come from the ``_1`` spare drivers on nets of
100 to 150 um, which two rounds of mend buffers did not cure. A larger reach alone is not taken as the fix. The next
step is the spare mix, or a mapper that assigns the whole patch at once, and until the drill closes you should not
count on a metal-only fix of release 2.0 of this size (about 35 gates in one place). Both records, with the spares
used, the nets rerouted, the slack and the sign-off excerpts, are in ``runs/eco_drill.rst``.

SRAM models
-----------

The sky130 SRAM macros have typical timing views only. Every figure that passes through them is an estimate: their
read paths and clock pins in the timing views, which carry a 10% derate on the macros' cell delays, and their share
of the power. Confirm those paths with the chip's own SRAM characterization where it has one.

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
   * - ``make power-groups``
     - ``analysis/power_groups_NAME.csv``: the power of each window by unit and register bank, with each bank's
       clock and data toggles a cycle
   * - ``make feed-points``
     - ``signoff/power_sources_west.toml`` from the feed points that the floorplan wrote (``FEED_EDGE`` picks
       the edge)
   * - ``make ir-feed``
     - ``analysis/ir.csv``: sign-off's ir check fed at both ends and at one end, each in its own output folder
   * - ``make decap-report``
     - ``analysis/decap.csv``: the decap cells, the plain fill and the spares, the decap near the trunk, the
       regional gates and the local gates' feed drivers, the packet's switched capacitance and the droop estimate
       of each region, from the power of the packet window
   * - ``make analysis``
     - ``port-timing``, ``test-port-timing``, ``scan-chains``, ``power-activity``, ``ir-feed`` and
       ``decap-report`` in turn
   * - ``make clock-report``
     - The clock figures of the Clocks section
   * - ``make check-floorplan``, ``make check-floorplan CHECK_STAGE=eco``
     - ``check_floorplan_place.log`` and ``check_floorplan_eco.log``: among the floorplan and scan checks, the
       spare check of the placed and of the signed layout (each group complete and unused, the farthest row point)
   * - ``make test-check-floorplan``
     - The same checks on broken copies of the placed layout, which must fail, one of them with the spare groups
       taken out of the west end
