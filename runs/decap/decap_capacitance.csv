# written by scripts/decap_capacitance.py
cell,corner,supply_v,temperature_c,area_um2,c_ff_10mhz,c_ff_100mhz,c_ff_per_um2,model_leakage_nw,liberty_leakage_nw
sky130_fd_sc_hd__decap_3,tt,1.80,25,3.7536,6.768,6.768,1.803,<1.8e-06,0.00324
sky130_fd_sc_hd__decap_3,ss,1.60,100,3.7536,6.638,6.638,1.768,<1.6e-06,0.003033
sky130_fd_sc_hd__decap_3,ff,1.95,-40,3.7536,6.852,6.852,1.825,<1.9e-06,0.003802
sky130_fd_sc_hd__decap_4,tt,1.80,25,5.0048,11.771,11.771,2.352,<1.8e-06,0.00324
sky130_fd_sc_hd__decap_4,ss,1.60,100,5.0048,11.556,11.556,2.309,<1.6e-06,0.003113
sky130_fd_sc_hd__decap_4,ff,1.95,-40,5.0048,11.907,11.907,2.379,<1.9e-06,0.003802
sky130_fd_sc_hd__decap_6,tt,1.80,25,7.5072,21.740,21.740,2.896,<1.8e-06,0.00324
sky130_fd_sc_hd__decap_6,ss,1.60,100,7.5072,21.328,21.328,2.841,<1.6e-06,0.003274
sky130_fd_sc_hd__decap_6,ff,1.95,-40,7.5072,21.988,21.988,2.929,<1.9e-06,0.003802
sky130_fd_sc_hd__decap_8,tt,1.80,25,10.0096,31.725,31.725,3.170,<1.8e-06,0.00324
sky130_fd_sc_hd__decap_8,ss,1.60,100,10.0096,31.142,31.142,3.111,<1.6e-06,0.003434
sky130_fd_sc_hd__decap_8,ff,1.95,-40,10.0096,32.081,32.081,3.205,<1.9e-06,0.003802
sky130_fd_sc_hd__decap_12,tt,1.80,25,15.0144,51.695,51.695,3.443,<1.8e-06,0.00324
sky130_fd_sc_hd__decap_12,ss,1.60,100,15.0144,50.755,50.755,3.380,<1.6e-06,0.003755
sky130_fd_sc_hd__decap_12,ff,1.95,-40,15.0144,52.270,52.270,3.481,<1.9e-06,0.003802
