// STF plateau detection
module stf_detect
  import styrax_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [14:0] corr_p_i [4],
  input  logic [14:0] corr_p_q [4],
  input  logic [14:0] corr_h_i [4],
  input  logic [14:0] corr_h_q [4],
  input  logic [13:0] corr_r [4],
  input  logic [3:0] corr_valid,
  input  logic [15:0] capture_index_bw2,
  input  logic [15:0] capture_index_bw1,
  input  logic [3:0] full_shift,
  input  logic [3:0] half_shift,
  input  logic reject_enable,
  input  logic [9:0] plateau_bw2,
  input  logic [9:0] plateau_bw1,
  output logic detect_bw2,
  output logic detect_bw1,
  output logic pass_valid_bw2,
  output logic pass_bw2,
  output logic pass_valid_bw1,
  output logic pass_bw1,
  output logic strong_bw2,
  output logic [15:0] reference_index_bw2,
  output logic [15:0] reference_index_bw1
);

  localparam int SUBBANDS = 2;
  localparam int SUBBAND_BW2 = 0;
  localparam int SUBBAND_BW1 = 1;
  localparam int SUM_WIDTH = 15;
  localparam int ENERGY_WIDTH = 14;
  localparam int SQUARE_WIDTH = 2 * SUM_WIDTH;
  localparam int ENERGY_SQUARE_WIDTH = 2 * ENERGY_WIDTH;
  localparam int COUNT_WIDTH = 10;
  localparam int INDEX_LAG = 5;

  // Add the chains of each subband (edge 4), data without reset
  // Keep the chain sums at 15 and 14 bits to shorten the squarers. Every term of P, H and R is at most 128 in
  // magnitude for 4-bit samples, so a chain's sum over W <= 32 samples stays within 4096 and a chain sum within 8192.
  logic signed [SUM_WIDTH-1:0] sum_p_i [SUBBANDS];
  logic signed [SUM_WIDTH-1:0] sum_p_q [SUBBANDS];
  logic signed [SUM_WIDTH-1:0] sum_h_i [SUBBANDS];
  logic signed [SUM_WIDTH-1:0] sum_h_q [SUBBANDS];
  logic [ENERGY_WIDTH-1:0] sum_r [SUBBANDS];
  logic [SUBBANDS-1:0] corr_strobe;
  logic [SUBBANDS-1:0] sum_valid;

  assign corr_strobe[SUBBAND_BW2] = corr_valid[STREAM_C0_BW2] | corr_valid[STREAM_C1_BW2];
  assign corr_strobe[SUBBAND_BW1] = corr_valid[STREAM_C0_BW1] | corr_valid[STREAM_C1_BW1];

  // Gate each subband's sums on its chain strobe
  // The strobe is the sums' only load condition, so the registers below load on every gated edge.
  logic [SUBBANDS-1:0] sum_clk;

  local_clock_gate u_clock_gate_sum_bw2 (
    .clk(clk),
    .enable(corr_strobe[SUBBAND_BW2]),
    .test_enable(scan_en),
    .gated_clk(sum_clk[SUBBAND_BW2])
  );

  local_clock_gate u_clock_gate_sum_bw1 (
    .clk(clk),
    .enable(corr_strobe[SUBBAND_BW1]),
    .test_enable(scan_en),
    .gated_clk(sum_clk[SUBBAND_BW1])
  );

  for (genvar subband = 0; subband < SUBBANDS; subband++) begin : g_sum
    logic signed [SUM_WIDTH-1:0] p_i;
    logic signed [SUM_WIDTH-1:0] p_q;
    logic signed [SUM_WIDTH-1:0] h_i;
    logic signed [SUM_WIDTH-1:0] h_q;
    logic [ENERGY_WIDTH-1:0] r;

    always_ff @(posedge sum_clk[subband]) begin
      p_i <= corr_p_i[2*subband] + corr_p_i[2*subband+1];
      p_q <= corr_p_q[2*subband] + corr_p_q[2*subband+1];
      h_i <= corr_h_i[2*subband] + corr_h_i[2*subband+1];
      h_q <= corr_h_q[2*subband] + corr_h_q[2*subband+1];
      r <= corr_r[2*subband] + corr_r[2*subband+1];
    end

    assign sum_p_i[subband] = p_i;
    assign sum_p_q[subband] = p_q;
    assign sum_h_i[subband] = h_i;
    assign sum_h_q[subband] = h_q;
    assign sum_r[subband] = r;
  end

  // Square the sums and the energy (edge 5), data without reset
  // Each subband holds its energy square with the shift amounts of this edge, and the compare shifts it. That
  // takes fewer flops than holding the three shifted thresholds.
  logic [SQUARE_WIDTH-1:0] square_p [SUBBANDS];
  logic [SQUARE_WIDTH-1:0] square_h [SUBBANDS];
  logic [ENERGY_SQUARE_WIDTH-1:0] energy_square [SUBBANDS];
  logic [3:0] full_shift_held [SUBBANDS];
  logic [3:0] half_shift_held [SUBBANDS];
  logic [SUBBANDS-1:0] square_valid;

  // Gate each subband's squares on its sum strobe, which is also their load condition
  logic [SUBBANDS-1:0] square_clk;

  local_clock_gate u_clock_gate_square_bw2 (
    .clk(clk),
    .enable(sum_valid[SUBBAND_BW2]),
    .test_enable(scan_en),
    .gated_clk(square_clk[SUBBAND_BW2])
  );

  local_clock_gate u_clock_gate_square_bw1 (
    .clk(clk),
    .enable(sum_valid[SUBBAND_BW1]),
    .test_enable(scan_en),
    .gated_clk(square_clk[SUBBAND_BW1])
  );

  for (genvar subband = 0; subband < SUBBANDS; subband++) begin : g_square
    logic [SQUARE_WIDTH-1:0] p;
    logic [SQUARE_WIDTH-1:0] h;
    logic [ENERGY_SQUARE_WIDTH-1:0] energy;
    logic [3:0] full_amount;
    logic [3:0] half_amount;

    always_ff @(posedge square_clk[subband]) begin
      p <= unsigned'(SQUARE_WIDTH'(sum_p_i[subband] * sum_p_i[subband]))
        + unsigned'(SQUARE_WIDTH'(sum_p_q[subband] * sum_p_q[subband]));
      h <= unsigned'(SQUARE_WIDTH'(sum_h_i[subband] * sum_h_i[subband]))
        + unsigned'(SQUARE_WIDTH'(sum_h_q[subband] * sum_h_q[subband]));
      energy <= ENERGY_SQUARE_WIDTH'(sum_r[subband] * sum_r[subband]);
      full_amount <= full_shift;
      half_amount <= half_shift;
    end

    assign square_p[subband] = p;
    assign square_h[subband] = h;
    assign energy_square[subband] = energy;
    assign full_shift_held[subband] = full_amount;
    assign half_shift_held[subband] = half_amount;
  end

  // Compare without division
  logic [SUBBANDS-1:0] full_pass;
  logic [SUBBANDS-1:0] tone_found;
  logic [SUBBANDS-1:0] sample_pass;
  logic strong_pass;

  always_comb begin
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      full_pass[subband] = square_p[subband] > SQUARE_WIDTH'(energy_square[subband] >> full_shift_held[subband]);
      tone_found[subband] = reject_enable
        & (square_h[subband] > SQUARE_WIDTH'(energy_square[subband] >> half_shift_held[subband]));
      sample_pass[subband] = full_pass[subband] & ~tone_found[subband];
    end
  end

  // Halve the 2 MHz energy square for the strong flag
  assign strong_pass = square_p[SUBBAND_BW2] > SQUARE_WIDTH'(energy_square[SUBBAND_BW2] >> 1);

  // Find the sample that completes each plateau
  logic [COUNT_WIDTH-1:0] plateau_length [SUBBANDS];
  logic [COUNT_WIDTH-1:0] plateau_target [SUBBANDS];
  logic [COUNT_WIDTH-1:0] plateau_count [SUBBANDS];
  logic [SUBBANDS-1:0] plateau_complete;

  assign plateau_length[SUBBAND_BW2] = plateau_bw2;
  assign plateau_length[SUBBAND_BW1] = plateau_bw1;

  always_comb begin
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      plateau_target[subband] = (plateau_length[subband] == '0) ? '0 : plateau_length[subband] - 1'b1;
      plateau_complete[subband] = sample_pass[subband] & (plateau_count[subband] == plateau_target[subband]);
    end
  end

  // Count passing samples (edge 6); the count holds at its maximum so that it completes once
  logic [SUBBANDS-1:0] pass_valid;
  logic [SUBBANDS-1:0] pass_flag;
  logic [SUBBANDS-1:0] detect_flag;
  logic strong_flag;
  logic detect_clk;

  // Gate the flags, counts and references on either square strobe
  // A reset held from power-up has no falling edge, so the gate also opens during reset and the registers
  // behind it clear on a clock edge.
  local_clock_gate u_clock_gate_detect (
    .clk(clk),
    .enable((|square_valid) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_flag <= '0;
      strong_flag <= 1'b0;
      plateau_count[SUBBAND_BW2] <= '0;
      plateau_count[SUBBAND_BW1] <= '0;
    end else begin
      if (square_valid[SUBBAND_BW2]) begin
        strong_flag <= strong_pass;
      end
      for (int subband = 0; subband < SUBBANDS; subband++) begin
        if (square_valid[subband]) begin
          pass_flag[subband] <= sample_pass[subband];
          if (!sample_pass[subband]) begin
            plateau_count[subband] <= '0;
          end else if (plateau_count[subband] != '1) begin
            plateau_count[subband] <= plateau_count[subband] + 1'b1;
          end
        end
      end
    end
  end

  // Pass the strobes along and flag each completed plateau
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
      square_valid <= '0;
      pass_valid <= '0;
      detect_flag <= '0;
    end else begin
      sum_valid <= corr_strobe;
      square_valid <= sum_valid;
      pass_valid <= square_valid;
      detect_flag <= square_valid & plateau_complete;
    end
  end

  assign detect_bw2 = detect_flag[SUBBAND_BW2];
  assign detect_bw1 = detect_flag[SUBBAND_BW1];
  assign pass_valid_bw2 = pass_valid[SUBBAND_BW2];
  assign pass_bw2 = pass_flag[SUBBAND_BW2];
  assign pass_valid_bw1 = pass_valid[SUBBAND_BW1];
  assign pass_bw1 = pass_flag[SUBBAND_BW1];
  assign strong_bw2 = strong_flag;

  // Track capture index changes since edge 0
  // A subband strobes at most once in five cycles, so its index has moved by at most one since edge 0, and the
  // low bit five edges back tells whether it has.
  logic [INDEX_LAG-1:0] low_bit_history [SUBBANDS];
  logic [15:0] capture_index [SUBBANDS];
  logic [15:0] edge0_index [SUBBANDS];

  assign capture_index[SUBBAND_BW2] = capture_index_bw2;
  assign capture_index[SUBBAND_BW1] = capture_index_bw1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bit_history[SUBBAND_BW2] <= '1;
      low_bit_history[SUBBAND_BW1] <= '1;
    end else begin
      for (int subband = 0; subband < SUBBANDS; subband++) begin
        low_bit_history[subband] <= {low_bit_history[subband][INDEX_LAG-2:0], capture_index[subband][0]};
      end
    end
  end

  always_comb begin
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      edge0_index[subband] = capture_index[subband]
        - {15'd0, capture_index[subband][0] ^ low_bit_history[subband][INDEX_LAG-1]};
    end
  end

  // Register the detection references (edge 6)
  // Outside reset the gate opens only on a square strobe, so the references load on every gated edge.
  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_index_bw2 <= '0;
      reference_index_bw1 <= '0;
    end else begin
      reference_index_bw2 <= edge0_index[SUBBAND_BW2];
      reference_index_bw1 <= edge0_index[SUBBAND_BW1];
    end
  end

endmodule
