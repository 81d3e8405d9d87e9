module anoa_expand (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [6:0]             tick,
  input  logic                  tick_8,
  input  logic                  tick_14,

  // level-0 band: row target-4 of both sources against their level-1 rows
  input  logic                   band0_active,
  input  logic                   band0_odd,
  input  logic [2:0][1:0]        band0_select,
  input  logic [19:0]            live_a,
  input  logic [19:0]            live_b,
  input  logic [1:0][19:0]       level1_a,
  input  logic [1:0][19:0]       level1_b,
  output logic [1:0]             level1_take,
  output logic                   level1_last,
  input  logic [19:0]            fine0_a,
  input  logic [19:0]            fine0_b,
  output logic signed [10:0]     band0_ay,
  output logic signed [10:0]     band0_ac,
  output logic signed [10:0]     band0_by,
  output logic signed [10:0]     band0_bc,

  // shared band
  input  logic                   band_start,
  input  logic [7:0]             band_width,
  input  logic [1:0]             band_kind,
  input  logic                   band_odd,
  input  logic [2:0][1:0]        band_select,
  input  logic [2:0]             band_ports,
  input  logic [2:0][19:0]       coarse_a,
  input  logic [2:0][19:0]       coarse_b,
  output logic [2:0]             coarse_take,
  output logic                   coarse_last,
  input  logic [19:0]            fine_a,
  input  logic [19:0]            fine_b,
  output logic                   fine_take,
  output logic                   fine_last,
  output logic signed [10:0]     band_ay,
  output logic signed [10:0]     band_ac,
  output logic signed [10:0]     band_by,
  output logic signed [10:0]     band_bc
);

  localparam logic [1:0] KIND_TOP = 2'd2;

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

  // level 0: coarse columns at ticks 8, 10 .. 134, fine columns formed from tick 14
  logic       coarse0_active;
  logic [7:0] coarse0_count;
  logic       coarse0_end;
  logic       fine0_active;
  logic [7:0] fine0_column;
  logic       fine0_end;
  logic       odd0;
  logic [2:0][1:0] select0;
  logic [1:0] ports0;

  // the row's taps are kept for its coarse window, which runs into the next period, with the
  // ports they read
  always_ff @(posedge clk) begin
    if (advance && tick == 7'd7) begin
      odd0 <= band0_odd;
      select0 <= band0_select;
      ports0 <= '0;
      for (int tap = 0; tap < 3; tap++) begin
        if (band0_select[tap] != 2'd2 && !(band0_odd && tap == 0)) begin
          ports0[band0_select[tap][0]] <= 1'b1;
        end
      end
    end
  end

  anoa_column_counter u_coarse0_counter (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_8 && band0_active),
    .length(8'd135),
    .active(coarse0_active),
    .column(coarse0_count),
    .last()
  );

  anoa_column_counter u_fine0_counter (
    .clk(clk),
    .reset(reset),
    .step(advance),
    .start(tick_14 && band0_active),
    .length(8'd128),
    .active(fine0_active),
    .column(fine0_column),
    .last(fine0_end)
  );

  logic coarse0_strobe;
  logic coarse0_read;
  logic [2:0][1:0] coarse0_select;
  logic coarse0_odd;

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
  assign coarse0_select = select0;
  assign coarse0_odd = odd0;

  assign level1_take = coarse0_read ? ports0 : '0;

  assign level1_last = coarse0_read && coarse0_end;

  logic signed [2:0][10:0] taps0_ay;
  logic signed [2:0][10:0] taps0_ac;
  logic signed [2:0][10:0] taps0_by;
  logic signed [2:0][10:0] taps0_bc;

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      logic [19:0] pixel_a;
      logic [19:0] pixel_b;
      pixel_a = (coarse0_select[tap] == 2'd2) ? live_a : level1_a[coarse0_select[tap][0]];
      pixel_b = (coarse0_select[tap] == 2'd2) ? live_b : level1_b[coarse0_select[tap][0]];
      taps0_ay[tap] = {1'b0, pixel_a[9:0]};
      taps0_ac[tap] = {1'b0, pixel_a[19:10]};
      taps0_by[tap] = {1'b0, pixel_b[9:0]};
      taps0_bc[tap] = {1'b0, pixel_b[19:10]};
    end
  end

  // row parity and tap positions, registered beside the lanes' taps, one set for the lanes of A and B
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

  logic signed [10:0] expand0_ay;
  logic signed [10:0] expand0_ac;
  logic signed [10:0] expand0_by;
  logic signed [10:0] expand0_bc;

  anoa_expand_lane #(.BITS(10)) u_level0_ay (
    .clk(level0_clk), .window_clk(level0_clk_window), .tap(taps0_ay), .odd_row(odd0_row),
    .odd_column(luma0_odd), .first(luma0_first), .second(luma0_second), .third(luma0_third),
    .result(expand0_ay));
  anoa_expand_lane #(.BITS(10)) u_level0_ac (
    .clk(level0_clk), .window_clk(level0_clk_window), .tap(taps0_ac), .odd_row(odd0_row),
    .odd_column(chroma0_odd), .first(chroma0_first), .second(chroma0_second), .third(chroma0_third),
    .result(expand0_ac));
  anoa_expand_lane #(.BITS(10)) u_level0_by (
    .clk(level0_clk), .window_clk(level0_clk_window), .tap(taps0_by), .odd_row(odd0_row),
    .odd_column(luma0_odd), .first(luma0_first), .second(luma0_second), .third(luma0_third),
    .result(expand0_by));
  anoa_expand_lane #(.BITS(10)) u_level0_bc (
    .clk(level0_clk), .window_clk(level0_clk_window), .tap(taps0_bc), .odd_row(odd0_row),
    .odd_column(chroma0_odd), .first(chroma0_first), .second(chroma0_second), .third(chroma0_third),
    .result(expand0_bc));

  // the fine level-0 row waits 15 ticks for its expanded level 1
  logic [14:0][39:0] fine0_delay;

  always_ff @(posedge level0_clk) begin
    fine0_delay <= {fine0_delay[13:0], fine0_b, fine0_a};
  end

  always_ff @(posedge level0_clk) begin
    band0_ay <= $signed({1'b0, fine0_delay[14][9:0]}) - expand0_ay;
    band0_ac <= $signed({1'b0, fine0_delay[14][19:10]}) - expand0_ac;
    band0_by <= $signed({1'b0, fine0_delay[14][29:20]}) - expand0_by;
    band0_bc <= $signed({1'b0, fine0_delay[14][39:30]}) - expand0_bc;
  end

  // shared band: coarse columns every fourth tick, fine columns from step 6
  logic       coarse_active;
  logic [7:0] coarse_count;
  logic       coarse_end;
  logic       fine_active;
  logic [7:0] fine_column;
  logic       fine_end;
  logic [7:0] width;
  logic [1:0] kind;
  logic       odd;
  logic [2:0][1:0] select;
  logic [5:0] band_starts;
  logic [7:0] fine_width;
  logic       top;

  always_ff @(posedge clk) begin
    if (advance && band_start) begin
      width <= band_width;
      kind <= band_kind;
      odd <= band_odd;
      select <= band_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      band_starts <= '0;
    end else if (shared_step) begin
      band_starts <= {band_starts[4:0], band_start};
    end
  end

  logic [7:0] job_width;
  logic [1:0] job_kind;
  logic       job_odd;
  logic [2:0][1:0] job_select;

  // the sequencer holds a job's settings until the next job starts, after its coarse reads
  assign job_width = band_width;
  assign job_kind = band_kind;
  assign job_odd = band_odd;
  assign job_select = band_select;

  anoa_column_counter u_coarse_counter (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(band_start && band_kind != KIND_TOP),
    .length(job_width + 8'd7),
    .active(coarse_active),
    .column(coarse_count),
    .last()
  );

  anoa_column_counter u_fine_counter (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(band_starts[5]),
    .length(width),
    .active(fine_active),
    .column(fine_column),
    .last(fine_end)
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

  assign coarse_take = coarse_read ? band_ports : '0;

  logic signed [2:0][10:0] taps_ay;
  logic signed [2:0][10:0] taps_ac;
  logic signed [2:0][10:0] taps_by;
  logic signed [2:0][10:0] taps_bc;

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      taps_ay[tap] = {1'b0, coarse_a[job_select[tap]][9:0]};
      taps_ac[tap] = {1'b0, coarse_a[job_select[tap]][19:10]};
      taps_by[tap] = {1'b0, coarse_b[job_select[tap]][9:0]};
      taps_bc[tap] = {1'b0, coarse_b[job_select[tap]][19:10]};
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

  logic signed [10:0] expand_ay;
  logic signed [10:0] expand_ac;
  logic signed [10:0] expand_by;
  logic signed [10:0] expand_bc;

  anoa_expand_lane #(.BITS(10)) u_shared_ay (
    .clk(shared_clk), .window_clk(shared_clk_window), .tap(taps_ay), .odd_row(odd_row),
    .odd_column(luma_odd), .first(luma_first), .second(luma_second), .third(luma_third),
    .result(expand_ay));
  anoa_expand_lane #(.BITS(10)) u_shared_ac (
    .clk(shared_clk), .window_clk(shared_clk_window), .tap(taps_ac), .odd_row(odd_row),
    .odd_column(chroma_odd), .first(chroma_first), .second(chroma_second), .third(chroma_third),
    .result(expand_ac));
  anoa_expand_lane #(.BITS(10)) u_shared_by (
    .clk(shared_clk), .window_clk(shared_clk_window), .tap(taps_by), .odd_row(odd_row),
    .odd_column(luma_odd), .first(luma_first), .second(luma_second), .third(luma_third),
    .result(expand_by));
  anoa_expand_lane #(.BITS(10)) u_shared_bc (
    .clk(shared_clk), .window_clk(shared_clk_window), .tap(taps_bc), .odd_row(odd_row),
    .odd_column(chroma_odd), .first(chroma_first), .second(chroma_second), .third(chroma_third),
    .result(expand_bc));

  // the fine row is read as its expanded coarse row arrives, two steps after formation
  logic       subtract_active;
  logic [7:0] subtract_column;
  logic       subtract_end;
  logic [1:0] fine_starts;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_starts <= '0;
    end else if (shared_step) begin
      fine_starts <= {fine_starts[0], band_starts[5]};
    end
  end

  anoa_column_counter u_subtract_counter (
    .clk(clk),
    .reset(reset),
    .step(shared_step),
    .start(fine_starts[1]),
    .length(width),
    .active(subtract_active),
    .column(subtract_column),
    .last(subtract_end)
  );

  assign fine_take = subtract_active && !tick[0];
  assign fine_last = fine_take && subtract_end;

  // the next job starts while this one is still being formed: each stage keeps its own copy
  always_ff @(posedge clk) begin
    if (shared_step && band_starts[5]) begin
      fine_width <= width;
    end
    if (shared_step && fine_starts[1]) begin
      top <= (kind == KIND_TOP);
    end
  end

  logic top_now;

  assign top_now = fine_starts[1] ? (kind == KIND_TOP) : top;

  always_ff @(posedge shared_clk) begin
    band_ay <= $signed({1'b0, fine_a[9:0]}) - (top_now ? 11'sd0 : expand_ay);
    band_ac <= $signed({1'b0, fine_a[19:10]}) - (top_now ? 11'sd0 : expand_ac);
    band_by <= $signed({1'b0, fine_b[9:0]}) - (top_now ? 11'sd0 : expand_by);
    band_bc <= $signed({1'b0, fine_b[19:10]}) - (top_now ? 11'sd0 : expand_bc);
  end

endmodule
