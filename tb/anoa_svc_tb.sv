`timescale 1ns/1ps

module anoa_svc_tb #(
  parameter int NUM_BANDS = 4
);

  localparam logic [5:0]  NODE_ID = 6'h05;
  localparam logic [31:0] ID_VALUE = 32'h414E_0000 + NUM_BANDS;
  localparam int          ROWS_RESET = 2160;
  localparam int          MAX_BEATS = 1 << 17;
  localparam int          MAX_CASES = 16;
  localparam int          MAX_STRIPES = 64;
  localparam int          MAX_FAILURES = 20;
  localparam int          IDLE_LIMIT = 20000;
  localparam int          OUTPUT_WIDTH = 96;
  localparam real         STATUS_LAG_NS = 140.0;
  localparam real         RING_PERIOD_NS = 10.0;
  localparam string       OUT_SUFFIX = (NUM_BANDS == 4) ? ".out.hex" : ".out3.hex";

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STRIPE_ROWS = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_STRIPE_COUNT = 8'h03;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STRETCH = 2;
  localparam int SINK_AFTER_VALID = 3;
  localparam int SINK_BEFORE_VALID = 4;
  localparam int SINK_ECHO = 5;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [31:0] s_axis_a_tdata = '0;
  logic [1:0]  s_axis_a_tuser = '0;
  logic        s_axis_a_tlast = 1'b0;
  logic        s_axis_a_tvalid = 1'b0;
  logic        s_axis_a_tready;
  logic [23:0] s_axis_b_tdata = '0;
  logic [1:0]  s_axis_b_tuser = '0;
  logic        s_axis_b_tlast = 1'b0;
  logic        s_axis_b_tvalid = 1'b0;
  logic        s_axis_b_tready;
  logic [23:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  anoa_svc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .s_axis_a_tdata  (s_axis_a_tdata),
    .s_axis_a_tuser  (s_axis_a_tuser),
    .s_axis_a_tlast  (s_axis_a_tlast),
    .s_axis_a_tvalid (s_axis_a_tvalid),
    .s_axis_a_tready (s_axis_a_tready),
    .s_axis_b_tdata  (s_axis_b_tdata),
    .s_axis_b_tuser  (s_axis_b_tuser),
    .s_axis_b_tlast  (s_axis_b_tlast),
    .s_axis_b_tvalid (s_axis_b_tvalid),
    .s_axis_b_tready (s_axis_b_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string   test_name = "";
  int      seed = 1;
  real     clk_period = 0.943;
  int      period_ps = 943;
  real     clk_high = 0.471;
  real     clk_low = 0.472;
  int      reset_cycles = 43;
  real     ring_phase = 1.0;
  longint  cycle_limit = 100000;
  realtime last_clk_rise = 0.0;
  realtime last_ring_rise = 0.0;

  longint cycle = 0;
  longint ring_cycle = 0;
  int     failures = 0;

  // random streams
  int unsigned rng_main = 32'h1;
  int unsigned rng_source [2] = '{32'h2, 32'h3};
  int unsigned rng_sink = 32'h4;
  int unsigned rng_ring = 32'h5;

  function automatic int unsigned next_state(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int roll(inout int unsigned state, input int range);
    state = next_state(state);
    if (range <= 1) return 0;
    return int'(state % range);
  endfunction

  function automatic int unsigned seed_state(int value, int stream);
    int unsigned x;
    x = int'(value) * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h2545_F491;
    for (int i = 0; i < 4; i++) x = next_state(x | 32'h1);
    return (x == 0) ? 32'h1 : x;
  endfunction

  // verdict
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (ready_latency >= 0) $display("FIGURE ready_latency_cycles %0d", ready_latency);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (failures >= MAX_FAILURES) finish_run();
  endfunction

  // case storage
  logic [35:0] a_mem   [MAX_BEATS];
  logic [27:0] b_mem   [MAX_BEATS];
  logic [27:0] out_mem [MAX_BEATS];
  logic [32:0] meta_mem [8];

  int    chain_length = 0;
  int    a_loaded = 0;
  int    b_loaded = 0;
  int    out_loaded = 0;
  string case_name        [MAX_CASES];
  int    case_rows        [MAX_CASES];
  int    case_a_start     [MAX_CASES];
  int    case_a_count     [MAX_CASES];
  int    case_b_start     [MAX_CASES];
  int    case_b_count     [MAX_CASES];
  int    case_out_start   [MAX_CASES];
  int    case_out_count   [MAX_CASES];
  int    case_status      [MAX_CASES];
  int    case_status_after [MAX_CASES];
  int    case_stripes     [MAX_CASES];
  int    case_last_stripe [MAX_CASES];
  int    stripe_total = 0;
  int    stripe_out_start [MAX_STRIPES];
  int    stripe_out_end   [MAX_STRIPES];

  function automatic void clear_chain();
    chain_length = 0;
    a_loaded = 0;
    b_loaded = 0;
    out_loaded = 0;
    stripe_total = 0;
  endfunction

  task automatic load_case(input string name);
    string base;
    int    slot;
    int    a_count;
    int    b_count;
    int    out_count;

    slot = chain_length;
    base = {"tests/cases/", name};
    if (slot >= MAX_CASES) begin
      fail($sformatf("too many cases in one chain at %s", name));
      finish_run();
    end

    for (int i = 0; i < 8; i++) meta_mem[i] = {1'b1, 32'h0};
    $readmemh({base, ".meta.hex"}, meta_mem);
    for (int i = 0; i < 8; i++) begin
      if (meta_mem[i][32]) begin
        fail($sformatf("case %s: %s.meta.hex missing or shorter than 8 lines", name, base));
        finish_run();
      end
    end
    if (meta_mem[7][31:0] != 0) fail($sformatf("case %s: meta line 7 is not zero", name));

    a_count = int'(meta_mem[1][31:0]);
    b_count = int'(meta_mem[2][31:0]);
    out_count = int'(meta_mem[3][31:0]);
    if (a_count <= 0 || b_count <= 0 || out_count <= 0 || a_loaded + a_count >= MAX_BEATS
        || b_loaded + b_count >= MAX_BEATS || out_loaded + out_count >= MAX_BEATS) begin
      fail($sformatf("case %s: beat counts %0d %0d %0d do not fit", name, a_count, b_count, out_count));
      finish_run();
    end

    // sentinels catch short and long files
    for (int i = 0; i <= a_count; i++) a_mem[a_loaded + i] = {1'b1, 35'h0};
    for (int i = 0; i <= b_count; i++) b_mem[b_loaded + i] = {1'b1, 27'h0};
    for (int i = 0; i <= out_count; i++) out_mem[out_loaded + i] = {1'b1, 27'h0};
    $readmemh({base, ".a.hex"}, a_mem, a_loaded);
    $readmemh({base, ".b.hex"}, b_mem, b_loaded);
    $readmemh({base, OUT_SUFFIX}, out_mem, out_loaded);
    if (a_mem[a_loaded + a_count - 1][35] || !a_mem[a_loaded + a_count][35]) begin
      fail($sformatf("case %s: %s.a.hex does not hold %0d beats", name, base, a_count));
      finish_run();
    end
    if (b_mem[b_loaded + b_count - 1][27] || !b_mem[b_loaded + b_count][27]) begin
      fail($sformatf("case %s: %s.b.hex does not hold %0d beats", name, base, b_count));
      finish_run();
    end
    if (out_mem[out_loaded + out_count - 1][27] || !out_mem[out_loaded + out_count][27]) begin
      fail($sformatf("case %s: %s%s does not hold %0d beats", name, base, OUT_SUFFIX, out_count));
      finish_run();
    end

    case_name[slot] = name;
    case_rows[slot] = int'(meta_mem[0][31:0]);
    case_a_start[slot] = a_loaded;
    case_a_count[slot] = a_count;
    case_b_start[slot] = b_loaded;
    case_b_count[slot] = b_count;
    case_out_start[slot] = out_loaded;
    case_out_count[slot] = out_count;
    case_status[slot] = int'(meta_mem[4][31:0]);
    case_status_after[slot] = int'(meta_mem[6][31:0]);
    case_stripes[slot] = int'(meta_mem[5][31:0]);
    case_last_stripe[slot] = out_loaded;

    // stripe boundaries of the expected output
    for (int i = out_loaded; i < out_loaded + out_count; i++) begin
      if (out_mem[i][24]) begin
        case_last_stripe[slot] = i;
        if (stripe_total < MAX_STRIPES) stripe_out_start[stripe_total] = i;
      end
      if (out_mem[i][26] && stripe_total < MAX_STRIPES) begin
        stripe_out_end[stripe_total] = i + 1;
        stripe_total++;
      end
    end

    chain_length++;
    a_loaded += a_count;
    b_loaded += b_count;
    out_loaded += out_count;
  endtask

  // reference model of one clean stripe, planes Y, Cb, Cr of A (0 to 2) and B (3 to 5), the weight (6)
  // and the blended bands, collapsed in place (7 to 9)
  localparam int MODEL_ROWS = 128;

  class stripe_model;
    localparam int PLANES = 10;
    localparam int LEVELS = NUM_BANDS;

    int plane_data [PLANES][LEVELS][MODEL_ROWS][128];
    int rows = 16;

    function int reflect_index(int index, int size);
      if (index < 0) return -index;
      if (index >= size) return 2 * (size - 1) - index;
      return index;
    endfunction

    function int level_rows(int level);
      return (rows + (1 << level) - 1) >> level;
    endfunction

    function int level_columns(int plane, int level);
      return ((plane == 0 || plane == 3 || plane == 6 || plane == 7) ? 128 : 64) >> level;
    endfunction

    function int binomial(int offset);
      case (offset)
        -2, 2: return 1;
        -1, 1: return 4;
        default: return 6;
      endcase
    endfunction

    function void reduce(int plane, int level);
      int fine_rows;
      int columns;
      int sum;
      fine_rows = level_rows(level);
      columns = level_columns(plane, level);
      for (int i = 0; i < level_rows(level + 1); i++) begin
        for (int j = 0; j < columns / 2; j++) begin
          sum = 0;
          for (int a = -2; a <= 2; a++)
            for (int b = -2; b <= 2; b++)
              sum += binomial(a) * binomial(b)
                     * plane_data[plane][level][reflect_index(2 * i + a, fine_rows)][reflect_index(2 * j + b, columns)];
          plane_data[plane][level + 1][i][j] = (sum + 128) >>> 8;
        end
      end
    endfunction

    // expand of level+1 at sample (row, column) of level
    function int expand(int plane, int level, int row, int column);
      int coarse_rows;
      int columns;
      int sum;
      int row_index [3];
      int row_weight [3];
      int column_index [3];
      int column_weight [3];
      coarse_rows = level_rows(level + 1);
      columns = level_columns(plane, level + 1);
      if (row % 2 == 0) begin
        row_index = '{row / 2 - 1, row / 2, row / 2 + 1};
        row_weight = '{1, 6, 1};
      end else begin
        row_index = '{row / 2, row / 2 + 1, 0};
        row_weight = '{4, 4, 0};
      end
      if (column % 2 == 0) begin
        column_index = '{column / 2 - 1, column / 2, column / 2 + 1};
        column_weight = '{1, 6, 1};
      end else begin
        column_index = '{column / 2, column / 2 + 1, 0};
        column_weight = '{4, 4, 0};
      end
      sum = 0;
      for (int v = 0; v < 3; v++)
        for (int h = 0; h < 3; h++)
          if (row_weight[v] != 0 && column_weight[h] != 0)
            sum += row_weight[v] * column_weight[h]
                   * plane_data[plane][level + 1][reflect_index(row_index[v], coarse_rows)][reflect_index(column_index[h], columns)];
      return (sum + 32) >>> 6;
    endfunction

    function int band(int plane, int level, int row, int column);
      if (level == LEVELS - 1) return plane_data[plane][level][row][column];
      return plane_data[plane][level][row][column] - expand(plane, level, row, column);
    endfunction

    function int clamp_pixel(int value);
      return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    endfunction

    // level 0 from one source beat, C goes to Cb on even columns and to Cr on odd ones
    function void pixel(int source, int row, int column, logic [31:0] data);
      plane_data[3 * source][0][row][column] = data[9:0];
      plane_data[3 * source + 1 + column % 2][0][row][column / 2] = data[19:10];
      if (source == 0) plane_data[6][0][row][column] = data[31:24];
    endfunction

    function void run();
      int band_a;
      int band_b;
      int weight;
      for (int level = 0; level < LEVELS - 1; level++)
        for (int plane = 0; plane < 7; plane++) reduce(plane, level);
      for (int plane = 0; plane < 3; plane++)
        for (int level = 0; level < LEVELS; level++)
          for (int row = 0; row < level_rows(level); row++)
            for (int column = 0; column < level_columns(plane, level); column++) begin
              band_a = band(plane, level, row, column);
              band_b = band(plane + 3, level, row, column);
              weight = plane_data[6][level][row][(plane == 0) ? column : 2 * column];
              plane_data[plane + 7][level][row][column] = band_b + ((weight * (band_a - band_b) + 128) >>> 8);
            end
      for (int plane = 7; plane < 10; plane++)
        for (int level = LEVELS - 2; level >= 0; level--)
          for (int row = 0; row < level_rows(level); row++)
            for (int column = 0; column < level_columns(plane, level); column++)
              plane_data[plane][level][row][column] += expand(plane, level, row, column);
    endfunction

    function logic [26:0] beat(int row, int index);
      int column;
      int chroma;
      column = index + 16;
      chroma = plane_data[(column % 2 == 0) ? 8 : 9][0][row][column / 2];
      return {row == rows - 1 && index == 95, index == 95, row == 0 && index == 0,
              4'h0, 10'(clamp_pixel(chroma)), 10'(clamp_pixel(plane_data[7][0][row][column]))};
    endfunction
  endclass

  stripe_model model = new;

  // the bench model must agree with the reference vectors of every clean case it can read
  function automatic void model_check_case(int slot);
    int rows;
    int stripes;
    int a_base;
    int b_base;
    int out_base;
    int wrong;
    rows = (case_rows[slot] < 16) ? 16 : case_rows[slot];
    stripes = case_stripes[slot];
    if (case_status[slot] != 0 || rows > MODEL_ROWS || case_a_count[slot] != stripes * rows * 128
        || case_b_count[slot] != stripes * rows * 128 || case_out_count[slot] != stripes * rows * OUTPUT_WIDTH) return;
    model.rows = rows;
    wrong = 0;
    for (int stripe = 0; stripe < stripes; stripe++) begin
      a_base = case_a_start[slot] + stripe * rows * 128;
      b_base = case_b_start[slot] + stripe * rows * 128;
      out_base = case_out_start[slot] + stripe * rows * OUTPUT_WIDTH;
      for (int row = 0; row < rows; row++)
        for (int column = 0; column < 128; column++) begin
          model.pixel(0, row, column, a_mem[a_base + row * 128 + column][31:0]);
          model.pixel(1, row, column, {8'h00, b_mem[b_base + row * 128 + column][23:0]});
        end
      model.run();
      for (int row = 0; row < rows; row++)
        for (int beat = 0; beat < OUTPUT_WIDTH; beat++)
          if (model.beat(row, beat) !== out_mem[out_base + row * OUTPUT_WIDTH + beat][26:0]) wrong++;
    end
    if (wrong > 0) fail($sformatf("bench model differs from %s%s in %0d beats", case_name[slot], OUT_SUFFIX, wrong));
  endfunction

  // a clean stripe of random pixels under blocks of full, empty and random weights, which keeps the bands
  // of every level apart, so that a fault at any level of either source reaches the output
  int unsigned rng_model = 32'h6;

  task automatic generate_case(input string name, input int rows);
    int          slot;
    int          block;
    logic [31:0] a_data;
    logic [31:0] b_data;
    int          weight_grid [MODEL_ROWS / 4 + 1][33];

    slot = chain_length;
    if (slot >= MAX_CASES || rows < 16 || rows > MODEL_ROWS || a_loaded + rows * 128 >= MAX_BEATS
        || out_loaded + rows * OUTPUT_WIDTH >= MAX_BEATS) begin
      fail($sformatf("generated case %s of %0d rows does not fit", name, rows));
      finish_run();
    end

    block = 4 << roll(rng_model, 3);
    for (int i = 0; i <= rows / block; i++)
      for (int j = 0; j < 128 / block; j++) begin
        case (roll(rng_model, 5))
          0, 1: weight_grid[i][j] = 0;
          2, 3: weight_grid[i][j] = 255;
          default: weight_grid[i][j] = roll(rng_model, 256);
        endcase
      end

    model.rows = rows;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < 128; column++) begin
        rng_model = next_state(rng_model);
        a_data = rng_model;
        a_data[31:24] = weight_grid[row / block][column / block];
        rng_model = next_state(rng_model);
        b_data = {8'h00, rng_model[23:0]};
        model.pixel(0, row, column, a_data);
        model.pixel(1, row, column, b_data);
        a_mem[a_loaded + row * 128 + column] = {1'b0, row == rows - 1 && column == 127, column == 127,
                                                row == 0 && column == 0, a_data};
        b_mem[b_loaded + row * 128 + column] = {1'b0, row == rows - 1 && column == 127, column == 127,
                                                row == 0 && column == 0, b_data[23:0]};
      end
    model.run();
    for (int row = 0; row < rows; row++)
      for (int beat = 0; beat < OUTPUT_WIDTH; beat++)
        out_mem[out_loaded + row * OUTPUT_WIDTH + beat] = {1'b0, model.beat(row, beat)};

    case_name[slot] = name;
    case_rows[slot] = rows;
    case_a_start[slot] = a_loaded;
    case_a_count[slot] = rows * 128;
    case_b_start[slot] = b_loaded;
    case_b_count[slot] = rows * 128;
    case_out_start[slot] = out_loaded;
    case_out_count[slot] = rows * OUTPUT_WIDTH;
    case_status[slot] = 0;
    case_status_after[slot] = 0;
    case_stripes[slot] = 1;
    case_last_stripe[slot] = out_loaded;
    if (stripe_total < MAX_STRIPES) begin
      stripe_out_start[stripe_total] = out_loaded;
      stripe_out_end[stripe_total] = out_loaded + rows * OUTPUT_WIDTH;
      stripe_total++;
    end

    chain_length++;
    a_loaded += rows * 128;
    b_loaded += rows * 128;
    out_loaded += rows * OUTPUT_WIDTH;
  endtask

  function automatic int case_of_output(int index);
    for (int slot = chain_length - 1; slot >= 0; slot--)
      if (index >= case_out_start[slot]) return slot;
    return 0;
  endfunction

  function automatic int estimate(int slot);
    return (case_a_count[slot] / 128 + case_stripes[slot] * 40) * 128;
  endfunction

  // source drivers, index 0 is A and 1 is B
  int          src_next          [2] = '{0, 0};
  int          src_end           [2] = '{0, 0};
  int          src_junk          [2] = '{1, 1};
  int          src_gap_left      [2] = '{0, 0};
  int          src_gap_percent   [2] = '{0, 0};
  int          src_long_permille [2] = '{0, 0};
  int          src_long_max      [2] = '{1, 1};
  int          src_forced_index  [2] = '{-1, -1};
  int          src_forced_length [2] = '{0, 0};
  int          src_mark_index    [2] = '{-1, -1};
  longint      src_mark_edge     [2] = '{-1, -1};
  longint      src_accepted      [2] = '{0, 0};
  int          src_row           [2] = '{0, 0};
  bit          src_valid         [2] = '{1'b0, 1'b0};
  bit          src_taken         [2] = '{1'b0, 1'b0};
  bit          src_restart       [2] = '{1'b0, 1'b0};
  bit          src_showing_junk  [2] = '{1'b0, 1'b0};
  logic [34:0] src_beat          [2] = '{35'h0, 35'h0};
  bit          core_kick_pending = 1'b0;
  event        core_kick;

  // sink
  int     sink_mode = SINK_READY;
  int     sink_percent = 100;
  int     sink_low_max = 1;
  int     sink_wait_max = 0;
  int     sink_hold = 0;
  bit     sink_level = 1'b1;
  bit     sink_taken = 1'b0;
  bit     sink_block = 1'b0;
  longint stall_edge = -1;

  function automatic void present_beat(int s);
    logic [31:0] junk;
    if (src_junk[s] > 0) begin
      rng_source[s] = next_state(rng_source[s]);
      junk = rng_source[s];
      src_beat[s] = {junk[7], junk[6], 1'b0, junk ^ 32'hA5C3_0F96};
      src_showing_junk[s] = 1'b1;
    end else begin
      if (s == 0) src_beat[s] = a_mem[src_next[0]][34:0];
      else src_beat[s] = {b_mem[src_next[1]][26:24], 8'h00, b_mem[src_next[1]][23:0]};
      src_showing_junk[s] = 1'b0;
    end
    src_valid[s] = 1'b1;
    src_taken[s] = 1'b0;
  endfunction

  function automatic bit source_has_beats(int s);
    return src_junk[s] > 0 || src_next[s] < src_end[s];
  endfunction

  function automatic void restart_source(int s);
    src_restart[s] = 1'b0;
    src_gap_left[s] = 0;
    if (source_has_beats(s)) present_beat(s);
    else src_valid[s] = 1'b0;
    src_taken[s] = 1'b0;
  endfunction

  function automatic void drive_source(int s);
    if (src_restart[s]) begin
      restart_source(s);
      return;
    end

    // a presented beat stays until it is taken
    if (src_valid[s] && !src_taken[s]) return;
    src_taken[s] = 1'b0;
    src_valid[s] = 1'b0;

    if (src_gap_left[s] > 0) begin
      src_gap_left[s]--;
      return;
    end
    if (!source_has_beats(s)) return;
    if (src_junk[s] == 0 && src_next[s] == src_forced_index[s]) begin
      src_forced_index[s] = -1;
      if (src_forced_length[s] > 0) begin
        src_gap_left[s] = src_forced_length[s] - 1;
        return;
      end
    end
    if (src_long_permille[s] > 0 && roll(rng_source[s], 1000) < src_long_permille[s]) begin
      src_gap_left[s] = roll(rng_source[s], src_long_max[s]);
      return;
    end
    if (src_gap_percent[s] > 0 && roll(rng_source[s], 100) < src_gap_percent[s]) return;
    present_beat(s);
  endfunction

  function automatic void drive_sink();
    bit ready;
    if (sink_taken) begin
      sink_taken = 1'b0;
      if (sink_mode == SINK_AFTER_VALID) sink_hold = roll(rng_sink, sink_wait_max + 1);
      else if (sink_mode == SINK_BEFORE_VALID && roll(rng_sink, 100) >= sink_percent)
        sink_hold = 1 + roll(rng_sink, sink_wait_max + 8);
    end
    case (sink_mode)
      SINK_RANDOM: ready = roll(rng_sink, 100) < sink_percent;
      SINK_STRETCH: begin
        if (sink_hold <= 0) begin
          sink_level = !sink_level;
          sink_hold = sink_level ? 1 + roll(rng_sink, 200) : 1 + roll(rng_sink, sink_low_max);
        end
        sink_hold--;
        ready = sink_level;
      end
      SINK_AFTER_VALID: begin
        if (!m_axis_tvalid) begin
          ready = 1'b0;
          sink_hold = 1 + roll(rng_sink, sink_wait_max + 1);
        end else if (sink_hold > 0) begin
          sink_hold--;
          ready = 1'b0;
        end else ready = 1'b1;
      end
      SINK_BEFORE_VALID: begin
        if (!m_axis_tvalid) ready = 1'b1;
        else if (sink_hold > 0) begin
          sink_hold--;
          ready = 1'b0;
        end else ready = 1'b1;
      end
      SINK_ECHO: ready = m_axis_tvalid;
      default: ready = 1'b1;
    endcase
    if (stall_edge == cycle + 1 || sink_block) ready = 1'b0;
    m_axis_tready = ready;
  endfunction

  function automatic void drive_ports();
    s_axis_a_tvalid = src_valid[0];
    s_axis_a_tdata = src_beat[0][31:0];
    s_axis_a_tuser = src_beat[0][33:32];
    s_axis_a_tlast = src_beat[0][34];
    s_axis_b_tvalid = src_valid[1];
    s_axis_b_tdata = src_beat[1][23:0];
    s_axis_b_tuser = src_beat[1][33:32];
    s_axis_b_tlast = src_beat[1][34];
  endfunction

  // inputs change between rising edges, and a kick offers a restart at once
  always @(negedge clk or core_kick) begin
    if (core_kick_pending) begin
      core_kick_pending = 1'b0;
      for (int s = 0; s < 2; s++) if (src_restart[s]) restart_source(s);
    end else begin
      for (int s = 0; s < 2; s++) drive_source(s);
      drive_sink();
    end
    drive_ports();
  end

  // flow settings
  function automatic void flow_full();
    src_gap_percent = '{0, 0};
    src_long_permille = '{0, 0};
    sink_mode = SINK_READY;
  endfunction

  // sources offer beats in every cycle, so the reset rule is exercised
  function automatic void sources_steady();
    src_gap_percent = '{0, 0};
    src_long_permille = '{0, 0};
    src_gap_left = '{0, 0};
  endfunction

  function automatic void flow_light();
    for (int s = 0; s < 2; s++) src_gap_percent[s] = 5 + roll(rng_main, 20);
    src_long_permille = '{0, 0};
    sink_mode = SINK_RANDOM;
    sink_percent = 70 + roll(rng_main, 30);
  endfunction

  function automatic void flow_random();
    int choices [6] = '{0, 0, 10, 30, 60, 90};
    int long_choices [4] = '{0, 0, 1, 5};
    sink_mode = roll(rng_main, 5);
    sink_percent = 20 + roll(rng_main, 81);
    sink_low_max = 1 + roll(rng_main, 400);
    sink_wait_max = roll(rng_main, 4);
    for (int s = 0; s < 2; s++) begin
      src_gap_percent[s] = choices[roll(rng_main, 6)];
      src_long_permille[s] = long_choices[roll(rng_main, 4)];
      src_long_max[s] = 1 + roll(rng_main, 300);
    end
  endfunction

  // clk domain monitor
  logic [2:0]  core_history = 3'b111;
  bit          core_acted = 1'b0;
  int          core_age = 0;
  bit          ready_seen [2] = '{1'b1, 1'b1};
  bit          out_enabled = 1'b0;
  int          out_next = 0;
  int          out_end = 0;
  longint      out_accepted = 0;
  int          frame_column = 0;
  int          frame_rows = 0;
  bit          frame_start = 1'b1;
  int          refused_run = 0;
  int          ready_latency = -1;
  bit          ready_fall_seen = 1'b0;
  bit          refused_before = 1'b0;
  logic [26:0] refused_payload = '0;
  longint      idle_cycles = 0;
  int          stripes_done = 0;
  realtime     stripe_end_time [$];
  bit          measure_on = 1'b0;
  longint      first_out_edge = -1;
  longint      last_out_edge = -1;
  longint      measured_beats = 0;

  // input readies low inside a stripe, from its second row to its last beat, with the source valid
  bit          stall_watch = 1'b0;
  int          stripe_beats_in [2] = '{-1, -1};
  longint      loose_beat_at   [2] = '{-1, -1};
  longint      input_stalls [2] = '{0, 0};

  // stall sweep
  bit     sweep_on = 1'b0;
  bit     anchor_seen = 1'b0;
  longint anchor_edge = -1;
  longint row_period = 128;
  bit     sweep_covered [128];
  int     sweep_count = 0;
  int     sweep_pointer = 0;
  bit     gap_sweep_on = 1'b0;
  int     gap_offset [2] = '{0, 0};

  function automatic int stripes_at(realtime moment);
    int count;
    count = 0;
    foreach (stripe_end_time[i]) if (stripe_end_time[i] <= moment) count++;
    return count;
  endfunction

  function automatic bit traffic_done();
    return out_next >= out_end && src_next[0] >= src_end[0] && src_next[1] >= src_end[1];
  endfunction

  function automatic void check_output(logic [26:0] got);
    int slot;
    if (!out_enabled || out_next >= out_end) begin
      fail($sformatf("output beat %0d not expected: %07h", out_accepted, got));
    end else begin
      if (got !== out_mem[out_next][26:0]) begin
        slot = case_of_output(out_next);
        fail($sformatf("output beat %0d (case %s beat %0d): got %07h, expected %07h", out_next,
                       case_name[slot], out_next - case_out_start[slot], got, out_mem[out_next][26:0]));
      end
      out_next++;
    end
    out_accepted++;
  endfunction

  function automatic void check_framing();
    if (m_axis_tuser[0] != (frame_start && frame_column == 0))
      fail($sformatf("output beat %0d: tuser[0] is %0d at row %0d column %0d", out_accepted, m_axis_tuser[0], frame_rows, frame_column));
    if (m_axis_tuser[1] != (frame_column == OUTPUT_WIDTH - 1))
      fail($sformatf("output beat %0d: tuser[1] is %0d at column %0d", out_accepted, m_axis_tuser[1], frame_column));
    if (m_axis_tlast && (frame_column != OUTPUT_WIDTH - 1 || frame_rows < 15))
      fail($sformatf("output beat %0d: tlast at row %0d column %0d", out_accepted, frame_rows, frame_column));
    frame_start = 1'b0;
    if (frame_column == OUTPUT_WIDTH - 1) begin
      frame_column = 0;
      frame_rows++;
    end else frame_column++;
    if (m_axis_tlast) begin
      frame_start = 1'b1;
      frame_rows = 0;
    end
  endfunction

  function automatic void choose_stall();
    int target;
    target = -1;
    for (int i = 0; i < 128 && target < 0; i++)
      if (!sweep_covered[(sweep_pointer + i) % 128]) target = (sweep_pointer + i) % 128;
    sweep_pointer = (sweep_pointer + 1) % 128;
    if (target < 0) stall_edge = -1;
    else if (target == 0) stall_edge = cycle + row_period;
    else stall_edge = cycle + target;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit fire [2];
    bit fire_m;
    int offset;

    cycle++;
    last_clk_rise = $realtime;
    in_reset = core_history == 3'b000;
    fire[0] = s_axis_a_tvalid && s_axis_a_tready;
    fire[1] = s_axis_b_tvalid && s_axis_b_tready;
    fire_m = m_axis_tvalid && m_axis_tready;

    // reset rule, and the state that a core reset clears while the pin is still low
    if (in_reset && (fire[0] || fire[1] || fire_m))
      fail($sformatf("transfer (a %0d, b %0d, m %0d) with rst_n low at the three preceding edges", fire[0], fire[1], fire_m));
    if (in_reset && !rst_n) begin
      core_acted = 1'b1;
      out_enabled = 1'b0;
      frame_column = 0;
      frame_rows = 0;
      frame_start = 1'b1;
      stripes_done = 0;
      stripe_end_time.delete();
      refused_run = 0;
      anchor_seen = 1'b0;
    end

    if (core_acted) begin
      if ($isunknown({s_axis_a_tready, s_axis_b_tready, m_axis_tvalid, scan_out}))
        fail("unknown value on a control output");
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
        fail($sformatf("unknown value on output beat %0d", out_accepted));
    end

    // readies rise within 4 cycles of a release
    core_age = rst_n ? core_age + 1 : 0;
    if (core_age == 1) ready_seen = '{1'b0, 1'b0};
    if (core_age >= 1 && core_age <= 5) begin
      if (s_axis_a_tready) ready_seen[0] = 1'b1;
      if (s_axis_b_tready) ready_seen[1] = 1'b1;
    end
    if (core_age == 5 && core_acted) begin
      if (!ready_seen[0]) fail("s_axis_a_tready not high within 4 cycles after rst_n release");
      if (!ready_seen[1]) fail("s_axis_b_tready not high within 4 cycles after rst_n release");
    end

    if (core_acted) begin
      // a refused beat holds still
      if (refused_before && core_history == 3'b111 && rst_n) begin
        if (!m_axis_tvalid) fail($sformatf("m_axis_tvalid fell while output beat %0d was refused", out_accepted));
        else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != refused_payload)
          fail($sformatf("output beat %0d changed while refused", out_accepted));
      end

      // 4-cycle ready rule
      if (refused_run >= 4 && (s_axis_a_tready || s_axis_b_tready))
        fail($sformatf("input ready (a %0d, b %0d) at the edge after %0d refused output beats",
                       s_axis_a_tready, s_axis_b_tready, refused_run));

      // ready-to-ready latency: refused beats before both input readies are low
      if (refused_run > 0 && !ready_fall_seen && !s_axis_a_tready && !s_axis_b_tready) begin
        ready_fall_seen = 1'b1;
        if (refused_run > ready_latency) ready_latency = refused_run;
      end
    end
    if (!(m_axis_tvalid && !m_axis_tready)) ready_fall_seen = 1'b0;
    refused_before = m_axis_tvalid && !m_axis_tready;
    refused_payload = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    refused_run = (m_axis_tvalid && !m_axis_tready) ? refused_run + 1 : 0;

    // stall sweep anchors on the first presented beat of each output row
    if (sweep_on && core_acted && m_axis_tvalid && frame_column == 0 && !anchor_seen) begin
      anchor_seen = 1'b1;
      if (anchor_edge >= 0 && cycle - anchor_edge >= 128 && cycle - anchor_edge < 160) row_period = cycle - anchor_edge;
      anchor_edge = cycle;
      if (stall_edge < cycle) choose_stall();
    end
    if (sweep_on && stall_edge == cycle && anchor_edge >= 0) begin
      offset = int'(cycle - anchor_edge);
      if (offset >= 0 && offset < 128 && !sweep_covered[offset]) begin
        sweep_covered[offset] = 1'b1;
        sweep_count++;
      end
    end

    // output beats
    if (fire_m) begin
      sink_taken = 1'b1;
      if (core_acted) begin
        if (sweep_on && frame_column == OUTPUT_WIDTH - 1) anchor_seen = 1'b0;
        check_output({m_axis_tlast, m_axis_tuser, m_axis_tdata});
        check_framing();
        if (m_axis_tlast) begin
          stripes_done++;
          stripe_end_time.push_back($realtime);
        end
        if (measure_on) begin
          if (first_out_edge < 0) first_out_edge = cycle;
          last_out_edge = cycle;
          measured_beats++;
        end
      end
    end

    if (stall_watch && core_acted) begin
      if (s_axis_a_tvalid && !s_axis_a_tready && stripe_beats_in[0] >= 128) input_stalls[0]++;
      if (s_axis_b_tvalid && !s_axis_b_tready && stripe_beats_in[1] >= 128) input_stalls[1]++;
    end

    // input beats
    for (int s = 0; s < 2; s++) begin
      if (fire[s]) begin
        if (!src_beat[s][32] && stripe_beats_in[s] < 0) loose_beat_at[s] = src_accepted[s];
        if (src_beat[s][32]) stripe_beats_in[s] = 1;
        else if (stripe_beats_in[s] >= 0) stripe_beats_in[s]++;
        if (src_beat[s][34]) stripe_beats_in[s] = -1;
        src_taken[s] = 1'b1;
        src_accepted[s]++;
        if (src_showing_junk[s]) begin
          if (src_junk[s] > 0) src_junk[s]--;
        end else begin
          if (src_next[s] == src_mark_index[s]) src_mark_edge[s] = cycle;
          src_next[s]++;
          if (gap_sweep_on && src_beat[s][33]) begin
            src_row[s]++;
            if (src_row[s] % 2 == s) begin
              src_forced_index[s] = src_next[s] + gap_offset[s];
              src_forced_length[s] = 1;
              gap_offset[s] = (gap_offset[s] + 1) % 128;
            end
          end
        end
      end
    end

    // watchdogs
    if (fire[0] || fire[1] || fire_m || !out_enabled || traffic_done()) idle_cycles = 0;
    else begin
      idle_cycles++;
      if (idle_cycles == IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles, output beat %0d of %0d, a %0d of %0d, b %0d of %0d",
                       IDLE_LIMIT, out_next, out_end, src_next[0], src_end[0], src_next[1], src_end[1]));
        finish_run();
      end
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end

    core_history = {core_history[1:0], rst_n};
  end

  // ring driver and monitor
  logic [8:0]  ring_tx_queue [$];
  bit          ring_tx_sampled = 1'b0;
  bit          ring_kick_pending = 1'b0;
  event        ring_kick;
  bit          ring_busy = 1'b0;
  int          ring_pushes = 0;
  logic [2:0]  ring_history = 3'b111;
  bit          ring_acted = 1'b0;
  int          ring_age = 0;
  bit          rd_valid  [2] = '{1'b0, 1'b0};
  logic [7:0]  rd_data   [2] = '{8'h0, 8'h0};
  int          rd_pos    [2] = '{-1, -1};
  int          rd_age    [2] = '{0, 0};
  realtime     rd_time   [2] = '{0.0, 0.0};
  bit          rd_closes [2] = '{1'b0, 1'b0};
  bit          ring_frame_known = 1'b0;
  int          ring_frame_pos = 0;
  logic [7:0]  record_in   [6];
  logic [7:0]  record_out  [6];
  bit          record_seen [6];
  int          record_length = 0;
  int          shadow_rows = ROWS_RESET;
  int          ring_replies = 0;
  logic [47:0] ring_reply_log [16];
  realtime     record_index_time = 0.0;
  realtime     ring_reply_time [16];
  realtime     last_reply_time = 0.0;
  realtime     ring_release_time = 0.0;

  always @(negedge ring_clk or ring_kick) begin
    logic [8:0] entry;
    if (ring_tx_sampled || ring_kick_pending) begin
      ring_tx_sampled = 1'b0;
      ring_kick_pending = 1'b0;
      rng_ring = next_state(rng_ring);
      entry = {1'b0, rng_ring[7:0]};
      if (ring_tx_queue.size() > 0) entry = ring_tx_queue.pop_front();
      ring_in_valid = entry[8];
      ring_in_data = entry[8] ? entry[7:0] : rng_ring[15:8];
    end
  end

  function automatic void check_record(int length);
    logic [7:0]  header;
    logic [7:0]  index;
    logic [31:0] value;
    logic [31:0] returned;
    bit          ours;
    bit          write;
    bit          known;

    for (int k = 0; k < length; k++) if (!record_seen[k]) return;
    header = record_in[0];
    index = record_in[1];
    ours = header[5:0] == NODE_ID && !header[6];
    write = header[7];
    known = 1'b1;
    case (index)
      REG_ID: value = ID_VALUE;
      REG_STRIPE_ROWS: value = shadow_rows;
      REG_STATUS, REG_STRIPE_COUNT: begin
        value = 32'h0;
        known = 1'b0;
      end
      default: value = 32'h0;
    endcase

    if (length == 6) begin
      if (record_out[0] != (ours ? (header | 8'h40) : header))
        fail($sformatf("ring packet %02h %02h: header returned as %02h", header, index, record_out[0]));
      if (record_out[1] != index)
        fail($sformatf("ring packet %02h %02h: index returned as %02h", header, index, record_out[1]));
      returned = {record_out[5], record_out[4], record_out[3], record_out[2]};
      if (ours && !write) begin
        if (known && returned != value)
          fail($sformatf("ring read of register %02h returned %08h, expected %08h", index, returned, value));
        if (index == REG_STATUS && returned[31:6] != 0)
          fail($sformatf("STATUS reads %08h, bits 31:6 must be zero", returned));
        if (index == REG_STRIPE_COUNT && returned[31:16] != 0)
          fail($sformatf("STRIPE_COUNT reads %08h, bits 31:16 must be zero", returned));
      end else if (returned != {record_in[5], record_in[4], record_in[3], record_in[2]}) begin
        fail($sformatf("ring packet %02h %02h: data %08h returned as %08h", header, index,
                       {record_in[5], record_in[4], record_in[3], record_in[2]}, returned));
      end
      if (ours && write && index == REG_STRIPE_ROWS) shadow_rows = {record_in[3][3:0], record_in[2]};
      ring_reply_log[ring_replies % 16] = {record_out[5], record_out[4], record_out[3], record_out[2], record_out[1], record_out[0]};
      ring_reply_time[ring_replies % 16] = record_index_time;
      ring_replies++;
    end else begin
      // a short burst has no effect, but the node may have begun to serve it
      if (record_out[0] != header && !(ours && record_out[0] == (header | 8'h40)))
        fail($sformatf("short ring burst of %0d bytes: header %02h returned as %02h", length, header, record_out[0]));
      if (length > 1 && record_out[1] != index)
        fail($sformatf("short ring burst of %0d bytes: index %02h returned as %02h", length, index, record_out[1]));
      for (int k = 2; k < length; k++) begin
        if (record_out[k] != record_in[k] && !(ours && !write && (!known || record_out[k] == value[8 * (k - 2) +: 8])))
          fail($sformatf("short ring burst of %0d bytes: byte %0d %02h returned as %02h", length, k, record_in[k], record_out[k]));
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    bit in_reset;
    int age_now;

    ring_cycle++;
    last_ring_rise = $realtime;
    in_reset = ring_history == 3'b000;
    age_now = ring_rst_n ? ring_age + 1 : 0;

    if (in_reset) begin
      if (ring_out_valid) fail("ring_out_valid high with ring_rst_n low at the three preceding ring_clk edges");
      ring_acted = 1'b1;
      shadow_rows = ROWS_RESET;
    end

    if (ring_acted) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))
        fail("unknown value on the ring output");

      // exactly two ring_clk cycles from ring_in to ring_out
      if (ring_out_valid && !rd_valid[1]) fail($sformatf("ring_out_valid without a ring byte two cycles earlier (data %02h)", ring_out_data));
      if (rd_valid[1] && rd_age[1] >= 5 && age_now == rd_age[1] + 2 && !ring_out_valid)
        fail($sformatf("ring byte %02h not forwarded two cycles later", rd_data[1]));

      // packet records
      if (age_now == 0) record_length = 0;
      else if (rd_valid[1]) begin
        if (rd_pos[1] < 0) record_length = 0;
        else begin
          record_in[rd_pos[1]] = rd_data[1];
          record_out[rd_pos[1]] = ring_out_data;
          record_seen[rd_pos[1]] = ring_out_valid;
          record_length = rd_pos[1] + 1;
          if (rd_pos[1] == 1) record_index_time = rd_time[1];
          if (rd_pos[1] == 5) begin
            check_record(6);
            record_length = 0;
          end
        end
      end else if (rd_closes[1]) begin
        if (record_length > 0) check_record(record_length);
        record_length = 0;
      end
    end

    // framing of the bytes sent at this edge
    rd_valid[1] = rd_valid[0];
    rd_data[1] = rd_data[0];
    rd_pos[1] = rd_pos[0];
    rd_age[1] = rd_age[0];
    rd_closes[1] = rd_closes[0];
    rd_time[1] = rd_time[0];
    rd_valid[0] = ring_in_valid;
    rd_data[0] = ring_in_data;
    rd_age[0] = age_now;
    rd_time[0] = $realtime;
    rd_pos[0] = -1;
    rd_closes[0] = 1'b0;
    if (age_now < 5) ring_frame_known = 1'b0;
    else if (!ring_in_valid) begin
      rd_closes[0] = ring_frame_known && ring_frame_pos > 0;
      ring_frame_known = 1'b1;
      ring_frame_pos = 0;
    end else if (ring_frame_known) begin
      rd_pos[0] = ring_frame_pos;
      ring_frame_pos = (ring_frame_pos == 5) ? 0 : ring_frame_pos + 1;
    end

    ring_history = {ring_history[1:0], ring_rst_n};
    ring_age = age_now;
    ring_tx_sampled = 1'b1;
  end

  // ring transactions
  task automatic ring_lock();
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_quiet();
    while (ring_tx_queue.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  function automatic void ring_push_packet(logic [7:0] header, logic [7:0] index, logic [31:0] data);
    ring_tx_queue.push_back({1'b1, header});
    ring_tx_queue.push_back({1'b1, index});
    for (int k = 0; k < 4; k++) ring_tx_queue.push_back({1'b1, data[8 * k +: 8]});
    ring_pushes++;
  endfunction

  task automatic ring_transfer(input logic [7:0] header, input logic [7:0] index, input logic [31:0] data,
                               output logic [47:0] reply);
    int earlier;
    int waited;
    ring_lock();
    ring_quiet();
    earlier = ring_replies;
    ring_push_packet(header, index, data);
    ring_tx_queue.push_back(9'h000);
    waited = 0;
    while (ring_replies == earlier && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_replies == earlier) begin
      fail($sformatf("no reply to ring packet %02h %02h %08h", header, index, data));
      reply = '0;
    end else begin
      reply = ring_reply_log[earlier % 16];
      last_reply_time = ring_reply_time[earlier % 16];
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] value);
    logic [47:0] reply;
    rng_ring = next_state(rng_ring);
    ring_transfer({2'b00, NODE_ID}, index, rng_ring, reply);
    if (reply[7:0] != {2'b01, NODE_ID}) fail($sformatf("ring read of %02h returned header %02h", index, reply[7:0]));
    value = reply[47:16];
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [31:0] value);
    logic [47:0] reply;
    ring_transfer({2'b10, NODE_ID}, index, value, reply);
    if (reply[7:0] != {2'b11, NODE_ID}) fail($sformatf("ring write of %02h returned header %02h", index, reply[7:0]));
  endtask

  task automatic expect_register(input logic [7:0] index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(index, value);
    if (value != expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, index, value, expected));
  endtask

  // a burst of raw entries, with the number of whole packets it must return
  task automatic ring_burst(input logic [8:0] entries [$], input int packets, input string what);
    int earlier;
    ring_lock();
    ring_quiet();
    earlier = ring_replies;
    foreach (entries[i]) ring_tx_queue.push_back(entries[i]);
    ring_tx_queue.push_back(9'h000);
    ring_quiet();
    if (ring_replies - earlier != packets)
      fail($sformatf("%s: %0d whole packets returned, expected %0d", what, ring_replies - earlier, packets));
    ring_busy = 1'b0;
  endtask

  // a packet whose first byte is sampled in the first ring_clk cycle after a release
  function automatic void ring_inject();
    ring_tx_queue.delete();
    ring_push_packet({2'b00, NODE_ID}, REG_STRIPE_ROWS, 32'h0);
    ring_tx_queue.push_back(9'h000);
    ring_kick_pending = 1'b1;
    -> ring_kick;
  endfunction

  // stripe rows and counters
  int traffic_generation = 0;
  int rows_programmed = ROWS_RESET;
  int rows_wanted = ROWS_RESET;
  int rows_stage = 1;
  int rows_last = 0;

  task automatic program_rows(input int rows);
    ring_write(REG_STRIPE_ROWS, rows);
    expect_register(REG_STRIPE_ROWS, rows & 32'hFFF, "STRIPE_ROWS after a write");
    rows_programmed = rows;
  endtask

  task automatic poll_count(input int expected);
    logic [31:0] value;
    for (int tries = 0; tries < 60; tries++) begin
      ring_read(REG_STRIPE_COUNT, value);
      if (value == (expected & 32'hFFFF)) return;
    end
    fail($sformatf("STRIPE_COUNT reads %0d, expected %0d", value, expected));
  endtask

  task automatic check_counts(input int stripes, input int status);
    if (stripes_done != stripes) fail($sformatf("%0d stripes ended with tlast, expected %0d", stripes_done, stripes));
    poll_count(stripes);
    expect_register(REG_STATUS, status, "STATUS at the end of the traffic");
  endtask

  // traffic
  task automatic service_rows();
    while (rows_stage <= rows_last && out_next > case_last_stripe[rows_stage - 1]) begin
      rows_wanted = case_rows[rows_stage];
      if (rows_programmed != rows_wanted) program_rows(rows_wanted);
      rows_stage++;
    end
  endtask

  task automatic rows_watcher(input int generation);
    while (traffic_generation == generation && rows_stage <= rows_last) begin
      @(posedge clk);
      if (traffic_generation == generation) service_rows();
    end
  endtask

  function automatic void set_traffic(int first, int last);
    src_next[0] = case_a_start[first];
    src_end[0] = case_a_start[last] + case_a_count[last];
    src_next[1] = case_b_start[first];
    src_end[1] = case_b_start[last] + case_b_count[last];
    src_mark_index = '{case_a_start[first], case_b_start[first]};
    src_mark_edge = '{-1, -1};
    src_forced_index = '{-1, -1};
    out_next = case_out_start[first];
    out_end = case_out_start[last] + case_out_count[last];
    out_enabled = 1'b1;
    rows_stage = first + 1;
    rows_last = last;
    rows_wanted = case_rows[first];
    traffic_generation++;
  endfunction

  // the previous traffic is complete, and the drivers pick the first beats at their next decision
  task automatic start_chain(input int first, input int last, input bit watch);
    int generation;
    if (rows_programmed != case_rows[first]) program_rows(case_rows[first]);
    set_traffic(first, last);
    generation = traffic_generation;
    if (watch) fork rows_watcher(generation); join_none
  endtask

  // called at a release to offer the new beats in the first cycle after it
  function automatic void restart_sources(int slot, int junk_a, int junk_b);
    set_traffic(slot, slot);
    src_junk = '{junk_a, junk_b};
    src_restart = '{1'b1, 1'b1};
    core_kick_pending = 1'b1;
    -> core_kick;
  endfunction

  task automatic wait_traffic_done();
    while (!traffic_done()) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // resets, asserted and released away from both clocks' rising edges
  task automatic settle();
    while (!(($realtime - last_clk_rise) >= 0.08 && ($realtime - last_clk_rise) <= clk_period - 0.08
             && ($realtime - last_ring_rise) >= 0.3 && ($realtime - last_ring_rise) <= 9.7)) #0.05;
  endtask

  task automatic random_phase();
    #(period_ps * (10 + roll(rng_main, 80)) / 100000.0);
    settle();
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(reset_cycles * period_ps / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #40.0;
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ring_inject();
    rows_programmed = ROWS_RESET;
  endtask

  task automatic both_reset_pulse(input int slot, input int junk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40.0;
    ring_rst_n = 1'b1;
    ring_inject();
    rows_programmed = ROWS_RESET;
    #(reset_cycles * period_ps / 1000.0 - 40.0);
    rst_n = 1'b1;
    restart_sources(slot, junk, junk);
  endtask

  // tests
  string directed [$] = '{"smooth", "random_odd", "extremes", "back_to_back", "short_row", "long_row",
                          "mid_start", "missing_last", "early_last", "marker_mismatch", "early_error",
                          "min_rows", "lost_start"};
  string clean [$] = '{"smooth", "random_odd", "min_rows", "extremes", "workload"};
  string short_clean [$] = '{"smooth", "random_odd", "min_rows"};

  // output pixels per 1000 cycles over the workload stripe, with both sources valid on every cycle, after
  // stripes_before completed stripes
  task automatic run_workload(input int sink, input int stripes_before, output longint figure);
    longint span;
    clear_chain();
    load_case("workload");
    model_check_case(0);
    flow_full();
    sink_mode = sink;
    first_out_edge = -1;
    last_out_edge = -1;
    measured_beats = 0;
    start_chain(0, 0, 1'b0);
    measure_on = 1'b1;
    wait_traffic_done();
    measure_on = 1'b0;
    check_counts(stripes_before + case_stripes[0], case_status[0]);
    figure = 0;
    if (first_out_edge < 0 || last_out_edge <= first_out_edge) begin
      fail("no output rows to measure");
      return;
    end
    span = last_out_edge - first_out_edge + 1;
    figure = measured_beats * 1000 / span;
    $display("workload: %0d output beats from edge %0d to edge %0d", measured_beats, first_out_edge, last_out_edge);
    if (figure < 745) fail($sformatf("output rate %0d pixels per 1000 cycles, below 745", figure));
  endtask

  task automatic test_workload();
    longint figure;
    run_workload(SINK_READY, 0, figure);
    $display("FIGURE output_pixels_per_kcycle %0d", figure);
  endtask

  // a sink that raises m_axis_tready in the cycle in which it sees m_axis_tvalid refuses no beat, so it must
  // stall nothing
  task automatic test_echo_sink(input int stripes_before);
    longint figure;
    stall_watch = 1'b1;
    run_workload(SINK_ECHO, stripes_before, figure);
    stall_watch = 1'b0;
    $display("echo_sink: output rate %0d pixels per 1000 cycles, input ready low inside the stripe in %0d (A) and %0d (B) cycles",
             figure, input_stalls[0], input_stalls[1]);
    if (input_stalls[0] != 0 || input_stalls[1] != 0)
      fail($sformatf("input ready low inside the stripe in %0d (A) and %0d (B) cycles under a sink that refuses no beat",
                     input_stalls[0], input_stalls[1]));
  endtask

  task automatic test_cases();
    int total;
    total = 0;
    foreach (directed[i]) begin
      clear_chain();
      load_case(directed[i]);
      model_check_case(0);
      if (rows_programmed != case_rows[0]) program_rows(case_rows[0]);
      ring_write(REG_STATUS, 32'h0000_003F);
      expect_register(REG_STATUS, 32'h0, "STATUS after clearing");
      flow_full();
      start_chain(0, 0, 1'b0);
      wait_traffic_done();
      total += case_stripes[0];
      check_counts(total, (i == 0) ? case_status[0] : case_status_after[0]);
      $display("case %s: %0d output beats, %0d stripes, status %02h, done at cycle %0d",
               directed[i], case_out_count[0], case_stripes[0], case_status[0], cycle);
    end
    ring_write(REG_STATUS, 32'h0000_003F);
    test_echo_sink(total);
  endtask

  task automatic flow_randomizer(input int generation);
    int hold;
    sink_mode = SINK_STRETCH;
    sink_low_max = 400;
    sink_level = 1'b1;
    sink_hold = 0;
    src_gap_percent = '{10, 40};
    src_long_permille = '{0, 3};
    src_long_max = '{1, 200};
    hold = 2000 + roll(rng_main, 2000);
    while (traffic_generation == generation) begin
      repeat (hold) if (traffic_generation == generation) @(posedge clk);
      if (traffic_generation == generation) flow_random();
      hold = 300 + roll(rng_main, 2500);
    end
    flow_full();
  endtask

  task automatic test_backpressure();
    string pool [$];
    string swap;
    int    pick;
    int    stripes;
    int    status;
    int    generation;

    pool = directed;
    for (int i = pool.size() - 1; i > 0; i--) begin
      pick = roll(rng_main, i + 1);
      swap = pool[i];
      pool[i] = pool[pick];
      pool[pick] = swap;
    end
    clear_chain();
    stripes = 0;
    status = 0;
    for (int i = 0; i < 5; i++) begin
      load_case(pool[i]);
      stripes += case_stripes[i];
      status |= (i == 0) ? case_status[i] : case_status_after[i];
      $display("backpressure chain %0d: %s", i, pool[i]);
    end

    // a stripe past 128 periods, so the period counter and the schedule reach their upper bits
    generate_case("tall", 96 + roll(rng_model, 24));
    stripes++;
    $display("backpressure chain 5: generated stripe of %0d rows", case_rows[5]);
    ring_write(REG_STATUS, 32'h0000_003F);
    start_chain(0, chain_length - 1, 1'b1);
    generation = traffic_generation;
    fork flow_randomizer(generation); join_none
    wait_traffic_done();
    traffic_generation++;
    flow_full();
    check_counts(stripes, status);
  endtask

  task automatic test_stall_phase();
    string names [$] = '{"workload", "extremes", "back_to_back", "random_odd", "workload", "min_rows"};
    int stripes;
    int status;
    clear_chain();
    stripes = 0;
    status = 0;
    foreach (names[i]) begin
      load_case(names[i]);
      stripes += case_stripes[i];
      status |= (i == 0) ? case_status[i] : case_status_after[i];
    end
    flow_full();
    for (int i = 0; i < 128; i++) sweep_covered[i] = 1'b0;
    sweep_count = 0;
    sweep_pointer = 0;
    src_row = '{0, 0};
    gap_offset = '{0, 0};
    start_chain(0, chain_length - 1, 1'b1);
    sweep_on = 1'b1;
    gap_sweep_on = 1'b1;
    wait_traffic_done();
    sweep_on = 1'b0;
    gap_sweep_on = 1'b0;
    stall_edge = -1;
    traffic_generation++;
    check_counts(stripes, status);
    $display("stall sweep: m_axis_tready low at %0d of 128 row offsets, %0d and %0d input gaps",
             sweep_count, src_row[0] / 2, src_row[1] / 2);
    if (sweep_count < 128) fail($sformatf("stall sweep reached %0d of 128 row offsets", sweep_count));
  endtask

  task automatic test_reset_core();
    int  kind;
    int  junk;
    int  pushes;
    bit  write_done;
    logic [31:0] value;

    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      clear_chain();
      load_case(clean[roll(rng_main, clean.size())]);
      load_case(short_clean[roll(rng_main, short_clean.size())]);
      if (roll(rng_main, 2) == 1) flow_light();
      else flow_full();
      start_chain(0, 0, 1'b0);

      write_done = 1'b1;
      case (kind)
        0: wait_cycles(roll(rng_main, estimate(0)));
        1: begin
          wait (src_mark_edge[0] >= 0 && src_mark_edge[1] >= 0);
          wait_cycles(roll(rng_main, 121));
        end
        default: begin
          // the write lands after the last stripe's image was fetched
          while (out_next <= case_last_stripe[0] && !traffic_done()) @(posedge clk);
          wait_cycles(roll(rng_main, 1500));
          write_done = 1'b0;
          pushes = ring_pushes;
          fork
            begin
              program_rows(case_rows[1]);
              write_done = 1'b1;
            end
          join_none
          wait (ring_pushes != pushes);
          wait_cycles(roll(rng_main, 75));
        end
      endcase

      $display("reset_core round %0d: kind %0d, %s then %s, rst_n low at cycle %0d (output beat %0d of %0d)",
               round, kind, case_name[0], case_name[1], cycle, out_next, out_end);
      // every other reset comes while the pipeline stands still, with its clock gates closed
      if (round % 2 == 1) begin
        src_gap_left = '{1 << 30, 1 << 30};
        sink_block = 1'b1;
        wait_cycles(40);
      end else sources_steady();
      random_phase();
      core_reset_pulse();
      sink_block = 1'b0;
      junk = (kind == 2 || rows_programmed != case_rows[1]) ? 1 << 30 : roll(rng_main, 4);
      restart_sources(1, junk, junk);
      if (roll(rng_main, 2) == 1) flow_light();
      else flow_full();

      wait (write_done);
      if (rows_programmed != case_rows[1]) program_rows(case_rows[1]);
      else expect_register(REG_STRIPE_ROWS, case_rows[1], "STRIPE_ROWS after a core reset");
      src_junk = '{0, 0};
      poll_count(0);
      wait_traffic_done();
      check_counts(case_stripes[1], 0);
    end
  endtask

  function automatic bit ring_reset_safe();
    for (int i = 0; i < stripe_total; i++)
      if (out_next >= stripe_out_start[i] + OUTPUT_WIDTH && out_next + 8 * OUTPUT_WIDTH <= stripe_out_end[i]) return 1'b1;
    return 1'b0;
  endfunction

  // A read may show the count of two status transfers before byte 1 reached the node, and 0 until the first
  // transfer after a ring reset, which can come only once the ring side has left its reset.
  function automatic void check_mirrored_count(logic [31:0] value, string what);
    realtime passed;
    int      oldest;
    int      newest;
    bit      fresh;
    passed = last_reply_time;
    oldest = stripes_at(passed - STATUS_LAG_NS);
    newest = stripes_at(passed + 2 * RING_PERIOD_NS);
    fresh = passed <= ring_release_time + 4 * RING_PERIOD_NS + STATUS_LAG_NS;
    if ((value < oldest || value > newest) && !(fresh && value == 0))
      fail($sformatf("%s reads %0d at %0.3f ns, expected %0d to %0d%s", what, value, passed, oldest, newest,
                     fresh ? " or 0" : ""));
  endfunction

  function automatic int slot_of_beat(int s, int index);
    for (int slot = chain_length - 1; slot > 0; slot--)
      if (index >= ((s == 0) ? case_a_start[slot] : case_b_start[slot])) return slot;
    return 0;
  endfunction

  // Events that the core finds after a ring reset reach the cleared STATUS. They come from beats that it
  // has not yet inspected: those held in the input FIFOs at the reset and those taken until the read. A
  // start-marker bit needs a beat without tuser[0] taken between stripes, and the other bits come from the
  // cases that own those beats.
  function automatic logic [31:0] status_since(int first_slot, longint accepted [2]);
    logic [31:0] bits;
    int          last_slot;
    bits = '0;
    last_slot = slot_of_beat(0, src_next[0]);
    if (slot_of_beat(1, src_next[1]) > last_slot) last_slot = slot_of_beat(1, src_next[1]);
    for (int slot = first_slot; slot <= last_slot; slot++)
      bits |= (slot == 0) ? case_status[slot] : case_status_after[slot];
    bits &= ~32'h9;
    if (loose_beat_at[0] >= accepted[0] - 16) bits |= 32'h1;
    if (loose_beat_at[1] >= accepted[1] - 16) bits |= 32'h8;
    return bits;
  endfunction

  task automatic ring_reset_round(input int kind);
    logic [31:0] value;
    logic [31:0] allowed;
    logic [7:0]  header;
    logic [7:0]  index;
    int          first_slot;
    longint      accepted [2];

    ring_lock();
    ring_quiet();
    case (kind)
      0: begin
        header = {roll(rng_main, 2) == 1, 1'b0, NODE_ID};
        index = roll(rng_main, 4);
        ring_push_packet(header, index, header[7] ? rows_wanted : 32'h0);
        ring_tx_queue.push_back(9'h000);
        repeat (roll(rng_main, 9)) @(posedge ring_clk);
      end
      1: begin
        for (int k = 0; k < 3; k++) ring_push_packet({roll(rng_main, 2) == 1, 1'b0, 6'h06 + k[5:0]}, REG_STRIPE_ROWS, 32'h0000_0777);
        ring_tx_queue.push_back(9'h000);
        repeat (roll(rng_main, 20)) @(posedge ring_clk);
      end
      default: wait_cycles(roll(rng_main, 20));
    endcase
    random_phase();
    $display("reset_ring: kind %0d, ring_rst_n low at cycle %0d (output beat %0d)", kind, cycle, out_next);
    first_slot = slot_of_beat(0, src_next[0] - 16);
    if (slot_of_beat(1, src_next[1] - 16) < first_slot) first_slot = slot_of_beat(1, src_next[1] - 16);
    accepted = src_accepted;
    ring_reset_pulse();
    ring_quiet();
    ring_busy = 1'b0;

    expect_register(REG_STRIPE_ROWS, ROWS_RESET, "STRIPE_ROWS after a ring reset");
    if (rows_wanted != ROWS_RESET) program_rows(rows_wanted);
    expect_register(REG_ID, ID_VALUE, "ID after a ring reset");
    ring_read(REG_STATUS, value);
    allowed = status_since(first_slot, accepted);
    if (allowed != 0) $display("reset_ring: STATUS after the ring reset may hold %02h", allowed);
    if ((value & ~allowed) != 0)
      fail($sformatf("STATUS after a ring reset reads %08h, where only bits %08h can be set", value, allowed));
    ring_read(REG_STRIPE_COUNT, value);
    check_mirrored_count(value, "STRIPE_COUNT after a ring reset");
  endtask

  task automatic test_reset_ring();
    string names [$] = '{"workload", "random_odd", "back_to_back", "smooth"};
    int stripes;
    int resets;
    clear_chain();
    stripes = 0;
    foreach (names[i]) begin
      load_case(names[i]);
      stripes += case_stripes[i];
    end
    flow_light();
    start_chain(0, chain_length - 1, 1'b0);
    resets = 0;
    while (!traffic_done()) begin
      repeat (300 + roll(rng_main, 1500)) begin
        @(posedge clk);
        service_rows();
      end
      if (ring_reset_safe()) begin
        ring_reset_round(resets % 3);
        resets++;
      end
      service_rows();
    end
    traffic_generation++;
    check_counts(stripes, 0);
    $display("reset_ring: %0d ring resets", resets);
    if (resets < 6) fail($sformatf("only %0d ring resets placed inside stripes", resets));
  endtask

  task automatic test_reset_both();
    longint mark;
    longint accepted [2];
    longint start;
    string  sweep_names [3] = '{"rst_n", "ring_rst_n", "both resets"};

    // random start
    clear_chain();
    load_case(clean[roll(rng_main, clean.size())]);
    load_case("min_rows");
    flow_light();
    start_chain(0, 0, 1'b0);
    wait_cycles(roll(rng_main, estimate(0)));

    // both together in mid-traffic
    $display("reset_both: both resets low at cycle %0d in %s (output beat %0d)", cycle, case_name[0], out_next);
    random_phase();
    both_reset_pulse(1, 1 << 30);
    ring_quiet();
    expect_register(REG_STRIPE_ROWS, ROWS_RESET, "STRIPE_ROWS after both resets");
    expect_register(REG_STATUS, 32'h0, "STATUS after both resets");
    expect_register(REG_STRIPE_COUNT, 32'h0, "STRIPE_COUNT after both resets");
    program_rows(case_rows[1]);
    src_junk = '{0, 0};
    flow_full();
    wait_traffic_done();
    check_counts(case_stripes[1], 0);

    // each reset at every cycle offset from a stripe start, where the image is fetched
    start_chain(1, 1, 1'b0);
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset_both: sweep of %s at cycle %0d", sweep_names[kind], cycle);
      for (int offset = 0; offset < 128; offset++) begin
        wait (src_mark_edge[0] >= 0 && src_mark_edge[1] >= 0);
        mark = (src_mark_edge[0] > src_mark_edge[1]) ? src_mark_edge[0] : src_mark_edge[1];
        while (cycle < mark + offset) @(posedge clk);
        random_phase();
        case (kind)
          0: begin
            core_reset_pulse();
            restart_sources(1, roll(rng_main, 3), roll(rng_main, 3));
          end
          1: begin
            ring_reset_pulse();
            accepted = src_accepted;
            start = cycle;
            while ((src_accepted[0] < accepted[0] + 160 || src_accepted[1] < accepted[1] + 160) && cycle < start + 3000)
              @(posedge clk);
            if (cycle >= start + 3000)
              fail($sformatf("stripe did not run after ring_rst_n at offset %0d", offset));
            random_phase();
            core_reset_pulse();
            restart_sources(1, 1 << 30, 1 << 30);
            program_rows(case_rows[1]);
            src_junk = '{0, 0};
          end
          default: begin
            both_reset_pulse(1, 1 << 30);
            program_rows(case_rows[1]);
            src_junk = '{0, 0};
          end
        endcase
      end
    end

    // the last restart must give a clean stripe
    wait_traffic_done();
    check_counts(case_stripes[1], 0);
  endtask

  // B holds back its start beat until the node has taken byte 5 of the STRIPE_ROWS write and written the
  // register, so the stripe must start with the new height
  int late_heights [$] = '{17, 19, 22, 23, 28};

  task automatic late_write_stripe(input int rows);
    clear_chain();
    generate_case("late_write", rows);
    flow_full();
    src_gap_left = '{0, 1 << 30};
    set_traffic(0, 0);
    wait_cycles(200);

    ring_lock();
    ring_quiet();
    ring_push_packet({2'b10, NODE_ID}, REG_STRIPE_ROWS, rows);
    ring_tx_queue.push_back(9'h000);
    while (ring_tx_queue.size() > 1) @(posedge ring_clk);
    @(posedge ring_clk);
    src_gap_left[1] = 0;
    rows_programmed = rows;
    ring_busy = 1'b0;

    wait_traffic_done();
    $display("late write: stripe of %0d rows done at cycle %0d", rows, cycle);
  endtask

  task automatic test_ring();
    int stripes;
    logic [31:0] value;
    logic [8:0]  entries [$];
    logic [7:0]  others [5] = '{8'h00, 8'h04, 8'h06, 8'h25, 8'h3F};
    logic [7:0]  bytes [6];
    int earlier;

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STRIPE_ROWS, ROWS_RESET, "STRIPE_ROWS at reset");
    expect_register(REG_STATUS, 32'h0, "STATUS at reset");
    expect_register(REG_STRIPE_COUNT, 32'h0, "STRIPE_COUNT at reset");
    expect_register(8'h04, 32'h0, "unknown index 04");
    expect_register(8'h7F, 32'h0, "unknown index 7F");
    expect_register(8'hFF, 32'h0, "unknown index FF");

    // writes
    ring_write(REG_STRIPE_ROWS, 32'hFFFF_F123);
    expect_register(REG_STRIPE_ROWS, 32'h0000_0123, "STRIPE_ROWS keeps bits 11:0");
    program_rows(20);
    ring_write(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_STRIPE_COUNT, 32'hFFFF_FFFF);
    expect_register(REG_STRIPE_COUNT, 32'h0, "STRIPE_COUNT after a write");
    ring_write(8'h09, 32'hFFFF_FFFF);
    expect_register(8'h09, 32'h0, "unknown index 09 after a write");
    expect_register(REG_STRIPE_ROWS, 20, "STRIPE_ROWS after other writes");

    // other nodes and packets already served pass unchanged
    foreach (others[i]) begin
      entries.delete();
      bytes = '{{1'b1, 1'b0, others[i][5:0]}, REG_STRIPE_ROWS, 8'h44, 8'h03, 8'h00, 8'h00};
      foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
      bytes[0][7] = 1'b0;
      foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
      ring_burst(entries, 2, $sformatf("packets for node %02h", others[i]));
    end
    entries.delete();
    bytes = '{{2'b11, NODE_ID}, REG_STRIPE_ROWS, 8'h55, 8'h00, 8'h00, 8'h00};
    foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
    entries.push_back(9'h000);
    bytes[0] = {2'b01, NODE_ID};
    foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
    ring_burst(entries, 2, "packets with done set");
    expect_register(REG_STRIPE_ROWS, 20, "STRIPE_ROWS after packets for other nodes");

    // short bursts have no effect
    for (int length = 1; length <= 5; length++) begin
      entries.delete();
      bytes = '{{2'b10, NODE_ID}, REG_STRIPE_ROWS, 8'h33, 8'h00, 8'h00, 8'h00};
      for (int k = 0; k < length; k++) entries.push_back({1'b1, bytes[k]});
      entries.push_back(9'h000);
      bytes[0] = {2'b00, NODE_ID};
      for (int k = 0; k < length; k++) entries.push_back({1'b1, bytes[k]});
      ring_burst(entries, 0, $sformatf("short bursts of %0d bytes", length));
      expect_register(REG_STRIPE_ROWS, 20, $sformatf("STRIPE_ROWS after short bursts of %0d bytes", length));
    end

    // a low valid restarts framing
    entries.delete();
    for (int k = 0; k < 3; k++) entries.push_back({1'b1, 8'h85});
    entries.push_back(9'h000);
    bytes = '{{2'b10, NODE_ID}, REG_STRIPE_ROWS, 8'h15, 8'h00, 8'h00, 8'h00};
    foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
    ring_burst(entries, 1, "packet after a broken burst");
    expect_register(REG_STRIPE_ROWS, 32'h15, "STRIPE_ROWS after a packet that follows a broken burst");

    // back-to-back packets, then a packet with one extra byte
    entries.delete();
    bytes = '{{2'b10, NODE_ID}, REG_STRIPE_ROWS, 8'h16, 8'h00, 8'h00, 8'h00};
    foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
    bytes = '{{2'b00, NODE_ID}, REG_STRIPE_ROWS, 8'hAA, 8'hBB, 8'hCC, 8'hDD};
    foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
    bytes = '{{2'b00, NODE_ID}, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
    earlier = ring_replies;
    ring_burst(entries, 3, "three back-to-back packets");
    if (ring_reply_log[(earlier + 1) % 16][47:16] != 32'h16)
      fail($sformatf("read right behind a write returned %08h", ring_reply_log[(earlier + 1) % 16][47:16]));
    entries.delete();
    bytes = '{{2'b10, NODE_ID}, REG_STRIPE_ROWS, 8'h14, 8'h00, 8'h00, 8'h00};
    foreach (bytes[k]) entries.push_back({1'b1, bytes[k]});
    entries.push_back({1'b1, {2'b10, NODE_ID}});
    ring_burst(entries, 1, "packet with one extra byte");
    expect_register(REG_STRIPE_ROWS, 20, "STRIPE_ROWS after a packet with one extra byte");
    rows_programmed = 20;

    // STATUS write-1-to-clear after two framing cases
    clear_chain();
    load_case("mid_start");
    load_case("long_row");
    if (case_rows[0] != case_rows[1]) fail("mid_start and long_row need the same STRIPE_ROWS");
    flow_full();
    start_chain(0, 1, 1'b1);
    wait_traffic_done();
    traffic_generation++;
    check_counts(case_stripes[0] + case_stripes[1], case_status[0] | case_status_after[1]);
    value = case_status[0] | case_status_after[1];
    if (value == 0 || (value & 32'h1) == 0) fail($sformatf("the framing cases give status %02h, bit 0 is needed", value));
    ring_write(REG_STATUS, 32'h1);
    value &= ~32'h1;
    expect_register(REG_STATUS, value, "STATUS after writing 1 to bit 0");
    ring_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, value, "STATUS after writing 0");
    ring_write(REG_STATUS, 32'h14);
    value &= ~32'h14;
    expect_register(REG_STATUS, value, "STATUS after writing 1 to bits 2 and 4");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "STATUS after writing all ones");

    // a written image survives a core reset and serves the next stripe
    clear_chain();
    load_case("random_odd");
    if (case_rows[0] == rows_programmed) fail("random_odd must use a new STRIPE_ROWS value");
    ring_write(REG_STRIPE_ROWS, case_rows[0]);
    rows_programmed = case_rows[0];
    wait_cycles(3000);
    random_phase();
    core_reset_pulse();
    restart_sources(0, 2, 1);
    expect_register(REG_STRIPE_ROWS, case_rows[0], "STRIPE_ROWS after a core reset");
    poll_count(0);
    wait_traffic_done();
    check_counts(case_stripes[0], 0);

    // writes that land just before the start beats meet, at heights of every phase of the schedule
    stripes = case_stripes[0];
    foreach (late_heights[i]) begin
      late_write_stripe(late_heights[i]);
      stripes++;
    end
    check_counts(stripes, 0);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk_period = period_ps / 1000.0;
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    reset_cycles = (40000 + period_ps - 1) / period_ps;
    rng_main = seed_state(seed, 1);
    rng_source[0] = seed_state(seed, 2);
    rng_source[1] = seed_state(seed, 3);
    rng_sink = seed_state(seed, 4);
    rng_ring = seed_state(seed, 5);
    rng_model = seed_state(seed, 6);
    ring_phase = 0.5 + roll(rng_main, 9000) / 1000.0;
    case (test_name)
      "workload": cycle_limit = 40000;
      "cases": cycle_limit = 300000;
      "backpressure": cycle_limit = 300000;
      "stall_phase": cycle_limit = 160000;
      "reset_core": cycle_limit = 200000;
      "reset_ring": cycle_limit = 120000;
      "reset_both": cycle_limit = 340000;
      "ring": cycle_limit = 200000;
      default: cycle_limit = 1000;
    endcase
    $display("test %s seed %0d: clk %0d ps, ring_clk 10 ns from %0.3f ns, resets of %0d clk cycles",
             test_name, seed, period_ps, ring_phase, reset_cycles);

    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #5.0;
          ring_clk = 1'b0;
          #5.0;
        end
      end
    join_none

    // both resets from time zero, with a junk beat offered on each source
    repeat (8) @(posedge ring_clk);
    random_phase();
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    random_phase();
    rst_n = 1'b1;
    wait_cycles(20);

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "backpressure": test_backpressure();
      "stall_phase": test_stall_phase();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
