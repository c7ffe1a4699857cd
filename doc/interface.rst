Styrax-SYNC interface
=====================

This page specifies what you see at the ports and registers of ``styrax_sync``. It is complete enough to write a
testbench or a driver from. The arithmetic behind the reported figures is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 24 6 8 52

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - west
     - ``core_clk``
     - in
     - 1
     - Core clock, 80 MHz, from the station PLL through the front end
   * - west
     - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - west
     - ``fe_c0_bw2_i``, ``fe_c0_bw2_q``
     - in
     - 12, 12
     - Chain 0, primary 2 MHz subband sample, two's complement
   * - west
     - ``fe_c0_bw2_valid``
     - in
     - 1
     - One-cycle strobe with each 2 MHz sample of chain 0
   * - west
     - ``fe_c1_bw2_i``, ``_q``, ``_valid``
     - in
     - 12, 12, 1
     - Chain 1, 2 MHz subband
   * - west
     - ``fe_c0_bw1_i``, ``_q``, ``_valid``
     - in
     - 12, 12, 1
     - Chain 0, primary 1 MHz subband
   * - west
     - ``fe_c1_bw1_i``, ``_q``, ``_valid``
     - in
     - 12, 12, 1
     - Chain 1, 1 MHz subband
   * - west
     - ``fe_cfo_word``
     - out
     - 16
     - CFO correction word for the front end's NCO, zero while no estimate is in force
   * - west
     - ``fe_agc_freeze``
     - out
     - 1
     - AGC gain hold, high from detection until the block returns to search
   * - east
     - ``dm_valid``, ``dm_first``, ``dm_last``
     - out
     - 1
     - Valid/ready stream to the demodulator; ``dm_first`` marks the header beat, ``dm_last`` the final beat
   * - east
     - ``dm_data``
     - out
     - 64
     - Header beat, then the averaged LTF
   * - east
     - ``dm_ready``
     - in
     - 1
     - Demodulator accepts the beat
   * - north
     - ``reg_clk``
     - in
     - 1
     - Register clock from the MAC, 20 MHz, asynchronous to ``core_clk``
   * - north
     - ``reg_rst_n``
     - in
     - 1
     - Register-side reset, active low, asynchronous assertion
   * - north
     - ``cfg_req``, ``cfg_write``
     - in
     - 1, 1
     - Four-phase request, and write (1) or read (0)
   * - north
     - ``cfg_addr``, ``cfg_wdata``
     - in
     - 8, 16
     - Register address and write data
   * - north
     - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 16
     - Acknowledge and read data
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable, reset bypass for test; both low in functional use
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chain inputs and outputs

Every output comes straight from a flip-flop. Every input is captured by a flip-flop beside its pin.

Sample streams
--------------

The front end delivers four streams. A 2 MHz subband sample arrives with a one-cycle ``valid`` strobe exactly every
20 ``core_clk`` cycles (4 Msps), and a 1 MHz subband sample exactly every 40 cycles (2 Msps). Both chains of one
subband must strobe in the same cycle. The two subbands may strobe in any relative phase, including the same cycle.
Sample data are only read in the cycle of the strobe.

Each subband has a 16-bit sample index. It is zero for the first sample after the core reset and increases by one
with every strobe captured, wrapping at 65,536. Strobes are captured in every state but ``IDLE``, and also at the edge
at which the state enters ``IDLE`` and at the edge at which it leaves ``IDLE``. Between these two edges the streams
are not captured and the index holds. All indices reported by the block (detection, timing) are sample indices of
one subband, and the demodulator must count the same strobes to use them.

Normal operation
----------------

After ``core_rst_n`` is released the block leaves ``IDLE`` and searches with every register at its reset value. A
packet goes through these steps, as seen at the ports:

1. The short training field (STF) completes a plateau on either subband. ``fe_agc_freeze`` rises. The detection
   latency, counted from the ``core_clk`` edge at which the front end launches the completing sample to the edge at
   which the front end captures ``fe_agc_freeze`` high, is exactly 9 cycles. The completing sample is captured at
   edge 0, and the freeze register loads at edge 7.
2. The block estimates the CFO over the following 8 us (one STF period). At the end of that period it decides the
   packet 2 MHz, or leaves it to be searched in both bandwidths (a dual packet). It refines the estimate over the
   next ``LOOP_PERIODS`` STF periods, on the 2 MHz subband for a 2 MHz packet and on the 1 MHz subband for a dual
   packet, and then drives the final word on ``fe_cfo_word``.
