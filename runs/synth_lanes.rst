First synthesis and the choice of LANES
=======================================

The whole block was synthesized at the slow corner and 12.5 ns, flat, with every register kept by name, at three
lane counts. The RTL was the first complete set of units (before top-level integration was finished, so a few units'
outputs were still open and their counts are a little low). Cell area excludes the six SRAM macros
(1,519,579 um2).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
   * - 24
     - 54,159
     - 10,906
     - 585,326
   * - 32
     - 61,401
     - 12,001
     - 647,351
   * - 48
     - 71,246
     - 14,188
     - 763,948

Each lane costs about 900 cells. The rest of the block, about 32,500 cells, is already near the 36,000-cell estimate:
the four sliding autocorrelators' circular buffers and their read multiplexers, the unrolled rotator and the
correlator's coefficient ring are each larger than the plan's first estimates. No lane count in 24 to 48 comes near
36,000, and 24 comes nearest, so ``LANES`` is set to 24. The count stays well under the sign-off ceiling of 72,000
planned cells (1.5 times that for the synthesized netlist). The function is unchanged; the estimate was low.

At 24 lanes the live 2 MHz streams take 63% of the array, and the schedule model (``model/schedule.py``) shows
real-time service and the catch-up deadline within the search bound.
