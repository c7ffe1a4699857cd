// Correlator lane
module xcorr_lane (
  input  logic clk,
  input  logic rst_n,

  // broadcast sample, chain 0 and chain 1 on alternate cycles, a window's samples on consecutive cycles
  input  logic sample_valid,
  input  logic signed [styrax_pkg::XCORR_SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [styrax_pkg::XCORR_SAMPLE_WIDTH-1:0] sample_q,

  // coefficient tap of this lane, held for both samples of a pair
  input  logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] coef_i,
  input  logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] coef_q,
  input  logic coef_first,
  input  logic coef_last,

  // completed correlation, chain 0 then chain 1 on the next cycle
  output logic result_valid,
  output logic signed [styrax_pkg::XCORR_ACC_WIDTH-1:0] result_i,
  output logic signed [styrax_pkg::XCORR_ACC_WIDTH-1:0] result_q
);

  localparam int PRODUCT_WIDTH = styrax_pkg::XCORR_PRODUCT_WIDTH;
  localparam int ACC_WIDTH = styrax_pkg::XCORR_ACC_WIDTH;

  logic signed [PRODUCT_WIDTH-1:0] product_i_next;
  logic signed [PRODUCT_WIDTH-1:0] product_q_next;
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;
  logic product_valid;
  logic product_first;
  logic product_last;

  logic signed [ACC_WIDTH-1:0] other_i;
  logic signed [ACC_WIDTH-1:0] other_q;
  logic signed [ACC_WIDTH-1:0] base_i;
  logic signed [ACC_WIDTH-1:0] base_q;

  // Radix-4 Booth term of a sample for the coefficient bits {b(2k+1), b(2k), b(2k-1)}. Inverting the
  // three bits negates the term, which gives the conjugate for free.
  function automatic logic signed [11:0] booth_term(input logic signed [9:0] sample, input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 12'(sample);
      3'b011: return 12'(sample) <<< 1;
      3'b100: return -(12'(sample) <<< 1);
      3'b101, 3'b110: return -12'(sample);
      default: return '0;
    endcase
  endfunction

  // sample times coefficient, or its negative, as two Booth terms
  function automatic logic signed [PRODUCT_WIDTH-1:0] multiply(input logic signed [9:0] sample,
                                                               input logic [3:0] coef, input logic negate);
    logic [2:0] low;
    logic [2:0] high;
    low = {coef[1:0], 1'b0} ^ {3{negate}};
    high = coef[3:1] ^ {3{negate}};
    return PRODUCT_WIDTH'(booth_term(sample, low)) + (PRODUCT_WIDTH'(booth_term(sample, high)) <<< 2);
  endfunction

  // multiply by the conjugate coefficient: (yi ci + yq cq) + j (yq ci - yi cq)
  assign product_i_next = multiply(sample_i, coef_i, 1'b0) + multiply(sample_q, coef_q, 1'b0);
  assign product_q_next = multiply(sample_q, coef_i, 1'b0) + multiply(sample_i, coef_q, 1'b1);

  // register products
  always_ff @(posedge clk) begin
    product_i <= product_i_next;
    product_q <= product_q_next;
    product_first <= coef_first;
    product_last <= coef_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
    end
  end

  // Rotate the two chain accumulators on every cycle, so the one updated sits in result_* and the other
  // chain's waits in other_*. This needs no chain select and no enable, because the samples of a window
  // arrive on consecutive cycles, chain 0 and chain 1 alternately, and a window start reloads both.
  assign base_i = product_first ? '0 : other_i;
  assign base_q = product_first ? '0 : other_q;

  always_ff @(posedge clk) begin
    result_i <= base_i + ACC_WIDTH'(product_i);
    result_q <= base_q + ACC_WIDTH'(product_q);
    other_i <= result_i;
    other_q <= result_q;
  end

  // flag the last tap of a window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid && product_last;
    end
  end

endmodule