3. The block corrects its stored samples, finds the LTF timing, averages the LTF symbols and sends the header and
   the averaged LTF on ``dm_*``.
4. After the last beat, the block waits in ``DONE`` with ``fe_agc_freeze`` high and the word held, until the
   register interface rearms it (``CONTROL.rearm``) or at once if ``CONTROL.auto_rearm`` is set. Rearm returns the
   block to search: ``fe_agc_freeze`` falls and ``fe_cfo_word`` returns to zero in the same cycle.

Dual packet. The band decision compares the STF's lag-W correlation in the two subbands and tests the 2 MHz
subband's correlation at detection, as the specification gives. A 1 MHz packet, a 2 MHz packet whose primary 1 MHz
half is clearly stronger than the other half, and a 2 MHz packet received at low SNR are searched in both
bandwidths. ``STATUS[8]`` is set at the band decision. The block corrects the stored samples of
both subbands, searches the 2 MHz subband (state 4) and, if that search is confirmed, averages the 2 MHz LTF
(state 5). It then searches the 1 MHz subband (state 8). The packet is decided 1 MHz if the 1 MHz search is
confirmed and either the 2 MHz search is not or the 1 MHz peak metric is the larger. It is otherwise decided 2 MHz
if the 2 MHz search is confirmed, a tie of the metrics included. A 1 MHz decision averages the 1 MHz LTF (state 5)
before the hand-over. The decided bandwidth, its timing index and its detection reference index reach ``STATUS``,
``TIMING_INDEX``, ``DETECT_INDEX`` and the header at the end of the 1 MHz search (the register table below gives
the updates in detail). If neither search is confirmed,
the block aborts then.

Abort. The block returns to search by itself when the plateau is lost during the CFO estimate, when a search that
decides the packet is unconfirmed (the search of a 2 MHz packet, or both searches of a dual packet), or at the
deadline. The deadline is counted from the edge at which the freeze register loads. Until the band decision and
for a 2 MHz packet it is 12,800 cycles, covering the CFO estimate, the correction and the search. For a dual packet
it is 25,600 cycles, covering the CFO estimate, the correction, both searches and the 2 MHz averaging between
them. On an abort, ``fe_agc_freeze`` falls, ``fe_cfo_word`` returns to zero, the CFO, correlator and averaging
clocks stop, and ``ABORT_COUNT`` increments. Nothing is sent on ``dm_*``.

CFO word and front-end integration
----------------------------------

``fe_cfo_word`` is a signed frequency in units of 2\ :sup:`-16` turns per 2 MHz subband sample (61.035 Hz).
The front end adds it unregistered into its NCO. The block relies on these integration requirements:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement on the front end
   * - Take-over index
     - Let edge E be the ``core_clk`` edge at which the ``fe_cfo_word`` register loads the final word. For each
       subband, the first sample captured at edge E + 8 or later is sample n1 of that subband. The front end
       corrects sample n1 and every later sample, and none before. A final word of 0 leaves the port at zero, so E
       is then the edge at which the register loads 0. That edge keeps the specification's bound on the word
       load, and n1 and the block's own correction follow from it as for any other word.
   * - Phase at n1
     - The NCO phase applied to sample n1 is zero. Sample n1 + k of the 2 MHz subband is multiplied by
       exp(-j 2 pi k w / 65536), and sample n1 + k of the 1 MHz subband by exp(-j 2 pi k 2w / 65536), where w is
       the word.
   * - Return to zero
     - When the word returns to zero, the front end stops correcting at the same take-over latency, and resets its
       NCO phase.
   * - Latency bound
     - The word may reach the front end's NCO adder through up to 8.1 ns of its logic after the output delay, so
       it must be registered there on edge E + 1.

The block corrects the stored samples before n1 itself, with a phase continuous with the front end's at n1, so that
every sample has exactly one correction.

Demodulator stream
------------------

