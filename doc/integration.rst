Integration notes
=================

This page tells you what you need to place ``styrax_sync`` in the station chip: the outline and pins, the hand-off
views, the timing at the ports, the clocks, power and decoupling, the scan test, and the spare cells for metal-only
fixes. The behaviour at the ports is in :doc:`interface` and the arithmetic in :doc:`specification`.

Release 2.3 is a new layout of new RTL on release 2.0's outline and pins, and its change note comes first below.
The figures on this page are from layout ``n14``, the ECO stage (``eco.odb``) that ``make signoff RELEASE=1``
builds in ``build/release`` of the patched copy. The hand-off analyses of run ``a1`` measured it, and the figures of
sign-off's own checks (the power total, the block's slack) are from its sign-off, run ``r9``. A figure that names
run ``n13`` is from the layout of release 2.1, which release 2.2 kept below ``mcon``, one that names run ``n12``
from release 2.0, and one that names run ``m8`` from release 1.2, the layout of the larger outline. These are
there for comparison only. Each figure names the make target or the log that gives it, and those targets are rerun
on every new layout.

Change note: release 2.3
------------------------

Release 2.3 is a new layout, and every mask is new. Take every hand-off view anew from ``build/release/views`` of
the patched copy (``build/eco_xcorr_floor/source``): the GDS, the LEF, both netlists, the SPEF and Liberty files
of each corner, both SDC files and the pin order. No view of release 2.2 holds for it. ``make signoff RELEASE=1``
writes the copy (``make build/eco_xcorr_floor/source/done ECO_PATCH=eco/xcorr_floor``), lays it out through the
ECO stage and writes the views there (``make -C build/eco_xcorr_floor/source views BUILD=build/release``) before
it signs the layout off. The outline, the pins and their order stay release 2.0's (``views/pin_order.csv`` equals
``doc/pin_order.csv``), so the block keeps its place in the chip.

Function. The function of release 2.3 is ``rtl/`` with ``eco/xcorr_floor/source.patch`` applied, and ``rtl/``
alone lacks the confirmation floor that the patch adds. Four behaviours change, and :doc:`interface` and
:doc:`specification` give each in full:

- A plateau completion of a sample captured before ``IDLE`` no longer starts a packet after ``CONTROL.enable`` is
  set again.
- The CFO loop's gains are 3/8 (integral) and 1/16 (proportional), so each further loop period refines the word.
  In the reference model the RMS word error is 10.1, 5.1 and 4.8 units at ``LOOP_PERIODS`` 0, 1 and 2
  (``tests/test_model.py``, run ``t1``).
- ``stf_autocorr`` takes its lagged words straight from the buffer's taps, so samples that follow closely on the
  search clock around ``IDLE`` no longer corrupt the sliding sums.
- ``CATCHUP_CYCLES`` and ``CATCHUP_RESULTS`` are published at the edge that closes a catch-up pass.

The confirmation floor of release 2.2 is kept, so ``XCORR_THRESHOLD`` = 0 acts as 1 and a search is confirmed only
if its peak metric is at least 128. It is now laid out in the netlist, where release 2.2 made it on the metal masks
alone. No port, register map or timing budget changes.

Timing and clocks. Every port figure is within its budget (Port timing, run ``a1``). The clock insertion has
changed, so take the ``core_clk`` and ``reg_clk`` latency from the new Liberty views (Hand-off views), not from
release 2.2's. The block's own slack on run ``r9`` is +0.385 ns setup and +0.148 ns hold. The clock report gives
the latest ``core_clk`` pin at 3.418 ns, 82 ps inside the 3.5 ns limit, and a skew of 0.373 ns (Clocks). The flow
now hangs the scan lock-up latch on the clock leaf of its flop after the trees are built (Clocks, Test).

Spares. The layout carries 102 spare groups of 1,440 cells, none of them in use, and the pool for a metal-only fix
is that of this layout (Spare cells). Fixes made for release 2.2 do not carry over, because the netlist is new.

Outline and pins
----------------

The outline was frozen with release 2.0, which has the function and ports of release 1.2 on a smaller die. Its
cells took 14% less area, and the outline was sized from them at the same 45% starting utilization and 1.6:1
(``flow/floorplan.tcl``). The die is 2,127.96 x 1,343.68 um and the core 2,107.72 x 1,321.92 um, 10.12 um in from
the west and east edges and 10.88 um from the south and north edges. Release 1.2's die was 2,202.94 x 1,387.20 um,
so against release 1.2 every pin has moved. Release 2.3 keeps release 2.0's outline. On layout
``n14`` the floorplan check (``make check-floorplan``, ``check_floorplan_place.log``, run ``a1``) measures a
starting utilization of 44.7%, 565,709 um2 of cells over the 1,266,658 um2 of core less the macros, and 45.5% with
the spare cells. The check allows one point either side of 45%.

The six SRAMs stand in two rows along the north and south edges, with the logic band of about 409 um between them.
Each row holds, west to east, the 2 MHz history SRAM, the 1 MHz history SRAM and the averaging SRAM of one chain.
Layout ``n14`` (``floorplan.log``), corners in um:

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

