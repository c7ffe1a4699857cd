// Register file, core side
module cfg_regs
  import styrax_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // register side of the handshake
  input  logic request,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [15:0] access_wdata,
  output logic acknowledge,
  output logic [15:0] read_data,
  input  logic register_rst_n,

  // status and results
  input  state_t state,
  input  logic packet_dual,
  input  logic packet_bandwidth,
  input  logic detect_subband,
  input  logic fe_agc_freeze,
  input  logic packet_confirmed,
  input  logic [15:0] packet_cfo_word,
  input  logic [15:0] packet_timing_index,
  input  logic [15:0] detect_index,
  input  logic [15:0] packet_peak_metric,
  input  logic [15:0] catchup_cycles,
  input  logic [15:0] catchup_results,
  input  logic detect_event,
  input  logic abort_event,

  // control
  output logic control_enable,
  output logic auto_rearm,
  output logic rearm,

  // detection
  output logic [3:0] full_shift,
  output logic [3:0] half_shift,
  output logic reject_enable,
  output logic [9:0] plateau_bw2,
  output logic [9:0] plateau_bw1,

  // packet configuration
  output logic [2:0] config_loop_periods,
  output logic [15:0] config_search_offset,
  output logic [9:0] config_search_length,
  output logic [15:0] config_xcorr_threshold
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_PLATEAU_BW2 = 8'h04;
  localparam logic [7:0] ADDRESS_PLATEAU_BW1 = 8'h05;
  localparam logic [7:0] ADDRESS_LOOP_PERIODS = 8'h06;
  localparam logic [7:0] ADDRESS_SEARCH_OFFSET = 8'h07;
  localparam logic [7:0] ADDRESS_SEARCH_LENGTH = 8'h08;
  localparam logic [7:0] ADDRESS_XCORR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDRESS_CFO_WORD = 8'h0A;
  localparam logic [7:0] ADDRESS_TIMING_INDEX = 8'h0B;
  localparam logic [7:0] ADDRESS_DETECT_INDEX = 8'h0C;
  localparam logic [7:0] ADDRESS_DETECT_COUNT = 8'h0D;
  localparam logic [7:0] ADDRESS_ABORT_COUNT = 8'h0E;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h0F;
  localparam logic [7:0] ADDRESS_PEAK_METRIC = 8'h10;
  localparam logic [7:0] ADDRESS_CATCHUP_CYCLES = 8'h11;
  localparam logic [7:0] ADDRESS_CATCHUP_RESULTS = 8'h12;

  logic request_sync;
  logic request_seen;
  logic register_running_sync;
  logic perform;
  logic perform_write;
  logic [15:0] detect_count;
  logic [15:0] abort_count;
  logic [15:0] scratch;
  logic [15:0] register_value;
  logic config_clk;
  logic count_clk;

  // synchronize the request and the register side's reset state
  sync_2ff u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sync_register_running (
    .clk(clk),
    .rst_n(rst_n),
    .d(register_rst_n),
    .q(register_running_sync)
  );

  // perform an access once on a rising request
  // The edge register follows the request even while the register side is seen in reset, so a
  // request that rose then is never performed late.
  assign perform = request_sync & ~request_seen & register_running_sync;
  assign perform_write = perform & access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_sync & register_running_sync & (acknowledge | perform);
    end
  end

  // gate the writable registers and read data on a performed access
  // A reset held from power-up has no falling edge, so the gate also opens during reset and the registers
  // behind it clear on a clock edge.
  local_clock_gate u_clock_gate_config (
    .clk(clk),
    .enable(perform | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // writable registers
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      auto_rearm <= 1'b0;
      full_shift <= 4'd2;
      half_shift <= 4'd2;
      reject_enable <= 1'b1;
      plateau_bw2 <= 10'd64;
      plateau_bw1 <= 10'd96;
      config_loop_periods <= 3'd2;
      config_search_offset <= 16'd16;
      config_search_length <= 10'd288;
      config_xcorr_threshold <= 16'h0040;
      scratch <= '0;
    end else if (perform_write) begin
      case (access_address)
        ADDRESS_CONTROL: begin
          control_enable <= access_wdata[0];
          auto_rearm <= access_wdata[1];
        end
        ADDRESS_THRESHOLD: begin
          full_shift <= access_wdata[3:0];
          half_shift <= access_wdata[7:4];
          reject_enable <= access_wdata[8];
        end
        ADDRESS_PLATEAU_BW2: plateau_bw2 <= access_wdata[9:0];
        ADDRESS_PLATEAU_BW1: plateau_bw1 <= access_wdata[9:0];
        ADDRESS_LOOP_PERIODS: config_loop_periods <= access_wdata[2:0];
        ADDRESS_SEARCH_OFFSET: config_search_offset <= access_wdata;
        ADDRESS_SEARCH_LENGTH: config_search_length <= access_wdata[9:0];
        ADDRESS_XCORR_THRESHOLD: config_xcorr_threshold <= access_wdata;
        ADDRESS_SCRATCH: scratch <= access_wdata;
        default: begin
        end
      endcase
    end
  end

  // pulse rearm for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm <= 1'b0;
    end else begin
      rearm <= perform_write & (access_address == ADDRESS_CONTROL) & access_wdata[2];
    end
  end

  // gate the counters on either event
  local_clock_gate u_clock_gate_count (
    .clk(clk),
    .enable(detect_event | abort_event | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // count detections and aborts
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_count <= '0;
      abort_count <= '0;
    end else begin
      if (detect_event) begin
        detect_count <= detect_count + 16'd1;
      end
      if (abort_event) begin
        abort_count <= abort_count + 16'd1;
      end
    end
  end

  // select the addressed register
  always_comb begin
    register_value = '0;
    case (access_address)
      ADDRESS_ID: register_value = BLOCK_ID;
      ADDRESS_CONTROL: register_value = {14'd0, auto_rearm, control_enable};
      ADDRESS_STATUS: register_value = {7'd0, packet_dual, packet_confirmed, fe_agc_freeze, detect_subband, packet_bandwidth, state};
      ADDRESS_THRESHOLD: register_value = {7'd0, reject_enable, half_shift, full_shift};
      ADDRESS_PLATEAU_BW2: register_value = {6'd0, plateau_bw2};
      ADDRESS_PLATEAU_BW1: register_value = {6'd0, plateau_bw1};
      ADDRESS_LOOP_PERIODS: register_value = {13'd0, config_loop_periods};
      ADDRESS_SEARCH_OFFSET: register_value = config_search_offset;
      ADDRESS_SEARCH_LENGTH: register_value = {6'd0, config_search_length};
      ADDRESS_XCORR_THRESHOLD: register_value = config_xcorr_threshold;
      ADDRESS_CFO_WORD: register_value = packet_cfo_word;
      ADDRESS_TIMING_INDEX: register_value = packet_timing_index;
      ADDRESS_DETECT_INDEX: register_value = detect_index;
      ADDRESS_DETECT_COUNT: register_value = detect_count;
      ADDRESS_ABORT_COUNT: register_value = abort_count;
      ADDRESS_SCRATCH: register_value = scratch;
      ADDRESS_PEAK_METRIC: register_value = packet_peak_metric;
      ADDRESS_CATCHUP_CYCLES: register_value = catchup_cycles;
      ADDRESS_CATCHUP_RESULTS: register_value = catchup_results;
      default: register_value = '0;
    endcase
  end

  // hold read data for the register side
  // It changes only when an access is performed and is read under the handshake, so it has no reset.
  always_ff @(posedge config_clk) begin
    if (perform) begin
      read_data <= register_value;
    end
  end

endmodule
