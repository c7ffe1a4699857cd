// ECO patch: confirmation floor of the correlator peak

module eco_xcorr_floor_patch (
  input  logic found,
  input  logic [15:0] best_metric_high,
  output logic found_confirmed_n
);

  // Confirm only a peak of 128 or more; xcorr_found takes the result inverted
  assign found_confirmed_n = ~(found & |best_metric_high);

endmodule
