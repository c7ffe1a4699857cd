// LTS averaging
module ltf_average (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // packet control
  input  logic average_start,
  input  logic bandwidth,
  input  logic [15:0] timing_index,
  input  logic [15:0] stored_index_bw2,
  input  logic [15:0] stored_index_bw1,
  output logic average_done,

  // history reads through the correlator's port 1 path
  output logic average_read_en,
  output logic [8:0] average_read_addr,
  input  logic [31:0] average_read_data_c0,
  input  logic [31:0] average_read_data_c1,

  // averaging SRAMs, port 0 of both chains
  output logic avg_en,
  output logic avg_we,
  output logic [7:0] avg_addr,
  output logic [31:0] avg_wdata_c0,
  output logic [31:0] avg_wdata_c1,
  input  logic [31:0] avg_rdata_c0,
  input  logic [31:0] avg_rdata_c1,

  // read-out for the hand-over, taken while average_start is low
  input  logic readout_en,
  input  logic [7:0] readout_addr,
  output logic readout_valid,
  output logic [31:0] readout_data_c0,
  output logic [31:0] readout_data_c1
);

  // element of the averaging pipeline
  typedef struct packed {
    logic valid;
    logic first;
    logic [7:0] index;
  } element_t;

  logic active;
  logic [1:0] repetition;
  logic [7:0] index;
  logic [15:0] repetition_base;
  logic [15:0] sample_index;
  logic [15:0] stored_index;
  logic sample_stored;
  logic issue_phase;
  logic issue;
  logic last_element;
  logic issued_all;

  element_t issued;
  element_t element_read;
  element_t element_wait;
  element_t element_data;

  // repetitions: 2 MHz at 0 and 128, 1 MHz at 0, 64, 144 and 224
  function automatic logic [15:0] repetition_offset(input logic bandwidth_1mhz, input logic [1:0] number);
    if (!bandwidth_1mhz) begin
      return (number == 2'd0) ? 16'd0 : 16'd128;
    end
    case (number)
      2'd0: return 16'd0;
      2'd1: return 16'd64;
      2'd2: return 16'd144;
      default: return 16'd224;
    endcase
  endfunction

  // select the decided subband's write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_index <= '0;
    end else begin
      stored_index <= bandwidth ? stored_index_bw1 : stored_index_bw2;
    end
  end

  // wait until the sample is written
  assign sample_stored = $signed(stored_index - sample_index) > 0;

  // Issue on every other cycle only, so that the read and the write of the read-modify-write always fall
  // in different cycles of the single SRAM port.
  assign issue = active && !issued_all && !issue_phase && sample_stored;
  assign last_element = (index == (bandwidth ? 8'd63 : 8'd127)) && (repetition == (bandwidth ? 2'd3 : 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      repetition <= '0;
      index <= '0;
      repetition_base <= '0;
      sample_index <= '0;
      issue_phase <= 1'b0;
      issued_all <= 1'b0;
    end else if (!average_start) begin
      active <= 1'b0;
      repetition <= '0;
      index <= '0;
      issue_phase <= 1'b0;
      issued_all <= 1'b0;
    end else if (!active && !issued_all) begin
      active <= 1'b1;
      repetition_base <= timing_index;
      sample_index <= timing_index;
    end else begin
      issue_phase <= !issue_phase;
      if (issue) begin
        if (last_element) begin
          issued_all <= 1'b1;
          active <= 1'b0;
        end else if (index == (bandwidth ? 8'd63 : 8'd127)) begin
          repetition <= repetition + 1'b1;
          index <= '0;
          repetition_base <= timing_index + repetition_offset(bandwidth, repetition + 1'b1);
          sample_index <= timing_index + repetition_offset(bandwidth, repetition + 1'b1);
        end else begin
          index <= index + 1'b1;
          sample_index <= repetition_base + 16'(index) + 16'd1;
        end
      end
    end
  end

  // history read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_read_en <= 1'b0;
      average_read_addr <= '0;
    end else begin
      average_read_en <= issue;
      if (issue) begin
        average_read_addr <= sample_index[8:0];
      end
    end
  end

  // element pipeline, aligned with the history read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      element_read <= '0;
      element_wait <= '0;
      element_data <= '0;
    end else if (!average_start) begin
      issued <= '0;
      element_read <= '0;
      element_wait <= '0;
      element_data <= '0;
    end else begin
      issued.valid <= issue;
      issued.first <= (repetition == '0);
      issued.index <= index;
      element_read <= issued;
      element_wait <= element_read;
      element_data <= element_wait;
    end
  end

  // scale each component of a stored sample: >>> 1 for 2 MHz, >>> 2 for 1 MHz
  function automatic logic [31:0] scale(input logic [31:0] word, input logic bandwidth_1mhz);
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    sample_i = word[31:16];
    sample_q = word[15:0];
    if (bandwidth_1mhz) begin
      return {16'(sample_i >>> 2), 16'(sample_q >>> 2)};
    end
    return {16'(sample_i >>> 1), 16'(sample_q >>> 1)};
  endfunction

  // add per component
  function automatic logic [31:0] add_components(input logic [31:0] left, input logic [31:0] right);
    return {left[31:16] + right[31:16], left[15:0] + right[15:0]};
  endfunction

  logic [31:0] scaled_c0;
  logic [31:0] scaled_c1;
  logic [31:0] capture_c0;
  logic [31:0] capture_c1;
  logic capture_pending;
  logic capture_readout;

  assign scaled_c0 = scale(average_read_data_c0, bandwidth);
  assign scaled_c1 = scale(average_read_data_c1, bandwidth);

  // SRAM port: averaging reads and writes while averaging, hand-over reads after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_en <= 1'b0;
      avg_we <= 1'b0;
      avg_addr <= '0;
    end else if (average_start) begin
      if (element_data.valid) begin
        avg_en <= 1'b1;
        avg_we <= 1'b1;
        avg_addr <= element_data.index;
      end else if (issued.valid && !issued.first) begin
        avg_en <= 1'b1;
        avg_we <= 1'b0;
        avg_addr <= issued.index;
      end else begin
        avg_en <= 1'b0;
        avg_we <= 1'b0;
      end
    end else begin
      avg_en <= readout_en;
      avg_we <= 1'b0;
      if (readout_en) begin
        avg_addr <= readout_addr;
      end
    end
  end

  // Gate the write data on an element that reaches the SRAM
  logic write_data_clk;

  local_clock_gate u_clock_gate_write_data (
    .clk(clk),
    .enable(element_data.valid),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  // first repetition writes, later ones add to what is stored
  always_ff @(posedge write_data_clk) begin
    avg_wdata_c0 <= element_data.first ? scaled_c0 : add_components(capture_c0, scaled_c0);
    avg_wdata_c1 <= element_data.first ? scaled_c1 : add_components(capture_c1, scaled_c1);
  end

  // capture read data beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_readout <= 1'b0;
    end else begin
      capture_pending <= avg_en && !avg_we;
      capture_readout <= capture_pending && !average_start;
    end
  end

  // Gate the capture on a pending read
  logic capture_clk;

  local_clock_gate u_clock_gate_capture (
    .clk(clk),
    .enable(capture_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_c0 <= avg_rdata_c0;
    capture_c1 <= avg_rdata_c1;
  end

  assign readout_valid = capture_readout;
  assign readout_data_c0 = capture_c0;
  assign readout_data_c1 = capture_c1;

  // done once the last write has reached the SRAM

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_done <= 1'b0;
    end else if (!average_start) begin
      average_done <= 1'b0;
    end else if (issued_all && !issued.valid && !element_read.valid && !element_wait.valid && !element_data.valid && !avg_en) begin
      average_done <= 1'b1;
    end
  end

endmodule
