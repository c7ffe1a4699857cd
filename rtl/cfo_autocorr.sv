// CFO window autocorrelator
module cfo_autocorr
  import styrax_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfo_start,
  input  logic [15:0] reference_index_bw2,
  input  logic [15:0] reference_index_bw1,
  input  logic strong_bw2,
  input  logic [2:0] loop_periods,
  input  logic [15:0] stored_index_bw2,
  input  logic [15:0] stored_index_bw1,
  output logic hist_read_req,
  output logic [1:0] hist_read_stream,
  output logic [8:0] hist_read_addr,
  input  logic hist_read_ready,
  input  logic hist_read_valid,
  // only the 12-bit value of each component enters the sum
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hist_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic correct_read_req,
  input  logic [1:0] correct_read_stream,
  input  logic [8:0] correct_read_addr,
  output logic bandwidth_valid,
  output logic dual,
  output logic estimate_valid,
  output logic [31:0] estimate_i,
  output logic [31:0] estimate_q
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    DECIDE,
    EMIT,
    FINISHED
  } phase_t;

  phase_t phase;
  logic [2:0] period;
  logic [2:0] decide_step;
  logic cfo_subband;
  logic bandwidth_known;

  // Sample scheduling
  logic [15:0] next_bw2;
  logic [15:0] next_bw1;
  logic [5:0] remaining_bw2;
  logic [5:0] remaining_bw1;
  logic stored_bw2;
  logic stored_bw1;
  logic settled;
  logic issuing;
  logic group_subband;
  logic [1:0] read_step;
  logic [3:0] outstanding;
  logic take_bw2;
  logic take_bw1;
  logic read_taken;
  logic group_end;
  logic [8:0] group_addr;
  logic [8:0] lag_addr;

  function automatic logic is_stored(input logic [15:0] stored_index, input logic [15:0] index);
    logic [15:0] distance;
    distance = stored_index - index;
    return distance != 16'd0 && !distance[15];
  endfunction

  // choose a stream group whose newest sample is in the SRAM
  assign take_bw2 = phase == RUN && !issuing && settled && remaining_bw2 != 6'd0 && stored_bw2 &&
                    (outstanding == 4'd0 || !group_subband) && outstanding < 4'd8;
  assign take_bw1 = phase == RUN && !issuing && settled && remaining_bw1 != 6'd0 && stored_bw1 &&
                    (outstanding == 4'd0 || group_subband) && outstanding < 4'd8 && !take_bw2;

  // read x[n] then x[n - W] of chain 0, then of chain 1
  assign group_addr = group_subband ? next_bw1[8:0] : next_bw2[8:0];
  assign lag_addr = group_addr - (group_subband ? 9'(STF_PERIOD_BW1) : 9'(STF_PERIOD_BW2));
  assign read_taken = issuing && cfo_start && hist_read_ready;
  assign group_end = read_taken && read_step == 2'd3;

  always_comb begin
    if (issuing && cfo_start) begin
      hist_read_req = 1'b1;
      hist_read_stream = {group_subband, read_step[1]};
      hist_read_addr = read_step[0] ? lag_addr : group_addr;
    end else begin
      hist_read_req = correct_read_req;
      hist_read_stream = correct_read_stream;
      hist_read_addr = correct_read_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_bw2 <= 1'b0;
      stored_bw1 <= 1'b0;
    end else begin
      stored_bw2 <= is_stored(stored_index_bw2, next_bw2);
      stored_bw1 <= is_stored(stored_index_bw1, next_bw1);
    end
  end

  // Operand pairing
  logic active;
  logic word_odd;
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic pair_valid;
  logic pair_subband;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] lagged_i;
  logic signed [11:0] lagged_q;

  assign active = cfo_start && phase != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_odd <= 1'b0;
      pair_valid <= 1'b0;
      pair_subband <= 1'b0;
    end else begin
      pair_valid <= active && hist_read_valid && word_odd;
      if (!active) begin
        word_odd <= 1'b0;
      end else if (hist_read_valid) begin
        word_odd <= !word_odd;
        pair_subband <= group_subband;
      end
    end
  end

  // Gate the held word on an even read word, and the operand pair on an odd one
  logic held_clk;
  logic pair_clk;

  local_clock_gate u_clock_gate_held (
    .clk(clk),
    .enable(hist_read_valid && !word_odd),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  local_clock_gate u_clock_gate_pair (
    .clk(clk),
    .enable(hist_read_valid && word_odd),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  // take the 12-bit value of each stored component
  always_ff @(posedge held_clk) begin
    held_i <= hist_read_data[31:20];
    held_q <= hist_read_data[15:4];
  end

  always_ff @(posedge pair_clk) begin
    sample_i <= held_i;
    sample_q <= held_q;
    lagged_i <= hist_read_data[31:20];
    lagged_q <= hist_read_data[15:4];
  end

  // Products, real part then imaginary part
  logic imaginary_turn;
  logic product_valid;
  logic product_imaginary;
  logic product_subband;
  logic signed [11:0] first_operand;
  logic signed [11:0] second_operand;
  logic signed [23:0] product_first;
  logic signed [23:0] product_second;
  logic sum_valid;
  logic sum_imaginary;
  logic sum_subband;
  logic signed [24:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imaginary_turn <= 1'b0;
      product_valid <= 1'b0;
      product_imaginary <= 1'b0;
      product_subband <= 1'b0;
      sum_valid <= 1'b0;
      sum_imaginary <= 1'b0;
      sum_subband <= 1'b0;
    end else begin
      imaginary_turn <= pair_valid && active;
      product_valid <= (pair_valid || imaginary_turn) && active;
      product_imaginary <= imaginary_turn;
      product_subband <= pair_subband;
      sum_valid <= product_valid && active;
      sum_imaginary <= product_imaginary;
      sum_subband <= product_subband;
    end
  end

  // x[n] conj(x[n-W]): Re = si li + sq lq, Im = sq li - si lq
  assign first_operand = imaginary_turn ? sample_q : sample_i;
  assign second_operand = imaginary_turn ? sample_i : sample_q;

  always_ff @(posedge clk) begin
    product_first <= 24'(first_operand) * 24'(lagged_i);
    product_second <= 24'(second_operand) * 24'(lagged_q);
    if (product_imaginary) begin
      sum <= 25'(product_first) - 25'(product_second);
    end else begin
      sum <= 25'(product_first) + 25'(product_second);
    end
  end

  // Accumulators
  logic signed [31:0] sum_bw2_i;
  logic signed [31:0] sum_bw2_q;
  logic signed [31:0] sum_bw1_i;
  logic signed [31:0] sum_bw1_q;
  logic signed [31:0] accumulated;
  logic signed [31:0] addend;
  logic clear_sums;
  logic pipeline_empty;
  logic [3:0] sum_load;
  logic [3:0] sum_clk;

  assign clear_sums = (phase == IDLE && cfo_start) || phase == EMIT;

  always_comb begin
    case ({sum_subband, sum_imaginary})
      2'b00: addend = sum_bw2_i;
      2'b01: addend = sum_bw2_q;
      2'b10: addend = sum_bw1_i;
      default: addend = sum_bw1_q;
    endcase
  end

  assign accumulated = addend + 32'(sum);

  // Gate each accumulator on a clear, or on a sum that adds to it
  assign sum_load = {4{clear_sums}} | ({3'd0, sum_valid} << {sum_subband, sum_imaginary});

  local_clock_gate u_clock_gate_sum_bw2_i (
    .clk(clk),
    .enable(sum_load[0]),
    .test_enable(scan_en),
    .gated_clk(sum_clk[0])
  );

  local_clock_gate u_clock_gate_sum_bw2_q (
    .clk(clk),
    .enable(sum_load[1]),
    .test_enable(scan_en),
    .gated_clk(sum_clk[1])
  );

  local_clock_gate u_clock_gate_sum_bw1_i (
    .clk(clk),
    .enable(sum_load[2]),
    .test_enable(scan_en),
    .gated_clk(sum_clk[2])
  );

  local_clock_gate u_clock_gate_sum_bw1_q (
    .clk(clk),
    .enable(sum_load[3]),
    .test_enable(scan_en),
    .gated_clk(sum_clk[3])
  );

  always_ff @(posedge sum_clk[0]) begin
    sum_bw2_i <= clear_sums ? '0 : accumulated;
  end

  always_ff @(posedge sum_clk[1]) begin
    sum_bw2_q <= clear_sums ? '0 : accumulated;
  end

  always_ff @(posedge sum_clk[2]) begin
    sum_bw1_i <= clear_sums ? '0 : accumulated;
  end

  always_ff @(posedge sum_clk[3]) begin
    sum_bw1_q <= clear_sums ? '0 : accumulated;
  end

  assign pipeline_empty = outstanding == 4'd0 && !word_odd && !pair_valid && !imaginary_turn &&
                          !product_valid && !sum_valid;

  // Band decision, mag(z) = max + min / 2. A packet is searched in both bandwidths, with the CFO
  // path on the 1 MHz subband, unless 16 mag(L1) < 5 mag(L2) and the 2 MHz strong test passed at m2.
  logic signed [31:0] decide_i;
  logic signed [31:0] decide_q;
  logic sign_i;
  logic sign_q;
  logic [31:0] folded_i;
  logic [31:0] folded_q;
  logic i_larger;
  logic [31:0] folded_large;
  logic [31:0] folded_small;
  logic sign_large;
  logic sign_small;
  logic [31:0] magnitude;
  logic [31:0] magnitude_bw1;
  logic [31:0] magnitude_bw2;
  logic signed [37:0] decision_margin;

  // 1 MHz first, then 2 MHz
  assign decide_i = decide_step < 3'd3 ? sum_bw1_i : sum_bw2_i;
  assign decide_q = decide_step < 3'd3 ? sum_bw1_q : sum_bw2_q;

  // Take |x| as the ones' complement plus the sign bit. Each sign enters the next sum as a carry, so the
  // absolute values need neither a negation nor a register of their own.
  assign sign_i = decide_i[31];
  assign sign_q = decide_q[31];
  assign folded_i = decide_i ^ {32{sign_i}};
  assign folded_q = decide_q ^ {32{sign_q}};

  // max + floor(min / 2); a negative min adds its carry only where its ones' complement is odd
  assign folded_large = i_larger ? folded_i : folded_q;
  assign folded_small = i_larger ? folded_q : folded_i;
  assign sign_large = i_larger ? sign_i : sign_q;
  assign sign_small = i_larger ? sign_q : sign_i;
  assign magnitude = folded_large + (folded_small >> 1) + 32'(sign_large) + 32'(sign_small && folded_small[0]);

  // 16 mag(L1) - 5 mag(L2)
  assign decision_margin = {2'b0, magnitude_bw1, 4'b0} - {6'b0, magnitude_bw2} - {4'b0, magnitude_bw2, 2'b0};

  // order by the ones' complements, with the sign breaking a tie
  always_ff @(posedge clk) begin
    if (phase == DECIDE && (decide_step == 3'd0 || decide_step == 3'd3)) begin
      i_larger <= {folded_i, sign_i} >= {folded_q, sign_q};
    end
  end

  // Gate each magnitude on its own decision step
  logic magnitude_bw1_clk;
  logic magnitude_bw2_clk;

  local_clock_gate u_clock_gate_magnitude_bw1 (
    .clk(clk),
    .enable(phase == DECIDE && decide_step == 3'd1),
    .test_enable(scan_en),
    .gated_clk(magnitude_bw1_clk)
  );

  local_clock_gate u_clock_gate_magnitude_bw2 (
    .clk(clk),
    .enable(phase == DECIDE && decide_step == 3'd4),
    .test_enable(scan_en),
    .gated_clk(magnitude_bw2_clk)
  );

  always_ff @(posedge magnitude_bw1_clk) begin
    magnitude_bw1 <= magnitude;
  end

  always_ff @(posedge magnitude_bw2_clk) begin
    magnitude_bw2 <= magnitude;
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      period <= 3'd0;
      decide_step <= 3'd0;
      cfo_subband <= 1'b0;
      bandwidth_known <= 1'b0;
      next_bw2 <= 16'd0;
      next_bw1 <= 16'd0;
      remaining_bw2 <= 6'd0;
      remaining_bw1 <= 6'd0;
      settled <= 1'b0;
      issuing <= 1'b0;
      group_subband <= 1'b0;
      read_step <= 2'd0;
      outstanding <= 4'd0;
    end else if (!cfo_start) begin
      phase <= IDLE;
      period <= 3'd0;
      decide_step <= 3'd0;
      cfo_subband <= 1'b0;
      bandwidth_known <= 1'b0;
      remaining_bw2 <= 6'd0;
      remaining_bw1 <= 6'd0;
      settled <= 1'b0;
      issuing <= 1'b0;
      group_subband <= 1'b0;
      read_step <= 2'd0;
      outstanding <= 4'd0;
    end else begin
      // count reads in flight
      case ({read_taken, hist_read_valid && phase != IDLE})
        2'b10: outstanding <= outstanding + 4'd1;
        2'b01: outstanding <= outstanding - 4'd1;
        default: begin
        end
      endcase

      settled <= !group_end;

      if (take_bw2 || take_bw1) begin
        issuing <= 1'b1;
        group_subband <= take_bw1;
        read_step <= 2'd0;
      end

      if (read_taken) begin
        read_step <= read_step + 2'd1;
      end

      // step to the next sample after the fourth read
      if (group_end) begin
        issuing <= 1'b0;
        if (group_subband) begin
          next_bw1 <= next_bw1 + 16'd1;
          remaining_bw1 <= remaining_bw1 - 6'd1;
        end else begin
          next_bw2 <= next_bw2 + 16'd1;
          remaining_bw2 <= remaining_bw2 - 6'd1;
        end
      end

      case (phase)
        IDLE: begin
          phase <= RUN;
          settled <= 1'b0;
          next_bw2 <= reference_index_bw2 + 16'd1;
          next_bw1 <= reference_index_bw1 + 16'd1;
          remaining_bw2 <= 6'(STF_PERIOD_BW2);
          remaining_bw1 <= 6'(STF_PERIOD_BW1);
        end
        RUN: begin
          if (remaining_bw2 == 6'd0 && remaining_bw1 == 6'd0 && !issuing) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            phase <= bandwidth_known ? EMIT : DECIDE;
          end
        end
        DECIDE: begin
          decide_step <= decide_step + 3'd1;
          if (decide_step == 3'd7) begin
            phase <= EMIT;
            bandwidth_known <= 1'b1;
            cfo_subband <= decision_margin >= 38'sd0 || !strong_bw2;
          end
        end
        EMIT: begin
          // continue with the next period of the decided subband
          if (period == loop_periods) begin
            phase <= FINISHED;
          end else begin
            phase <= RUN;
            period <= period + 3'd1;
            settled <= 1'b0;
            if (cfo_subband) begin
              remaining_bw1 <= 6'(STF_PERIOD_BW1);
            end else begin
              remaining_bw2 <= 6'(STF_PERIOD_BW2);
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Results
  assign bandwidth_valid = bandwidth_known && cfo_start;
  assign dual = cfo_subband;
  assign estimate_valid = phase == EMIT && cfo_start;
  assign estimate_i = cfo_subband ? sum_bw1_i : sum_bw2_i;
  assign estimate_q = cfo_subband ? sum_bw1_q : sum_bw2_q;

endmodule
