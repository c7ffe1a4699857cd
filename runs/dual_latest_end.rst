Latest end of a dual packet with an unconfirmed 2 MHz search (run s1)
=====================================================================

The specification's latest end of a dual packet comes from ``python3 model/schedule.py``. That figure follows a
confirmed 2 MHz search and its average. When the 2 MHz search is unconfirmed no average runs, so the 1 MHz search
starts as soon as the 2 MHz search, or its confirmation pass, has ended, and most of its positions are searched
live. Its end is then set by the arrival of its last samples and by the size of its last live pass. A last pass of
one or two positions waits for the full live pass before it, and the two run back to back. Run ``s1`` measured this
path on the RTL at 24, 32 and 48 lanes, and the schedule model now derives it.

Run
---

``tb/dual_end_tb.sv`` sends dual packets one after another after one core reset, with ``XCORR_THRESHOLD`` = 0xFFFF
and ``SEARCH_LENGTH`` = 320, so that both searches of every packet are unconfirmed and the packet aborts at the end
of its 1 MHz search. Both subbands carry an STF of equal power (a Zadoff-Chu sequence of one period, 32 and 16
samples), so the band ratio is 1 and every packet takes the dual path. Each setting is run with two peaks. With
zeros after the STF the 2 MHz peak lies in the first positions and the confirmation is skipped. With the 2 MHz LTS
of the correlator's reference on the last position the confirmation pass runs.

The detection phase is swept as well. The 1 MHz strobe comes 0 to 19 cycles after the 2 MHz strobe, and the
plateau completes on a 2 MHz sample of either parity, which places the 1 MHz reference 0 to 39 cycles before the
completing sample. A second set of packets is detected on the 1 MHz subband (``PLATEAU_BW2`` = 1023), with the
2 MHz reference 0 to 19 cycles ahead.

For each packet the bench checks that ``STATUS`` reads a dual, unconfirmed packet back in ``SEARCH``, that
``AVERAGE`` was not entered, that the packet left from ``XCORR_BW1`` before the deadline, that ``DETECT_INDEX``
holds the completing index, and that ``DETECT_COUNT`` and ``ABORT_COUNT`` each stepped by one. The end is the edge
at which ``fe_agc_freeze`` falls, counted from the edge at which it rose. With ``+xcorr_threshold=1`` the bench
fails, as it should, because the first packet is confirmed and waits in ``DONE``.

.. code-block:: shell

   make dual-end-sim THREADS=4      # tests/dual_end_sim.sh build/s1, then model/schedule.py --compare

