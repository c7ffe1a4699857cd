Decap cell capacitance
======================

Before detailed routing, free row space is filled with the sky130_fd_sc_hd decap cells ``decap_3``, ``decap_4``,
``decap_6``, ``decap_8`` and ``decap_12``. ``decap_capacitance.csv`` gives the capacitance that each cell adds
between ``VPWR`` and ``VGND`` and its leakage, estimated from the PDK's device models, next to the leakage in the
Liberty files that the power analysis reads. The CSV is written by ``scripts/decap_capacitance.py``.

Each decap is one nfet with its gate on ``VPWR`` and one high-Vt pfet with its gate on ``VGND``, with source,
drain and body on the other rail, so both channels are in inversion. The script reads the cells' transistor
netlists from the PDK's sky130_fd_sc_hd SPICE netlist and writes one ngspice deck per corner into the folder that
you name. Each deck loads the combined sky130 models (section ``tt``, ``ss`` or ``ff``), ties ``VPB`` to ``VPWR`` and
``VNB`` to ``VGND``, and drives each cell from its own supply at the corner's voltage with a 1 V AC term. ngspice
runs in batch mode. The capacitance is C = -Im(I) / (2 pi f) from AC analyses at 10 MHz and 100 MHz, and the
leakage is the supply current at the operating point times the supply voltage. The corners are those of the
Liberty files the flow uses (tt at 1.80 V and 25 C, ss at 1.60 V and 100 C, ff at 1.95 V and -40 C). Area is the
cell's LEF size, which the script checks against the Liberty area.

To regenerate the table, run the following from the top of the repository (about 25 s):

.. code-block:: shell

   python3 scripts/decap_capacitance.py build/decap --csv runs/decap/decap_capacitance.csv

Results
-------

Figures are from one run of the script with ngspice-45 on open_pdks 1.0.493. The capacitance is the same at
10 MHz and 100 MHz to the last digit, so one column is shown.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - C at tt (fF)
     - C per area at tt (fF/um2)
     - C at ss (fF)
     - C at ff (fF)
     - Liberty leakage at tt (nW)
     - Liberty leakage at ss (nW)
   * - ``decap_3``
     - 3.75
     - 6.77
     - 1.80
     - 6.64
     - 6.85
     - 0.00324
     - 0.00303
   * - ``decap_4``
     - 5.00
     - 11.77
     - 2.35
     - 11.56
     - 11.91
     - 0.00324
     - 0.00311
   * - ``decap_6``
     - 7.51
     - 21.74
     - 2.90
     - 21.33
     - 21.99
     - 0.00324
     - 0.00327
   * - ``decap_8``
     - 10.01
     - 31.73
     - 3.17
     - 31.14
     - 32.08
     - 0.00324
     - 0.00343
   * - ``decap_12``
     - 15.01
     - 51.70
     - 3.44
     - 50.76
     - 52.27
     - 0.00324
     - 0.00376

The wider cells give more capacitance per area because the gate length grows with the cell while the
diffusion and rail overhead stays fixed.

What is and is not included
---------------------------

These are estimates from the device models. They contain the gate capacitance of the two transistors, with
overlap and fringe as the models give them. Wiring capacitance (the cell's rails and any routing over it) is not
included, and neither is the n-well to substrate junction between ``VPB`` and ``VNB``, because neither is in the
transistor netlist. The source and drain junctions are at zero bias and add nothing.

The models are quasi-static and have no gate resistance (``acnqsmod`` and ``rgatemod`` are 0), which is why the two
frequencies agree. The table therefore does not show how far the channel resistance of the long gates lowers the
capacitance at high frequency.

The models give no DC current through a decap. Gate tunnelling is off in them (``igcmod`` and ``igbmod`` are 0) and
every junction is at zero bias, so ngspice reports a residue of about 1e-17 A. The CSV writes the model leakage
as a bound of 1 fA times the supply (``<1.8e-06`` nW at tt) rather than as a value. The Liberty leakage at tt and
ff is the same for every decap and equals a 1 pS conductance across the supply (1 pS times 1.80 V squared is
0.00324 nW), so it does not scale with the cell. Only at ss does it grow with the cell's length.
