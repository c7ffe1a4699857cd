// Correlation peak search
module xcorr_peak (
  input  logic clk,
  input  logic rst_n,

  // packet control
  input  logic xcorr_start,
  input  logic bandwidth,
  input  logic [15:0] search_start,
  input  logic [15:0] xcorr_threshold,
  input  logic [styrax_pkg::XCORR_METRIC_WIDTH-1:0] rival_metric,

  // result stream from the array
  input  logic result_valid,
  input  logic result_chain,
  input  logic signed [styrax_pkg::XCORR_ACC_WIDTH-1:0] result_i,
  input  logic signed [styrax_pkg::XCORR_ACC_WIDTH-1:0] result_q,
  input  logic signed [styrax_pkg::XCORR_OFFSET_WIDTH-1:0] result_offset,
  input  logic result_confirm,
  input  logic search_end,
  input  logic confirm_end,

  // peak for the confirmation pass
  output logic peak_valid,
  output logic [8:0] peak_offset,

  // search result, held until xcorr_start falls
  output logic xcorr_done,
  output logic xcorr_found,
  output logic xcorr_beats_rival,
  output logic [15:0] timing_index,
  output logic [styrax_pkg::XCORR_METRIC_WIDTH-1:0] peak_metric
);

  localparam int ACC_WIDTH = styrax_pkg::XCORR_ACC_WIDTH;
  localparam int MAG_WIDTH = ACC_WIDTH;
  localparam int METRIC_WIDTH = styrax_pkg::XCORR_METRIC_WIDTH;

  // stream flags carried through the pipeline
  typedef struct packed {
    logic valid;
    logic chain;
    logic [8:0] offset;
    logic confirm;
    logic search_end;
    logic confirm_end;
  } tag_t;

  tag_t input_tag;
  tag_t abs_tag;
  tag_t order_tag;
  tag_t mag_tag;
  tag_t metric_tag;

  assign input_tag.valid = result_valid;
  assign input_tag.chain = result_chain;
  assign input_tag.offset = result_offset[8:0];
  assign input_tag.confirm = result_confirm;
  assign input_tag.search_end = search_end;
  assign input_tag.confirm_end = confirm_end;

  // Only the confirmation offset can be negative, and it is not kept. The chain is spent at stage 4.
  logic unused_offset;
  logic unused_chain;
  assign unused_offset = result_offset[styrax_pkg::XCORR_OFFSET_WIDTH-1];
  assign unused_chain = metric_tag.chain;

  // stage 1: absolute values
  logic [MAG_WIDTH-1:0] abs_i;
  logic [MAG_WIDTH-1:0] abs_q;

  always_ff @(posedge clk) begin
    abs_i <= result_i[ACC_WIDTH-1] ? MAG_WIDTH'(-result_i) : MAG_WIDTH'(result_i);
    abs_q <= result_q[ACC_WIDTH-1] ? MAG_WIDTH'(-result_q) : MAG_WIDTH'(result_q);
  end

  // stage 2: larger and smaller component
  logic [MAG_WIDTH-1:0] larger;
  logic [MAG_WIDTH-1:0] smaller;

  always_ff @(posedge clk) begin
    if (abs_i >= abs_q) begin
      larger <= abs_i;
      smaller <= abs_q;
    end else begin
      larger <= abs_q;
      smaller <= abs_i;
    end
  end

  // stage 3: mag = max + (min >> 1)
  logic [MAG_WIDTH-1:0] magnitude;

  always_ff @(posedge clk) begin
    magnitude <= larger + (smaller >> 1);
  end

  // stage 4: M = mag(C0) + mag(C1)
  logic [MAG_WIDTH-1:0] chain0_magnitude;
  logic [METRIC_WIDTH-1:0] metric;

  always_ff @(posedge clk) begin
    if (mag_tag.valid && !mag_tag.chain) begin
      chain0_magnitude <= magnitude;
    end
    metric <= METRIC_WIDTH'(chain0_magnitude) + METRIC_WIDTH'(magnitude);
  end

  // tags follow their data, cleared while the correlator is idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_tag <= '0;
      order_tag <= '0;
      mag_tag <= '0;
      metric_tag <= '0;
    end else if (!xcorr_start) begin
      abs_tag <= '0;
      order_tag <= '0;
      mag_tag <= '0;
      metric_tag <= '0;
    end else begin
      abs_tag <= input_tag;
      order_tag <= abs_tag;
      mag_tag <= order_tag;
      metric_tag <= mag_tag;
      metric_tag.valid <= mag_tag.valid && mag_tag.chain;
    end
  end

  // Stage 5: keep the largest metric, the lowest offset on a tie, so that the result does not depend on
  // the order of the passes.
  logic [METRIC_WIDTH-1:0] best_metric;
  logic [8:0] best_offset;
  logic better;
  logic [METRIC_WIDTH-1:0] confirm_metric;
  logic search_closed;
  logic confirm_closed;

  assign better = (metric > best_metric) || ((metric == best_metric) && (metric_tag.offset < best_offset));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_offset <= '0;
      confirm_metric <= '0;
      search_closed <= 1'b0;
      confirm_closed <= 1'b0;
    end else if (!xcorr_start) begin
      best_metric <= '0;
      best_offset <= '0;
      confirm_metric <= '0;
      search_closed <= 1'b0;
      confirm_closed <= 1'b0;
    end else begin
      if (metric_tag.valid && metric_tag.confirm) begin
        confirm_metric <= metric;
      end else if (metric_tag.valid && better) begin
        best_metric <= metric;
        best_offset <= metric_tag.offset;
      end
      if (metric_tag.search_end) begin
        search_closed <= 1'b1;
      end
      if (metric_tag.confirm_end) begin
        confirm_closed <= 1'b1;
      end
    end
  end

  assign peak_valid = search_closed;
  assign peak_offset = best_offset;

  // decide once the search, and for 2 MHz the confirmation, is complete
  logic decide;
  logic decided;
  logic confirm_earlier;
  logic found;
  logic [METRIC_WIDTH-1:0] confirm_level;

  assign decide = search_closed && (bandwidth || confirm_closed);

  // level for the earlier LTS: M_max - (M_max >> 2)
  always_ff @(posedge clk) begin
    confirm_level <= best_metric - (best_metric >> 2);
  end

  // compare first, then form the index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      confirm_earlier <= 1'b0;
      found <= 1'b0;
    end else if (!xcorr_start) begin
      decided <= 1'b0;
      confirm_earlier <= 1'b0;
      found <= 1'b0;
    end else if (decide && !decided) begin
      decided <= 1'b1;
      confirm_earlier <= !bandwidth && (confirm_metric >= confirm_level);
      found <= (best_metric >= {xcorr_threshold, 7'b0});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xcorr_done <= 1'b0;
      xcorr_found <= 1'b0;
      xcorr_beats_rival <= 1'b0;
      timing_index <= '0;
      peak_metric <= '0;
    end else if (!xcorr_start) begin
      xcorr_done <= 1'b0;
      xcorr_found <= 1'b0;
      xcorr_beats_rival <= 1'b0;
      timing_index <= '0;
      peak_metric <= '0;
    end else if (decided && !xcorr_done) begin
      xcorr_done <= 1'b1;
      xcorr_found <= found;
      xcorr_beats_rival <= best_metric > rival_metric;
      timing_index <= search_start + 16'(best_offset) - (confirm_earlier ? 16'd128 : 16'd0);
      peak_metric <= best_metric;
    end
  end

endmodule