``dm_*`` follows valid/ready rules. A beat transfers on a rising edge of ``core_clk`` where ``dm_valid`` and
``dm_ready`` are both high. While ``dm_valid`` is high and ``dm_ready`` low, ``dm_data``, ``dm_first`` and
``dm_last`` hold. ``dm_valid`` never falls before its beat transfers. ``dm_ready`` may be held low for any time,
and the block waits. The deadline does not run during the hand-over. A beat is first offered at least 5 cycles after
the previous beat was, or at the edge at which the previous beat transfers if ``dm_ready`` held it longer, so after a
stall two beats can transfer in consecutive cycles. With ``dm_ready`` held high, a 2 MHz hand-over takes 641 cycles
from the header beat to the last beat, and a 1 MHz hand-over 321.

A hand-over is one header beat followed by the averaged LTF, 128 beats for 2 MHz or 64 beats for 1 MHz.

.. list-table:: Header beat (``dm_first`` high)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:48
     - Timing index: sample index (of the decided subband) of the first sample of the first long training symbol
   * - 47:32
     - CFO word, as driven on ``fe_cfo_word``
   * - 31:16
     - Detection reference index: the index of the decided subband's latest sample captured at or before the edge at
       which the completing sample was captured
   * - 15:8
     - Number of LTF beats that follow, less one (127 or 63)
   * - 7:1
     - Zero
   * - 0
     - Bandwidth: 0 for 2 MHz, 1 for 1 MHz

