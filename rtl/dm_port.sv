// Demodulator port
module dm_port (
  input  logic clk,
  input  logic rst_n,

  // packet control and header fields
  input  logic handover_start,
  input  logic bandwidth,
  input  logic [15:0] timing_index,
  input  logic [15:0] cfo_word,
  input  logic [15:0] detect_index,
  output logic handover_done,

  // averaged LTF read-out
  output logic readout_en,
  output logic [7:0] readout_addr,
  input  logic readout_valid,
  input  logic [31:0] readout_data_c0,
  input  logic [31:0] readout_data_c1,

  // east port
  output logic dm_valid,
  output logic dm_first,
  output logic dm_last,
  output logic [63:0] dm_data,
  input  logic dm_ready
);

  logic active;
  logic [7:0] last_index;
  logic [7:0] request_index;
  logic requests_done;
  logic read_pending;
  logic next_valid;
  logic next_last;
  logic [63:0] next_data;
  logic output_free;

  assign last_index = bandwidth ? 8'd63 : 8'd127;

  // Fetch one beat at a time into the next-beat register, which never waits on dm_ready.
  assign readout_en = active && !requests_done && !read_pending && !next_valid;
  assign readout_addr = request_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_index <= '0;
      requests_done <= 1'b0;
      read_pending <= 1'b0;
      next_valid <= 1'b0;
      next_last <= 1'b0;
    end else if (!handover_start) begin
      request_index <= '0;
      requests_done <= 1'b0;
      read_pending <= 1'b0;
      next_valid <= 1'b0;
      next_last <= 1'b0;
    end else begin
      if (readout_en) begin
        read_pending <= 1'b1;
        request_index <= request_index + 1'b1;
        requests_done <= (request_index == last_index);
      end
      if (readout_valid && read_pending) begin
        read_pending <= 1'b0;
        next_valid <= 1'b1;
        next_last <= requests_done;
      end else if (next_valid && output_free) begin
        next_valid <= 1'b0;
      end
    end
  end

  // beat k is {chain 1 word, chain 0 word}
  always_ff @(posedge clk) begin
    if (readout_valid && read_pending) begin
      next_data <= {readout_data_c1, readout_data_c0};
    end
  end

  // Load the east port registers when they are empty or their beat transfers. dm_ready drives these
  // load enables directly, because a registered ready would let a beat transfer twice.
  assign output_free = !dm_valid || dm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      handover_done <= 1'b0;
      dm_valid <= 1'b0;
      dm_first <= 1'b0;
      dm_last <= 1'b0;
    end else if (!handover_start) begin
      active <= 1'b0;
      handover_done <= 1'b0;
      dm_valid <= 1'b0;
      dm_first <= 1'b0;
      dm_last <= 1'b0;
    end else if (!active && !handover_done) begin
      active <= 1'b1;
      dm_valid <= 1'b1;
      dm_first <= 1'b1;
      dm_last <= 1'b0;
    end else if (output_free) begin
      if (dm_valid && dm_last) begin
        active <= 1'b0;
        handover_done <= 1'b1;
      end
      dm_valid <= next_valid;
      dm_first <= 1'b0;
      dm_last <= next_valid && next_last;
    end
  end

  // header, then beats
  always_ff @(posedge clk) begin
    if (handover_start && !active && !handover_done) begin
      dm_data <= {timing_index, cfo_word, detect_index, last_index, 7'b0, bandwidth};
    end else if (handover_start && output_free && next_valid) begin
      dm_data <= next_data;
    end
  end

endmodule
