// STF sliding autocorrelator
module stf_autocorr
  import styrax_pkg::*;
#(
  parameter int PERIOD = STF_PERIOD_BW2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic quant_valid,
  input  logic [QUANT_WIDTH-1:0] quant_i,
  input  logic [QUANT_WIDTH-1:0] quant_q,
  output logic [14:0] corr_p_i,
  output logic [14:0] corr_p_q,
  output logic [14:0] corr_h_i,
  output logic [14:0] corr_h_q,
  output logic [13:0] corr_r,
  output logic corr_valid
);

  // Bits to address a depth
  function automatic int address_width(input int depth);
    int width;
    width = 0;
    while ((1 << width) < depth) begin
      width++;
    end
    return width;
  endfunction

  // The buffer holds four banks of half a period each
  localparam int DEPTH = 2 * PERIOD;
  localparam int OFFSET_WIDTH = address_width(PERIOD / 2);
  localparam int ADDRESS_WIDTH = OFFSET_WIDTH + 2;
  localparam int WORD_WIDTH = 2 * QUANT_WIDTH;
  localparam int BANKS = 4;
  localparam int DELTA_WIDTH = 10;

  // Gated clocks and the strobes that open them
  logic sample_clk;
  logic sums_clk;
  logic product_valid;

  // Gate the write pointer and products on the sample strobe
  // A reset held from power-up has no falling edge, so the gate also opens during reset and the registers
  // behind it clear on a clock edge.
  local_clock_gate u_clock_gate_sample (
    .clk(clk),
    .enable(quant_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  // Gate the sliding sums on the product strobe
  local_clock_gate u_clock_gate_sums (
    .clk(clk),
    .enable(product_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  // Shift register of quantized samples in four segments of half a period, data without reset
  localparam int SEGMENT_DEPTH = DEPTH / BANKS;

  logic [WORD_WIDTH-1:0] segment0 [SEGMENT_DEPTH];
  logic [WORD_WIDTH-1:0] segment1 [SEGMENT_DEPTH];
  logic [WORD_WIDTH-1:0] segment2 [SEGMENT_DEPTH];
  logic [WORD_WIDTH-1:0] segment3 [SEGMENT_DEPTH];
  logic [ADDRESS_WIDTH-1:0] write_pointer;
  logic buffer_full;
  logic [BANKS-1:0] bank_clk;
  logic [WORD_WIDTH-1:0] write_word;

  assign write_word = {quant_i, quant_q};

  // Gate each segment on the sample strobe
  // Every segment shifts on each sample, and four gates keep each clock tree small.
  local_clock_gate u_clock_gate_bank0 (
    .clk(clk),
    .enable(quant_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk[0])
  );

  local_clock_gate u_clock_gate_bank1 (
    .clk(clk),
    .enable(quant_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk[1])
  );

  local_clock_gate u_clock_gate_bank2 (
    .clk(clk),
    .enable(quant_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk[2])
  );

  local_clock_gate u_clock_gate_bank3 (
    .clk(clk),
    .enable(quant_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk[3])
  );

  // Shift in the new sample (edge 2)
  always_ff @(posedge bank_clk[0]) begin
    segment0[0] <= write_word;
    for (int entry = 1; entry < SEGMENT_DEPTH; entry++) begin
      segment0[entry] <= segment0[entry - 1];
    end
  end

  always_ff @(posedge bank_clk[1]) begin
    segment1[0] <= segment0[SEGMENT_DEPTH - 1];
    for (int entry = 1; entry < SEGMENT_DEPTH; entry++) begin
      segment1[entry] <= segment1[entry - 1];
    end
  end

  always_ff @(posedge bank_clk[2]) begin
    segment2[0] <= segment1[SEGMENT_DEPTH - 1];
    for (int entry = 1; entry < SEGMENT_DEPTH; entry++) begin
      segment2[entry] <= segment2[entry - 1];
    end
  end

  always_ff @(posedge bank_clk[3]) begin
    segment3[0] <= segment2[SEGMENT_DEPTH - 1];
    for (int entry = 1; entry < SEGMENT_DEPTH; entry++) begin
      segment3[entry] <= segment3[entry - 1];
    end
  end

  // Count samples up to the first wrap
  // Outside reset the gate opens only on quant_valid.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      buffer_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
      if (write_pointer == ADDRESS_WIDTH'(DEPTH - 1)) begin
        buffer_full <= 1'b1;
      end
    end
  end

  // Lagged words for the current sample, tap j holding q[n - (4 - j) W/2]
  // Each tap is the last entry of a segment, which holds still between samples, so a sample's products take the
  // taps as they stand when it arrives. They then hold however closely samples follow each other on this clock,
  // which is as close as consecutive edges when the search region's clock stops between two samples.
  logic [WORD_WIDTH-1:0] tap [BANKS];
  logic [WORD_WIDTH-1:0] lagged [BANKS];

  assign tap[0] = segment3[SEGMENT_DEPTH - 1];
  assign tap[1] = segment2[SEGMENT_DEPTH - 1];
  assign tap[2] = segment1[SEGMENT_DEPTH - 1];
  assign tap[3] = segment0[SEGMENT_DEPTH - 1];

  // Read words older than the first sample as zero, since the buffer has no reset
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lag
    localparam int LAG = (BANKS - bank) * (PERIOD / 2);
    assign lagged[bank] = (buffer_full || {1'b0, write_pointer} >= (ADDRESS_WIDTH + 1)'(LAG)) ? tap[bank] : '0;
  end

  // Name the operands
  logic signed [QUANT_WIDTH-1:0] now_i;
  logic signed [QUANT_WIDTH-1:0] now_q;
  logic signed [QUANT_WIDTH-1:0] period_i;
  logic signed [QUANT_WIDTH-1:0] period_q;
  logic signed [QUANT_WIDTH-1:0] two_periods_i;
  logic signed [QUANT_WIDTH-1:0] two_periods_q;
  logic signed [QUANT_WIDTH-1:0] half_period_i;
  logic signed [QUANT_WIDTH-1:0] half_period_q;
  logic signed [QUANT_WIDTH-1:0] three_halves_i;
  logic signed [QUANT_WIDTH-1:0] three_halves_q;

  assign now_i = quant_i;
  assign now_q = quant_q;
  assign two_periods_i = lagged[0][WORD_WIDTH-1 -: QUANT_WIDTH];
  assign two_periods_q = lagged[0][QUANT_WIDTH-1:0];
  assign three_halves_i = lagged[1][WORD_WIDTH-1 -: QUANT_WIDTH];
  assign three_halves_q = lagged[1][QUANT_WIDTH-1:0];
  assign period_i = lagged[2][WORD_WIDTH-1 -: QUANT_WIDTH];
  assign period_q = lagged[2][QUANT_WIDTH-1:0];
  assign half_period_i = lagged[3][WORD_WIDTH-1 -: QUANT_WIDTH];
  assign half_period_q = lagged[3][QUANT_WIDTH-1:0];

  // Form the shared-operand P terms with 4 x 5 multipliers
  logic signed [4:0] difference_i;
  logic signed [4:0] difference_q;
  logic signed [4:0] total_i;
  logic signed [4:0] total_q;
  logic signed [DELTA_WIDTH-1:0] p_delta_i;
  logic signed [DELTA_WIDTH-1:0] p_delta_q;

  assign difference_i = 5'(now_i) - 5'(two_periods_i);
  assign difference_q = 5'(now_q) - 5'(two_periods_q);
  assign total_i = 5'(now_i) + 5'(two_periods_i);
  assign total_q = 5'(now_q) + 5'(two_periods_q);
  assign p_delta_i = DELTA_WIDTH'(9'(period_i) * 9'(difference_i)) + DELTA_WIDTH'(9'(period_q) * 9'(difference_q));
  assign p_delta_q = DELTA_WIDTH'(9'(period_i) * 9'(total_q)) - DELTA_WIDTH'(9'(period_q) * 9'(total_i));

  // Form the energy and half-lag terms
  logic signed [DELTA_WIDTH-1:0] r_delta;
  logic signed [DELTA_WIDTH-1:0] h_delta_i;
  logic signed [DELTA_WIDTH-1:0] h_delta_q;

  assign r_delta = DELTA_WIDTH'(8'(now_i) * 8'(now_i)) + DELTA_WIDTH'(8'(now_q) * 8'(now_q))
    - DELTA_WIDTH'(8'(period_i) * 8'(period_i)) - DELTA_WIDTH'(8'(period_q) * 8'(period_q));
  assign h_delta_i = DELTA_WIDTH'(8'(now_i) * 8'(half_period_i)) + DELTA_WIDTH'(8'(now_q) * 8'(half_period_q))
    - DELTA_WIDTH'(8'(period_i) * 8'(three_halves_i)) - DELTA_WIDTH'(8'(period_q) * 8'(three_halves_q));
  assign h_delta_q = DELTA_WIDTH'(8'(now_q) * 8'(half_period_i)) - DELTA_WIDTH'(8'(now_i) * 8'(half_period_q))
    - DELTA_WIDTH'(8'(period_q) * 8'(three_halves_i)) + DELTA_WIDTH'(8'(period_i) * 8'(three_halves_q));

  // Register the products (edge 2), data without reset
  logic [DELTA_WIDTH-1:0] product_p_i;
  logic [DELTA_WIDTH-1:0] product_p_q;
  logic [DELTA_WIDTH-1:0] product_h_i;
  logic [DELTA_WIDTH-1:0] product_h_q;
  logic [DELTA_WIDTH-1:0] product_r;

  always_ff @(posedge sample_clk) begin
    if (quant_valid) begin
      product_p_i <= p_delta_i;
      product_p_q <= p_delta_q;
      product_h_i <= h_delta_i;
      product_h_q <= h_delta_q;
      product_r <= r_delta;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= quant_valid;
    end
  end

  // Update the sliding sums (edge 3)
  // Outside reset the gate opens only on the product strobe, so the sums load on every gated edge.
  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_p_i <= '0;
      corr_p_q <= '0;
      corr_h_i <= '0;
      corr_h_q <= '0;
      corr_r <= '0;
    end else begin
      corr_p_i <= corr_p_i + {{5{product_p_i[DELTA_WIDTH-1]}}, product_p_i};
      corr_p_q <= corr_p_q + {{5{product_p_q[DELTA_WIDTH-1]}}, product_p_q};
      corr_h_i <= corr_h_i + {{5{product_h_i[DELTA_WIDTH-1]}}, product_h_i};
      corr_h_q <= corr_h_q + {{5{product_h_q[DELTA_WIDTH-1]}}, product_h_q};
      corr_r <= corr_r + {{4{product_r[DELTA_WIDTH-1]}}, product_r};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= product_valid;
    end
  end

endmodule
