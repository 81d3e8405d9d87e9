module anoa_reduce (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  advance,
  input  logic                  test_enable,
  input  logic [6:0]            tick,
  input  logic                  tick_0,
  input  logic                  tick_8,
  input  logic                  row_present,
  input  logic                  live_taken,
  input  logic [19:0]           live_a,
  input  logic [19:0]           live_b,
  input  logic [7:0]            live_weight,
  input  logic                  reduce0_active,
  input  logic [4:0][2:0]       reduce0_select,
  input  logic [3:0]            level0_ports,
  input  logic                  band0_active,
  input  logic                  reduce_start,
  input  logic [7:0]            reduce_width,
  input  logic [4:0][2:0]       reduce_select,
  input  logic [4:0]            reduce_ports,

  // level-0 taps (source ports 0-3, weight ports 0-3) and shared taps (source 11-15, weight 5-9)
  input  logic [3:0][19:0]      level0_a,
  input  logic [3:0][19:0]      level0_b,
  input  logic [3:0][7:0]       level0_weight,
  output logic [3:0]            level0_take,
  output logic                  level0_last,
  input  logic [4:0][19:0]      shared_a,
  input  logic [4:0][19:0]      shared_b,
  input  logic [4:0][7:0]       shared_weight,
  output logic [4:0]            shared_take,
  output logic                  shared_last,

  // live rows into the buffers
  output logic                  live_push,
  output logic                  live_last,
  output logic [19:0]           live_a_sample,
  output logic [19:0]           live_b_sample,
  output logic [7:0]            live_weight_sample,

  // level-1 rows, also to the level-0 band lane
  output logic                  level1_push,
  output logic                  level1_last,
  output logic [19:0]           level1_a,
  output logic [19:0]           level1_b,
  output logic [7:0]            level1_weight,

  // shared results
  output logic                  shared_push,
  output logic                  shared_push_last,
  output logic [19:0]           shared_out_a,
  output logic [19:0]           shared_out_b,
  output logic [7:0]            shared_out_weight
);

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

  // live pixels, registered as they arrive; a pixel not taken (after a framing
  // error, or the breaking pair itself) is zeroed after the register
  logic [19:0] live_a_raw;
  logic [19:0] live_b_raw;
  logic [7:0]  live_weight_raw;
  logic [19:0] live_a_q;
  logic [19:0] live_b_q;
  logic [7:0]  live_weight_q;
  logic        live_q;
  logic        taken_q;

  always_ff @(posedge level0_clk) begin
    live_a_raw <= live_a;
    live_b_raw <= live_b;
    live_weight_raw <= live_weight;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_q <= 1'b0;
      taken_q <= 1'b0;
    end else if (advance) begin
      live_q <= row_present;
      taken_q <= live_taken;
    end
  end

  assign live_a_q = taken_q ? live_a_raw : 20'd0;
  assign live_b_q = taken_q ? live_b_raw : 20'd0;
  assign live_weight_q = taken_q ? live_weight_raw : 8'd0;

  assign live_push = live_q;
  assign live_last = live_q && tick_0;
  assign live_a_sample = live_a_q;
  assign live_b_sample = live_b_q;
  assign live_weight_sample = live_weight_q;

  // level-0 taps for column tick-1; column 127 falls on tick 0 of the next period
  logic [7:0] level0_column;
  // the sequencer registers which of the four row ports this period reads
  assign level0_take = level0_ports;
  assign level0_last = tick_0;

  logic [4:0][19:0] taps_a;
  logic [4:0][19:0] taps_b;
  logic [4:0][7:0]  taps_weight;

  // each tap takes the live pixel, a zero for an untaken one, or a row port
  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      logic use_live;
      logic use_port;
      use_live = (reduce0_select[tap] == 3'd4) && taken_q;
      use_port = (reduce0_select[tap] != 3'd4);
      taps_a[tap] = ({20{use_live}} & live_a_raw) | ({20{use_port}} & level0_a[reduce0_select[tap][1:0]]);
      taps_b[tap] = ({20{use_live}} & live_b_raw) | ({20{use_port}} & level0_b[reduce0_select[tap][1:0]]);
      taps_weight[tap] = ({8{use_live}} & live_weight_raw) | ({8{use_port}} & level0_weight[reduce0_select[tap][1:0]]);
    end
  end

  logic [9:0] level1_ay;
  logic [9:0] level1_ac;
  logic [9:0] level1_by;
  logic [9:0] level1_bc;

  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b0), .BACK_TO_BACK(1'b1)) u_level0_ay (
    .clk(level0_clk), .tap({taps_a[4][9:0], taps_a[3][9:0], taps_a[2][9:0], taps_a[1][9:0], taps_a[0][9:0]}),
    .first(tick == 7'd1), .width(8'd128), .result(level1_ay));
  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b1), .BACK_TO_BACK(1'b1)) u_level0_ac (
    .clk(level0_clk), .tap({taps_a[4][19:10], taps_a[3][19:10], taps_a[2][19:10], taps_a[1][19:10], taps_a[0][19:10]}),
    .first(tick == 7'd1), .width(8'd128), .result(level1_ac));
  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b0), .BACK_TO_BACK(1'b1)) u_level0_by (
    .clk(level0_clk), .tap({taps_b[4][9:0], taps_b[3][9:0], taps_b[2][9:0], taps_b[1][9:0], taps_b[0][9:0]}),
    .first(tick == 7'd1), .width(8'd128), .result(level1_by));
  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b1), .BACK_TO_BACK(1'b1)) u_level0_bc (
    .clk(level0_clk), .tap({taps_b[4][19:10], taps_b[3][19:10], taps_b[2][19:10], taps_b[1][19:10], taps_b[0][19:10]}),
    .first(tick == 7'd1), .width(8'd128), .result(level1_bc));
  anoa_reduce_lane #(.BITS(8), .CHROMA(1'b0), .BACK_TO_BACK(1'b1)) u_level0_weight (
    .clk(level0_clk), .tap(taps_weight), .first(tick == 7'd1), .width(8'd128), .result(level1_weight));

  assign level1_a = {level1_ac, level1_ay};
  assign level1_b = {level1_bc, level1_by};

  // level-1 results leave at ticks 8, 10 .. 134
  logic       level1_active;
  logic [7:0] level1_count;
  logic       level1_end;

  anoa_column_counter u_level1_counter (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_8 && reduce0_active),
    .length(8'd127),
    .active(level1_active),
    .column(level1_count),
    .last(level1_end)
  );

  assign level1_push = level1_active && !level1_count[0];
  assign level1_last = level1_push && level1_end;

  // shared engine: one column every second tick
  logic       shared_active;
  logic [7:0] shared_column;
  logic [7:0] width;
  logic [4:0][2:0] select;
  logic [4:0][2:0] active_select;

  always_ff @(posedge clk) begin
    if (advance && reduce_start) begin
      width <= reduce_width;
      select <= reduce_select;
    end
  end

  // the sequencer holds a job's settings until the next job starts, after this one's inputs
  assign active_select = reduce_select;

  anoa_column_counter u_shared_counter (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(reduce_start),
    .length(reduce_width),
    .active(shared_active),
    .column(shared_column),
    .last(shared_last)
  );

  assign shared_take = (shared_active && !tick[0]) ? reduce_ports : '0;

  logic [4:0][19:0] shared_taps_a;
  logic [4:0][19:0] shared_taps_b;
  logic [4:0][7:0]  shared_taps_weight;

  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      shared_taps_a[tap] = shared_a[active_select[tap]];
      shared_taps_b[tap] = shared_b[active_select[tap]];
      shared_taps_weight[tap] = shared_weight[active_select[tap]];
    end
  end

  logic [7:0] lane_width;

  assign lane_width = reduce_width;

  logic [9:0] shared_ay;
  logic [9:0] shared_ac;
  logic [9:0] shared_by;
  logic [9:0] shared_bc;

  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b0)) u_shared_ay (
    .clk(shared_clk), .tap({shared_taps_a[4][9:0], shared_taps_a[3][9:0], shared_taps_a[2][9:0], shared_taps_a[1][9:0], shared_taps_a[0][9:0]}),
    .first(reduce_start), .width(lane_width), .result(shared_ay));
  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b1)) u_shared_ac (
    .clk(shared_clk), .tap({shared_taps_a[4][19:10], shared_taps_a[3][19:10], shared_taps_a[2][19:10], shared_taps_a[1][19:10], shared_taps_a[0][19:10]}),
    .first(reduce_start), .width(lane_width), .result(shared_ac));
  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b0)) u_shared_by (
    .clk(shared_clk), .tap({shared_taps_b[4][9:0], shared_taps_b[3][9:0], shared_taps_b[2][9:0], shared_taps_b[1][9:0], shared_taps_b[0][9:0]}),
    .first(reduce_start), .width(lane_width), .result(shared_by));
  anoa_reduce_lane #(.BITS(10), .CHROMA(1'b1)) u_shared_bc (
    .clk(shared_clk), .tap({shared_taps_b[4][19:10], shared_taps_b[3][19:10], shared_taps_b[2][19:10], shared_taps_b[1][19:10], shared_taps_b[0][19:10]}),
    .first(reduce_start), .width(lane_width), .result(shared_bc));
  anoa_reduce_lane #(.BITS(8), .CHROMA(1'b0)) u_shared_weight (
    .clk(shared_clk), .tap(shared_taps_weight), .first(reduce_start), .width(lane_width), .result(shared_out_weight));

  assign shared_out_a = {shared_ac, shared_ay};
  assign shared_out_b = {shared_bc, shared_by};

  // results start seven engine steps after the first column, one every second step
  logic [6:0] shared_starts;
  logic       shared_out_active;
  logic [7:0] shared_out_count;
  logic       shared_out_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      shared_starts <= '0;
    end else if (shared_step) begin
      shared_starts <= {shared_starts[5:0], reduce_start};
    end
  end

  anoa_column_counter u_shared_out_counter (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(shared_starts[6] && !tick[0]),
    .length(width - 8'd1),
    .active(shared_out_active),
    .column(shared_out_count),
    .last(shared_out_end)
  );

  assign shared_push = shared_out_active && !tick[0] && !shared_out_count[0];
  assign shared_push_last = shared_push && shared_out_end;

endmodule
