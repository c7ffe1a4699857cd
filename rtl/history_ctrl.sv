// History memory port 0
module history_ctrl
  import styrax_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sample writes
  input  logic write_valid_bw2,
  input  logic write_valid_bw1,
  input  logic [15:0] write_index_bw2,
  input  logic [15:0] write_index_bw1,
  input  logic [31:0] write_data_c0_bw2,
  input  logic [31:0] write_data_c1_bw2,
  input  logic [31:0] write_data_c0_bw1,
  input  logic [31:0] write_data_c1_bw1,

  // CFO unit reads
  input  logic hist_read_req,
  input  logic [1:0] hist_read_stream,
  input  logic [HIST_ADDR_WIDTH-1:0] hist_read_addr,
  output logic hist_read_ready,
  output logic hist_read_valid,
  output logic [31:0] hist_read_data,

  // CFO unit writes
  input  logic hist_write_req,
  input  logic [1:0] hist_write_stream,
  input  logic [HIST_ADDR_WIDTH-1:0] hist_write_addr,
  input  logic [31:0] hist_write_data,
  output logic hist_write_ready,

  output logic [15:0] stored_index_bw2,
  output logic [15:0] stored_index_bw1,

  // port 0 of each history SRAM, in stream order
  output logic [3:0] port0_enable,
  output logic [3:0] port0_write_enable,
  output logic [3:0][HIST_ADDR_WIDTH-1:0] port0_address,
  output logic [3:0][31:0] port0_wdata,
  input  logic [3:0][31:0] port0_rdata
);

  logic sample_due;
  logic write_take;
  logic read_take;
  logic [3:0] sample_write;
  logic [3:0][HIST_ADDR_WIDTH-1:0] sample_address;
  logic [HIST_ADDR_WIDTH-1:0] sample_address_bw2;
  logic [HIST_ADDR_WIDTH-1:0] sample_address_bw1;
  logic [3:0][31:0] sample_data;
  logic [3:0] request_write;
  logic [3:0] request_read;
  logic read_pending;
  logic [1:0] read_stream;
  logic [1:0] data_stream;
  logic [3:0][31:0] capture;
  logic stored_clk;
  logic [3:0] capture_clk;

  // arbitrate: samples, then correction writes, then reads
  assign sample_due = write_valid_bw2 | write_valid_bw1;
  assign hist_write_ready = ~sample_due;
  assign write_take = hist_write_req & ~sample_due;
  assign hist_read_ready = ~sample_due & ~(hist_write_req & (hist_write_stream == hist_read_stream));
  assign read_take = hist_read_req & hist_read_ready;

  // sort sample writes by stream
  assign sample_write = {write_valid_bw1, write_valid_bw1, write_valid_bw2, write_valid_bw2};
  assign sample_address_bw2 = HIST_ADDR_WIDTH'(write_index_bw2 % HIST_DEPTH);
  assign sample_address_bw1 = HIST_ADDR_WIDTH'(write_index_bw1 % HIST_DEPTH);
  assign sample_address = {sample_address_bw1, sample_address_bw1, sample_address_bw2, sample_address_bw2};
  assign sample_data = {write_data_c1_bw1, write_data_c0_bw1, write_data_c1_bw2, write_data_c0_bw2};

  // drive each macro's port 0
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      request_write[stream] = write_take & (hist_write_stream == 2'(stream));
      request_read[stream] = read_take & (hist_read_stream == 2'(stream));
      port0_enable[stream] = sample_write[stream] | request_write[stream] | request_read[stream];
      port0_write_enable[stream] = sample_write[stream] | request_write[stream];
      if (sample_write[stream]) begin
        port0_address[stream] = sample_address[stream];
        port0_wdata[stream] = sample_data[stream];
      end else if (request_write[stream]) begin
        port0_address[stream] = hist_write_addr;
        port0_wdata[stream] = hist_write_data;
      end else begin
        port0_address[stream] = hist_read_addr;
        port0_wdata[stream] = hist_write_data;
      end
    end
  end

  // gate the stored indices on a sample write
  // A reset held from power-up has no falling edge, so the gate also opens during reset and the registers
  // behind it clear on a clock edge.
  local_clock_gate u_clock_gate_stored (
    .clk(clk),
    .enable(write_valid_bw2 | write_valid_bw1 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stored_clk)
  );

  // track the next index to be stored
  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_index_bw2 <= '0;
      stored_index_bw1 <= '0;
    end else begin
      if (write_valid_bw2) begin
        stored_index_bw2 <= write_index_bw2 + 16'd1;
      end
      if (write_valid_bw1) begin
        stored_index_bw1 <= write_index_bw1 + 16'd1;
      end
    end
  end

  // track reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_stream <= '0;
      hist_read_valid <= 1'b0;
    end else begin
      read_pending <= read_take;
      if (read_take) begin
        read_stream <= hist_read_stream;
      end
      hist_read_valid <= read_pending;
    end
  end

  // note which stream a read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stream <= '0;
    end else if (read_pending) begin
      data_stream <= read_stream;
    end
  end

  // gate each macro's read data registers on a read from it
  // The registers of each stream stand beside their own macro, so each has a gate of its own there.
  logic [3:0] capture_read;

  assign capture_read = {4{read_pending}} & (4'b0001 << read_stream);

  local_clock_gate u_clock_gate_capture_c0_bw2 (
    .clk(clk),
    .enable(capture_read[STREAM_C0_BW2]),
    .test_enable(scan_en),
    .gated_clk(capture_clk[STREAM_C0_BW2])
  );

  local_clock_gate u_clock_gate_capture_c1_bw2 (
    .clk(clk),
    .enable(capture_read[STREAM_C1_BW2]),
    .test_enable(scan_en),
    .gated_clk(capture_clk[STREAM_C1_BW2])
  );

  local_clock_gate u_clock_gate_capture_c0_bw1 (
    .clk(clk),
    .enable(capture_read[STREAM_C0_BW1]),
    .test_enable(scan_en),
    .gated_clk(capture_clk[STREAM_C0_BW1])
  );

  local_clock_gate u_clock_gate_capture_c1_bw1 (
    .clk(clk),
    .enable(capture_read[STREAM_C1_BW1]),
    .test_enable(scan_en),
    .gated_clk(capture_clk[STREAM_C1_BW1])
  );

  // capture read data beside each macro
  // These registers hold data only and have no reset. Each loads on every edge of its gate, which opens only
  // for a read of its own macro.
  for (genvar stream = 0; stream < 4; stream++) begin : g_capture
    logic [31:0] read_word;

    always_ff @(posedge capture_clk[stream]) begin
      read_word <= port0_rdata[stream];
    end

    assign capture[stream] = read_word;
  end

  assign hist_read_data = capture[data_stream];

endmodule
