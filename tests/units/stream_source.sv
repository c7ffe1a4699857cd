// Sample streams for the CFO unit benches
module stream_source #(
  parameter logic [15:0] FIRST_INDEX = 16'hff00,
  parameter int LENGTH = 8192
) (
  input  logic clk,
  input  logic rst_n,
  input  int phase_bw2,
  input  int phase_bw1,
  output logic [15:0] capture_index_bw2,
  output logic [15:0] capture_index_bw1,
  output logic write_valid_bw2,
  output logic write_valid_bw1,
  output logic [15:0] write_index_bw2,
  output logic [15:0] write_index_bw1,
  output logic [31:0] write_data_c0_bw2,
  output logic [31:0] write_data_c1_bw2,
  output logic [31:0] write_data_c0_bw1,
  output logic [31:0] write_data_c1_bw1
);

  // stored words by stream and position (index - FIRST_INDEX)
  logic [31:0] words [4][LENGTH];
  longint capture_cycle [2][LENGTH];
  int count_bw2;
  int count_bw1;
  longint cycle;

  function automatic int position(input logic [15:0] index);
    return int'(16'(index - FIRST_INDEX));
  endfunction

  function automatic logic signed [11:0] value_i(input int stream, input logic [15:0] index);
    return words[stream][position(index)][31:20];
  endfunction

  function automatic logic signed [11:0] value_q(input int stream, input logic [15:0] index);
    return words[stream][position(index)][15:4];
  endfunction

  // Fill positions from..to of one subband: periodic with a frequency offset, or noise
  task automatic fill(input int subband, input int from, input int to, input bit periodic, input real offset,
                      input int amplitude);
    int period;
    real pattern_i [32];
    real pattern_q [32];
    real phase;
    real value_re;
    real value_im;
    period = subband == 0 ? 32 : 16;
    for (int k = 0; k < 32; k++) begin
      pattern_i[k] = real'($urandom_range(2000, 0)) - 1000.0;
      pattern_q[k] = real'($urandom_range(2000, 0)) - 1000.0;
    end
    for (int p = from; p <= to && p < LENGTH; p++) begin
      for (int chain = 0; chain < 2; chain++) begin
        int re;
        int im;
        if (periodic) begin
          phase = 2.0 * cordic_model::PI * offset * real'(p);
          value_re = pattern_i[p % period] * $cos(phase) - pattern_q[p % period] * $sin(phase);
          value_im = pattern_i[p % period] * $sin(phase) + pattern_q[p % period] * $cos(phase);
          re = int'(value_re * real'(amplitude) / 1000.0) + $urandom_range(16, 0) - 8;
          im = int'(value_im * real'(amplitude) / 1000.0) + $urandom_range(16, 0) - 8;
          if (chain == 1) begin
            re = -im;
            im = int'(value_re * real'(amplitude) / 1000.0);
          end
        end else begin
          re = $urandom_range(2 * amplitude, 0) - amplitude;
          im = $urandom_range(2 * amplitude, 0) - amplitude;
        end
        re = re > 2047 ? 2047 : (re < -2048 ? -2048 : re);
        im = im > 2047 ? 2047 : (im < -2048 ? -2048 : im);
        words[2 * subband + chain][p] = {12'(re), 4'd0, 12'(im), 4'd0};
      end
    end
  endtask

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      for (int p = 0; p < LENGTH; p++) begin
        words[stream][p] = {12'($urandom()), 4'd0, 12'($urandom()), 4'd0};
      end
    end
  end

  // 2 MHz every 20 cycles, 1 MHz every 40, written one edge after capture
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      count_bw2 <= 0;
      count_bw1 <= 0;
      capture_index_bw2 <= 16'(FIRST_INDEX - 16'd1);
      capture_index_bw1 <= 16'(FIRST_INDEX - 16'd1);
      write_valid_bw2 <= 1'b0;
      write_valid_bw1 <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      write_valid_bw2 <= 1'b0;
      write_valid_bw1 <= 1'b0;
      if (cycle % 20 == longint'(phase_bw2)) begin
        capture_index_bw2 <= 16'(FIRST_INDEX + 16'(count_bw2));
        capture_cycle[0][count_bw2] = cycle + 1;
        count_bw2 <= count_bw2 + 1;
      end
      if (cycle % 40 == longint'(phase_bw1)) begin
        capture_index_bw1 <= 16'(FIRST_INDEX + 16'(count_bw1));
        capture_cycle[1][count_bw1] = cycle + 1;
        count_bw1 <= count_bw1 + 1;
      end
      if (cycle > 0 && (cycle - 1) % 20 == longint'(phase_bw2)) begin
        write_valid_bw2 <= 1'b1;
        write_index_bw2 <= capture_index_bw2;
        write_data_c0_bw2 <= words[0][position(capture_index_bw2)];
        write_data_c1_bw2 <= words[1][position(capture_index_bw2)];
      end
      if (cycle > 0 && (cycle - 1) % 40 == longint'(phase_bw1)) begin
        write_valid_bw1 <= 1'b1;
        write_index_bw1 <= capture_index_bw1;
        write_data_c0_bw1 <= words[2][position(capture_index_bw1)];
        write_data_c1_bw1 <= words[3][position(capture_index_bw1)];
      end
    end
  end

endmodule
