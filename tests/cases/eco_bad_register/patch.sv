// ECO test patch bound to a register the layout lacks

module eco_bad_register_patch (
  input  logic [3:0] detect_total,
  input  logic status_bit_9_n,
  output logic status_bit_9_patched_n
);

  assign status_bit_9_patched_n = status_bit_9_n & ~(&detect_total);

endmodule
