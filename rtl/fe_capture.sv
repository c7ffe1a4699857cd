// Front-end sample capture
module fe_capture
  import styrax_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [FE_WIDTH-1:0] fe_c0_bw2_i,
  input  logic [FE_WIDTH-1:0] fe_c0_bw2_q,
  input  logic fe_c0_bw2_valid,
  input  logic [FE_WIDTH-1:0] fe_c1_bw2_i,
  input  logic [FE_WIDTH-1:0] fe_c1_bw2_q,
  input  logic fe_c1_bw2_valid,
  input  logic [FE_WIDTH-1:0] fe_c0_bw1_i,
  input  logic [FE_WIDTH-1:0] fe_c0_bw1_q,
  input  logic fe_c0_bw1_valid,
  input  logic [FE_WIDTH-1:0] fe_c1_bw1_i,
  input  logic [FE_WIDTH-1:0] fe_c1_bw1_q,
  input  logic fe_c1_bw1_valid,
  output logic [15:0] capture_index_bw2,
  output logic [15:0] capture_index_bw1,
  output logic [3:0] quant_valid,
  output logic [QUANT_WIDTH-1:0] quant_i_c0_bw2,
  output logic [QUANT_WIDTH-1:0] quant_q_c0_bw2,
  output logic [QUANT_WIDTH-1:0] quant_i_c1_bw2,
  output logic [QUANT_WIDTH-1:0] quant_q_c1_bw2,
  output logic [QUANT_WIDTH-1:0] quant_i_c0_bw1,
  output logic [QUANT_WIDTH-1:0] quant_q_c0_bw1,
  output logic [QUANT_WIDTH-1:0] quant_i_c1_bw1,
  output logic [QUANT_WIDTH-1:0] quant_q_c1_bw1,
  output logic write_valid_bw2,
  output logic write_valid_bw1,
  output logic [15:0] write_index_bw2,
  output logic [15:0] write_index_bw1,
  output logic [31:0] write_data_c0_bw2,
  output logic [31:0] write_data_c1_bw2,
  output logic [31:0] write_data_c0_bw1,
  output logic [31:0] write_data_c1_bw1
);

  localparam int STREAMS = 4;
  localparam int SUBBANDS = 2;
  localparam int SUBBAND_BW2 = 0;
  localparam int SUBBAND_BW1 = 1;
  localparam int PAD_WIDTH = SAMPLE_WIDTH - FE_WIDTH;

  // Gather pins in stream order
  logic [FE_WIDTH-1:0] pin_i [STREAMS];
  logic [FE_WIDTH-1:0] pin_q [STREAMS];
  logic [STREAMS-1:0] pin_valid;

  assign pin_i[STREAM_C0_BW2] = fe_c0_bw2_i;
  assign pin_q[STREAM_C0_BW2] = fe_c0_bw2_q;
  assign pin_valid[STREAM_C0_BW2] = fe_c0_bw2_valid;
  assign pin_i[STREAM_C1_BW2] = fe_c1_bw2_i;
  assign pin_q[STREAM_C1_BW2] = fe_c1_bw2_q;
  assign pin_valid[STREAM_C1_BW2] = fe_c1_bw2_valid;
  assign pin_i[STREAM_C0_BW1] = fe_c0_bw1_i;
  assign pin_q[STREAM_C0_BW1] = fe_c0_bw1_q;
  assign pin_valid[STREAM_C0_BW1] = fe_c0_bw1_valid;
  assign pin_i[STREAM_C1_BW1] = fe_c1_bw1_i;
  assign pin_q[STREAM_C1_BW1] = fe_c1_bw1_q;
  assign pin_valid[STREAM_C1_BW1] = fe_c1_bw1_valid;

  // Port registers (edge 0), data without reset
  logic [FE_WIDTH-1:0] port_i [STREAMS];
  logic [FE_WIDTH-1:0] port_q [STREAMS];
  logic [STREAMS-1:0] port_valid;

  always_ff @(posedge clk) begin
    port_i <= pin_i;
    port_q <= pin_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= pin_valid;
    end
  end

  // Subband strobes
  logic [SUBBANDS-1:0] port_strobe;

  assign port_strobe[SUBBAND_BW2] = port_valid[STREAM_C0_BW2] | port_valid[STREAM_C1_BW2];
  assign port_strobe[SUBBAND_BW1] = port_valid[STREAM_C0_BW1] | port_valid[STREAM_C1_BW1];

  // Gate each subband's sample index with its strobe
  // A reset held from power-up has no falling edge, so the gate also opens during reset and the registers
  // behind it clear on a clock edge.
  logic sample_clk_bw2;
  logic sample_clk_bw1;

  local_clock_gate u_clock_gate_bw2 (
    .clk(clk),
    .enable(port_strobe[SUBBAND_BW2] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk_bw2)
  );

  local_clock_gate u_clock_gate_bw1 (
    .clk(clk),
    .enable(port_strobe[SUBBAND_BW1] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sample_clk_bw1)
  );

  // Sample indices, counted one edge after capture
  // The gate passes only the strobe's edges, so the indices count on every edge they see.
  logic [15:0] latest_index_bw2;
  logic [15:0] latest_index_bw1;

  always_ff @(posedge sample_clk_bw2 or negedge rst_n) begin
    if (!rst_n) begin
      latest_index_bw2 <= 16'hffff;
    end else begin
      latest_index_bw2 <= latest_index_bw2 + 16'd1;
    end
  end

  always_ff @(posedge sample_clk_bw1 or negedge rst_n) begin
    if (!rst_n) begin
      latest_index_bw1 <= 16'hffff;
    end else begin
      latest_index_bw1 <= latest_index_bw1 + 16'd1;
    end
  end

  // Add the sample now in the port register
  assign capture_index_bw2 = latest_index_bw2 + {15'd0, port_strobe[SUBBAND_BW2]};
  assign capture_index_bw1 = latest_index_bw1 + {15'd0, port_strobe[SUBBAND_BW1]};

  // Round to nearest, halves up, and saturate symmetrically at +-7
  function automatic logic [QUANT_WIDTH-1:0] quantize(input logic [FE_WIDTH-1:0] value);
    logic [QUANT_WIDTH-1:0] top;
    logic half;
    top = value[FE_WIDTH-1 -: QUANT_WIDTH];
    half = value[FE_WIDTH-QUANT_WIDTH-1];
    if (top == 4'b0111 && half) begin
      return 4'b0111;
    end else if (top == 4'b1000 && !half) begin
      return 4'b1001;
    end
    return top + {3'd0, half};
  endfunction

  // Hold each sample for the history write, and its quantized form beside it (edge 1)
  // Each stream's registers stand between its SRAM and the autocorrelator, so each stream has a gate of its own.
  // They load on every edge of their gate, which opens only on the strobe.
  logic stream_clk_c0_bw2;
  logic [FE_WIDTH-1:0] sample_i_c0_bw2;
  logic [FE_WIDTH-1:0] sample_q_c0_bw2;
  logic stream_clk_c1_bw2;
  logic [FE_WIDTH-1:0] sample_i_c1_bw2;
  logic [FE_WIDTH-1:0] sample_q_c1_bw2;
  logic stream_clk_c0_bw1;
  logic [FE_WIDTH-1:0] sample_i_c0_bw1;
  logic [FE_WIDTH-1:0] sample_q_c0_bw1;
  logic stream_clk_c1_bw1;
  logic [FE_WIDTH-1:0] sample_i_c1_bw1;
  logic [FE_WIDTH-1:0] sample_q_c1_bw1;

  local_clock_gate u_clock_gate_c0_bw2 (
    .clk(clk),
    .enable(port_strobe[SUBBAND_BW2]),
    .test_enable(scan_en),
    .gated_clk(stream_clk_c0_bw2)
  );

  always_ff @(posedge stream_clk_c0_bw2) begin
    sample_i_c0_bw2 <= port_i[STREAM_C0_BW2];
    sample_q_c0_bw2 <= port_q[STREAM_C0_BW2];
    quant_i_c0_bw2 <= quantize(port_i[STREAM_C0_BW2]);
    quant_q_c0_bw2 <= quantize(port_q[STREAM_C0_BW2]);
  end

  local_clock_gate u_clock_gate_c1_bw2 (
    .clk(clk),
    .enable(port_strobe[SUBBAND_BW2]),
    .test_enable(scan_en),
    .gated_clk(stream_clk_c1_bw2)
  );

  always_ff @(posedge stream_clk_c1_bw2) begin
    sample_i_c1_bw2 <= port_i[STREAM_C1_BW2];
    sample_q_c1_bw2 <= port_q[STREAM_C1_BW2];
    quant_i_c1_bw2 <= quantize(port_i[STREAM_C1_BW2]);
    quant_q_c1_bw2 <= quantize(port_q[STREAM_C1_BW2]);
  end

  local_clock_gate u_clock_gate_c0_bw1 (
    .clk(clk),
    .enable(port_strobe[SUBBAND_BW1]),
    .test_enable(scan_en),
    .gated_clk(stream_clk_c0_bw1)
  );

  always_ff @(posedge stream_clk_c0_bw1) begin
    sample_i_c0_bw1 <= port_i[STREAM_C0_BW1];
    sample_q_c0_bw1 <= port_q[STREAM_C0_BW1];
    quant_i_c0_bw1 <= quantize(port_i[STREAM_C0_BW1]);
    quant_q_c0_bw1 <= quantize(port_q[STREAM_C0_BW1]);
  end

  local_clock_gate u_clock_gate_c1_bw1 (
    .clk(clk),
    .enable(port_strobe[SUBBAND_BW1]),
    .test_enable(scan_en),
    .gated_clk(stream_clk_c1_bw1)
  );

  always_ff @(posedge stream_clk_c1_bw1) begin
    sample_i_c1_bw1 <= port_i[STREAM_C1_BW1];
    sample_q_c1_bw1 <= port_q[STREAM_C1_BW1];
    quant_i_c1_bw1 <= quantize(port_i[STREAM_C1_BW1]);
    quant_q_c1_bw1 <= quantize(port_q[STREAM_C1_BW1]);
  end

  // Register strobes (edge 1)
  logic [SUBBANDS-1:0] write_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_valid <= '0;
      write_strobe <= '0;
    end else begin
      quant_valid <= port_valid;
      write_strobe <= port_strobe;
    end
  end

  // History write data in stored format
  assign write_valid_bw2 = write_strobe[SUBBAND_BW2];
  assign write_valid_bw1 = write_strobe[SUBBAND_BW1];
  assign write_index_bw2 = latest_index_bw2;
  assign write_index_bw1 = latest_index_bw1;
  assign write_data_c0_bw2 = {sample_i_c0_bw2, PAD_WIDTH'(0), sample_q_c0_bw2, PAD_WIDTH'(0)};
  assign write_data_c1_bw2 = {sample_i_c1_bw2, PAD_WIDTH'(0), sample_q_c1_bw2, PAD_WIDTH'(0)};
  assign write_data_c0_bw1 = {sample_i_c0_bw1, PAD_WIDTH'(0), sample_q_c0_bw1, PAD_WIDTH'(0)};
  assign write_data_c1_bw1 = {sample_i_c1_bw1, PAD_WIDTH'(0), sample_q_c1_bw1, PAD_WIDTH'(0)};

endmodule
