module anoa_stripe_seq
  import anoa_schedule_pkg::*;
#(
  parameter int NUM_BANDS = 4
) (
  input  logic             clk,
  input  logic             reset,

  // source heads
  input  logic             a_valid,
  input  logic [2:0]       a_markers,
  input  logic             a_available,
  input  logic             b_valid,
  input  logic [2:0]       b_markers,
  input  logic             b_available,
  output logic             a_pop,
  output logic             b_pop,

  // output side
  input  logic             stall,
  input  logic             out_room,

  // configuration and status
  output logic             config_request,
  input  logic             config_done,
  input  logic [11:0]      config_rows,
  output logic [5:0]       status_events,

  // pipeline
  output logic             advance,
  output logic             advance_next,
  output logic [6:0]       tick,
  output logic [6:0]       tick_next,
  output logic             live,
  output logic             present,

  // level-0 lanes
  output logic             reduce0_active,
  output logic [4:0][2:0]  reduce0_select,
  output logic [3:0]       level0_ports,
  output logic             band0_active,
  output logic             band0_odd,
  output logic [2:0][1:0]  band0_select,
  output logic             output_active,
  output logic             output_odd,
  output logic             output_first_row,
  output logic             output_last_row,
  output logic [2:0][1:0]  output_select,

  // shared engines
  output logic             reduce_start,
  output logic [7:0]       reduce_width,
  output logic [4:0][2:0]  reduce_select,
  output logic [4:0]       reduce_ports,
  output logic             band_start,
  output logic [7:0]       band_width,
  output logic [1:0]       band_kind,
  output logic             band_odd,
  output logic [2:0][1:0]  band_select,
  output logic [2:0]       band_ports,
  output logic             collapse_start,
  output logic [7:0]       collapse_width,
  output logic [1:0]       collapse_kind,
  output logic             collapse_odd,
  output logic [2:0][1:0]  collapse_select,
  output logic [2:0]       collapse_ports,

  // SRAM port jobs
  output logic [15:0]      source_read_load,
  output logic [15:0][1:0] source_read_sram,
  output logic [15:0][7:0] source_read_address,
  output logic [15:0][5:0] source_read_words,
  output logic [3:0]       source_write_load,
  output logic [3:0][1:0]  source_write_sram,
  output logic [3:0][7:0]  source_write_address,
  output logic [9:0]       weight_read_load,
  output logic [9:0][7:0]  weight_read_address,
  output logic [9:0][5:0]  weight_read_words,
  output logic [2:0]       weight_write_load,
  output logic [2:0][7:0]  weight_write_address,
  output logic [6:0]       band_read_load,
  output logic [6:0][1:0]  band_read_sram,
  output logic [6:0][7:0]  band_read_address,
  output logic [6:0][5:0]  band_read_words,
  output logic [1:0]       band_write_load,
  output logic [1:0][1:0]  band_write_sram,
  output logic [1:0][7:0]  band_write_address
);

  localparam int LATENCY = (NUM_BANDS == 4) ? OUTPUT_LATENCY_4 : OUTPUT_LATENCY_3;
  localparam int B0_RING = (NUM_BANDS == 4) ? B0_RING_4 : B0_RING_3;
  localparam int B0_BASE = (NUM_BANDS == 4) ? SOURCE_B0_BASE_4 : SOURCE_B0_BASE_3;
  localparam int B1_RING = (NUM_BANDS == 4) ? B1_RING_4 : 2;
  localparam int B1_BASE = (NUM_BANDS == 4) ? BAND_B1_BASE_4 : 0;
  localparam int DRAIN = 48;

  // kinds of band and collapse jobs
  localparam logic [1:0] KIND_BAND = 2'd0;
  localparam logic [1:0] KIND_FUSE = 2'd1;
  localparam logic [1:0] KIND_TOP = 2'd2;
  localparam logic [1:0] KIND_COLLAPSE = 2'd3;

  typedef enum logic [1:0] {IDLE, FETCH, RUN} state_t;

  state_t      state;
  logic [12:0] period;
  logic [11:0] rows;
  logic        padding;
  logic [11:0] configured;
  logic        advancing;

  assign advance = advancing;

  function automatic logic [12:0] reflect(input logic signed [13:0] row, input logic [12:0] size);
    if (row < 0) begin
      return 13'(-row);
    end else if (row >= $signed({1'b0, size})) begin
      return 13'(2 * (14'(size) - 14'sd1) - row);
    end
    return 13'(row);
  endfunction

  // heights of every level, and the period's place against the rows, registered from the next
  // period and row count; level 0 is the row count itself
  logic [3:0][12:0] height;
  logic [3:1][12:0] coarse_height;
  logic [12:0] period_d;
  logic [11:0] rows_d;
  logic        in_rows;
  logic        next_in_rows;
  logic        drain_period;

  assign height = {coarse_height, 13'(rows)};

  always_ff @(posedge clk) begin
    coarse_height[1] <= 13'((rows_d + 12'd1) >> 1);
    coarse_height[2] <= 13'((rows_d + 12'd3) >> 2);
    coarse_height[3] <= 13'((rows_d + 12'd7) >> 3);
    in_rows <= period_d < 13'(rows_d);
    next_in_rows <= 13'(period_d + 13'd1) < 13'(rows_d);
    drain_period <= period_d == 13'(rows_d) + 13'(LATENCY);
  end

  // stripe control
  logic tick_last;
  logic tick_first;
  logic tick_load_level0;
  logic tick_load_late;
  logic tick_start_early;
  logic tick_start_late;
  logic start_ready;
  logic last_tick;
  logic period_end;
  logic consume;
  logic mismatch;
  logic [2:0] a_expected;
  logic [2:0] a_wrong;
  logic [2:0] b_wrong;
  logic first_beat;

  assign start_ready = a_valid && b_valid && a_markers[0] && b_markers[0];
  assign last_tick = tick_last;
  assign period_end = drain_period && (tick == 7'(DRAIN));
  assign consume = (state == RUN) && in_rows && !padding;
  assign present = (state == RUN) && in_rows;
  assign first_beat = (period == 13'd0) && tick_first;

  always_comb begin
    a_expected[0] = first_beat;
    a_expected[1] = last_tick;
    a_expected[2] = last_tick && (period == 13'(configured) - 13'd1);
    a_wrong = a_markers ^ a_expected;
    b_wrong = b_markers ^ a_expected;
    mismatch = advancing && consume && ((a_wrong != 3'd0) || (b_wrong != 3'd0));
  end

  // the pair that breaks the framing is not taken as pixels
  assign live = consume && (a_wrong == 3'd0) && (b_wrong == 3'd0);

  // pops: consumed pairs, a pair dropped at the very first beat, and discards
  logic a_discard;
  logic b_discard;

  assign a_discard = !consume && a_valid && !a_markers[0];
  assign b_discard = !consume && b_valid && !b_markers[0];

  // after a clean stripe the next beat of each source must start a stripe, and a beat dropped in its place is a
  // lost start marker; drops after a reset or a framing error, while the sources realign, set no bit
  logic stripe_clean_end;
  logic a_start_due;
  logic b_start_due;
  logic a_start_lost;
  logic b_start_lost;

  assign stripe_clean_end = advancing && live && a_expected[2];
  assign a_start_lost = a_start_due && a_discard;
  assign b_start_lost = b_start_due && b_discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_start_due <= 1'b0;
      b_start_due <= 1'b0;
    end else if (stripe_clean_end) begin
      a_start_due <= 1'b1;
      b_start_due <= 1'b1;
    end else begin
      if (a_valid) begin
        a_start_due <= 1'b0;
      end
      if (b_valid) begin
        b_start_due <= 1'b0;
      end
    end
  end

  assign status_events = (mismatch ? {b_wrong, a_wrong} : 6'd0) | {2'b00, b_start_lost, 2'b00, a_start_lost};
  assign a_pop = (advancing && consume && (!mismatch || first_beat)) || a_discard;
  assign b_pop = (advancing && consume && (!mismatch || first_beat)) || b_discard;

  always_comb begin
    period_d = period;
    rows_d = rows;
    if (reset) begin
      period_d = '0;
      rows_d = 12'd16;
    end else begin
      case (state)
        IDLE: begin
          if (start_ready) begin
            period_d = '0;
          end
        end
        FETCH: begin
          if (config_done) begin
            rows_d = (config_rows < 12'd16) ? 12'd16 : config_rows;
            period_d = '0;
          end
        end
        default: begin
          if (advancing) begin
            if (last_tick) begin
              period_d = period + 13'd1;
            end
            if (mismatch) begin
              rows_d = (period < 13'd15) ? 12'd16 : 12'(period) + 12'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    period <= period_d;
    rows <= rows_d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      configured <= 12'd16;
      padding <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_request <= 1'b0;
      case (state)
        IDLE: begin
          if (start_ready) begin
            state <= FETCH;
            config_request <= 1'b1;
          end
        end
        FETCH: begin
          if (config_done) begin
            state <= RUN;
            configured <= (config_rows < 12'd16) ? 12'd16 : config_rows;
            padding <= 1'b0;
          end
        end
        default: begin
          if (advancing) begin
            if (mismatch) begin
              padding <= 1'b1;
            end
            if (period_end) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // the tick's next value is an output too, so that each region can keep its own copy
  always_comb begin
    tick_next = tick;
    if (reset) begin
      tick_next = '0;
    end else if (state == IDLE && start_ready) begin
      tick_next = '0;
    end else if (state == FETCH && config_done) begin
      tick_next = '0;
    end else if (state != IDLE && state != FETCH && advancing) begin
      tick_next = tick + 7'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tick <= tick_next;
  end

  // the ticks that end a period, load jobs and start them, decoded from the next tick; keep stops
  // synthesis merging them with the equal decodes of the regions
  (* keep *)
  always_ff @(posedge clk) begin
    tick_last <= tick_next == 7'd127;
    tick_first <= tick_next == 7'd0;
    tick_load_level0 <= tick_next == 7'd111;
    tick_load_late <= tick_next == 7'(START_REDUCE2 - PREFETCH - 1);
    tick_start_early <= tick_next == 7'(START_REDUCE1);
    tick_start_late <= tick_next == 7'(START_REDUCE2);
  end

  // advance for the next cycle, from next-cycle conditions
  logic        next_run;
  logic        next_consume;

  always_comb begin
    next_run = (state == RUN && !(advancing && period_end)) || (state == FETCH && config_done);
    next_consume = next_run && (state == FETCH || ((advancing && state == RUN && last_tick ? next_in_rows : in_rows)
                                                   && !padding && !mismatch));
  end

  assign advance_next = !reset && next_run && !stall && out_room && (!next_consume || (a_available && b_available));

  (* keep *)
  always_ff @(posedge clk) begin
    advancing <= advance_next;
  end

  // job rows for a target period: the next one near the end of a period
  logic [12:0] target;
  logic        late;

  assign late = tick[6];

  // the target holds for 64 cycles, so a register in front of the job-row logic costs one cycle of it
  logic [12:0] target_d;

  assign target_d = late ? period + 13'd1 : period;

  always_ff @(posedge clk) begin
    target <= target_d;
  end

  // the candidate rows of the shared jobs and their period tests are registered beside the target,
  // from its next value, so that only the height tests follow the register; taking a multiple of
  // eight or more off the target leaves its low bits, so only the bits above them are registered
  logic [1:0]       reduce_hit;
  logic [1:0][12:0] reduce_candidate;
  logic [2:0]       band_hit;
  logic [2:0][12:0] band_candidate;
  logic             collapse_hit;
  logic [12:0]      collapse_candidate;
  logic [12:0]      reduce_candidate_q;
  logic [2:1][12:0] band_candidate_q;
  logic [9:0]       band_high;
  logic [7:0]       collapse_high;

  always_ff @(posedge clk) begin
    reduce_hit[0] <= target_d[1:0] == 2'd3 && target_d >= 13'd7;
    reduce_candidate_q <= (target_d - 13'd7) >> 2;
    reduce_hit[1] <= NUM_BANDS == 4 && target_d[2:0] == 3'd0 && target_d >= 13'd16;
    if (NUM_BANDS == 4) begin
      band_hit[0] <= !target_d[0] && target_d >= 13'd16;
      band_high <= 10'((target_d - 13'd16) >> 4);
      band_hit[1] <= target_d[1:0] == 2'd3 && target_d >= 13'd27;
      band_candidate_q[1] <= (target_d - 13'd27) >> 2;
      band_hit[2] <= target_d[2:0] == 3'd1 && target_d >= 13'd17;
      band_candidate_q[2] <= (target_d - 13'd17) >> 3;
    end else begin
      band_hit[0] <= target_d[1:0] == 2'd0 && target_d >= 13'd8;
      band_high <= 10'((target_d - 13'd8) >> 3);
      band_hit[1] <= target_d[0] && target_d >= 13'd13;
      band_candidate_q[1] <= (target_d - 13'd13) >> 1;
      band_hit[2] <= 1'b0;
      band_candidate_q[2] <= '0;
    end
    collapse_hit <= NUM_BANDS == 4 && !target_d[0] && target_d >= 13'd32;
    collapse_high <= 8'((target_d - 13'd32) >> 5);
  end

  always_comb begin
    reduce_candidate[0] = reduce_candidate_q;
    reduce_candidate[1] = 13'({band_high, target[3]});
    band_candidate[0] = (NUM_BANDS == 4) ? 13'({band_high, target[3:1]}) : 13'({band_high, target[2]});
    band_candidate[2:1] = band_candidate_q;
    collapse_candidate = 13'({collapse_high, target[4:1]});
  end

  // level-0 reduce: taps are rows target-4 .. target, the last one live
  logic        reduce0_valid_d;
  logic [12:0] reduce0_row_d;
  logic [4:0][2:0] reduce0_map_d;
  logic [3:0]  g0_used_d;

  always_comb begin
    reduce0_row_d = (target >> 1) - 13'd1;
    reduce0_valid_d = !target[0] && target >= 13'd2 && reduce0_row_d < height[1];
    g0_used_d = '0;
    for (int tap = 0; tap < 5; tap++) begin
      logic [12:0] row;
      row = reflect($signed({1'b0, target}) - 14'sd4 + 14'(tap), height[0]);
      reduce0_map_d[tap] = (row == target) ? 3'd4 : 3'(row - (target - 13'd4));
      if (reduce0_valid_d && row != target) begin
        g0_used_d[row - (target - 13'd4)] = 1'b1;
      end
    end
  end

  // The job rows follow the target, which changes once a period, after tick 64, and while a stripe starts. They are
  // read at ticks 0, 15 to 55, 111 and 127, so the taps of each job are registered ahead of its port map, beside the
  // job's valid and row registers, to split the job-row logic.
  logic  reduce0_valid;
  logic [12:0] reduce0_row;
  logic [4:0][2:0] reduce0_map;
  logic [3:0] g0_used;
  logic  band0_valid;
  logic [12:0] band0_row;
  logic [1:0][12:0] band0_rows;
  logic [1:0] band0_used;
  logic [2:0][2:0] band0_map;
  logic  output_valid;
  logic [12:0] output_row;
  logic [2:0][12:0] output_rows;
  logic [2:0] output_used;
  logic [2:0][2:0] output_map;
  logic  reduce_valid;
  logic  reduce_late;
  logic [1:0] reduce_level;
  logic [12:0] reduce_row;
  logic [4:0][12:0] reduce_rows;
  logic [4:0] reduce_used;
  logic [4:0][2:0] reduce_map;
  logic  band_valid;
  logic [1:0] band_job;
  logic [1:0] band_level;
  logic  band_late;
  logic [12:0] band_row;
  logic [2:0][12:0] band_rows;
  logic [2:0] band_used;
  logic [2:0][2:0] band_map;
  logic  collapse_valid;
  logic [12:0] collapse_row;
  logic [2:0][12:0] collapse_rows;
  logic [2:0] collapse_used;
  logic [2:0][2:0] collapse_map;
  logic [2:0][12:0] band0_taps_q;
  logic [2:0][12:0] output_taps_q;
  logic [4:0][12:0] reduce_taps_q;
  logic [2:0][12:0] band_taps_q;
  logic [2:0][12:0] collapse_taps_q;

  // level-0 band: row target-4 against the level-1 rows around it
  logic        band0_valid_d;
  logic [12:0] band0_row_d;
  logic [2:0][12:0] band0_taps;
  logic [1:0][12:0] band0_rows_d;
  logic [1:0]  band0_used_d;
  logic [2:0][2:0] band0_map_d;

  assign band0_row_d = target - 13'd4;
  assign band0_valid_d = target >= 13'd4 && band0_row_d < height[0];

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      band0_taps[tap] = reflect($signed({1'b0, band0_row_d >> 1}) - 14'sd1 + 14'(tap), height[1]);
    end
  end

  anoa_tap_map #(.TAPS(3), .PORTS(2)) u_band0_map (
    .row(band0_taps_q),
    .used({1'b1, 1'b1, !band0_row[0]} & {3{band0_valid}}),
    .live_row(reduce0_row),
    .live_used(reduce0_valid),
    .port_row(band0_rows_d),
    .port_used(band0_used_d),
    .select(band0_map_d)
  );

  // output lane: row target-LATENCY against the level-1 collapsed rows
  logic        output_valid_d;
  logic [12:0] output_row_d;
  logic [2:0][12:0] output_taps;
  logic [2:0][12:0] output_rows_d;
  logic [2:0]  output_used_d;
  logic [2:0][2:0] output_map_d;

  assign output_row_d = target - 13'(LATENCY);
  assign output_valid_d = target >= 13'(LATENCY) && output_row_d < height[0];

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      output_taps[tap] = reflect($signed({1'b0, output_row_d >> 1}) - 14'sd1 + 14'(tap), height[1]);
    end
  end

  anoa_tap_map #(.TAPS(3), .PORTS(3)) u_output_map (
    .row(output_taps_q),
    .used({1'b1, 1'b1, !output_row[0]} & {3{output_valid}}),
    .live_row('0),
    .live_used(1'b0),
    .port_row(output_rows_d),
    .port_used(output_used_d),
    .select(output_map_d)
  );

  // shared reduce: level-1 rows into level 2 (and level-2 rows into level 3)
  logic        reduce_valid_d;
  logic        reduce_late_d;
  logic [1:0]  reduce_level_d;
  logic [12:0] reduce_row_d;
  logic [4:0][12:0] reduce_taps;
  logic [4:0][12:0] reduce_rows_d;
  logic [4:0]  reduce_used_d;
  logic [4:0][2:0] reduce_map_d;

  always_comb begin
    reduce_valid_d = 1'b0;
    reduce_late_d = 1'b0;
    reduce_level_d = 2'd1;
    reduce_row_d = reduce_candidate[0];
    if (reduce_hit[0] && reduce_candidate[0] < height[2]) begin
      reduce_valid_d = 1'b1;
    end
    if (reduce_hit[1] && reduce_candidate[1] < height[3]) begin
      reduce_valid_d = 1'b1;
      reduce_late_d = 1'b1;
      reduce_level_d = 2'd2;
      reduce_row_d = reduce_candidate[1];
    end
    for (int tap = 0; tap < 5; tap++) begin
      reduce_taps[tap] = reflect($signed({1'b0, reduce_row_d << 1}) - 14'sd2 + 14'(tap), height[reduce_level_d]);
    end
  end

  anoa_tap_map #(.TAPS(5), .PORTS(5)) u_reduce_map (
    .row(reduce_taps_q),
    .used({5{reduce_valid}}),
    .live_row('0),
    .live_used(1'b0),
    .port_row(reduce_rows_d),
    .port_used(reduce_used_d),
    .select(reduce_map_d)
  );

  // shared band and collapse jobs; a band job's level and start follow from its kind
  function automatic logic [1:0] job_level(input logic [1:0] kind);
    if (NUM_BANDS == 4) begin
      return kind + 2'd1;
    end
    return (kind == KIND_TOP) ? 2'd2 : 2'd1;
  endfunction

  logic        band_valid_d;
  logic [1:0]  band_job_d;
  logic [1:0]  band_level_d;
  logic [12:0] band_row_d;
  logic        collapse_valid_d;
  logic [12:0] collapse_row_d;
  logic [2:0][12:0] band_taps;
  logic [2:0][12:0] band_rows_d;
  logic [2:0]  band_used_d;
  logic [2:0][2:0] band_map_d;
  logic [2:0][12:0] collapse_taps;
  logic [2:0][12:0] collapse_rows_d;
  logic [2:0]  collapse_used_d;
  logic [2:0][2:0] collapse_map_d;

  always_comb begin
    band_valid_d = 1'b0;
    band_job_d = KIND_BAND;
    band_row_d = '0;
    collapse_valid_d = 1'b0;
    collapse_row_d = collapse_candidate;
    if (NUM_BANDS == 4) begin
      if (band_hit[0] && band_candidate[0] < height[1]) begin
        band_valid_d = 1'b1;
        band_row_d = band_candidate[0];
      end
      if (band_hit[1] && band_candidate[1] < height[2]) begin
        band_valid_d = 1'b1;
        band_job_d = KIND_FUSE;
        band_row_d = band_candidate[1];
      end
      if (band_hit[2] && band_candidate[2] < height[3]) begin
        band_valid_d = 1'b1;
        band_job_d = KIND_TOP;
        band_row_d = band_candidate[2];
      end
      collapse_valid_d = collapse_hit && collapse_row_d < height[1];
    end else begin
      if (band_hit[0] && band_candidate[0] < height[2]) begin
        band_valid_d = 1'b1;
        band_job_d = KIND_TOP;
        band_row_d = band_candidate[0];
      end
      if (band_hit[1] && band_candidate[1] < height[1]) begin
        band_valid_d = 1'b1;
        band_job_d = KIND_FUSE;
        band_row_d = band_candidate[1];
      end
    end
    band_level_d = job_level(band_job_d);
    for (int tap = 0; tap < 3; tap++) begin
      band_taps[tap] = reflect($signed({1'b0, band_row_d >> 1}) - 14'sd1 + 14'(tap), height[band_level_d + 2'd1]);
      collapse_taps[tap] = reflect($signed({1'b0, collapse_row_d >> 1}) - 14'sd1 + 14'(tap), height[2]);
    end
  end

  always_ff @(posedge clk) begin
    band0_taps_q <= band0_taps;
    output_taps_q <= output_taps;
    reduce_taps_q <= reduce_taps;
    band_taps_q <= band_taps;
    collapse_taps_q <= collapse_taps;
  end

  anoa_tap_map #(.TAPS(3), .PORTS(3)) u_band_map (
    .row(band_taps_q),
    .used({1'b1, 1'b1, !band_row[0]} & {3{band_valid && band_job != KIND_TOP}}),
    .live_row('0),
    .live_used(1'b0),
    .port_row(band_rows_d),
    .port_used(band_used_d),
    .select(band_map_d)
  );

  anoa_tap_map #(.TAPS(3), .PORTS(3)) u_collapse_map (
    .row(collapse_taps_q),
    .used({1'b1, 1'b1, !collapse_row[0]} & {3{collapse_valid}}),
    .live_row('0),
    .live_used(1'b0),
    .port_row(collapse_rows_d),
    .port_used(collapse_used_d),
    .select(collapse_map_d)
  );


  // the job rows follow the target period, which holds for 64 cycles, so they are registered
  always_ff @(posedge clk) begin
    reduce0_valid <= reduce0_valid_d;
    reduce0_row <= reduce0_row_d;
    reduce0_map <= reduce0_map_d;
    g0_used <= g0_used_d;
    band0_valid <= band0_valid_d;
    band0_row <= band0_row_d;
    band0_rows <= band0_rows_d;
    band0_used <= band0_used_d;
    band0_map <= band0_map_d;
    output_valid <= output_valid_d;
    output_row <= output_row_d;
    output_rows <= output_rows_d;
    output_used <= output_used_d;
    output_map <= output_map_d;
    reduce_valid <= reduce_valid_d;
    reduce_late <= reduce_late_d;
    reduce_row <= reduce_row_d;
    reduce_rows <= reduce_rows_d;
    reduce_used <= reduce_used_d;
    reduce_map <= reduce_map_d;
    band_valid <= band_valid_d;
    band_job <= band_job_d;
    band_row <= band_row_d;
    band_rows <= band_rows_d;
    band_used <= band_used_d;
    band_map <= band_map_d;
    collapse_valid <= collapse_valid_d;
    collapse_row <= collapse_row_d;
    collapse_rows <= collapse_rows_d;
    collapse_used <= collapse_used_d;
    collapse_map <= collapse_map_d;
  end

  // every read of a job's ports and selects finds both job-row stages settled on the current target
  logic job_read;

  assign job_read = advancing && state == RUN && period != 13'd0
                    && (tick_first || tick_last || tick_load_level0 || tick_load_late
                        || tick == 7'(START_REDUCE1 - 1) || tick == 7'(START_REDUCE2 - 1)
                        || tick == 7'(START_REDUCE1 + 7) || tick == 7'(START_REDUCE2 + 7));

  always_ff @(posedge clk) begin
    if (!reset && job_read) begin
      job_rows_settled: assert ({band0_rows, band0_used, band0_map, output_rows, output_used, output_map,
                                 reduce_rows, reduce_used, reduce_map, band_rows, band_used, band_map,
                                 collapse_rows, collapse_used, collapse_map}
                                == {band0_rows_d, band0_used_d, band0_map_d, output_rows_d, output_used_d, output_map_d,
                                    reduce_rows_d, reduce_used_d, reduce_map_d, band_rows_d, band_used_d, band_map_d,
                                    collapse_rows_d, collapse_used_d, collapse_map_d});
    end
  end

  // levels and starts follow from the job: only the late reduce is at level 2
  assign reduce_level = reduce_late ? 2'd2 : 2'd1;
  assign band_level = job_level(band_job);
  assign band_late = band_job == KIND_TOP;

  // memory map
  function automatic logic [7:0] source_address(input logic [1:0] level, input logic [12:0] row);
    case (level)
      2'd0: return 8'(SOURCE_G0_BASE_4) + 8'(row[1:0]) * 8'd11;
      2'd1: return 8'(SOURCE_G1_BASE_4) + 8'(row[2:0]) * 8'd6;
      2'd2: return (NUM_BANDS == 4) ? 8'(SOURCE_G2_BASE_4) + 8'(row[2:0]) * 8'd3
                                    : 8'(SOURCE_G2_BASE_3) + 8'(row[1:0]) * 8'd3;
      default: return 8'(SOURCE_G3_BASE_4) + 8'(row[1:0]) * 8'd2;
    endcase
  endfunction

  function automatic logic [5:0] source_words(input logic [1:0] level);
    case (level)
      2'd0: return 6'd43;
      2'd1: return 6'd22;
      2'd2: return 6'd11;
      default: return 6'd6;
    endcase
  endfunction

  function automatic logic [7:0] weight_address(input logic [1:0] level, input logic [12:0] row);
    case (level)
      2'd0: return 8'(WEIGHT_W0_BASE_4) + 8'(row[1:0]) * 8'd16;
      2'd1: return 8'(WEIGHT_W1_BASE_4) + 8'(row[2:0]) * 8'd8;
      2'd2: return (NUM_BANDS == 4) ? 8'(WEIGHT_W2_BASE_4) + 8'(row[2:0]) * 8'd4
                                    : 8'(WEIGHT_W2_BASE_3) + 8'(row[1:0]) * 8'd4;
      default: return 8'(WEIGHT_W3_BASE_4) + 8'(row[0]) * 8'd2;
    endcase
  endfunction

  function automatic logic [5:0] weight_words(input logic [1:0] level);
    return 6'd16 >> level;
  endfunction

  function automatic logic [7:0] band_address(input logic [1:0] level, input logic [12:0] row);
    case (level)
      2'd1: return (NUM_BANDS == 4) ? 8'(BAND_R1_BASE_4) + 8'(row[1:0]) * 8'd16
                                    : 8'(BAND_R1_BASE_3) + 8'(row[1:0]) * 8'd16;
      2'd2: return (NUM_BANDS == 4) ? 8'(BAND_R2_BASE_4) + 8'(row[1:0]) * 8'd8
                                    : 8'(BAND_R2_BASE_3) + 8'(row[1:0]) * 8'd8;
      default: return 8'(BAND_R3_BASE_4) + 8'(row[1:0]) * 8'd4;
    endcase
  endfunction

  // ring pointers of the level-0 and level-1 blended rows
  logic [9:0] b0_write;
  logic [9:0] b0_read;
  logic [8:0] b1_write;
  logic [8:0] b1_read;

  function automatic logic [9:0] b0_step(input logic [9:0] index);
    return (index + 10'd17 >= 10'(B0_RING)) ? index + 10'd17 - 10'(B0_RING) : index + 10'd17;
  endfunction

  function automatic logic [8:0] b1_step(input logic [8:0] index);
    return (index + 9'd22 >= 9'(B1_RING)) ? index + 9'd22 - 9'(B1_RING) : index + 9'd22;
  endfunction

  // job loads at their ticks
  logic load_level0;
  logic load_early;
  logic load_late;
  logic start_period;
  logic start_early;
  logic start_late;

  assign load_level0 = advancing && state == RUN && tick_load_level0;
  assign load_early = advancing && state == RUN && tick_last;
  assign load_late = advancing && state == RUN && tick_load_late;
  assign start_period = advancing && state == RUN && tick_first;
  assign start_early = advancing && state == RUN && tick_start_early;
  assign start_late = advancing && state == RUN && tick_start_late;

  // descriptor values are registered a cycle before any load uses them
  logic [15:0][1:0] source_read_sram_d;
  logic [15:0][7:0] source_read_address_d;
  logic [15:0][5:0] source_read_words_d;
  logic [9:0][7:0] weight_read_address_d;
  logic [9:0][5:0] weight_read_words_d;
  logic [6:0][1:0] band_read_sram_d;
  logic [6:0][7:0] band_read_address_d;
  logic [6:0][5:0] band_read_words_d;
  logic [3:0][1:0] source_write_sram_d;
  logic [3:0][7:0] source_write_address_d;
  logic [2:0][7:0] weight_write_address_d;
  logic [1:0][1:0] band_write_sram_d;
  logic [1:0][7:0] band_write_address_d;

  always_comb begin
    source_read_load = '0;
    source_read_sram_d = '0;
    source_read_address_d = '0;
    source_read_words_d = '0;
    weight_read_load = '0;
    weight_read_address_d = '0;
    weight_read_words_d = '0;
    band_read_load = '0;
    band_read_sram_d = '0;
    band_read_address_d = '0;
    band_read_words_d = '0;
    source_write_load = '0;
    source_write_sram_d = '0;
    source_write_address_d = '0;
    weight_write_load = '0;
    weight_write_address_d = '0;
    band_write_load = '0;
    band_write_sram_d = '0;
    band_write_address_d = '0;

    // level-0 taps, level-1 taps of the band lane, the blended row and the collapsed taps
    for (int port = 0; port < 4; port++) begin
      logic [12:0] row;
      row = target - 13'd4 + 13'(port);
      source_read_load[port] = load_level0 && (g0_used[port] || (port == 0 && band0_valid));
      source_read_sram_d[port] = row[1:0];
      source_read_address_d[port] = source_address(2'd0, row);
      source_read_words_d[port] = 6'd43;
      weight_read_load[port] = source_read_load[port];
      weight_read_address_d[port] = weight_address(2'd0, row);
      weight_read_words_d[port] = 6'd16;
    end
    for (int port = 0; port < 2; port++) begin
      source_read_load[4 + port] = load_level0 && band0_used[port];
      source_read_sram_d[4 + port] = band0_rows[port][1:0];
      source_read_address_d[4 + port] = source_address(2'd1, band0_rows[port]);
      source_read_words_d[4 + port] = 6'd22;
    end
    source_read_load[6] = load_level0 && output_valid;
    source_read_sram_d[6] = b0_read[1:0];
    source_read_address_d[6] = 8'(B0_BASE) + 8'(b0_read >> 2);
    source_read_words_d[6] = 6'd17;
    for (int port = 0; port < 3; port++) begin
      band_read_load[port] = load_level0 && output_used[port];
      band_read_address_d[port] = band_address(2'd1, output_rows[port]);
      band_read_words_d[port] = 6'd32;
    end

    // shared reduce
    for (int port = 0; port < 5; port++) begin
      source_read_load[11 + port] = (reduce_late ? load_late : load_early) && reduce_used[port];
      source_read_sram_d[11 + port] = reduce_rows[port][1:0];
      source_read_address_d[11 + port] = source_address(reduce_level, reduce_rows[port]);
      source_read_words_d[11 + port] = source_words(reduce_level);
      weight_read_load[5 + port] = source_read_load[11 + port];
      weight_read_address_d[5 + port] = weight_address(reduce_level, reduce_rows[port]);
      weight_read_words_d[5 + port] = weight_words(reduce_level);
    end

    // shared band: fine row, weights, coarse rows
    source_read_load[7] = (band_late ? load_late : load_early) && band_valid;
    source_read_sram_d[7] = band_row[1:0];
    source_read_address_d[7] = source_address(band_level, band_row);
    source_read_words_d[7] = source_words(band_level);
    weight_read_load[4] = source_read_load[7];
    weight_read_address_d[4] = weight_address(band_level, band_row);
    weight_read_words_d[4] = weight_words(band_level);
    for (int port = 0; port < 3; port++) begin
      source_read_load[8 + port] = load_early && band_used[port];
      source_read_sram_d[8 + port] = band_rows[port][1:0];
      source_read_address_d[8 + port] = source_address(band_level + 2'd1, band_rows[port]);
      source_read_words_d[8 + port] = source_words(band_level + 2'd1);
    end

    // shared collapse: the coarse collapsed rows and the stored level-1 band
    for (int port = 0; port < 3; port++) begin
      if (band_valid && band_job == KIND_FUSE) begin
        band_read_load[3 + port] = load_early && band_used[port];
        band_read_address_d[3 + port] = band_address(band_level + 2'd1, band_rows[port]);
        band_read_words_d[3 + port] = 6'd32 >> band_level;
      end else begin
        band_read_load[3 + port] = load_early && collapse_used[port];
        band_read_address_d[3 + port] = band_address(2'd2, collapse_rows[port]);
        band_read_words_d[3 + port] = 6'd16;
      end
    end
    band_read_load[6] = load_early && collapse_valid;
    band_read_sram_d[6] = 2'(b1_read[0]);
    band_read_address_d[6] = 8'(B1_BASE) + 8'(b1_read >> 1);
    band_read_words_d[6] = 6'd22;

    // writes of the level-0 lanes
    source_write_load[0] = start_period && in_rows;
    source_write_sram_d[0] = target[1:0];
    source_write_address_d[0] = source_address(2'd0, target);
    weight_write_load[0] = source_write_load[0];
    weight_write_address_d[0] = weight_address(2'd0, target);
    source_write_load[1] = start_period && reduce0_valid;
    source_write_sram_d[1] = reduce0_row[1:0];
    source_write_address_d[1] = source_address(2'd1, reduce0_row);
    weight_write_load[1] = source_write_load[1];
    weight_write_address_d[1] = weight_address(2'd1, reduce0_row);
    source_write_load[2] = start_period && band0_valid;
    source_write_sram_d[2] = b0_write[1:0];
    source_write_address_d[2] = 8'(B0_BASE) + 8'(b0_write >> 2);

    // writes of the shared engines
    source_write_load[3] = (reduce_late ? start_late : start_early) && reduce_valid;
    source_write_sram_d[3] = reduce_row[1:0];
    source_write_address_d[3] = source_address(reduce_level + 2'd1, reduce_row);
    weight_write_load[2] = source_write_load[3];
    weight_write_address_d[2] = weight_address(reduce_level + 2'd1, reduce_row);
    band_write_load[0] = start_early && band_valid && band_job == KIND_BAND;
    band_write_sram_d[0] = 2'(b1_write[0]);
    band_write_address_d[0] = 8'(B1_BASE) + 8'(b1_write >> 1);
    if (collapse_valid) begin
      band_write_load[1] = start_early;
      band_write_address_d[1] = band_address(2'd1, collapse_row);
    end else begin
      band_write_load[1] = (band_late ? start_late : start_early) && band_valid && band_job != KIND_BAND;
      band_write_address_d[1] = band_address(band_level, band_row);
    end
  end


  always_ff @(posedge clk) begin
    source_read_sram <= source_read_sram_d;
    source_read_address <= source_read_address_d;
    source_read_words <= source_read_words_d;
    weight_read_address <= weight_read_address_d;
    weight_read_words <= weight_read_words_d;
    band_read_sram <= band_read_sram_d;
    band_read_address <= band_read_address_d;
    band_read_words <= band_read_words_d;
    source_write_sram <= source_write_sram_d;
    source_write_address <= source_write_address_d;
    weight_write_address <= weight_write_address_d;
    band_write_sram <= band_write_sram_d;
    band_write_address <= band_write_address_d;
  end

  always_ff @(posedge clk) begin
    if (reset || (state == FETCH)) begin
      b0_write <= '0;
      b0_read <= '0;
      b1_write <= '0;
      b1_read <= '0;
    end else begin
      if (source_write_load[2]) begin
        b0_write <= b0_step(b0_write);
      end
      if (source_read_load[6]) begin
        b0_read <= b0_step(b0_read);
      end
      if (band_write_load[0]) begin
        b1_write <= b1_step(b1_write);
      end
      if (band_read_load[6]) begin
        b1_read <= b1_step(b1_read);
      end
    end
  end

  // a framing error on the last column of a row makes the next row the stripe's bottom one after the job rows
  // were registered: its reduce then takes row target-2 for the missing live row
  logic late_error;

  always_ff @(posedge clk) begin
    if (reset || start_period) begin
      late_error <= 1'b0;
    end else if (mismatch && last_tick && period >= 13'd15) begin
      late_error <= 1'b1;
    end
  end

  // engine controls, taken when each job starts
  always_ff @(posedge clk) begin
    if (reset || state != RUN) begin
      reduce0_active <= 1'b0;
      level0_ports <= '0;
      band0_active <= 1'b0;
      output_active <= 1'b0;
    end else if (start_period) begin
      reduce0_active <= reduce0_valid;
      reduce0_select <= late_error ? {3'd2, reduce0_map[3:0]} : reduce0_map;
      level0_ports <= g0_used | {3'b000, band0_valid};
      band0_active <= band0_valid;
      band0_odd <= band0_row[0];
      for (int tap = 0; tap < 3; tap++) begin
        band0_select[tap] <= band0_map[tap][1:0];
      end
      output_active <= output_valid;
      output_odd <= output_row[0];
      output_last_row <= output_row == height[0] - 13'd1;
      output_first_row <= output_row == 13'd0;
      for (int tap = 0; tap < 3; tap++) begin
        output_select[tap] <= output_map[tap][1:0];
      end
    end
  end

  // the ports each job reads, kept beside its tap selects so that the engines' take strobes need no decode
  function automatic logic [4:0] reduce_mask(input logic [4:0][2:0] select);
    logic [4:0] mask;
    mask = '0;
    for (int tap = 0; tap < 5; tap++) begin
      mask[select[tap]] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [2:0] coarse_mask(input logic [2:0][2:0] select, input logic odd);
    logic [2:0] mask;
    mask = '0;
    for (int tap = 0; tap < 3; tap++) begin
      if (!(odd && tap == 0)) begin
        mask[select[tap][1:0]] = 1'b1;
      end
    end
    return mask;
  endfunction

  // the first tap of every reduce reads port 0, so only the other ports' takes are kept
  logic [4:1] reduce_taken;

  assign reduce_ports = {reduce_taken, 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      reduce_start <= 1'b0;
      band_start <= 1'b0;
      collapse_start <= 1'b0;
    end else if (advancing) begin
      reduce_start <= 1'b0;
      band_start <= 1'b0;
      collapse_start <= 1'b0;
      if (state == RUN) begin
        if (tick == 7'(START_REDUCE1 - 1) || tick == 7'(START_REDUCE2 - 1)) begin
          if (reduce_valid && (reduce_late == (tick == 7'(START_REDUCE2 - 1)))) begin
            reduce_start <= 1'b1;
            reduce_width <= 8'd128 >> reduce_level;
            reduce_select <= reduce_map;
            reduce_taken <= 4'(reduce_mask(reduce_map) >> 1);
          end
          if (band_valid && (band_late == (tick == 7'(START_REDUCE2 - 1)))) begin
            band_start <= 1'b1;
            band_width <= 8'd128 >> band_level;
            band_kind <= band_job;
            band_odd <= band_row[0];
            for (int tap = 0; tap < 3; tap++) begin
              band_select[tap] <= band_map[tap][1:0];
            end
            band_ports <= coarse_mask(band_map, band_row[0]);
          end
          if (collapse_valid && tick == 7'(START_REDUCE1 - 1)) begin
            collapse_start <= 1'b1;
            collapse_width <= 8'd64;
            collapse_kind <= KIND_COLLAPSE;
            collapse_odd <= collapse_row[0];
            for (int tap = 0; tap < 3; tap++) begin
              collapse_select[tap] <= collapse_map[tap][1:0];
            end
            collapse_ports <= coarse_mask(collapse_map, collapse_row[0]);
          end
        end
        if (tick == 7'(START_REDUCE1 + 7) || tick == 7'(START_REDUCE2 + 7)) begin
          if (band_valid && band_job != KIND_BAND && (band_late == (tick == 7'(START_REDUCE2 + 7)))) begin
            collapse_start <= 1'b1;
            collapse_width <= 8'd128 >> band_level;
            collapse_kind <= band_job;
            collapse_odd <= band_row[0];
            for (int tap = 0; tap < 3; tap++) begin
              collapse_select[tap] <= band_map[tap][1:0];
            end
            collapse_ports <= coarse_mask(band_map, band_row[0]);
          end
        end
      end
    end
  end

endmodule
