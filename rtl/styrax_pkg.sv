// Styrax-SYNC shared parameters
package styrax_pkg;

  // correlator size, set from the first synthesis
  parameter int LANES = 32;

  // sample formats
  parameter int FE_WIDTH = 12;
  parameter int SAMPLE_WIDTH = 16;
  parameter int QUANT_WIDTH = 4;

  // history and averaging memories
  parameter int HIST_DEPTH = 512;
  parameter int HIST_ADDR_WIDTH = 9;
  parameter int AVG_DEPTH = 256;
  parameter int AVG_ADDR_WIDTH = 8;

  // STF period in samples of each subband
  parameter int STF_PERIOD_BW2 = 32;
  parameter int STF_PERIOD_BW1 = 16;

  // correlator
  parameter int XCORR_TAPS = 128;

  // stream numbering: {subband, chain}
  typedef enum logic [1:0] {
    STREAM_C0_BW2 = 2'd0,
    STREAM_C1_BW2 = 2'd1,
    STREAM_C0_BW1 = 2'd2,
    STREAM_C1_BW1 = 2'd3
  } stream_t;

  // regional clock gates
  typedef enum logic [1:0] {
    REGION_SEARCH = 2'd0,
    REGION_CFO = 2'd1,
    REGION_XCORR = 2'd2,
    REGION_AVG = 2'd3
  } region_t;

endpackage