The RTL was that of commit 223ef83 (SHA-1 887916846c17 over ``rtl/*.sv``, as the script prints it), copied with
``LANES`` set for each row. The 120 simulations took 16 minutes on 4 threads, and 17 with the three builds. A first
run on the RTL of commit 4d56e84, before the autocorrelator's lagged words and the catch-up figures were mended,
gave the same ends for every packet.

Results
-------

All 13,200 packets passed their checks. ``LOOP_PERIODS`` changed no end: at every setting swept the 2 MHz search
starts before its first window is stored, so it ends on its own samples, whatever the loop and the correction
took.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 22 46

   * - Lanes
     - ``SEARCH_OFFSET``
     - Packets
     - End after the freeze edge (cycles)
     - Latest end
   * - 24
     - 154 to 157
     - 2,400
     - 24,269 to 24,618
     - ``SEARCH_OFFSET`` 157, confirmation skipped, 2 MHz detection, 1 MHz reference 7 cycles ahead
   * - 32
     - 154 to 157
     - 2,400
     - 24,289 to 24,537
     - 157, confirmation skipped, 2 MHz detection, 1 MHz reference 28 cycles ahead
   * - 32
     - 154 to 162
     - 5,400
     - 24,289 to 24,879
     - 162, confirmation run, 2 MHz detection, 1 MHz reference 0 cycles ahead
   * - 48
     - 154 to 157
     - 2,400
     - 24,321 to 24,569
     - 157, confirmation skipped, 2 MHz detection, 1 MHz reference 28 cycles ahead
   * - 48
     - 154 to 162
     - 5,400
     - 24,321 to 24,911
     - 162, confirmation run, 2 MHz detection, 1 MHz reference 0 cycles ahead

The rows up to 162 at 32 and 48 lanes reach the largest ``SEARCH_OFFSET`` that the specification allows there. The
latest ends within the bounds, counted from the edge at which ``fe_agc_freeze`` rises, are therefore 24,618,
24,879 and 24,911 cycles. The confirmed path's figures in the specification (24,426, 24,652 and 24,652 cycles from
the detection reference) are 24,419, 24,645 and 24,645 cycles after the freeze edge, so the unconfirmed path ends
later at every lane count, by 199, 234 and 266 cycles. The 25,600-cycle deadline is met with 689 cycles to spare at
48 lanes. From the script:

.. code-block:: text

   LANES 24, SEARCH_OFFSET 154 to 157: 2400 packets, end 24269 to 24618 cycles after the freeze edge, latest at loops=2 offset=157 peak=early detect=bw2 bw1_delay=13 parity=0 bw1_lead=7 bw2_lead=0 cfo_word=0 word=1944 correct=1944 xcorr=1955 search_bw2=12489 confirm=0 second=12507 catchup_bw1=30 search_bw1=24610 end=24618
   LANES 32, SEARCH_OFFSET 154 to 157: 2400 packets, end 24289 to 24537 cycles after the freeze edge, latest at loops=2 offset=157 peak=early detect=bw2 bw1_delay=12 parity=1 bw1_lead=28 bw2_lead=0 cfo_word=0 word=1923 correct=1923 xcorr=1934 search_bw2=12388 confirm=0 second=12406 catchup_bw1=28 search_bw1=24529 end=24537
   LANES 32, SEARCH_OFFSET 154 to 162: 5400 packets, end 24289 to 24879 cycles after the freeze edge, latest at loops=2 offset=162 peak=late detect=bw2 bw1_delay=0 parity=1 bw1_lead=0 bw2_lead=0 cfo_word=0 word=1951 correct=1951 xcorr=1962 search_bw2=12488 confirm=1 second=12773 catchup_bw1=31 search_bw1=24871 end=24879
   LANES 48, SEARCH_OFFSET 154 to 157: 2400 packets, end 24321 to 24569 cycles after the freeze edge, latest at loops=2 offset=157 peak=early detect=bw2 bw1_delay=12 parity=1 bw1_lead=28 bw2_lead=0 cfo_word=0 word=1923 correct=1923 xcorr=1934 search_bw2=12388 confirm=0 second=12406 catchup_bw1=28 search_bw1=24561 end=24569
   LANES 48, SEARCH_OFFSET 154 to 162: 5400 packets, end 24321 to 24911 cycles after the freeze edge, latest at loops=2 offset=162 peak=late detect=bw2 bw1_delay=0 parity=1 bw1_lead=0 bw2_lead=0 cfo_word=0 word=1951 correct=1951 xcorr=1962 search_bw2=12488 confirm=1 second=12773 catchup_bw1=31 search_bw1=24903 end=24911
   dual end: PASS, 13200 packets

Derivation
----------

With the step bounds alone, the 1 MHz search starting at the end of the 2 MHz search or of its confirmation as
``sequence_times`` bounds them, and both references at cycle 0, the model gives 24,599, 24,895 and 24,927 cycles
from the detection reference. That is 24,592, 24,888 and 24,920 after the freeze edge, 26 cycles below ``s1`` at
24 lanes and 9 above at 32 and 48 lanes. It misses in either direction for three reasons:

* The number of 1 MHz positions already stored when the search starts sets the size of the last live pass. At 24
  lanes the bounds' start leaves a last pass of 3 positions (317 to 319), while the RTL, with the 1 MHz reference
  7 cycles ahead, leaves 2 (318 and 319), which ends later. A start that is later by a few cycles can end earlier,
  so upper bounds on the steps do not give the latest end.
* The step bounds put both references at cycle 0. The 1 MHz reference can lie up to 39 cycles before a 2 MHz
  detection, which moves both the 1 MHz samples and the count of stored positions.
* The bounds leave out the sequencer's latencies: 6 cycles from a capture to the first read of a live pass that
  waits for it, 7 idle cycles after a live pass, 12 from the backlog count to the first read, and 19 from the end of
  the last pass to the state change (10 more after the first search when its confirmation is skipped, 277 when the
  pass runs).

``model/schedule.py`` now follows the path with these latencies and every phase of the other subband's reference,
over ``LOOP_PERIODS`` 0 to 7 and the 8 highest ``SEARCH_OFFSET`` values up to the 2 MHz path's bound, at the
``SEARCH_LENGTH`` clamp:

.. code-block:: text

   LANES 24, dual path, unconfirmed 2 MHz search: latest end 24625 cycles from the detection reference (24618 after the freeze edge) at SEARCH_OFFSET 157, confirmation skipped, 2 MHz detection with the other reference 7 cycles ahead (step bounds alone: 24599)  ok
   LANES 32, dual path, unconfirmed 2 MHz search: latest end 24886 cycles from the detection reference (24879 after the freeze edge) at SEARCH_OFFSET 162, confirmation run, 2 MHz detection with the other reference 0 cycles ahead (step bounds alone: 24895)  ok
   LANES 48, dual path, unconfirmed 2 MHz search: latest end 24918 cycles from the detection reference (24911 after the freeze edge) at SEARCH_OFFSET 162, confirmation run, 2 MHz detection with the other reference 0 cycles ahead (step bounds alone: 24927)  ok

Its latest end equals the measured one at every lane count. With the offsets held to 157 at 32 and 48 lanes
(``unconfirmed_check(lanes, 157)``) it gives 24,544 and 24,576 cycles from the detection reference, which also equal
the measured ends. ``--compare`` reproduces the entry into ``XCORR_BW1`` and the end of each of the 13,200 packets to
the cycle:

.. code-block:: text

   unconfirmed dual path: 13200 packets, 0 differ from the derivation
   SCHEDULE PASS

The latencies were read from the sequencer's states and from traces of the same bench on the same RTL, so the
agreement shows that the model follows the sequencer on this path cycle for cycle. It is not an independent check
of the RTL. The model's
confirmed-path figures, which take the step bounds without these latencies, were not rerun against the RTL.

Not run
-------

* ``SEARCH_LENGTH`` below 320, ``LOOP_PERIODS`` 0, 1 and 7 and ``SEARCH_OFFSET`` below 154 were not simulated. The
  model covers ``LOOP_PERIODS`` 0 to 7 and the 8 highest offsets at the clamp, and finds no later end.
* The confirmed 2 MHz path, and a confirmed 1 MHz search with its average and hand-over, were not simulated.
* The streams carry no noise and no CFO. The bench's front end does not apply the CFO word, which was 0 in every
  packet. The register clock kept one phase, and no reset came between packets.
* Only the RTL was simulated, not a netlist.