.. list-table:: LTF beat k (k counts from 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:48
     - Chain 1, averaged I of LTF sample k
   * - 47:32
     - Chain 1, averaged Q
   * - 31:16
     - Chain 0, averaged I
   * - 15:0
     - Chain 0, averaged Q

``dm_last`` is high on the final LTF beat only.

Register port
-------------

The register port runs on ``reg_clk`` and uses a four-phase handshake:

1. The MAC sets ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and raises ``cfg_req``. It holds
   them until ``cfg_ack`` rises.
2. The block performs the access once and raises ``cfg_ack``. ``cfg_rdata`` is valid from the edge at which
   ``cfg_ack`` rises until the next access; for a write it returns the register's previous value.
3. The MAC drops ``cfg_req``.
4. The block drops ``cfg_ack``. The MAC may raise the next request once it sees ``cfg_ack`` low.

Every ``cfg_*`` input is registered on ``reg_clk`` beside its pin. The request and acknowledge cross between the
clocks through two-flop synchronizers, and the address and data are held stable by the handshake. Let R be the
``reg_clk`` edge that registers ``cfg_req`` high. The request crosses at edge R + 1 if the previous handshake has
ended on the block's side, and otherwise waits until it has. The core performs the access at the third ``core_clk``
edge after the crossing edge, or at the fourth where a synchronizer resolves late. ``cfg_ack`` rises at the third
``reg_clk`` edge after the edge that performs the access, or at the fourth.

A write takes effect at the edge that performs it. A write and a hardware update that meet on one register at that
edge resolve as the table below says. A read returns the value that the register held before that edge.

Registers
---------

Addresses not listed, and the bits outside the fields of a listed register, read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5359
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - [0] ``enable``: search runs while set. Cleared, the block finishes any packet in progress, and its return
       from ``DONE`` or from an abort goes to ``IDLE``. [1] ``auto_rearm``: while set, the block returns from
       ``DONE`` at once without a rearm. [2] ``rearm``: write 1 to return from ``DONE``. It reads 0 and is ignored in
       other states.
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000
     - [3:0] state (0 ``IDLE``, 1 ``SEARCH``, 2 ``CFO``, 3 ``CORRECT``, 4 ``XCORR``, 5 ``AVERAGE``,
       6 ``HANDOVER``, 7 ``DONE``, 8 ``XCORR_BW1``). [4] decided bandwidth (1 = 1 MHz). [5] detecting subband
       (1 = 1 MHz). [6] ``fe_agc_freeze``. [7] last packet confirmed. [8] packet searched in both bandwidths.
       The reset value holds while the core is in reset. Because ``CONTROL.enable`` resets to 1, ``STATUS`` reads
       0x0001 from the first ``core_clk`` edge after the core reset's synchronized release.
   * - 0x03
     - ``THRESHOLD``
     - RW
     - 0x0122
     - [3:0] full-lag shift k: plateau test threshold 2\ :sup:`-k`. [7:4] half-lag shift h: tone rejection
       threshold 2\ :sup:`-h`. [8] tone rejection enable
   * - 0x04
     - ``PLATEAU_BW2``
     - RW
     - 64
     - [9:0] plateau length in 2 MHz samples, 1 to 1023 (0 acts as 1)
   * - 0x05
     - ``PLATEAU_BW1``
     - RW
     - 96
     - [9:0] plateau length in 1 MHz samples
   * - 0x06
     - ``LOOP_PERIODS``
     - RW
     - 2
     - [2:0] STF periods of loop refinement after the first estimate, 0 to 7. Choose a value at which the CFO
       window and the loop periods end within the STF. With the reset plateau lengths a 2 MHz STF leaves about 6
       periods after detection, so at 6 the last period reaches the LTF and corrupts the word, and at 7 a 2 MHz
       packet ends in plateau loss.
   * - 0x07
     - ``SEARCH_OFFSET``
     - RW
     - 16
     - [15:0] signed first timing position of each search, relative to that subband's detection reference
       index; its lower bound is given in the specification's correlator schedule
   * - 0x08
     - ``SEARCH_LENGTH``
     - RW
     - 288
     - [9:0] number of timing positions searched, 1 to 320 (values above 320 act as 320, 0 as 1)
   * - 0x09
     - ``XCORR_THRESHOLD``
     - RW
     - 0x0040
     - [15:0] a search is confirmed only if its peak metric is at least this value times 128, a value of 0
       acting as 1. The register reads back the value written.
   * - 0x0A
     - ``CFO_WORD``
     - RO
     - 0
     - Last final CFO word
   * - 0x0B
     - ``TIMING_INDEX``
     - RO
     - 0
     - Timing index of the last packet handed over or being handed over
   * - 0x0C
     - ``DETECT_INDEX``
     - RO
     - 0
     - Last detection reference index
   * - 0x0D
     - ``DETECT_COUNT``
     - RO
     - 0
     - Detections, wrapping
   * - 0x0E
     - ``ABORT_COUNT``
     - RO
     - 0
     - Aborts, wrapping
   * - 0x0F
     - ``SCRATCH``
     - RW
     - 0
     - No function
   * - 0x10
     - ``PEAK_METRIC``
     - RO
     - 0
     - Last peak metric divided by 128, saturated at 0xFFFF
   * - 0x11
     - ``CATCHUP_CYCLES``
     - RO
     - 0
     - Cycles from the first to the last correlation result of the last complete catch-up pass, saturated at 0xFFFF
   * - 0x12
     - ``CATCHUP_RESULTS``
     - RO
     - 0
     - Correlation results in that pass (each chain's correlation of a position counts once)

``THRESHOLD`` and the plateau lengths act on every sample as written, and ``CONTROL`` acts as it stands. The block
acts on a write to ``CONTROL`` at the first ``core_clk`` edge after the edge that performs it. ``auto_rearm`` is read
in ``DONE``, so setting it there returns the block at once, and clearing it during a packet makes ``DONE`` wait for a
rearm. ``LOOP_PERIODS``, ``SEARCH_OFFSET``, ``SEARCH_LENGTH`` and ``XCORR_THRESHOLD`` are taken at the detection
edge and hold for that packet. Counters increment in the cycle of the event, and a read in that cycle returns the
old count. ``DETECT_COUNT`` counts detections that start a packet.

The band decision falls about 25 cycles after the edge that captures the later CFO window's last sample. A 2 MHz
packet is decided there, and a dual packet at the end of its 1 MHz search.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Update
   * - ``STATUS[4]``
     - Reads 0 from detection until the bandwidth is decided. A dual packet that aborts leaves it 0.
   * - ``STATUS[7]``
     - At the end of every 2 MHz search, the first search of a dual packet included, it takes that search's
       confirmation. At the end of a dual packet's 1 MHz search it is set if the packet is decided. Cleared by an
       abort.
   * - ``STATUS[8]``
     - Set at the band decision of a dual packet, cleared at the next detection. An abort before the band
       decision leaves it clear.
   * - ``DETECT_INDEX``
     - The detecting subband's completing index from detection, then the decided subband's reference index from
       the decision. After an abort before the band decision, and after a dual packet that aborts, it reads the
       completing index.
   * - ``TIMING_INDEX``
     - Loaded with t at the end of every confirmed 2 MHz search, the first search of a dual packet included, and
       with t of the 1 MHz search when that search decides a dual packet 1 MHz. Unchanged otherwise, so a dual
       packet that reaches its deadline after a confirmed 2 MHz search leaves the 2 MHz t.
   * - ``PEAK_METRIC``
     - Updated at the end of every search, so after a dual packet it holds the 1 MHz search's metric. A deadline
       abort in ``XCORR`` or ``XCORR_BW1`` ends no search and leaves it as it was.
   * - ``CFO_WORD``
     - Keeps a word that was driven before an abort.

Clearing ``CONTROL.enable`` in ``SEARCH`` moves the block to ``IDLE`` at once, even in the cycle of a detection. When
an abort and the end of a step fall in one cycle, the abort wins.

The search region's clock stops in ``IDLE``, so a sample captured at or before the edge that enters ``IDLE`` may
still be part way along the detection pipeline. It goes on through the pipeline when the clock runs again at the
return to ``SEARCH``, and enters the sums and the plateau count then. A plateau that such a sample completes does
not start a packet, because its completion was dropped with the enable. The block does not act on a completion at
the return edge or at the 5 edges after it, and only such samples complete there (a sample captured at the return
edge completes at its edge 6). A plateau can still complete after that on samples captured after the return, while
the window holds samples from before ``IDLE``, and such a completion starts a packet.

Resets
------

Each domain has its own reset, with asynchronous assertion and a two-flop synchronous release. While ``test_mode``
is high the synchronizers are bypassed, so the pins hold the resets directly.

Hold each reset low for at least 4 ``reg_clk`` cycles, so that the other domain sees it.

Core reset alone (``core_rst_n`` low, ``reg_clk`` running). Every core register returns to its reset value, the
CFO, correlator and averaging clocks stop (the search clock runs, since ``CONTROL.enable`` resets to 1),
``fe_agc_freeze`` falls and ``fe_cfo_word`` is zero from the asserting edge, and ``dm_valid``
falls. The sample index restarts from zero. The register side sees the core reset through a two-flop synchronizer
on ``reg_clk`` and holds ``cfg_ack`` low while the core is in reset. A beat on ``dm_*`` that was offered but not
taken is withdrawn; the demodulator must drop a partial hand-over when the core is reset.

Register reset alone (``reg_rst_n`` low, ``core_clk`` running). The register side's request, acknowledge and
synchronizer flops clear. The held address and write data have no reset and keep their values. The core sees the
register side's reset state through a two-flop synchronizer on ``core_clk`` and ignores the request while it is
set. Search, packet processing and the core registers are not affected.

Neither port accepts a transfer while the logic behind it is in reset: ``cfg_ack`` stays low, and ``dm_valid`` stays
low while the core is in reset.

.. list-table:: Outcome of a reset during a register access
   :header-rows: 1
   :widths: 22 39 39

   * - Phase when the reset asserts
     - Core reset alone
     - Register reset alone
   * - 1: ``cfg_req`` high, ``cfg_ack`` low
     - If the core had not yet performed the access, it performs it once after its reset ends. If it had, it
       performs it again after the reset ends, on the registers' reset values. ``cfg_ack`` then rises as usual.
     - The request clears. The core performs the access either completely, with the held address and data, or not
       at all. ``cfg_ack`` stays low.
   * - 2: ``cfg_req`` high, ``cfg_ack`` high
     - ``cfg_ack`` falls. If ``cfg_req`` is still high after the reset ends, the access is performed again and
       ``cfg_ack`` rises again.
     - The request and ``cfg_ack`` clear. The access was already performed once.
   * - 3: ``cfg_req`` low, ``cfg_ack`` high
     - ``cfg_ack`` falls, which completes the handshake.
     - ``cfg_ack`` clears, which completes the handshake.
   * - 4: idle
     - No effect on the port.
     - No effect on the port.

In every case the first access after the reset ends is performed normally, including one requested in the first
``reg_clk`` cycle after ``reg_rst_n`` rises. A request raised while the core is still in reset is performed once the
core reset ends. Reads have no side effects, and writes are idempotent except ``CONTROL.rearm``, which a repeat
leaves in the same state.

Scan
----

In scan shift, ``scan_en`` and ``test_mode`` are high and ``scan_clk`` (25 MHz) drives both ``core_clk`` and
``reg_clk``. There are 8 chains from ``scan_in[i]`` to ``scan_out[i]``, balanced to within 10% in length. Every
clock gate is forced open by ``scan_en``. The ``reg_clk`` flops form the end of one chain. In functional use,
hold ``scan_en`` and ``test_mode`` low; ``scan_out`` is then not specified.