The pins keep their edges, layers and order along each edge from release 1.2, and moved with the outline.
Layout ``n14`` (``views/pin_order.csv``, equal to ``doc/pin_order.csv``):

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
``BUILD`` names another) from the signed layout, with ``flow/views.tcl``. Release 2.3's set is in
``build/release/views`` of the patched copy:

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
The extractors differ: on release 2.0's layout (run ``n12``) the router's files held 9.4% (ss), 7.3% (tt) and 6.5%
(ff) more total capacitance than sign-off's extraction of the same layout with the same rules, and the median net
20 to 24% more (release 1.2, run ``m8``: 8.9%, 7.0% and 6.4%). This comparison was not repeated on layout ``n14``.

Each timing view is written in a session of its own with only its corner's libraries loaded, so that no corner
takes another's clock-to-output, and it is timed on the parasitics file of the same corner. Its constraints are
``constraints/func.sdc`` without the ``set_driving_cell`` lines, which would otherwise count a driver into every
arc. The SRAMs have a typical timing view only, so every view uses that one, and arcs through an SRAM are
estimates.

The timing views carry the clock insertion as the clock tree paths of the clock pins, so the chip's clock tree
balances to the block's ports and not to the registers inside. At a clock transition of 0.1 ns, run ``a1``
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
     - 2.861 to 3.250 ns
     - 3.055 ns
   * - ``reg_clk``
     - ss_100C_1v60
     - 2.966 to 2.983 ns
     - 2.974 ns
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.059 to 1.224 ns
     - 1.142 ns
   * - ``reg_clk``
     - ff_n40C_1v95
     - 1.163 to 1.166 ns
     - 1.164 ns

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

Run ``a1``, every figure in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Group
     - Figure
     - ss_100C_1v60, value (budget)
     - ff_n40C_1v95, value (budget)
   * - West (``fe_*``)
     - Input setup
     - -0.803 (<= 0.970)
     - -0.413 (<= 2.883)
   * -
     - Input hold
     - 2.218 (<= 3.005)
     - 0.843 (<= 1.092)
   * -
     - Clock-to-output, latest
     - 5.124 (<= 7.080)
     - 1.853 (<= 5.167)
   * -
     - Clock-to-output, earliest
     - 4.365 (>= 3.105)
     - 1.587 (>= 1.192)
   * - East (``dm_*``)
     - Input setup
     - 1.439 (<= 3.470)
     - 0.345 (<= 5.383)
   * -
     - Input hold
     - 1.881 (<= 3.005)
     - 0.722 (<= 1.092)
   * -
     - Clock-to-output, latest
     - 6.001 (<= 9.580)
     - 2.077 (<= 7.667)
   * -
     - Clock-to-output, earliest
     - 4.212 (>= 3.105)
     - 1.525 (>= 1.192)
   * - North (``cfg_*``, ``reg_clk``)
     - Input setup
     - -0.420 (<= 26.651)
     - -0.384 (<= 28.461)
   * -
     - Input hold
     - 1.901 (<= 2.924)
     - 0.844 (<= 1.114)
   * -
     - Clock-to-output, latest
     - 4.633 (<= 32.599)
     - 1.713 (<= 30.789)
   * -
     - Clock-to-output, earliest
     - 4.321 (>= 3.024)
     - 1.595 (>= 1.214)
   * - Scan (``scan_*``)
     - Input setup
     - -0.897 (<= 2.820)
     - -0.456 (<= 4.733)
   * -
     - Input hold
     - 2.210 (<= 3.005)
     - 0.839 (<= 1.092)
   * -
     - Clock-to-output, latest (``core_clk`` chains)
     - 5.609 (<= 8.930)
     - 1.989 (<= 7.017)
   * -
     - Clock-to-output, earliest (``core_clk`` chains)
     - 4.281 (>= 3.105)
     - 1.546 (>= 1.192)

Every figure is within its budget. The smallest margins are the input holds at the fast corner (0.25 ns on the
west edge and the scan inputs, 0.27 ns on the north edge and 0.37 ns on the east edge) and the earliest
clock-to-output there (0.33 to 0.40 ns). ``scan_out[2]``, the chain that ends on ``reg_clk`` flops, is timed from
``reg_clk``: 5.234 to 5.451 ns at ss and 1.920 to 1.990 ns at ff. ``make test-port-timing`` shows the table failing
when the front end takes 12 ns of the period on its inputs: on the views of run ``a1`` the west input setup then
misses by 2.128 ns at ss and 0.604 ns at ff.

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
the gate. On layout ``n14`` (``cts.log``) the correlator's far tree is built in five parts of 905 sinks, beside a
near tree of 654. A regional gate with more than four loads drives them through a ``clkbuf_16`` beside it
(``clock_drive_*``): the search, CFO and correlator gates drive 15, 5 and 6 loads in this way, and the averaging
gate drives its three itself. The local gates are fed in groups, each from a driver at its middle that a spoke from
the gate cluster reaches: nine groups in the search region, four in the CFO region and one in the averaging
region. Five gates of the search region have spokes of their own, because their trees still ended late after
padding: ``u_stf_autocorr_c1_bw2.u_clock_gate_bank0`` to ``bank3`` and ``u_stf_autocorr_c1_bw2.u_clock_gate_sample``.
A spoke longer than 1,500 um is repeated halfway, and on layout ``n14`` none is that long. The three local gates of
the root hang from one more start buffer on the trunk. The 19 spokes and the three gate drivers are kept from
timing repair, which would otherwise buffer them as signal nets.

