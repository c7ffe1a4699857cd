# Correlator confirmation floor bindings

# Threshold compare result and the metric's bits 22:7, by register
input found register u_xcorr_peak.found
input best_metric_high[15:0] register u_xcorr_peak.best_metric[22:7]

# xcorr_found loads the compare result through the inverter on found, whose output feeds the o22ai at xcorr_found's
# D and also found's own hold path; only the pin at xcorr_found moves
output found_confirmed_n pin _075274_/B1
