// CFO rotator, pipelined CORDIC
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
  localparam int STAGES = ITERATIONS / 2;

  // round(2^16 atan(2^-i) / (2 pi))
  localparam logic [15:0] ALPHA [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  // Normalization stage
  logic [3:0] shift;
  logic [30:0] change_x;
  logic [30:0] change_y;

  logic norm_valid;
  logic norm_rotate;
  logic norm_scale;
  logic signed [23:0] norm_x;
  logic signed [23:0] norm_y;
  logic [15:0] norm_angle;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= in_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    norm_rotate <= in_rotate;
    norm_scale <= in_scale;
    norm_x <= 24'($signed(in_x) >>> shift);
    norm_y <= 24'($signed(in_y) >>> shift);
    norm_angle <= in_angle;
  end

  // Quadrant stage
  logic quadrant_flip;

  logic [STAGES:0] iter_valid;
  logic [STAGES-1:0] iter_rotate;
  logic [STAGES:0] iter_scale;
  logic [STAGES:0][23:0] iter_x;
  logic [STAGES:0][23:0] iter_y;
  logic [STAGES:0][15:0] iter_z;

  // vectoring folds the left half plane, rotation the angles beyond a quarter turn
  assign quadrant_flip = norm_rotate ? (norm_angle[15] ^ norm_angle[14]) : norm_x[23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_valid[0] <= 1'b0;
    end else begin
      iter_valid[0] <= norm_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    iter_rotate[0] <= norm_rotate;
    iter_scale[0] <= norm_scale;
    iter_x[0] <= quadrant_flip ? -norm_x : norm_x;
    iter_y[0] <= quadrant_flip ? -norm_y : norm_y;
    if (norm_rotate) begin
      iter_z[0] <= norm_angle ^ {quadrant_flip, 15'd0};
    end else begin
      iter_z[0] <= {quadrant_flip, 15'd0};
    end
  end

  // Iterations, two per stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic first_ccw;
    logic second_ccw;
    logic signed [23:0] this_x;
    logic signed [23:0] this_y;
    logic signed [23:0] mid_x;
    logic signed [23:0] mid_y;
    logic [15:0] mid_z;
    logic signed [23:0] next_x;
    logic signed [23:0] next_y;
    logic [15:0] next_z;

    // turn counterclockwise toward Z = 0 or toward Y = 0
    assign this_x = iter_x[stage];
    assign this_y = iter_y[stage];

    always_comb begin
      first_ccw = iter_rotate[stage] ? !iter_z[stage][15] : this_y[23];
      if (first_ccw) begin
        mid_x = this_x - (this_y >>> FIRST);
        mid_y = this_y + (this_x >>> FIRST);
        mid_z = iter_z[stage] - ALPHA[FIRST];
      end else begin
        mid_x = this_x + (this_y >>> FIRST);
        mid_y = this_y - (this_x >>> FIRST);
        mid_z = iter_z[stage] + ALPHA[FIRST];
      end

      second_ccw = iter_rotate[stage] ? !mid_z[15] : mid_y[23];
      if (second_ccw) begin
        next_x = mid_x - (mid_y >>> SECOND);
        next_y = mid_y + (mid_x >>> SECOND);
        next_z = mid_z - ALPHA[SECOND];
      end else begin
        next_x = mid_x + (mid_y >>> SECOND);
        next_y = mid_y - (mid_x >>> SECOND);
        next_z = mid_z + ALPHA[SECOND];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        iter_valid[stage+1] <= 1'b0;
      end else begin
        iter_valid[stage+1] <= iter_valid[stage] && !flush;
      end
    end

    // the mode is not needed after the last stage
    if (stage < STAGES - 1) begin : g_mode
      always_ff @(posedge clk) begin
        iter_rotate[stage+1] <= iter_rotate[stage];
      end
    end

    always_ff @(posedge clk) begin
      iter_scale[stage+1] <= iter_scale[stage];
      iter_x[stage+1] <= next_x;
      iter_y[stage+1] <= next_y;
      iter_z[stage+1] <= next_z;
    end
  end

  // Unscaled result
  assign out_valid = iter_valid[STAGES] && !iter_scale[STAGES];
  assign out_x = iter_x[STAGES];
  assign out_y = iter_y[STAGES];
  assign out_angle = iter_z[STAGES];

  // Gain scaling of samples
  logic scaled_valid;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      scaled_valid <= iter_valid[STAGES] && iter_scale[STAGES] && !flush;
      sample_valid <= scaled_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    scaled_x <= inverse_gain(signed'(iter_x[STAGES]));
    scaled_y <= inverse_gain(signed'(iter_y[STAGES]));
  end

  // round to the stored format
  assign rounded_x = 21'((25'(scaled_x) + 25'sd8) >>> 4);
  assign rounded_y = 21'((25'(scaled_y) + 25'sd8) >>> 4);

  always_ff @(posedge clk) begin
    sample_i <= saturate16(rounded_x);
    sample_q <= saturate16(rounded_y);
  end

endmodule
