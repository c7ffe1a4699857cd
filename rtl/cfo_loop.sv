// CFO loop and stored-sample correction
module cfo_loop (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfo_start,
  input  logic correct_start,
  input  logic [2:0] loop_periods,
  input  logic [15:0] search_start_bw2,
  input  logic [15:0] search_start_bw1,
  input  logic [15:0] capture_index_bw2,
  input  logic [15:0] capture_index_bw1,
  input  logic [15:0] stored_index_bw2,
  input  logic [15:0] stored_index_bw1,
  input  logic bandwidth_valid,
  input  logic dual,
  input  logic estimate_valid,
  input  logic [31:0] estimate_i,
  input  logic [31:0] estimate_q,
  output logic cfo_done,
  output logic [15:0] cfo_word,
  output logic correct_done,
  output logic correct_read_req,
  output logic [1:0] correct_read_stream,
  output logic [8:0] correct_read_addr,
  input  logic hist_read_ready,
  input  logic hist_read_valid,
  input  logic [31:0] hist_read_data,
  output logic hist_write_req,
  output logic [1:0] hist_write_stream,
  output logic [8:0] hist_write_addr,
  output logic [31:0] hist_write_data,
  input  logic hist_write_ready,
  output logic rotator_flush,
  output logic rotator_in_valid,
  output logic rotator_in_rotate,
  output logic rotator_in_normalize,
  output logic rotator_in_scale,
  output logic [31:0] rotator_in_x,
  output logic [31:0] rotator_in_y,
  output logic [15:0] rotator_in_angle,
  input  logic rotator_out_valid,
  input  logic [23:0] rotator_out_x,
  input  logic [23:0] rotator_out_y,
  input  logic [15:0] rotator_out_angle,
  input  logic rotator_sample_valid,
  input  logic [15:0] rotator_sample_i,
  input  logic [15:0] rotator_sample_q
);

  localparam int QUEUE_DEPTH = 8;
  localparam int ROTATOR_LOOP = 4;

  typedef enum logic [3:0] {
    IDLE,
    ESTIMATE,
    COARSE,
    ROTATE,
    VECTOR,
    UPDATE,
    UPDATE_SUM,
    WORD,
    FINAL,
    TAKEOVER,
    SPAN,
    MULTIPLY,
    CORRECT,
    CORRECTED
  } state_t;

  state_t state;
  logic stopped;
  logic packet_dual;
  logic [2:0] period;
  logic word_ready;

  assign stopped = !cfo_start && !correct_start;

  // Loop registers, units of 2^-21 turns per 2 MHz sample
  logic signed [19:0] coarse_frequency;
  logic signed [19:0] integral;
  logic signed [19:0] frequency;
  logic signed [19:0] partial;
  logic signed [15:0] error;
  logic signed [20:0] word_rounded;

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign word_rounded = (21'(frequency) + 21'sd16) >>> 5;

  // Correction registers
  logic [2:0] takeover_count;
  logic [15:0] takeover_index_bw2;
  logic [15:0] takeover_index_bw1;
  logic [15:0] takeover_index;
  logic [15:0] search_start;
  logic correct_subband;
  logic subband_finished;
  logic [15:0] span;
  logic [15:0] step;
  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [15:0] data_angle;
  logic data_chain;
  logic [15:0] read_index;
  logic read_chain;
  logic [15:0] write_index;
  logic write_chain;
  logic [15:0] read_next;
  logic read_stored;
  logic [ROTATOR_LOOP-1:0] recent_reads;
  logic [3:0] in_flight;
  logic can_read;
  logic read_taken;
  logic write_taken;
  logic sample_arrived;

  function automatic logic is_stored(input logic [15:0] stored_index, input logic [15:0] index);
    logic [15:0] distance;
    distance = stored_index - index;
    return distance != 16'd0 && !distance[15];
  endfunction

  // correct the 2 MHz subband, then for a dual packet the 1 MHz subband
  assign takeover_index = correct_subband ? takeover_index_bw1 : takeover_index_bw2;
  assign search_start = correct_subband ? search_start_bw1 : search_start_bw2;
  assign span = takeover_index - search_start;

  // phase advance per sample, 2w on the 1 MHz subband
  assign step = correct_subband ? {cfo_word[14:0], 1'b0} : cfo_word;

  // Write queue
  // The entries stay one packed array, written by one gated block each, so that their registers keep the names
  // of release 1.2 for the equivalence check.
  /* verilator lint_off MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0][31:0] queue_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic queue_push;
  logic [QUEUE_DEPTH-1:0] entry_push;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  assign queue_push = rotator_sample_valid && state == CORRECT;
  assign entry_push = {QUEUE_DEPTH{queue_push}} & (QUEUE_DEPTH'(1) << queue_tail);

  // Gate each entry on a push into it
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    local_clock_gate u_clock_gate_entry (
      .clk(clk),
      .enable(entry_push[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      queue_data[entry] <= {rotator_sample_i, rotator_sample_q};
    end
  end

  // Port 0 requests, reads first
  // A read's sample enters the rotator a fixed number of cycles later, and the rotator cannot take an operation
  // four cycles after another, so no read follows another by four cycles. A write waits while a read is asked for.
  assign can_read = state == CORRECT && read_index != takeover_index && read_stored &&
                    in_flight < 4'(QUEUE_DEPTH) && !recent_reads[ROTATOR_LOOP-1];
  assign correct_read_req = can_read && correct_start;
  assign correct_read_stream = {correct_subband, read_chain};
  assign correct_read_addr = read_index[8:0];
  assign read_taken = correct_read_req && hist_read_ready;

  assign hist_write_req = state == CORRECT && queue_count != 4'd0 && correct_start && !can_read;
  assign hist_write_stream = {correct_subband, write_chain};
  assign hist_write_addr = write_index[8:0];
  assign hist_write_data = queue_data[queue_head];
  assign write_taken = hist_write_req && hist_write_ready;

  assign sample_arrived = hist_read_valid && state == CORRECT && correct_start;

  // Rotator operands
  always_comb begin
    rotator_in_valid = 1'b0;
    rotator_in_rotate = 1'b0;
    rotator_in_normalize = 1'b0;
    rotator_in_scale = 1'b0;
    rotator_in_x = estimate_i;
    rotator_in_y = estimate_q;
    rotator_in_angle = -frequency[15:0];
    case (state)
      ESTIMATE: begin
        // vector L0, or turn Lm back by the phase already predicted
        rotator_in_valid = estimate_valid;
        rotator_in_rotate = period != 3'd0;
        rotator_in_normalize = 1'b1;
      end
      ROTATE: begin
        rotator_in_valid = rotator_out_valid;
        rotator_in_x = 32'(signed'(rotator_out_x));
        rotator_in_y = 32'(signed'(rotator_out_y));
      end
      CORRECT: begin
        rotator_in_valid = sample_arrived;
        rotator_in_rotate = 1'b1;
        rotator_in_scale = 1'b1;
        rotator_in_x = 32'(signed'({hist_read_data[31:16], 4'd0}));
        rotator_in_y = 32'(signed'({hist_read_data[15:0], 4'd0}));
        rotator_in_angle = data_angle;
      end
      default: begin
      end
    endcase
  end

  assign rotator_flush = stopped;

  // look ahead to the index of the next read, so that reads can follow each other
  assign read_next = read_index + 16'(read_taken && read_chain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stored <= 1'b0;
      recent_reads <= '0;
    end else begin
      read_stored <= is_stored(correct_subband ? stored_index_bw1 : stored_index_bw2, read_next);
      recent_reads <= {recent_reads[ROTATOR_LOOP-2:0], read_taken};
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      packet_dual <= 1'b0;
      period <= 3'd0;
      word_ready <= 1'b0;
      cfo_word <= 16'd0;
      coarse_frequency <= 20'sd0;
      integral <= 20'sd0;
      frequency <= 20'sd0;
      partial <= 20'sd0;
      error <= 16'sd0;
      takeover_count <= 3'd0;
      takeover_index_bw2 <= 16'd0;
      takeover_index_bw1 <= 16'd0;
      correct_subband <= 1'b0;
      multiplicand <= 16'd0;
      multiplier <= 16'd0;
      data_angle <= 16'd0;
      data_chain <= 1'b0;
      read_index <= 16'd0;
      read_chain <= 1'b0;
      write_index <= 16'd0;
      write_chain <= 1'b0;
      in_flight <= 4'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else if (stopped) begin
      state <= IDLE;
      packet_dual <= 1'b0;
      period <= 3'd0;
      word_ready <= 1'b0;
      cfo_word <= 16'd0;
      in_flight <= 4'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (bandwidth_valid) begin
        packet_dual <= dual;
      end

      case (state)
        IDLE: begin
          if (cfo_start) begin
            state <= ESTIMATE;
            period <= 3'd0;
          end
        end
        ESTIMATE: begin
          if (estimate_valid) begin
            state <= period == 3'd0 ? COARSE : ROTATE;
          end
        end
        COARSE: begin
          if (rotator_out_valid) begin
            coarse_frequency <= 20'(signed'(rotator_out_angle));
            frequency <= 20'(signed'(rotator_out_angle));
            integral <= 20'sd0;
            period <= 3'd1;
            state <= loop_periods == 3'd0 ? WORD : ESTIMATE;
          end
        end
        ROTATE: begin
          if (rotator_out_valid) begin
            state <= VECTOR;
          end
        end
        VECTOR: begin
          if (rotator_out_valid) begin
            error <= rotator_out_angle;
            state <= UPDATE;
          end
        end
        UPDATE: begin
          integral <= integral + 20'(error >>> 2) + 20'(error >>> 3);
          partial <= coarse_frequency + 20'(error >>> 4);
          state <= UPDATE_SUM;
        end
        UPDATE_SUM: begin
          frequency <= partial + integral;
          if (period == loop_periods) begin
            state <= WORD;
          end else begin
            period <= period + 3'd1;
            state <= ESTIMATE;
          end
        end
        WORD: begin
          cfo_word <= saturate16(word_rounded);
          word_ready <= 1'b1;
          state <= FINAL;
        end
        FINAL: begin
          if (correct_start) begin
            takeover_count <= 3'd1;
            state <= TAKEOVER;
          end
        end
        TAKEOVER: begin
          // sample n1 is the first captured at E + 8 or later
          takeover_count <= takeover_count + 3'd1;
          if (takeover_count == 3'd7) begin
            takeover_index_bw2 <= capture_index_bw2 + 16'd1;
            takeover_index_bw1 <= capture_index_bw1 + 16'd1;
            correct_subband <= 1'b0;
            state <= SPAN;
          end
        end
        SPAN: begin
          read_index <= search_start;
          read_chain <= 1'b0;
          write_index <= search_start;
          write_chain <= 1'b0;
          data_chain <= 1'b0;
          data_angle <= 16'd0;
          multiplicand <= step;
          multiplier <= span;
          if (span != 16'd0 && !span[15]) begin
            state <= MULTIPLY;
          end else if (subband_finished) begin
            state <= CORRECTED;
          end else begin
            correct_subband <= 1'b1;
          end
        end
        MULTIPLY: begin
          // ((n1 - p_lo) v) mod 2^16, one bit per cycle
          if (multiplier == 16'd0) begin
            state <= CORRECT;
          end else begin
            if (multiplier[0]) begin
              data_angle <= data_angle + multiplicand;
            end
            multiplicand <= {multiplicand[14:0], 1'b0};
            multiplier <= {1'b0, multiplier[15:1]};
          end
        end
        CORRECT: begin
          if (write_index == takeover_index && subband_finished) begin
            state <= CORRECTED;
          end else if (write_index == takeover_index) begin
            correct_subband <= 1'b1;
            state <= SPAN;
          end
        end
        default: begin
        end
      endcase

      // Correction traffic
      if (read_taken) begin
        read_chain <= !read_chain;
        read_index <= read_next;
      end

      // angle (n1 - n) v falls by v per sample
      if (sample_arrived) begin
        data_chain <= !data_chain;
        if (data_chain) begin
          data_angle <= data_angle - step;
        end
      end

      if (write_taken) begin
        write_chain <= !write_chain;
        queue_head <= queue_head + 3'd1;
        if (write_chain) begin
          write_index <= write_index + 16'd1;
        end
      end

      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end

      case ({queue_push, write_taken})
        2'b10: queue_count <= queue_count + 4'd1;
        2'b01: queue_count <= queue_count - 4'd1;
        default: begin
        end
      endcase

      case ({read_taken, write_taken})
        2'b10: in_flight <= in_flight + 4'd1;
        2'b01: in_flight <= in_flight - 4'd1;
        default: begin
        end
      endcase
    end
  end

  // the last subband to correct is the 1 MHz one of a dual packet
  assign subband_finished = correct_subband || !packet_dual;

  // Results
  assign cfo_done = word_ready && cfo_start;
  assign correct_done = state == CORRECTED && correct_start;

endmodule
