// CFO rotator, folded CORDIC
module rotator (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_valid,
  input  logic in_rotate,
  input  logic in_normalize,
  input  logic in_scale,
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  input  logic [15:0] in_angle,
  output logic out_valid,
  output logic [23:0] out_x,
  output logic [23:0] out_y,
  output logic [15:0] out_angle,
  output logic sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  localparam int ITERATIONS = 16;
  localparam int HALF = ITERATIONS / 2;
  localparam int STAGES = HALF / 2;

  // round(2^16 atan(2^-i) / (2 pi))
  localparam logic [15:0] ALPHA [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  // Normalization and quadrant stage
  logic [3:0] shift;
  logic [30:0] change_x;
  logic [30:0] change_y;
  logic signed [23:0] shifted_x;
  logic signed [23:0] shifted_y;
  logic quadrant_flip;

  logic start_valid;
  logic start_rotate;
  logic start_scale;
  logic signed [23:0] start_x;
  logic signed [23:0] start_y;
  logic [15:0] start_z;

  // mark bits that differ from the sign
  assign change_x = in_x[30:0] ^ {31{in_x[31]}};
  assign change_y = in_y[30:0] ^ {31{in_y[31]}};

  // pick the smallest shift that brings both into [-2^21, 2^21)
  always_comb begin
    shift = 4'd0;
    if (in_normalize) begin
      for (int s = 10; s >= 0; s--) begin
        if (((change_x | change_y) >> (21 + s)) == 31'd0) begin
          shift = 4'(s);
        end
      end
    end
  end

  assign shifted_x = 24'($signed(in_x) >>> shift);
  assign shifted_y = 24'($signed(in_y) >>> shift);

  // vectoring folds the left half plane, rotation the angles beyond a quarter turn
  assign quadrant_flip = in_rotate ? (in_angle[15] ^ in_angle[14]) : shifted_x[23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= in_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    start_rotate <= in_rotate;
    start_scale <= in_scale;
    start_x <= quadrant_flip ? -shifted_x : shifted_x;
    start_y <= quadrant_flip ? -shifted_y : shifted_y;
    if (in_rotate) begin
      start_z <= in_angle ^ {quadrant_flip, 15'd0};
    end else begin
      start_z <= {quadrant_flip, 15'd0};
    end
  end

  // Iteration loop
  // Each operation passes the four stages twice, iterations 0 to 7 on the first pass and 8 to 15 on the second,
  // so one operation can enter every two cycles on average. An operation on its first pass leaves the last stage
  // in the cycle in which an operation that entered four cycles after it would reach the first stage. cfo_loop
  // spaces its operations so that this never happens, and the testbenches check it.
  logic recirculate;
  logic [STAGES-1:0] loop_valid;
  logic [STAGES-1:0] loop_second;
  logic [STAGES-1:0] loop_rotate;
  logic [STAGES-1:0] loop_scale;
  logic [STAGES-1:0][23:0] loop_x;
  logic [STAGES-1:0][23:0] loop_y;
  logic [STAGES-1:0][15:0] loop_z;

  assign recirculate = loop_valid[STAGES-1] && !loop_second[STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic this_valid;
    logic this_second;
    logic this_rotate;
    logic this_scale;
    logic signed [23:0] this_x;
    logic signed [23:0] this_y;
    logic [15:0] this_z;
    logic first_ccw;
    logic second_ccw;
    logic signed [23:0] first_x_shift;
    logic signed [23:0] first_y_shift;
    logic [15:0] first_alpha;
    logic signed [23:0] second_x_shift;
    logic signed [23:0] second_y_shift;
    logic [15:0] second_alpha;
    logic signed [23:0] mid_x;
    logic signed [23:0] mid_y;
    logic [15:0] mid_z;
    logic signed [23:0] next_x;
    logic signed [23:0] next_y;
    logic [15:0] next_z;

    // take a second pass ahead of a new operation
    if (stage == 0) begin : g_entry
      assign this_valid = recirculate || start_valid;
      assign this_second = recirculate;
      assign this_rotate = recirculate ? loop_rotate[STAGES-1] : start_rotate;
      assign this_scale = recirculate ? loop_scale[STAGES-1] : start_scale;
      assign this_x = recirculate ? loop_x[STAGES-1] : start_x;
      assign this_y = recirculate ? loop_y[STAGES-1] : start_y;
      assign this_z = recirculate ? loop_z[STAGES-1] : start_z;
    end else begin : g_chain
      assign this_valid = loop_valid[stage-1];
      assign this_second = loop_second[stage-1];
      assign this_rotate = loop_rotate[stage-1];
      assign this_scale = loop_scale[stage-1];
      assign this_x = loop_x[stage-1];
      assign this_y = loop_y[stage-1];
      assign this_z = loop_z[stage-1];
    end

    // pick the shifts and angles of this pass
    always_comb begin
      if (this_second) begin
        first_x_shift = this_x >>> (FIRST + HALF);
        first_y_shift = this_y >>> (FIRST + HALF);
        first_alpha = ALPHA[FIRST+HALF];
      end else begin
        first_x_shift = this_x >>> FIRST;
        first_y_shift = this_y >>> FIRST;
        first_alpha = ALPHA[FIRST];
      end
    end

    // turn counterclockwise toward Z = 0 or toward Y = 0
    always_comb begin
      first_ccw = this_rotate ? !this_z[15] : this_y[23];
      if (first_ccw) begin
        mid_x = this_x - first_y_shift;
        mid_y = this_y + first_x_shift;
        mid_z = this_z - first_alpha;
      end else begin
        mid_x = this_x + first_y_shift;
        mid_y = this_y - first_x_shift;
        mid_z = this_z + first_alpha;
      end
    end

    always_comb begin
      if (this_second) begin
        second_x_shift = mid_x >>> (SECOND + HALF);
        second_y_shift = mid_y >>> (SECOND + HALF);
        second_alpha = ALPHA[SECOND+HALF];
      end else begin
        second_x_shift = mid_x >>> SECOND;
        second_y_shift = mid_y >>> SECOND;
        second_alpha = ALPHA[SECOND];
      end
    end

    always_comb begin
      second_ccw = this_rotate ? !mid_z[15] : mid_y[23];
      if (second_ccw) begin
        next_x = mid_x - second_y_shift;
        next_y = mid_y + second_x_shift;
        next_z = mid_z - second_alpha;
      end else begin
        next_x = mid_x + second_y_shift;
        next_y = mid_y - second_x_shift;
        next_z = mid_z + second_alpha;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_valid[stage] <= 1'b0;
      end else begin
        loop_valid[stage] <= this_valid && !flush;
      end
    end

    always_ff @(posedge clk) begin
      loop_second[stage] <= this_second;
      loop_rotate[stage] <= this_rotate;
      loop_scale[stage] <= this_scale;
      loop_x[stage] <= next_x;
      loop_y[stage] <= next_y;
      loop_z[stage] <= next_z;
    end
  end

  // Unscaled result
  logic finished;

  assign finished = loop_valid[STAGES-1] && loop_second[STAGES-1];
  assign out_valid = finished && !loop_scale[STAGES-1];
  assign out_x = loop_x[STAGES-1];
  assign out_y = loop_y[STAGES-1];
  assign out_angle = loop_z[STAGES-1];

  // Gain scaling of samples
  logic signed [23:0] scaled_x;
  logic signed [23:0] scaled_y;
  logic signed [20:0] rounded_x;
  logic signed [20:0] rounded_y;

  function automatic logic signed [23:0] inverse_gain(input logic signed [23:0] value);
    return (value >>> 1) + (value >>> 3) - (value >>> 6) - (value >>> 9);
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign scaled_x = inverse_gain(signed'(loop_x[STAGES-1]));
  assign scaled_y = inverse_gain(signed'(loop_y[STAGES-1]));

  // round to the stored format
  assign rounded_x = 21'((25'(scaled_x) + 25'sd8) >>> 4);
  assign rounded_y = 21'((25'(scaled_y) + 25'sd8) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= finished && loop_scale[STAGES-1] && !flush;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= saturate16(rounded_x);
    sample_q <= saturate16(rounded_y);
  end

endmodule