The scan lock-up latch is taken off its clock while the trees are built and then hung on the clock leaf of the flop
beside it, the chain's last ``core_clk`` flop, whose clock it shares. A latch left among a local gate's flops made
the tree builder give that tree two or three more levels, and on run ``l2``, the first layout of release 2.3's RTL,
the latest ``core_clk`` pin then ended at 3.515 ns, past the limit. On layout ``n14`` the latch hangs on the leaf
of ``u_stf_autocorr_c1_bw2.segment2[4][7]`` (``cts.log``).


The trunk latency and the latency and skew of each region were measured by ``make clock-report`` on layout
``n14`` (run ``a1``) at ss, underated, from the ``core_clk`` pin (``reg_clk`` from its own pin), with the kit's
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
     - 380
     - 3.056 (2.973 to 3.191) ns
     - 0.218 ns
   * - ``search``
     - 0.306 ns
     - 2,916
     - 3.093 (2.950 to 3.223) ns
     - 0.273 ns
   * - ``cfo``
     - 0.307 ns
     - 1,299
     - 3.019 (2.965 to 3.146) ns
     - 0.182 ns
   * - ``xcorr``
     - 0.306 ns
     - 5,179
     - 3.089 (2.882 to 3.216) ns
     - 0.334 ns
   * - ``avg``
     - 0.307 ns
     - 399
     - 3.117 (3.054 to 3.255) ns
     - 0.202 ns
   * - ``reg_clk``
     - none
     - 50
     - 3.005 (2.999 to 3.016) ns
     - 0.017 ns

The skew over every ``core_clk`` pin is 0.373 ns, from the earliest pin of the correlator's region to the latest of
the averaging region. The latest pin (``u_ltf_average.avg_wdata_c1[28]``) sees 3.418 ns late-derated (limit
3.5 ns) and the latest ``reg_clk`` pin (``u_cfg_port.access_wdata[11]``) 3.166 ns. The 117 west port registers see
3.262 to 3.357 ns late-derated, within the window of 3.2 to 3.5 ns that the front end's 3.5 ns arrival needs. The
local gates see the clock at 1.72 to 2.54 ns, 0.66 to 1.34 ns before the registers below them. Of the 10,162
``core_clk`` flops, 10,017 (98.6%) have a clock gate between them and the trunk, counted once whether the gate is
regional or local, and 3,657 of them sit behind one of the 65 local gates. Release 2.2 (run ``r7``) had 0.445 ns of
skew and its latest pin at 3.466 ns.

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

Run ``a1`` (``analysis/power.csv``), in mW, with the share of each group of the total:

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
     - 6.16
     - 3.16 (51.3%)
     - 1.85 (30.0%)
     - 0.42 (6.8%)
     - 0.73 (11.8%)
     - 37.43
     - 84.61
   * - One packet
     - 46.50
     - 11.40 (24.5%)
     - 19.37 (41.6%)
     - 7.59 (16.3%)
     - 8.15 (17.5%)
     - 77.59
     - 95.73
   * - Workload
     - 20.82
     - 5.99 (28.8%)
     - 7.99 (38.4%)
     - 2.81 (13.5%)
     - 4.03 (19.4%)
     - 52.02
     - 89.36

The clock tree is the trunk, the gates and the tree buffers. The registers include the internal power of their
clock pins. "Local gates open" is an estimate from the same activity with every pin below a local gate toggling at
the full clock rate, the data and the regional gates unchanged, and "All gates open" the same below every gate. In
search the local gates save 31.3 mW on top of the regional gates, 84% of what remains with only the regional gates
at work, over one packet 31.1 mW and over the workload 31.2 mW.

Against release 2.2 (run ``n13``), the same windows of the same runs:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Activity, mW
     - Total
     - Clock tree
     - Registers
     - SRAMs
     - Logic
     - 2.3 against 2.2
   * - Search on noise
     - 6.67 to 6.16
     - 3.26 to 3.16
     - 2.14 to 1.85
     - 0.42 to 0.42
     - 0.85 to 0.73
     - -7.6%
   * - One packet
     - 46.66 to 46.50
     - 11.56 to 11.40
     - 19.68 to 19.37
     - 7.59 to 7.59
     - 7.82 to 8.15
     - -0.3%
   * - Workload
     - 21.18 to 20.82
     - 6.10 to 5.99
     - 8.30 to 7.99
     - 2.81 to 2.81
     - 3.96 to 4.03
     - -1.7%

In search release 2.3 takes 0.51 mW less, most of it in the registers (0.29 mW) and the logic (0.12 mW). It has
139 fewer scan flops than release 2.2 (10,212 against 10,351), among them the fetch registers of the
autocorrelators, which now take their lagged words from the buffer's taps. The split of the search window by unit
(``make power-groups``) was not run on either layout, so the share of each change is not measured. The runs play
the same stimulus on both, but the RTL differs, so the activity in each window is not the same either.

