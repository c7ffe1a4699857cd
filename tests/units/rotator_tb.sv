// Rotator unit testbench
module rotator_tb;

  import cordic_model::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic in_valid = 1'b0;
  logic in_rotate = 1'b0;
  logic in_normalize = 1'b0;
  logic in_scale = 1'b0;
  logic [31:0] in_x = '0;
  logic [31:0] in_y = '0;
  logic [15:0] in_angle = '0;
  logic out_valid;
  logic [23:0] out_x;
  logic [23:0] out_y;
  logic [15:0] out_angle;
  logic sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  rotator dut (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  localparam real PI = cordic_model::PI;

  // Expected results, in issue order
  typedef struct {
    bit is_vector;
    logic [23:0] x;
    logic [23:0] y;
    logic [15:0] z;
    real truth;
    real bound;
  } raw_t;

  typedef struct {
    logic [15:0] i;
    logic [15:0] q;
    real true_i;
    real true_q;
  } sample_t;

  raw_t raw_queue [$];
  sample_t sample_queue [$];
  int atan_checked = 0;
  int atan_worst = 0;
  real scale_worst = 0.0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // truncation in 16 iterations costs about 16 LSB of the vector, table rounding about 4 LSB of angle
  function automatic real angle_bound(input logic signed [23:0] x, input logic signed [23:0] y);
    real magnitude;
    magnitude = $sqrt(real'(x) * real'(x) + real'(y) * real'(y));
    if (magnitude < 1.0) begin
      return 1.0e9;
    end
    return 4.0 + 16.0 * 65536.0 / (2.0 * PI) / magnitude;
  endfunction

  // Random operands
  function automatic logic [31:0] random_wide();
    logic [31:0] value;
    int bits;
    bits = $urandom_range(31, 4);
    value = $urandom();
    value = 32'($signed(value) >>> (32 - bits));
    return value;
  endfunction

  function automatic logic [23:0] random_narrow(input int bits);
    logic [31:0] value;
    value = $urandom();
    return 24'($signed(value) >>> (32 - bits));
  endfunction

  // Issue one operation of the given kind: 0 vector normalized, 1 rotate normalized, 2 vector raw, 3 sample
  task automatic issue(input int kind);
    logic signed [31:0] x;
    logic signed [31:0] y;
    logic signed [23:0] x24;
    logic signed [23:0] y24;
    logic [15:0] angle;
    logic [47:0] rotated;
    raw_t raw;
    sample_t sample;
    int s;
    real turns;
    real c;
    real sn;
    angle = 16'($urandom());
    case (kind)
      0, 1: begin
        x = random_wide();
        y = random_wide();
        s = normalize_shift(x, y);
        x24 = 24'(x >>> s);
        y24 = 24'(y >>> s);
      end
      2: begin
        x24 = random_narrow($urandom_range(22, 6));
        y24 = random_narrow($urandom_range(22, 6));
        x = 32'(x24);
        y = 32'(y24);
      end
      default: begin
        x = 32'(signed'({16'($urandom()), 4'd0}));
        y = 32'(signed'({16'($urandom()), 4'd0}));
        if ($urandom_range(3, 0) == 0) begin
          x = 32'(signed'({16'(signed'(12'($urandom())) <<< 4), 4'd0}));
          y = 32'(signed'({16'(signed'(12'($urandom())) <<< 4), 4'd0}));
        end
        x24 = 24'(x);
        y24 = 24'(y);
      end
    endcase

    in_valid <= 1'b1;
    in_rotate <= kind == 1 || kind == 3;
    in_normalize <= kind < 2;
    in_scale <= kind == 3;
    in_x <= x;
    in_y <= y;
    in_angle <= angle;

    if (kind == 3) begin
      rotated = rotate(x24, y24, angle);
      sample.i = scale(signed'(rotated[47:24]));
      sample.q = scale(signed'(rotated[23:0]));
      turns = 2.0 * PI * real'(angle) / 65536.0;
      c = $cos(turns);
      sn = $sin(turns);
      sample.true_i = (real'(x24) * c - real'(y24) * sn) / 16.0;
      sample.true_q = (real'(x24) * sn + real'(y24) * c) / 16.0;
      sample_queue.push_back(sample);
    end else if (kind == 1) begin
      rotated = rotate(x24, y24, angle);
      raw.is_vector = 1'b0;
      raw.x = rotated[47:24];
      raw.y = rotated[23:0];
      raw.z = '0;
      raw.truth = 0.0;
      raw_queue.push_back(raw);
    end else begin
      raw.is_vector = 1'b1;
      raw.x = '0;
      raw.y = '0;
      raw.z = vector(x24, y24);
      raw.truth = $atan2(real'(y), real'(x)) / (2.0 * PI) * 65536.0;
      raw.bound = angle_bound(x24, y24);
      raw_queue.push_back(raw);
    end
  endtask

  // Compare outputs against the queues; a result in the cycle of a flush may or may not be one the flush drops
  always @(posedge clk) begin
    if (rst_n && out_valid && !flush) begin
      raw_t expected;
      if (raw_queue.size() == 0) begin
        check(1'b0, "unexpected out_valid");
      end else begin
        expected = raw_queue.pop_front();
        if (expected.is_vector) begin
          int error;
          check(out_angle === expected.z, $sformatf("vector angle %h expected %h", out_angle, expected.z));
          error = int'(signed'(out_angle - 16'(int'($floor(expected.truth + 0.5)))));
          if (error < 0) begin
            error = -error;
          end
          if (expected.bound < 5.0) begin
            atan_checked++;
            if (error > atan_worst) begin
              atan_worst = error;
            end
          end
          check(real'(error) <= expected.bound,
                $sformatf("vector angle %h against atan2 %f, bound %f", out_angle, expected.truth, expected.bound));
        end else begin
          check(out_x === expected.x && out_y === expected.y,
                $sformatf("rotate %h %h expected %h %h", out_x, out_y, expected.x, expected.y));
        end
      end
    end
    if (rst_n && sample_valid && !flush) begin
      sample_t expected;
      if (sample_queue.size() == 0) begin
        check(1'b0, "unexpected sample_valid");
      end else begin
        real error_i;
        real error_q;
        real bound;
        real magnitude;
        expected = sample_queue.pop_front();
        check(sample_i === expected.i && sample_q === expected.q,
              $sformatf("sample %h %h expected %h %h", sample_i, sample_q, expected.i, expected.q));
        error_i = real'(signed'(sample_i)) - expected.true_i;
        error_q = real'(signed'(sample_q)) - expected.true_q;
        error_i = error_i < 0.0 ? -error_i : error_i;
        error_q = error_q < 0.0 ? -error_q : error_q;
        if (expected.true_i > -32768.0 && expected.true_i < 32767.0 &&
            expected.true_q > -32768.0 && expected.true_q < 32767.0) begin
          // gain error 3e-4 of the component, angle error 4 LSB (4e-4 rad) of the magnitude
          magnitude = $sqrt(expected.true_i * expected.true_i + expected.true_q * expected.true_q);
          bound = 3.0 + 0.0006 * (expected.true_i < 0.0 ? -expected.true_i : expected.true_i) + 0.0005 * magnitude;
          check(error_i <= bound, $sformatf("sample I %h against %f", sample_i, expected.true_i));
          bound = 3.0 + 0.0006 * (expected.true_q < 0.0 ? -expected.true_q : expected.true_q) + 0.0005 * magnitude;
          check(error_q <= bound, $sformatf("sample Q %h against %f", sample_q, expected.true_q));
          if (error_i > scale_worst) begin
            scale_worst = error_i;
          end
        end
      end
    end
  end

  // Operations issued in the last four cycles, newest in bit 0. An operation may not follow another by four
  // cycles, because the first one then takes the loop's entry for its second pass.
  logic [3:0] recent = '0;
  int entry_collisions = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && dut.start_valid && dut.recirculate) begin
      entry_collisions++;
      check(1'b0, "operation lost at the loop entry");
    end
  end

  task automatic next_cycle(input bit issued);
    @(posedge clk);
    recent = {recent[2:0], issued};
  endtask

  task automatic idle_cycle();
    in_valid <= 1'b0;
    next_cycle(1'b0);
  endtask

  // Issue one operation if the rotator can take it, else wait a cycle; return whether it was issued
  task automatic offer(input int kind, output bit issued);
    issued = !recent[3];
    if (issued) begin
      issue(kind);
      next_cycle(1'b1);
    end else begin
      idle_cycle();
    end
  endtask

  task automatic drain();
    idle_cycle();
    repeat (20) idle_cycle();
    check(raw_queue.size() == 0 && sample_queue.size() == 0, "every result delivered");
    raw_queue.delete();
    sample_queue.delete();
  endtask

  initial begin
    $display("alpha table: %0d %0d %0d %0d ... %0d", alpha(0), alpha(1), alpha(2), alpha(3), alpha(15));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // one kind at a time, as fast as the rotator takes them
    for (int kind = 0; kind < 4; kind++) begin
      longint first_cycle;
      first_cycle = cycle;
      for (int n = 0; n < 2000;) begin
        bit issued;
        offer(kind, issued);
        n += int'(issued);
      end
      $display("kind %0d: 2000 operations at full rate in %0d cycles", kind, cycle - first_cycle);
      check(cycle - first_cycle <= 4000, "one operation every two cycles at full rate");
      drain();
    end

    // all kinds mixed, with gaps
    $display("mixed kinds with gaps: 4000 operations");
    for (int n = 0; n < 4000;) begin
      bit issued;
      if ($urandom_range(3, 0) == 0) begin
        idle_cycle();
      end else begin
        offer($urandom_range(3, 0), issued);
        n += int'(issued);
      end
    end
    drain();

    // every pattern of eight cycles that the rotator takes, repeated
    $display("patterns of eight cycles");
    for (int pattern = 0; pattern < 256; pattern++) begin
      if ((pattern & (pattern >> 4) & 15) != 0) begin
        continue;
      end
      for (int n = 0; n < 24; n++) begin
        if (pattern[n % 8]) begin
          check(!recent[3], "pattern allowed");
          issue($urandom_range(3, 0));
          next_cycle(1'b1);
        end else begin
          idle_cycle();
        end
      end
    end
    drain();

    // axes and extremes
    $display("axes and extremes");
    foreach (raw_queue[i]) begin
      check(1'b0, "queue not empty before axes");
    end
    for (int n = 0; n < 8; n++) begin
      logic signed [31:0] big;
      while (recent[3]) begin
        idle_cycle();
      end
      big = n[0] ? 32'h7fffffff : 32'h80000000;
      in_valid <= 1'b1;
      in_rotate <= 1'b0;
      in_normalize <= 1'b1;
      in_scale <= 1'b0;
      in_x <= n[1] ? big : 32'd0;
      in_y <= n[1] ? 32'd0 : big;
      begin
        raw_t raw;
        int s;
        s = normalize_shift(n[1] ? big : 32'd0, n[1] ? 32'd0 : big);
        raw.is_vector = 1'b1;
        raw.x = '0;
        raw.y = '0;
        raw.z = vector(24'((n[1] ? big : 32'sd0) >>> s), 24'((n[1] ? 32'sd0 : big) >>> s));
        raw.truth = $atan2(real'(n[1] ? 0 : big), real'(n[1] ? big : 0)) / (2.0 * PI) * 65536.0;
        raw.bound = 4.0;
        raw_queue.push_back(raw);
      end
      next_cycle(1'b1);
    end
    drain();

    // flush drops operations in flight, whatever stage or pass they are in, and the next one goes through
    $display("flush after 1 to 16 cycles of operations");
    for (int length = 1; length <= 16; length++) begin
      for (int n = 0; n < length; n++) begin
        bit issued;
        offer(n % 4, issued);
      end
      in_valid <= 1'b0;
      flush <= 1'b1;
      next_cycle(1'b0);
      flush <= 1'b0;
      raw_queue.delete();
      sample_queue.delete();
      recent = '0;
      for (int n = 0; n < 6; n++) begin
        bit issued;
        offer(n % 4, issued);
      end
      drain();
    end

    $display("atan2 on %0d vectors of magnitude 2^20 or more: worst %0d LSB; worst scaled sample error %f LSB",
             atan_checked, atan_worst, scale_worst);
    $display("%0d operations lost at the loop entry", entry_collisions);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rotator_tb failed");
    end
    $finish;
  end

endmodule
