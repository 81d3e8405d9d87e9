module anoa_blend_lane (
  input  logic               clk,
  input  logic signed [10:0] band_a,
  input  logic signed [10:0] band_b,
  input  logic [7:0]         weight,
  input  logic               keep_weight,
  output logic signed [10:0] result
);

  logic signed [11:0] difference;
  logic signed [10:0] base_1;
  logic [7:0]         weight_1;
  logic signed [10:0] base_2;

  // a chroma lane keeps the even column's weight through the odd column
  always_ff @(posedge clk) begin
    difference <= 12'(band_a) - 12'(band_b);
    base_1 <= band_b;
    if (!keep_weight) begin
      weight_1 <= weight;
    end
  end

  // w (a - b) is left in carry-save form, two words whose sum modulo 2^21 is the product, and
  // the carry-propagate add moves to the last stage, where the rounding and the base join it
  function automatic void compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c,
                                   output logic [20:0] sum, output logic [20:0] carry);
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [7:0][20:0] partial;
  logic [20:0]      product_sum;
  logic [20:0]      product_carry;

  always_comb begin
    logic [20:0] s0, c0, s1, c1, s2, c2, s3, c3, s4, c4;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      partial[bit_index] = weight_1[bit_index] ? 21'(difference) << bit_index : 21'd0;
    end
    compress(partial[0], partial[1], partial[2], s0, c0);
    compress(partial[3], partial[4], partial[5], s1, c1);
    compress(s0, c0, s1, s2, c2);
    compress(c1, partial[6], partial[7], s3, c3);
    compress(s2, c2, s3, s4, c4);
    compress(s4, c4, c3, product_sum, product_carry);
  end

  logic [20:0] sum_2;
  logic [20:0] carry_2;

  always_ff @(posedge clk) begin
    sum_2 <= product_sum;
    carry_2 <= product_carry;
    base_2 <= base_1;
  end

  // rounds half up: floor of (w (a - b) + 128) / 256, plus the base, which is added as base * 256
  logic [20:0] total;

  assign total = sum_2 + carry_2 + ((21'(base_2) << 8) | 21'd128);

  always_ff @(posedge clk) begin
    result <= total[18:8];
  end

endmodule
