module anoa_blend (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               test_enable,
  input  logic [6:0]         tick,
  input  logic                  tick_17,
  input  logic                  tick_36,

  // level 0: bands at tick 17 + column, weights of the same row read at tick 1 + column
  input  logic               band0_active,
  input  logic [7:0]         weight0,
  input  logic signed [10:0] band0_ay,
  input  logic signed [10:0] band0_ac,
  input  logic signed [10:0] band0_by,
  input  logic signed [10:0] band0_bc,
  output logic               blend0_push,
  output logic               blend0_last,
  output logic signed [10:0] blend0_y,
  output logic signed [10:0] blend0_c,

  // shared: bands and weights at step 9 + column after the job start
  input  logic               band_start,
  input  logic [7:0]         band_width,
  input  logic [1:0]         band_kind,
  input  logic [7:0]         weight,
  output logic               weight_take,
  output logic               weight_last,
  input  logic signed [10:0] band_ay,
  input  logic signed [10:0] band_ac,
  input  logic signed [10:0] band_by,
  input  logic signed [10:0] band_bc,
  output logic               blend_push,
  output logic               blend_last,
  output logic signed [10:0] blend_y,
  output logic signed [10:0] blend_c
);

  localparam logic [1:0] KIND_BAND = 2'd0;

  logic level0_clk;
  logic shared_clk;
  logic shared_step;

  assign shared_step = advance && !tick[0];

  // the gate also opens during reset, which the registers behind it take synchronously
  anoa_clock_gate u_gate_level0 (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(test_enable),
    .gated_clk(level0_clk)
  );

  anoa_clock_gate u_gate_shared (
    .clk(clk),
    .enable(shared_step || reset),
    .test_enable(test_enable),
    .gated_clk(shared_clk)
  );

  // level-0 weights wait 16 ticks; both chroma samples of a pair take the even column's weight
  logic [15:0][7:0] weight0_delay;
  logic [7:0]       column0;

  always_ff @(posedge level0_clk) begin
    weight0_delay <= {weight0_delay[14:0], weight0};
  end

  anoa_column_counter u_column0 (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_17 && band0_active),
    .length(8'd128),
    .active(),
    .column(column0),
    .last()
  );

  anoa_blend_lane u_level0_y (
    .clk(level0_clk), .band_a(band0_ay), .band_b(band0_by), .weight(weight0_delay[15]), .keep_weight(1'b0),
    .result(blend0_y));
  anoa_blend_lane u_level0_c (
    .clk(level0_clk), .band_a(band0_ac), .band_b(band0_bc), .weight(weight0_delay[15]), .keep_weight(column0[0]),
    .result(blend0_c));

  // output columns 16 .. 111 leave at ticks 36 .. 131
  logic blend0_active;

  anoa_column_counter u_push0 (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_36 && band0_active),
    .length(8'd96),
    .active(blend0_active),
    .column(),
    .last(blend0_last)
  );

  assign blend0_push = blend0_active;

  // shared lane
  logic [7:0]  width;
  logic [1:0]  kind;
  logic [11:0] band_starts;
  logic [7:0]  column;
  logic        weight_active;

  always_ff @(posedge clk) begin
    if (advance && band_start) begin
      width <= band_width;
      kind <= band_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      band_starts <= '0;
    end else if (shared_step) begin
      band_starts <= {band_starts[10:0], band_start};
    end
  end

  anoa_column_counter u_weight_counter (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(band_starts[8]),
    .length(width),
    .active(weight_active),
    .column(column),
    .last(weight_last)
  );

  assign weight_take = weight_active && !tick[0];

  anoa_blend_lane u_shared_y (
    .clk(shared_clk), .band_a(band_ay), .band_b(band_by), .weight(weight), .keep_weight(1'b0), .result(blend_y));
  anoa_blend_lane u_shared_c (
    .clk(shared_clk), .band_a(band_ac), .band_b(band_bc), .weight(weight), .keep_weight(column[0]),
    .result(blend_c));

  logic blend_active;

  anoa_column_counter u_push (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(band_starts[11]),
    .length(width),
    .active(blend_active),
    .column(),
    .last(blend_last)
  );

  logic push_band;

  always_ff @(posedge clk) begin
    if (shared_step && band_starts[11]) begin
      push_band <= (kind == KIND_BAND);
    end
  end

  assign blend_push = blend_active && !tick[0] && (band_starts[11] ? kind == KIND_BAND : push_band);

endmodule