The SRAM figures rest on the macros' typical-only views and are estimates. Sign-off's power check adds 4 mW in each
SRAM, the figure that the IR-drop target assumes. On the workload it gives 44.60 mW on run ``r9`` and 44.96 mW on
release 2.2's layout (run ``n13``).

The block's grid ends on met5 horizontal straps over the whole outline, including the macros, at a pitch of
27.2 um. Connect the chip's met5 straps to them. The static IR drop is judged by sign-off's ir check at the
workload's power, with 4 mW added in each SRAM. The signed figure assumes feeds at both ends of every strap, at the
west and east edges (x = 1.00 and 2,126.96 um, ``signoff/power_sources.toml``, which the floorplan of layout ``n14``
rebuilds unchanged). ``make ir-feed`` repeats the check fed at the west ends only (the ``feed`` variable of
``signoff/styrax_sync.toml``, ``-D feed=west``, with the points in ``signoff/power_sources_west.toml``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Feed points
     - ``VDD``
     - ``VSS``
     - Worst place
   * - West and east ends (signed), run ``a1``
     - 0.12% (2.23 mV)
     - 0.12% (2.18 mV)
     - ``u_hist_c1_bw1`` (1166, 1081 um) for ``VDD``, ``u_hist_c0_bw1`` (1166, 260 um) for ``VSS``
   * - West ends only, run ``a1``
     - 0.39% (7.04 mV)
     - 0.38% (6.90 mV)
     - the east end of the band: a ``buf_12`` that repair added for slew (``load_slew10585``, 2114, 677 um) for
       both rails
   * - West and east ends, release 2.2 (run ``n13``)
     - 0.12% (2.24 mV)
     - 0.12% (2.19 mV)
     - as run ``a1``
   * - West ends only, release 2.2 (run ``n13``)
     - 0.39% (7.02 mV)
     - 0.38% (6.88 mV)
     - the east end of the band

The check fed at both ends is the one that sign-off runs, and run ``r9``'s whole sign-off gave the same 2.23 mV on
``VDD``. Each figure is within the 3% limit of each rail. The limit is the block's share of the chip's budget,
since the drops at each level add, so the chip's own drop to the feed points must fit in the rest.

Decoupling
~~~~~~~~~~

Every gap of three sites or more in the rows holds a decap cell, the largest that fits first. Plain fill takes the
gaps of one or two sites, and the place of any decap that would abut a tie cell. The capacitance of each decap cell
is estimated at tt from the kit's device models (``runs/decap/``). It is the gate capacitance of the cell's two
transistors alone, without wiring or well capacitance. Run ``a1`` (``make decap-report``, ``analysis/decap.csv``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - Cells
     - Area (um2)
     - Capacitance each (fF)
     - Capacitance (pF)
   * - ``decap_12``
     - 20,350
     - 305,543
     - 51.70
     - 1,052.0
   * - ``decap_8``
     - 8,113
     - 81,208
     - 31.73
     - 257.4
   * - ``decap_6``
     - 4,749
     - 35,652
     - 21.74
     - 103.2
   * - ``decap_4``
     - 6,932
     - 34,693
     - 11.77
     - 81.6
   * - ``decap_3``
     - 7,490
     - 28,114
     - 6.77
     - 50.7
   * - Total
     - 47,634
     - 485,210
     -
     - 1,544.9
   * - Release 2.2 (run ``n13``), total
     - 48,067
     - 484,924
     -
     - 1,540.2

On run ``a1`` the plain fill left is 20,291 cells and 34,551 um2 (13,064 ``fill_1``, 7,201 ``fill_2``, 15
``fill_4`` and 11 ``fill_8``), against 38,366 um2 on run ``n13``.

On run ``a1`` one packet's 46.50 mW at 1.80 V and 80 MHz switches P / (V\ :sup:`2` f) = 179.4 pF a cycle, so the
decap is 8.6 times the capacitance switched in one cycle over the packet window, above the 8.5 times kept since
release 2.1. The step from search (6.16 mW) to a packet adds 155.6 pF a cycle, or 280 pC a cycle at 1.80 V.
Release 2.2 (run ``n13``) had 8.6 times (1,540.2 pF against 180.0 pF) and release 1.2 (run ``m8``) 10.1 times
(1,887.5 pF against 186.3 pF). Every gap that takes a decap already holds one.

The trunk buffer and the four regional gates stand together within about 30 um of the core's west edge, so part
of each circle below lies outside the rows. Decap within each distance of the cell's centre, run ``a1``:

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Cell
     - Centre (um)
     - Within 50 um (pF)
     - Within 100 um (pF)
     - Within 200 um (pF)
   * - Trunk buffer (``clock_trunk2685``)
     - 19.3, 681.4
     - 2.28
     - 9.15
     - 53.93
   * - ``u_gate_search``
     - 28.5, 659.6
     - 3.11
     - 11.72
     - 58.17
   * - ``u_gate_cfo``
     - 38.2, 659.6
     - 3.63
     - 12.89
     - 61.49
   * - ``u_gate_xcorr``
     - 26.2, 662.3
     - 3.00
     - 11.22
     - 57.37
   * - ``u_gate_avg``
     - 42.3, 662.3
     - 3.81
     - 13.50
     - 63.03

Layout ``n14`` holds 2.3 to 3.8 pF within 50 um of these cells, where release 2.2's held 6.7 to 7.4 pF (run
``n13``), and its trunk buffer stands 10.6 um further west, nearer the core's edge. The nine buffers
that feed the search region's local gates (``clock_feed_search_*``) have 5.2 to 8.3 pF within 50 um, 12.8 to
30.7 pF within 100 um and 25.3 to 120.4 pF within 200 um.

The Liberty files give each decap a leakage of 0.00324 nW at tt, and 0.0030 to 0.0038 nW at ss depending on the
cell. Times the counts above, the decaps of run ``a1`` leak 0.15 uW at tt and 0.16 uW at ss. These are Liberty's
figures. The device models give no DC current through a decap, since their gate tunnelling is off and every
junction is at zero bias. The power analysis reads the hand-off netlist, which holds the decaps, so the power
figures above include this leakage, 0.00015 mW of the 6.16 mW in search.

No tool on this machine computes dynamic drop, so the droop when a regional gate opens is an estimate only. At
detection only the ``cfo`` gate opens. The ``xcorr`` gate opens at the step to the cross-correlation, and the
``avg`` gate after it. For each of these regions ``make decap-report`` takes one cycle's charge of the region's
clock tree, gates, registers and SRAMs over the packet window, P / (V f) with the region's power from
``power_groups_packet.csv``. It draws that charge from the decap inside the box of the region's clock pins, with
no help from the supply or from the idle logic, and gives the droop as that charge over that decap. Run ``a1``:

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
     - 10, 245 to 949, 1104
     - 1.16
     - 8.0
     - 404.6
     - 20
   * - ``xcorr``
     - 76, 27 to 2118, 1311
     - 24.16
     - 167.8
     - 1,197.5
     - 140
   * - ``avg``
     - 955, 55 to 2053, 1286
     - 0.98
     - 6.8
     - 530.9
     - 13

Release 2.2 (run ``n13``) gave 28, 139 and 13 mV in the same way. The ``cfo`` figure falls because that region's
clock pins now spread over a larger box, which holds more decap. The power is the mean over the whole packet
window, and each gate is open for part of that window only. By the clock toggles of their registers in run
``a1``'s ``power_groups_packet.csv``, the ``cfo`` gate is open for 21% of the window, ``xcorr`` for 73% and ``avg``
for 18%. A cycle with the gate open therefore draws about 4.8, 1.4 and 5.7 times the charge in the table, and the
estimate scales with it, to about 94, 191 and 73 mV on run ``a1`` (about 134, 195 and 74 mV on run ``n13``). The
supply's own help and the idle logic's capacitance work the other way, so these figures give an order of size, not
a limit.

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
     - The hop from the last ``core_clk`` flop to the first ``reg_clk`` flop passes a lock-up latch, clocked from
       that flop's own clock leaf, so either pin may lead the other by nearly half the shift period. On layout
       ``n14`` the scan shift simulation that ``make signoff`` runs (run ``r9``) passed with ``reg_clk`` in step,
       1 ns early, and 1 ns and 10 ns late.
   * - Port timing in shift
     - 20 ns of the 40 ns period outside the block on every input and output (``shift.sdc``)

``make scan-chains`` traces the chains on the signed layout from each ``scan_in`` through the scan inputs of the
flops, the buffers that repair added and the lock-up latch to its ``scan_out``, and checks that they hold every
scan flop. The clock domains are the regions of ``core_clk`` and the ``reg_clk`` tree. Run ``a1``:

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
     - 1,277
     - none
     - cfo 818, search 431, root 28
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,277
     - none
     - search 970, cfo 307
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,277
     - ``scan_lockup_2`` (dlxtn_2), before the ``reg_clk`` flops
     - search 1,039, cfo 123, root 65, ``reg_clk`` 50
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,277
     - none
     - search 471, xcorr 435, cfo 51, root 281, avg 39
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,277
     - none
     - xcorr 1,155, avg 116, root 6
   * - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,277
     - none
     - xcorr 1,166, avg 111
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,277
     - none
     - xcorr 1,146, avg 131
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,273
     - none
     - xcorr 1,273

Release 2.3's eight chains hold all its 10,212 scan flops (10,162 on ``core_clk`` and 50 on ``reg_clk``, by the
clock report), and none of the spare flops. Chain 2 ends on ``u_cfg_port.cfg_rdata[8]``, a ``reg_clk`` flop of the
register port. Sign-off's crossing check, which rejects a chain that ends on a synchronizer stage, passed on run
``r9``. Release 2.2, on release 2.0's netlist (run ``n12``), stitched its 10,351 scan flops into the same eight
chains of 1,293 and 1,294 flops. Within ``core_clk`` the chains cross regions without lock-up latches, since in
shift every gate is open and the regions share one tree with 0.373 ns of skew (run ``a1``).
``make test-scan-chains`` shows the trace failing on the floorplan, where the chains are not stitched yet.

