// Styrax-SYNC shared parameters
package styrax_pkg;

  // correlator size, set from the first synthesis
  parameter int LANES = 24;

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

  // packet states, as read in STATUS
  typedef enum logic [3:0] {
    STATE_IDLE = 4'd0,
    STATE_SEARCH = 4'd1,
    STATE_CFO = 4'd2,
    STATE_CORRECT = 4'd3,
    STATE_XCORR = 4'd4,
    STATE_AVERAGE = 4'd5,
    STATE_HANDOVER = 4'd6,
    STATE_DONE = 4'd7,
    STATE_XCORR_BW1 = 4'd8
  } state_t;

  // packet deadline in core_clk cycles
  parameter int DEADLINE_BW2 = 12800;
  parameter int DEADLINE_BW1 = 25600;

  // failing samples that end a plateau during the CFO estimate
  parameter int PLATEAU_LOSS_SAMPLES = 8;

  // edges after a return from IDLE in which a sample captured before it can still complete a plateau
  parameter int RESUME_EDGES = 6;

  // timing positions searched at most
  parameter int SEARCH_LENGTH_MAX = 320;

  // register file
  parameter logic [15:0] BLOCK_ID = 16'h5359;

  // correlator arithmetic
  parameter int XCORR_SAMPLE_WIDTH = 10;
  parameter int XCORR_COEF_WIDTH = 4;
  parameter int XCORR_PRODUCT_WIDTH = 15;
  parameter int XCORR_ACC_WIDTH = 22;
  parameter int XCORR_METRIC_WIDTH = 23;

  // correlator result stream offsets, relative to the first searched position
  parameter int XCORR_OFFSET_WIDTH = 10;

endpackage
