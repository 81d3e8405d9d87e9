module anoa_collapse (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [6:0]             tick,
  input  logic                  tick_8,
  input  logic                  tick_14,
  input  logic                  tick_32,

  // output lane: collapsed level-1 rows at ticks 8, 10 .., blended level 0 from tick 32
  input  logic                   output_active,
  input  logic                   output_odd,
  input  logic [2:0][1:0]        output_select,
  input  logic [2:0][25:0]       level1,
  output logic [2:0]             level1_take,
  output logic                   level1_last,
  input  logic [10:0]            blend0_y,
  input  logic [10:0]            blend0_c,
  output logic                   blend0_take,
  output logic                   blend0_last,
  output logic                   pixel_valid,
  output logic                   pixel_last,
  output logic [9:0]             pixel_y,
  output logic [9:0]             pixel_c,

  // shared lane
  input  logic                   collapse_start,
  input  logic [7:0]             collapse_width,
  input  logic [1:0]             collapse_kind,
  input  logic                   collapse_odd,
  input  logic [2:0][1:0]        collapse_select,
  input  logic [2:0]             collapse_ports,
  input  logic [2:0][25:0]       coarse,
  output logic [2:0]             coarse_take,
  output logic                   coarse_last,
  input  logic [21:0]            stored,
  output logic                   stored_take,
  output logic                   stored_last,
  input  logic signed [10:0]     blend_y,
  input  logic signed [10:0]     blend_c,
  output logic                   collapse_push,
  output logic                   collapse_last,
  output logic [25:0]            collapsed
);

  localparam logic [1:0] KIND_TOP = 2'd2;
  localparam logic [1:0] KIND_COLLAPSE = 2'd3;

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

  // the expand windows shift only on coarse columns
  logic level0_clk_window;
  logic shared_clk_window;
  logic coarse0_shift;
  logic coarse_shift;

  anoa_clock_gate u_gate_level0_window (
    .clk(clk),
    .enable(coarse0_shift),
    .test_enable(test_enable),
    .gated_clk(level0_clk_window)
  );

  anoa_clock_gate u_gate_shared_window (
    .clk(clk),
    .enable(coarse_shift),
    .test_enable(test_enable),
    .gated_clk(shared_clk_window)
  );

  // output lane
  logic       coarse0_active;
  logic [7:0] coarse0_count;
  logic       coarse0_end;
  logic [7:0] fine0_column;
  logic       odd0;
  logic [2:0][1:0] select0;
  logic [2:0] ports0;
  logic       coarse0_odd;
  logic [2:0][1:0] coarse0_select;

  // the row's taps are kept for its coarse window, which runs into the next period, with the
  // ports they read
  always_ff @(posedge clk) begin
    if (advance && tick == 7'd7) begin
      odd0 <= output_odd;
      select0 <= output_select;
      ports0 <= '0;
      for (int tap = 0; tap < 3; tap++) begin
        if (!(output_odd && tap == 0)) begin
          ports0[output_select[tap]] <= 1'b1;
        end
      end
    end
  end

  assign coarse0_odd = odd0;
  assign coarse0_select = select0;

  anoa_column_counter u_coarse0 (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_8 && output_active),
    .length(8'd135),
    .active(coarse0_active),
    .column(coarse0_count),
    .last()
  );

  anoa_column_counter u_fine0 (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_14 && output_active),
    .length(8'd128),
    .active(),
    .column(fine0_column),
    .last()
  );

  logic coarse0_strobe;
  logic coarse0_read;

  // the window keeps shifting past the row, so that its right edge is formed in step
  assign coarse0_strobe = coarse0_active && !coarse0_count[0];
  // the lanes register their taps, so each window shifts one step after its coarse column
  logic coarse0_pending;

  always_ff @(posedge level0_clk) begin
    coarse0_pending <= coarse0_strobe;
  end

  assign coarse0_shift = advance && coarse0_pending;
  assign coarse0_read = coarse0_strobe && coarse0_count <= 8'd126;
  assign coarse0_end = coarse0_count == 8'd126;
  assign level1_last = coarse0_read && coarse0_end;

  assign level1_take = coarse0_read ? ports0 : '0;

  logic signed [2:0][12:0] taps0_y;
  logic signed [2:0][12:0] taps0_c;

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      taps0_y[tap] = level1[coarse0_select[tap]][12:0];
      taps0_c[tap] = level1[coarse0_select[tap]][25:13];
    end
  end

  // row parity and tap positions, registered beside the lanes' taps
  logic       odd0_row;
  logic       luma0_odd;
  logic [5:0] luma0_first;
  logic [5:0] luma0_second;
  logic [5:0] luma0_third;
  logic       chroma0_odd;
  logic [5:0] chroma0_first;
  logic [5:0] chroma0_second;
  logic [5:0] chroma0_third;

  always_ff @(posedge level0_clk) begin
    odd0_row <= coarse0_odd;
  end

  anoa_expand_taps #(.CHROMA(1'b0)) u_luma0_taps (
    .clk(level0_clk), .column(fine0_column), .width(8'd128),
    .odd_column(luma0_odd), .first(luma0_first), .second(luma0_second), .third(luma0_third));
  anoa_expand_taps #(.CHROMA(1'b1)) u_chroma0_taps (
    .clk(level0_clk), .column(fine0_column), .width(8'd128),
    .odd_column(chroma0_odd), .first(chroma0_first), .second(chroma0_second), .third(chroma0_third));

  logic signed [12:0] expand0_y;
  logic signed [12:0] expand0_c;

  anoa_expand_lane #(.BITS(12)) u_level0_y (
    .clk(level0_clk), .window_clk(level0_clk_window), .tap(taps0_y), .odd_row(odd0_row),
    .odd_column(luma0_odd), .first(luma0_first), .second(luma0_second), .third(luma0_third),
    .result(expand0_y));
  anoa_expand_lane #(.BITS(12)) u_level0_c (
    .clk(level0_clk), .window_clk(level0_clk_window), .tap(taps0_c), .odd_row(odd0_row),
    .odd_column(chroma0_odd), .first(chroma0_first), .second(chroma0_second), .third(chroma0_third),
    .result(expand0_c));

  // output columns 16 .. 111: blended level 0 read at ticks 32 .. 127, pixels at 35 .. 130
  logic blend0_active;

  anoa_column_counter u_blend0 (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_32 && output_active),
    .length(8'd96),
    .active(blend0_active),
    .column(),
    .last(blend0_last)
  );

  assign blend0_take = blend0_active;

  logic [10:0]        blend0_y_port;
  logic [10:0]        blend0_c_port;
  logic [10:0]        blend0_y_q;
  logic [10:0]        blend0_c_q;
  logic signed [12:0] expand0_y_1;
  logic signed [12:0] expand0_c_1;
  logic signed [12:0] expand0_y_q;
  logic signed [12:0] expand0_c_q;
  logic signed [12:0] sum0_y;
  logic signed [12:0] sum0_c;
  logic [2:0]         valid0;
  logic [2:0]         last0;

  // the blended sample comes from a port at the far edge, so it crosses the die in two register
  // stages, and the sum and its clamp share the last one
  always_ff @(posedge level0_clk) begin
    blend0_y_port <= blend0_y;
    blend0_c_port <= blend0_c;
    expand0_y_1 <= expand0_y;
    expand0_c_1 <= expand0_c;
  end

  always_ff @(posedge level0_clk) begin
    blend0_y_q <= blend0_y_port;
    blend0_c_q <= blend0_c_port;
    expand0_y_q <= expand0_y_1;
    expand0_c_q <= expand0_c_1;
  end

  assign sum0_y = $signed(13'(signed'(blend0_y_q))) + expand0_y_q;
  assign sum0_c = $signed(13'(signed'(blend0_c_q))) + expand0_c_q;

  always_ff @(posedge level0_clk) begin
    pixel_y <= sum0_y < 0 ? 10'd0 : (sum0_y > 13'sd1023 ? 10'd1023 : sum0_y[9:0]);
    pixel_c <= sum0_c < 0 ? 10'd0 : (sum0_c > 13'sd1023 ? 10'd1023 : sum0_c[9:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0 <= '0;
      last0 <= '0;
    end else if (advance) begin
      valid0 <= {valid0[1:0], blend0_active};
      last0 <= {last0[1:0], blend0_active && blend0_last};
    end
  end

  assign pixel_valid = valid0[2];
  assign pixel_last = last0[2];

  // shared lane: coarse rows every fourth tick, the band at step 8 + column
  logic [7:0] width;
  logic [1:0] kind;
  logic       odd;
  logic [2:0][1:0] select;
  logic [8:0] starts;
  logic [7:0] fine_width;
  logic       stored_band;
  logic       top;
  logic [7:0] job_width;
  logic [1:0] job_kind;
  logic       job_odd;
  logic [2:0][1:0] job_select;

  always_ff @(posedge clk) begin
    if (advance && collapse_start) begin
      width <= collapse_width;
      kind <= collapse_kind;
      odd <= collapse_odd;
      select <= collapse_select;
    end
  end

  // the sequencer holds a job's settings until the next job starts, after its coarse reads
  assign job_width = collapse_width;
  assign job_kind = collapse_kind;
  assign job_odd = collapse_odd;
  assign job_select = collapse_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      starts <= '0;
    end else if (shared_step) begin
      starts <= {starts[7:0], collapse_start};
    end
  end

  logic       coarse_active;
  logic [7:0] coarse_count;
  logic       coarse_end;
  logic [7:0] fine_column;

  anoa_column_counter u_coarse (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(collapse_start && collapse_kind != KIND_TOP),
    .length(job_width + 8'd7),
    .active(coarse_active),
    .column(coarse_count),
    .last()
  );

  anoa_column_counter u_fine (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(starts[5]),
    .length(width),
    .active(),
    .column(fine_column),
    .last()
  );

  logic coarse_strobe;
  logic coarse_read;

  assign coarse_strobe = coarse_active && !tick[0] && !coarse_count[0];
  logic coarse_pending;

  always_ff @(posedge shared_clk) begin
    coarse_pending <= coarse_strobe;
  end

  assign coarse_shift = shared_step && coarse_pending;
  assign coarse_read = coarse_strobe && coarse_count <= job_width - 8'd2;
  assign coarse_end = coarse_count == job_width - 8'd2;
  assign coarse_last = coarse_read && coarse_end;

  assign coarse_take = coarse_read ? collapse_ports : '0;

  logic signed [2:0][12:0] taps_y;
  logic signed [2:0][12:0] taps_c;

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      taps_y[tap] = coarse[job_select[tap]][12:0];
      taps_c[tap] = coarse[job_select[tap]][25:13];
    end
  end

  logic       odd_row;
  logic       luma_odd;
  logic [5:0] luma_first;
  logic [5:0] luma_second;
  logic [5:0] luma_third;
  logic       chroma_odd;
  logic [5:0] chroma_first;
  logic [5:0] chroma_second;
  logic [5:0] chroma_third;

  always_ff @(posedge shared_clk) begin
    odd_row <= job_odd;
  end

  anoa_expand_taps #(.CHROMA(1'b0)) u_luma_taps (
    .clk(shared_clk), .column(fine_column), .width(fine_width),
    .odd_column(luma_odd), .first(luma_first), .second(luma_second), .third(luma_third));
  anoa_expand_taps #(.CHROMA(1'b1)) u_chroma_taps (
    .clk(shared_clk), .column(fine_column), .width(fine_width),
    .odd_column(chroma_odd), .first(chroma_first), .second(chroma_second), .third(chroma_third));

  logic signed [12:0] expand_y;
  logic signed [12:0] expand_c;

  anoa_expand_lane #(.BITS(12)) u_shared_y (
    .clk(shared_clk), .window_clk(shared_clk_window), .tap(taps_y), .odd_row(odd_row),
    .odd_column(luma_odd), .first(luma_first), .second(luma_second), .third(luma_third),
    .result(expand_y));
  anoa_expand_lane #(.BITS(12)) u_shared_c (
    .clk(shared_clk), .window_clk(shared_clk_window), .tap(taps_c), .odd_row(odd_row),
    .odd_column(chroma_odd), .first(chroma_first), .second(chroma_second), .third(chroma_third),
    .result(expand_c));

  logic       band_active;
  logic       band_end;

  anoa_column_counter u_band (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(starts[7]),
    .length(width),
    .active(band_active),
    .column(),
    .last(band_end)
  );

  // the next job starts while this one is still being formed: each stage keeps its own copy
  always_ff @(posedge clk) begin
    if (shared_step && starts[5]) begin
      fine_width <= width;
    end
    if (shared_step && starts[7]) begin
      stored_band <= (kind == KIND_COLLAPSE);
      top <= (kind == KIND_TOP);
    end
  end

  logic band_stored;

  assign band_stored = starts[7] ? (kind == KIND_COLLAPSE) : stored_band;
  assign stored_take = band_active && !tick[0] && band_stored;
  assign stored_last = stored_take && band_end;

  logic signed [10:0] band_y;
  logic signed [10:0] band_c;
  logic signed [12:0] sum_y;
  logic signed [12:0] sum_c;

  logic band_top;

  assign band_top = starts[7] ? (kind == KIND_TOP) : top;
  assign band_y = band_stored ? signed'(stored[10:0]) : blend_y;
  assign band_c = band_stored ? signed'(stored[21:11]) : blend_c;

  always_ff @(posedge shared_clk) begin
    sum_y <= 13'(band_y) + (band_top ? 13'sd0 : expand_y);
    sum_c <= 13'(band_c) + (band_top ? 13'sd0 : expand_c);
  end

  assign collapsed = {sum_c, sum_y};

  logic [1:0] push_active;
  logic [1:0] push_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_active <= '0;
      push_last <= '0;
    end else if (shared_step) begin
      push_active <= {push_active[0], band_active};
      push_last <= {push_last[0], band_active && band_end};
    end
  end

  assign collapse_push = push_active[0] && !tick[0];
  assign collapse_last = collapse_push && push_last[0];

endmodule
