module anoa_blend_lane (
  input  logic               clk,
  input  logic signed [10:0] band_a,
  input  logic signed [10:0] band_b,
  input  logic [7:0]         weight,
  output logic signed [10:0] result
);

  logic signed [11:0] difference;
  logic signed [10:0] base_1;
  logic [7:0]         weight_1;
  logic signed [20:0] product;
  logic signed [10:0] base_2;

  always_ff @(posedge clk) begin
    difference <= 12'(band_a) - 12'(band_b);
    base_1 <= band_b;
    weight_1 <= weight;
  end

  always_ff @(posedge clk) begin
    product <= signed'({1'b0, weight_1}) * difference;
    base_2 <= base_1;
  end

  // rounds half up: floor of (w (a - b) + 128) / 256
  always_ff @(posedge clk) begin
    result <= base_2 + 11'((product + 21'sd128) >>> 8);
  end

endmodule
