ECO patch: confirmation floor of the correlator peak
====================================================

This patch is the functional fix of release 2.2, carried in metal only on the signed layout of release 2.1. It
changes the correlator's peak logic: a decision qualified by a wide OR, with no new register. The released RTL in
``rtl/`` never changes, so that make still rebuilds release 2.1's layout from it: the ECO stage applies
``source.patch`` to a copy of the project in its own build folder, and that copy's RTL is the reference for the
changed layout. Release 2.2's function is ``rtl/`` with this patch applied.

Function
--------

A search is confirmed when its peak metric is at least ``XCORR_THRESHOLD`` times 128. In releases 2.0 and 2.1 a
threshold of 0 confirms every search, including one over samples of exact zero, whose metric is 0. The confirmation pass of
such a search also ties at 0, so the timing index lies 128 positions before the searched range, and the block hands
over whatever samples lie there as the averaged LTF. The case ``tests/cases/zero_search`` shows it: the search
starts at position 643 and the header gives the timing index 515.

With the patch, a peak is confirmed only if its metric is also at least 128, so a threshold of 0 acts as 1, as a
length of 0 does in ``PLATEAU_BW2`` and ``SEARCH_LENGTH``. Every threshold from 1 up behaves as before, and the
register reads back the value written.

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Address
     - Register
     - Releases 2.0 and 2.1
     - Release 2.2 (patch)
   * - 0x09
     - ``XCORR_THRESHOLD``
     - A peak is confirmed if its metric is at least the value times 128
     - A peak is confirmed if its metric is at least the value times 128, and at least 128 (0 acts as 1)

The rule holds for every search, the 1 MHz search of a dual packet included. What follows the confirmation is as
before: an unconfirmed 2 MHz search aborts the packet at once, ``STATUS[7]`` reads 0, ``TIMING_INDEX`` keeps
its value and ``PEAK_METRIC`` takes the metric of the search. Every other register bit and port behaves as
before.

RTL, model and test case change
-------------------------------

``source.patch`` changes three files of the project:

* ``rtl/xcorr_peak.sv``, and nothing else of the RTL. At the edge at which the search result is taken,
  ``xcorr_found`` loads ``found`` only if ``best_metric[22:7]`` is not zero, and 0 otherwise. The compare register
  ``found`` and every other register stay as they were, so the patched RTL has the registers of release 2.1, as
  the changed layout does.
* ``model/styrax_model.py``, in the same way: both the search and the 1 MHz search of a dual packet are confirmed
  only if the metric is at least 128 times the threshold taken as at least 1.
* ``model/make_cases.py``, whose description of ``zero_search`` now says that the packet aborts after its search.

``cases.txt`` names the test cases that the patched model writes anew in the copy, each with the run of the
locked testbench that plays it: ``zero_search``, played by ``+test=straddle``. Its samples stay as they were; its
parameters, expected packets, corrected samples and README are the patched model's. ``tests/cases`` in the
repository keeps release 2.1's ``zero_search``, which the testbench lock holds.

Make writes the copy, with the case written anew, into the ECO's build folder::

   make build/eco_xcorr_floor/source/done ECO_PATCH=eco/xcorr_floor

By hand, in a copy of the repository root::

   patch -p1 -d COPY < eco/xcorr_floor/source.patch
   (cd COPY && python3 model/make_cases.py zero_search)

``make eco-case ECO_PATCH=eco/xcorr_floor`` runs the locked testbench's ``+test=straddle`` in the copy, where it
must pass, and again in the copy with the released RTL in place of the patched one, where it must fail by the
testbench's own verdict. On the released RTL the block hands the packet over where the patched model expects an
abort::

   BENCH ERROR at 765037.5 ns, cycle 61203: detection 0: hand-over, the model expects an abort

Patch and bindings
------------------

``patch.sv`` computes the new value of ``found`` at ``xcorr_found`` inverted, because the signed netlist takes
``found`` through an inverter there. Synthesis puts it on 16 cells of the spare mix (10 ``nor2_1`` and 6
``nand2_1``, 60.1 um2), with no register and no clock, so the patch needs no ``patch.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - Binding
     - Use
   * - ``found``
     - register ``u_xcorr_peak.found``
     - The registered threshold compare
   * - ``best_metric_high[15:0]``
     - registers ``u_xcorr_peak.best_metric[22:7]``
     - The peak metric from 128 up
   * - ``found_confirmed_n``
     - pin ``_075274_/B1``
     - Replaces the inverted ``found`` at the ``o22ai`` ahead of the D pin of ``xcorr_found``

The inverter on ``found`` (``_075273_``) also drives the hold path of ``found`` itself, so only the pin at
``xcorr_found`` moves, and the binding names that cell. Its name comes from the synthesis of release 2.1 and holds
for as long as the signed layout does.

Test
----

``tb/eco_xcorr_floor_tb.sv`` checks the patch at the ports. Run it with::

   tests/eco_xcorr_floor_sim.sh OUT_DIR DESIGN

where ``DESIGN`` is an RTL folder, from which the files that ``design.json`` lists are taken, or a netlist of the
whole block, which runs with the kit's cell models and the SRAM models in ``tb/models``. The script exits 1 on any
failure, and the log is ``OUT_DIR/eco_xcorr_floor.log``. ``make eco-sim`` runs it on the changed layout's netlist,
and ``make test-eco-sim`` on the patched RTL copy, where it must pass, and on the released RTL and the start's
netlist, where it must fail.

The testbench plays two cases of the reference model and follows the front end's take-over of the CFO word with
the model's corrected samples, as the top-level testbench does. It programs each case's registers and then
``XCORR_THRESHOLD``, and reads it back. Each run starts after a core reset:

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Run
     - Case and threshold
     - Checks
   * - zero
     - ``zero_search``, 0 (the case's own)
     - The packet aborts after its search, before the deadline of 12,800 cycles, with ``fe_cfo_word`` back to zero
       as ``fe_agc_freeze`` falls, and no beat on ``dm_*``. Then ``STATUS`` reads search, ``DETECT_COUNT`` and
       ``ABORT_COUNT`` 1, ``TIMING_INDEX`` and ``PEAK_METRIC`` 0 and ``CFO_WORD`` the model's word, and nothing
       more is detected to the end of the case.
   * - zero at 1
     - ``zero_search``, 1
     - The same, with the abort the same number of cycles after the detection as in the first run.
   * - packet
     - ``bw2_cfo``, 0
     - The header and the 128 LTF beats equal the model's. In ``DONE``, ``STATUS`` reads confirmed and
       ``TIMING_INDEX``, ``PEAK_METRIC`` and ``CFO_WORD`` read as the model gives them.

On releases 2.0 and 2.1, as RTL or as a netlist, the test fails in the first run, where the block hands over the packet with
the header 0x0203ff7601397f00 (timing index 515) and ``fe_agc_freeze`` stays high in ``DONE``.

The bench cannot tell which bits of the metric the patch reads, since every metric it plays is 0 or far above 128.
The equivalence check of the changed layout with the patched RTL covers the whole function.

The trials on the signed layouts of releases 2.0 and 2.1 are in ``runs/eco_xcorr_floor.rst``, and release 2.2
in ``runs/release_2_2.rst``.
