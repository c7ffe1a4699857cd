// Rotator reference model
package cordic_model;

  localparam real PI = 3.14159265358979323846;

  // round(2^16 atan(2^-i) / (2 pi))
  function automatic int alpha(input int i);
    return int'($floor(65536.0 * $atan(2.0 ** (-i)) / (2.0 * PI) + 0.5));
  endfunction

  // smallest s in 0..12 that brings both components into [-2^21, 2^21)
  function automatic int normalize_shift(input logic signed [31:0] x, input logic signed [31:0] y);
    for (int s = 0; s <= 12; s++) begin
      longint sx;
      longint sy;
      sx = longint'(x) >>> s;
      sy = longint'(y) >>> s;
      if (sx >= -(64'sd1 <<< 21) && sx < (64'sd1 <<< 21) && sy >= -(64'sd1 <<< 21) && sy < (64'sd1 <<< 21)) begin
        return s;
      end
    end
    return 12;
  endfunction

  function automatic logic [47:0] normalize(input logic signed [31:0] x, input logic signed [31:0] y);
    int s;
    s = normalize_shift(x, y);
    return {24'(x >>> s), 24'(y >>> s)};
  endfunction

  function automatic logic [15:0] vector(input logic signed [23:0] x_in, input logic signed [23:0] y_in);
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] x_old;
    logic [15:0] z;
    x = x_in;
    y = y_in;
    z = 16'h0000;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 16'h8000;
    end
    for (int i = 0; i < 16; i++) begin
      x_old = x;
      if (y >= 0) begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + 16'(alpha(i));
      end else begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - 16'(alpha(i));
      end
    end
    return z;
  endfunction

  function automatic logic [47:0] rotate(input logic signed [23:0] x_in, input logic signed [23:0] y_in,
                                         input logic [15:0] angle);
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] x_old;
    logic signed [15:0] z;
    logic [15:0] a;
    x = x_in;
    y = y_in;
    a = angle;
    if (a[15] != a[14]) begin
      x = -x;
      y = -y;
      a = a - 16'h8000;
    end
    z = signed'(a);
    for (int i = 0; i < 16; i++) begin
      x_old = x;
      if (z >= 0) begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - 16'(alpha(i));
      end else begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + 16'(alpha(i));
      end
    end
    return {x, y};
  endfunction

  // saturate16((g(v) + 8) >>> 4)
  function automatic logic [15:0] scale(input logic signed [23:0] v);
    longint g;
    longint r;
    g = (longint'(v) >>> 1) + (longint'(v) >>> 3) - (longint'(v) >>> 6) - (longint'(v) >>> 9);
    r = (g + 8) >>> 4;
    if (r > 32767) begin
      r = 32767;
    end
    if (r < -32768) begin
      r = -32768;
    end
    return 16'(r);
  endfunction

  // Correction of one stored word
  function automatic logic [31:0] rotate_stored(input logic [31:0] word, input logic [15:0] angle);
    logic [47:0] turned;
    turned = rotate(24'(signed'({word[31:16], 4'd0})), 24'(signed'({word[15:0], 4'd0})), angle);
    return {scale(signed'(turned[47:24])), scale(signed'(turned[23:0]))};
  endfunction

endpackage