Spare cells
-----------

A logic fix found after the masks are made must go into the metal layers alone, so the layout carries spare cells
in groups of two mixes of sky130_fd_sc_hd cells, which the specification explains (section "Spare cells and
decoupling"). Control groups stand where the control logic is placed, because fixes land there, and common groups
fill in the 100 um cover. Layout ``n14`` has 102 groups (``place.log``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Cell
     - Common group
     - Control group
     - In the block (67 common, 35 control groups)
   * - ``nand2_1``
     - 2
     - 3
     - 239
   * - ``nor2_1``
     - 1
     - 2
     - 137
   * - ``and4_1``
     - 1
     - 2
     - 137
   * - ``nand3_1``, ``nand4_1``, ``nor3_1``, ``a21o_1``, ``xor2_1``
     - 0
     - 1 each
     - 35 each
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 1 each
     - 102 each
   * - ``inv_2``
     - 1
     - 2
     - 137
   * - ``buf_4``
     - 1
     - 1
     - 102
   * - ``buf_8``
     - 0
     - 1
     - 35
   * - ``dfrtp_1`` (flop with an asynchronous reset)
     - 1
     - 2
     - 137
   * - ``sdlclkp_1`` (clock gate with a test enable)
     - 0
     - 1
     - 35
   * - ``conb_1`` (the group's tie cell)
     - 1
     - 1
     - 102
   * - Total
     - 10 (70.1 um2)
     - 22 (181.2 um2)
     - 1,440 (11,044 um2, 1.95% of the 565,709 um2 of cells that enter placement)

Release 2.2's layout (run ``n13``) had 97 groups of the same two mixes, 1,378 cells and 10,583 um2.

The flow places the groups after global placement. It first puts one beside the register port's ``reg_clk`` logic
(``spare_g000``), one beside the west port registers (``spare_g001``) and one beside the east port registers
(``spare_g002``). It then adds control groups until every register of ``u_sync_fsm``, ``u_history_ctrl``,
``u_cfg_regs``, ``u_cfg_port``, ``u_xcorr_peak`` and ``u_dm_port`` lies within 75 um of one, and common groups
until every point sampled on the rows (every 10 um along every fourth row) lies within 100 um of a group, and then
drops, merges and spreads the common sites that others cover. On layout ``n14`` this takes 102 sites from the
greedy cover's 120. The floorplan check measures each sampled point's distance to the nearest group's centre and
each control register's to the nearest control group. On run ``a1`` (``make check-floorplan``) the farthest point
lies 101.0 um from a group on the placed layout and 100.9 um on the signed layout, and the farthest control
register 79.8 um and 80.6 um from a control group (``check_floorplan_place.log``, ``check_floorplan_eco.log``).
Legalization moves a group's cells away from its site, so the check allows 110 um and 85 um. It fails a group that
holds neither mix.


.. figure:: images/spares.png
   :alt: Spare groups as squares with their numbers, between and around the six SRAMs
   :width: 600

   The 102 spare groups of layout ``n14``, control groups in blue and common groups in red, each drawn at least 25 um
   wide so that it can be seen, among the six SRAMs. The flow draws the current layout's groups in ``spares.png``
   of the build folder.

A spare cell is named ``spare_gNNN_CELL_K``, where NNN is the group, CELL the cell without the library prefix and
K its index among the group's cells of that type (``spare_g017_nand2_1_1``, for example). Each group's tie cell
``spare_gNNN_tie`` drives the net ``spare_gNNN_tie_low`` from its ``LO`` output. Every input of the group's other
cells is on that net and every output is open, so the cells switch nothing. They are created after the scan chains
are stitched, so no chain passes them. The clock pins of the flop and the clock gate are tied low as well, so the
spare cells are off every clock tree and outside the clock report's count of ``core_clk`` flops. The hand-off
netlist holds them. The flow keeps the spare gates from repair and resizing, and you must keep them, and the spare
flops, through any removal of unloaded cells in your own flow.

Spare pool. Free spare cells within the mapper's 200 um reach of at least one register of each clock region
(``make spare-pool``, run ``a1``). All 1,338 spare cells of layout ``n14`` are free, the tie cells not counted:

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 6 6 6 6 6 6 6 6 6 6 6 6 6 6

   * - Region
     - Groups
     - ``nand2_1``
     - ``nor2_1``
     - ``and4_1``
     - ``inv_2``
     - ``nand3_1``
     - ``nand4_1``
     - ``nor3_1``
     - ``a21o_1``
     - ``a21oi_1``
     - ``o21ai_1``
     - ``xor2_1``
     - ``buf_4``
     - ``buf_8``
     - ``dfrtp_1``
     - ``sdlclkp_1``
   * - ``root``
     - 32
     - 82
     - 51
     - 49
     - 49
     - 19
     - 19
     - 19
     - 18
     - 31
     - 31
     - 20
     - 30
     - 20
     - 50
     - 19
   * - ``search``
     - 48
     - 117
     - 70
     - 70
     - 70
     - 24
     - 23
     - 24
     - 23
     - 46
     - 46
     - 23
     - 46
     - 22
     - 67
     - 22
   * - ``cfo``
     - 35
     - 89
     - 54
     - 54
     - 54
     - 19
     - 19
     - 19
     - 19
     - 35
     - 35
     - 19
     - 34
     - 18
     - 54
     - 16
   * - ``xcorr``
     - 65
     - 153
     - 89
     - 89
     - 87
     - 23
     - 24
     - 24
     - 23
     - 65
     - 64
     - 24
     - 64
     - 23
     - 87
     - 23
   * - ``avg``
     - 32
     - 79
     - 49
     - 49
     - 49
     - 18
     - 18
     - 18
     - 18
     - 31
     - 31
     - 19
     - 31
     - 19
     - 51
     - 19
   * - ``reg_clk`` (register port)
     - 6
     - 13
     - 8
     - 8
     - 8
     - 3
     - 3
     - 3
     - 3
     - 5
     - 5
     - 3
     - 5
     - 3
     - 9
     - 3

Every ``core_clk`` region reaches at least 32 groups and at least 16 cells of every type. The 50 ``reg_clk``
registers of the register port reach 6 groups, with 3 to 13 cells of each type.

Metal-only fixes
----------------

A logic fix found after the masks are made goes through ``make metal-eco``. The stage starts from the signed
layout, never writes into its folder, and changes the metal and via layers alone: it reconnects spare cells,
reroutes the nets whose pins changed, mends timing with spare buffers and streams a new GDS. No cell is added,
removed, moved or resized, and the decaps and fill stay where they are.

.. code-block:: shell

   make metal-eco ECO_PATCH=eco/NAME ECO_START=build/styrax_sync
   make eco-equivalence ECO_PATCH=eco/NAME ECO_START=build/styrax_sync
   make eco-sim ECO_PATCH=eco/NAME ECO_START=build/styrax_sync
   make eco-clock-report ECO_PATCH=eco/NAME ECO_START=build/styrax_sync
   make eco-signoff ECO_PATCH=eco/NAME ECO_START=build/styrax_sync ECO_SIGNOFF_ONLY=logic

``ECO_START`` is the build folder of the signed layout (its ``eco.odb``), and the stage works in
``build/eco_NAME`` (``ECO_BUILD``). The stage needs only the fix's patch folder. ``make eco-sim`` runs the fix's own
testbench through ``tests/eco_NAME_sim.sh``, and ``make eco-signoff`` reads ``signoff/styrax_sync_NAME.toml``, so
give a fix those two files as well, as ``eco/drill`` and ``eco/xcorr_floor`` have them. The patch folder holds:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``*.patch``
     - The change to the project, for ``patch -p1``, which make applies to a copy of the project in the build
       folder (``build/eco_NAME/source``): the RTL, and where the function changes the reference model and the
       case generator too (``eco/xcorr_floor/source.patch``). The copy's RTL, synthesized with the normal script, is
       the reference for the equivalence check and the sign-off of the changed layout, which runs in the copy.
       The drill's ``rtl.patch`` changes the RTL alone.
   * - ``cases.txt``
     - Optional: the test cases that the patched model writes anew in the copy, each with the testbench run that
       plays it (``make eco-case`` runs them on the copy and on the released RTL).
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
netlist already computes where you can: the drill takes the all-ones term of bits 5:0 of ``DETECT_COUNT`` from a
``nand4`` that was there, which keeps the load on those registers' outputs as signed. Release 2.3 has a new
netlist, so bindings written against release 2.2's or an earlier one do not hold for it. Its signed netlist is
``build/release/eco.v`` of the patched copy.

The stage then runs these steps:

1. It synthesizes ``patch.sv`` with every cell but the spare mix kept out (``tools/eco_synth.tcl``).
2. ``flow/eco_map.py`` maps the whole patch at once. Each patch cell is priced at each free spare of its type, or
   of a stand-in, within ``ECO_REACH`` (200 um) of the mean place of what it connects to: the wire to those pins,
   weighted by the patch's estimated timing, a fixed charge for a stand-in, and the load past what the spare's
   output carries at the slow corner (``LIB_SLOW``). A minimum-cost assignment of all cells, and a greedy build that
   keeps the rest matchable, are refined by annealing and descent with a fixed seed, so a run repeats. A net whose
   load then passes what its driver carries gets a spare ``buf_4`` or ``buf_8`` ahead of its far loads, and the
   patch is mapped again. A ``nand2_1`` may take a ``nand3_1``, ``nand4_1``, ``o21ai_1`` or ``a21oi_1``, a
   ``nor2_1`` a ``nor3_1`` or ``a21oi_1``, an ``inv_2`` a ``nand2_1`` or ``nor2_1``, and any cell another drive of
   its own function, with inputs joined or left tied. The mapper fails with a ``MISS`` line on a cell outside the
   mixes, a binding to a net, pin or register that the layout lacks, a net driven twice or read by nothing, a cell
   with no free spare of its type or stand-in within reach, and a patch that needs more such spares than lie
   there. ``make test-metal-eco`` shows it failing on two bad patches in ``tests/cases`` (a ``mux2_1``, which no
   group holds, and a register that the layout lacks), which bind registers only, so that they hold for any
   synthesis.
3. ``flow/metal_eco.tcl`` makes the connections, reroutes the changed nets on met1 to met4, and times the patch at
   ss and ff on the extracted routes. A pin that misses setup, hold or the 1.0 ns slew limit gets a free spare
   buffer ahead of it (``buf_4`` or ``buf_8`` for setup and slew, ``buf_4`` for hold), twice at most, and the stage
   fails if any miss remains. It writes ``metal_eco.def``, the netlist and the GDS, and ``metal_eco.rpt`` with the
   spares used, the nets rerouted and the slack before and after.

A spare flop reaches its clock and its reset by binding them like any input: the drill joins its flag flop's
``CLK`` to the net on ``u_cfg_regs.detect_count[0]/CLK``, the leaf of the counters' local gate, and ``RESET_B`` to
the net on that flop's ``RESET_B``. The clock report then counts the new flop with the rest. On run ``d4``, on
release 2.1's layout, that added pin and the rerouted nets around it moved the latest ``core_clk`` pin from 3.459
to 3.472 ns, which left 28 ps of the 3.5 ns limit, so check the clock report of every fix. A spare clock gate takes
its ``CLK`` from a leaf net in the same way, and its ``SCE`` from ``scan_en``. The spare flops are not scan flops
and stay outside the chains.

Layers. The sign-off configuration of a fix holds the cells and their places, the ports, pins, pin order and
outline, and the wires and vias of ``via4`` and ``met5``, which carry only the supply grid, to the signed layout
(its ``[frozen]`` table). Everything from ``mcon`` to ``met4`` may change: a new connection to a spare's pin lands
an ``mcon`` on the pin's ``li1`` and runs on ``met1`` and up. The cells' own ``li1`` and ``licon`` are part of
their drawn layouts and stay with them, but ``li1`` is not held in the frozen check, because each new ``mcon``
brings its landing pad on ``li1`` inside the pin; the router lays no ``li1`` wire.

Two drills showed the stage on release 2.1's layout (run ``n13``), and the table gives their figures as release 2.2
(commit 6af7a61) recorded them. They hold for that layout only. The second, ``eco/xcorr_floor``, was released as
release 2.2's metal-only fix (``runs/release_2_2.rst``), and release 2.3 lays its function out in the netlist
instead. The table gives its first trial, run ``x3``, before the stage held the other wires. Both records, with the
spares used, the nets rerouted, the slack and the sign-off excerpts, are in ``runs/eco_drill.rst`` and
``runs/eco_xcorr_floor.rst``.


.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - ``eco/drill`` (run ``d4``)
     - ``eco/xcorr_floor`` (run ``x3``)
   * - Fix
     - ``DETECT_COUNT`` and ``ABORT_COUNT`` saturate at 0xFFFF, and a sticky flag in ``STATUS[9]`` shows a lost count
     - ``XCORR_THRESHOLD`` = 0 acts as 1, so a search over zeros is no longer confirmed
   * - Region
     - register block, about (830, 842) um
     - correlator peak logic, about 240 um east
   * - Patch cells, spares used
     - 20 cells and 3 mapper buffers on 23 spares in 3 groups, farthest 49.5 um
     - 11 cells and 1 mapper buffer on 12 spares in 3 groups, farthest 69.1 um
   * - Stage
     - 161 pin edits, 60 nets rerouted, no mend, 0 router and antenna violations, no patch pin missing setup, hold
       or slew; slack of the layout unchanged (+0.554 ns setup at ss, +0.129 ns hold at ff by the stage's
       extraction)
     - 76 pin edits, no mend, 0 router and antenna violations, no patch pin missing setup, hold or slew; slack of
       the layout unchanged
   * - Equivalence with the fix's RTL, its testbench
     - pass; the testbench passes on the ECO netlist and fails on the released RTL and netlist
     - pass; the testbench passes on the ECO netlist and fails on the released RTL and netlist
   * - Sign-off groups
     - logic (frozen layers and cells unchanged), timing, layout and decks groups pass (DRC 0, LVS clean)
     - logic (frozen layers and cells unchanged), timing, layout and decks groups pass (DRC 0, LVS clean)

The spare mix was sized from the first drill, the saturating counters of the register block. The second drill is
of another kind (a qualified strobe, no new register) in another region, and mapped within reach as well. On
release 2.0's layout (run ``n12``) the first drill did not map with the old mapper (run ``d3``), and with the new
mapper it mapped but kept five slew misses, since release 2.0's groups hold no strong driver; the second drill
closed there with the old mapper (run ``x1``) but not with the new one (run ``x2``).

SRAM models
-----------

The sky130 SRAM macros have typical timing views only. Every figure that passes through them is an estimate: their
read paths and clock pins in the timing views, which carry a 10% derate on the macros' cell delays, and their share
of the power. Confirm those paths with the chip's own SRAM characterization where it has one.

Rerunning the figures
---------------------

The targets below rewrite the figures on this page from the layout in ``BUILD``, after ``make views``. For release
2.3 run them in the patched copy with ``BUILD=build/release``. The capacitance comparison of the parasitics files
and sign-off's power total come from the sign-off run's own output instead. The files named are in the build
folder:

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
   * - ``make spare-pool``
     - ``analysis/spare_pool.csv``: the free spare cells within the mapper's reach of each clock region
   * - ``make check-floorplan``, ``make check-floorplan CHECK_STAGE=eco``
     - ``check_floorplan_place.log`` and ``check_floorplan_eco.log``: among the floorplan and scan checks, the
       spare check of the placed and of the signed layout (each group complete and unused, the farthest row point)
   * - ``make test-check-floorplan``
     - The same checks on broken copies of the placed layout, which must fail, one of them with the spare groups
       taken out of the west end
