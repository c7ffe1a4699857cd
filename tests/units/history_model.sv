// History port 0 model for the CFO unit benches
module history_model #(
  parameter int READ_LATENCY = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic stall_enable,
  input  logic write_valid_bw2,
  input  logic write_valid_bw1,
  input  logic [15:0] write_index_bw2,
  input  logic [15:0] write_index_bw1,
  input  logic [31:0] write_data_c0_bw2,
  input  logic [31:0] write_data_c1_bw2,
  input  logic [31:0] write_data_c0_bw1,
  input  logic [31:0] write_data_c1_bw1,
  output logic [15:0] stored_index_bw2,
  output logic [15:0] stored_index_bw1,
  input  logic hist_read_req,
  input  logic [1:0] hist_read_stream,
  input  logic [8:0] hist_read_addr,
  output logic hist_read_ready,
  output logic hist_read_valid,
  output logic [31:0] hist_read_data,
  input  logic hist_write_req,
  input  logic [1:0] hist_write_stream,
  input  logic [8:0] hist_write_addr,
  input  logic [31:0] hist_write_data,
  output logic hist_write_ready
);

  logic [31:0] memory [4][512];
  logic [READ_LATENCY-1:0] pipe_valid;
  logic [31:0] pipe_data [READ_LATENCY];
  logic random_stall;
  logic sample_write;
  int writes_seen;
  int reads_seen;

  // sample writes come first, then one CFO access per cycle
  assign sample_write = write_valid_bw2 || write_valid_bw1;
  assign hist_read_ready = !sample_write && !random_stall;
  assign hist_write_ready = !sample_write && !random_stall && !hist_read_req;
  assign hist_read_valid = pipe_valid[READ_LATENCY-1];
  assign hist_read_data = pipe_data[READ_LATENCY-1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_index_bw2 <= 16'd0;
      stored_index_bw1 <= 16'd0;
      pipe_valid <= '0;
      random_stall <= 1'b0;
      writes_seen <= 0;
      reads_seen <= 0;
    end else begin
      random_stall <= stall_enable && $urandom_range(3, 0) == 0;
      if (write_valid_bw2) begin
        memory[0][write_index_bw2[8:0]] <= write_data_c0_bw2;
        memory[1][write_index_bw2[8:0]] <= write_data_c1_bw2;
        stored_index_bw2 <= write_index_bw2 + 16'd1;
      end
      if (write_valid_bw1) begin
        memory[2][write_index_bw1[8:0]] <= write_data_c0_bw1;
        memory[3][write_index_bw1[8:0]] <= write_data_c1_bw1;
        stored_index_bw1 <= write_index_bw1 + 16'd1;
      end
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], hist_read_req && hist_read_ready};
      pipe_data[0] <= memory[hist_read_stream][hist_read_addr];
      for (int i = 1; i < READ_LATENCY; i++) begin
        pipe_data[i] <= pipe_data[i-1];
      end
      if (hist_read_req && hist_read_ready) begin
        reads_seen <= reads_seen + 1;
      end
      if (hist_write_req && hist_write_ready) begin
        memory[hist_write_stream][hist_write_addr] <= hist_write_data;
        writes_seen <= writes_seen + 1;
      end
    end
  end

endmodule
