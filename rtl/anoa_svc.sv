module anoa_svc #(
  parameter int NUM_BANDS = 4,
  parameter logic [5:0] RING_NODE_ID = 6'h05
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] s_axis_a_tdata,
  input  logic [1:0]  s_axis_a_tuser,
  input  logic        s_axis_a_tlast,
  input  logic        s_axis_a_tvalid,
  output logic        s_axis_a_tready,

  input  logic [23:0] s_axis_b_tdata,
  input  logic [1:0]  s_axis_b_tuser,
  input  logic        s_axis_b_tlast,
  input  logic        s_axis_b_tvalid,
  output logic        s_axis_b_tready,

  output logic [23:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // any other band count names a module that does not exist, so elaboration stops
  if (NUM_BANDS != 3 && NUM_BANDS != 4) begin : band_check
    anoa_num_bands_must_be_3_or_4 u_stop ();
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets: the synchronised reset clears the port handshakes first, the logic one cycle later
  logic core_sync;
  logic ring_sync;
  logic port_reset;
  logic reset;
  logic ring_port_reset;
  logic ring_reset;

  anoa_sync u_sync_reset (
    .clk(clk),
    .reset(1'b0),
    .d(rst_n),
    .q(core_sync)
  );

  anoa_sync u_sync_ring_reset (
    .clk(ring_clk),
    .reset(1'b0),
    .d(ring_rst_n),
    .q(ring_sync)
  );

  assign port_reset = !core_sync;
  assign ring_port_reset = !ring_sync;

  (* keep *)
  always_ff @(posedge clk) begin
    reset <= port_reset;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_port_reset;
  end

  // streams
  logic        stall;
  logic        out_room;
  logic        a_pop;
  logic        b_pop;
  logic        a_valid;
  logic        b_valid;
  logic [31:0] a_data;
  logic [23:0] b_data;
  logic [2:0]  a_markers;
  logic [2:0]  b_markers;
  logic        a_available;
  logic        b_available;

  anoa_stream_in #(.WIDTH(32)) u_stream_a (
    .clk(clk), .port_reset(port_reset), .reset(reset), .stall(stall),
    .tdata(s_axis_a_tdata), .tuser(s_axis_a_tuser), .tlast(s_axis_a_tlast),
    .tvalid(s_axis_a_tvalid), .tready(s_axis_a_tready),
    .pop(a_pop), .head_valid(a_valid), .head_data(a_data), .head_markers(a_markers), .available(a_available));

  anoa_stream_in #(.WIDTH(24)) u_stream_b (
    .clk(clk), .port_reset(port_reset), .reset(reset), .stall(stall),
    .tdata(s_axis_b_tdata), .tuser(s_axis_b_tuser), .tlast(s_axis_b_tlast),
    .tvalid(s_axis_b_tvalid), .tready(s_axis_b_tready),
    .pop(b_pop), .head_valid(b_valid), .head_data(b_data), .head_markers(b_markers), .available(b_available));

  // configuration ring and crossings
  logic        config_request;
  logic        config_done;
  logic [11:0] config_rows;
  logic [5:0]  status_events;
  logic [15:0] stripe_count;
  logic        stripe_done;
  logic [11:0] ring_rows;
  logic        ring_status_update;
  logic [5:0]  ring_status_events;
  logic [15:0] ring_stripe_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_count <= '0;
    end else if (stripe_done) begin
      stripe_count <= stripe_count + 16'd1;
    end
  end

  anoa_cfg_cdc u_cfg (
    .clk(clk), .reset(reset),
    .config_request(config_request), .config_done(config_done), .config_stripe_rows(config_rows),
    .core_status_events(status_events), .core_stripe_count(stripe_count),
    .ring_clk(ring_clk), .ring_reset(ring_reset),
    .ring_stripe_rows(ring_rows), .ring_status_update(ring_status_update),
    .ring_status_events(ring_status_events), .ring_stripe_count(ring_stripe_count));

  // the node's output register is the ring port, so it takes the first reset
  anoa_ring_node #(.NODE_ID(RING_NODE_ID), .NUM_BANDS(NUM_BANDS)) u_ring (
    .ring_clk(ring_clk), .ring_reset(ring_port_reset),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .stripe_rows(ring_rows),
    .status_update(ring_status_update), .status_events(ring_status_events), .stripe_count(ring_stripe_count));

  // stripe sequencer
  logic             advance;
  logic             advance_next;
  logic [6:0]       tick_next;
  logic [6:0]       tick;
  logic             live;
  logic             present;
  logic             reduce0_active;
  logic [4:0][2:0]  reduce0_select;
  logic [3:0]       level0_ports;
  logic             band0_active;
  logic             band0_odd;
  logic [2:0][1:0]  band0_select;
  logic             output_active;
  logic             output_odd;
  logic             output_first_row;
  logic             output_last_row;
  logic [2:0][1:0]  output_select;
  logic             reduce_start;
  logic [7:0]       reduce_width;
  logic [4:0][2:0]  reduce_select;
  logic [4:0]       reduce_ports;
  logic             band_start;
  logic [7:0]       band_width;
  logic [1:0]       band_kind;
  logic             band_odd;
  logic [2:0][1:0]  band_select;
  logic [2:0]       band_ports;
  logic             collapse_start;
  logic [7:0]       collapse_width;
  logic [1:0]       collapse_kind;
  logic             collapse_odd;
  logic [2:0][1:0]  collapse_select;
  logic [2:0]       collapse_ports;

  logic [15:0]       source_read_load;
  logic [15:0][1:0]  source_read_sram;
  logic [15:0][7:0]  source_read_address;
  logic [15:0][5:0]  source_read_words;
  logic [3:0]        source_write_load;
  logic [3:0][1:0]   source_write_sram;
  logic [3:0][7:0]   source_write_address;
  logic [9:0]        weight_read_load;
  logic [9:0][7:0]   weight_read_address;
  logic [9:0][5:0]   weight_read_words;
  logic [2:0]        weight_write_load;
  logic [2:0][7:0]   weight_write_address;
  logic [6:0]        band_read_load;
  logic [6:0][1:0]   band_read_sram;
  logic [6:0][7:0]   band_read_address;
  logic [6:0][5:0]   band_read_words;
  logic [1:0]        band_write_load;
  logic [1:0][1:0]   band_write_sram;
  logic [1:0][7:0]   band_write_address;

  anoa_stripe_seq #(.NUM_BANDS(NUM_BANDS)) u_seq (
    .clk(clk), .reset(reset),
    .a_valid(a_valid), .a_markers(a_markers), .a_available(a_available),
    .b_valid(b_valid), .b_markers(b_markers), .b_available(b_available),
    .a_pop(a_pop), .b_pop(b_pop),
    .stall(stall), .out_room(out_room),
    .config_request(config_request), .config_done(config_done), .config_rows(config_rows),
    .status_events(status_events),
    .advance(advance), .advance_next(advance_next), .tick(tick), .tick_next(tick_next), .live(live), .present(present),
    .reduce0_active(reduce0_active), .reduce0_select(reduce0_select), .level0_ports(level0_ports),
    .band0_active(band0_active), .band0_odd(band0_odd), .band0_select(band0_select),
    .output_active(output_active), .output_odd(output_odd), .output_first_row(output_first_row),
    .output_last_row(output_last_row), .output_select(output_select),
    .reduce_start(reduce_start), .reduce_width(reduce_width), .reduce_select(reduce_select),
    .reduce_ports(reduce_ports),
    .band_start(band_start), .band_width(band_width), .band_kind(band_kind), .band_odd(band_odd),
    .band_select(band_select), .band_ports(band_ports),
    .collapse_start(collapse_start), .collapse_width(collapse_width), .collapse_kind(collapse_kind),
    .collapse_odd(collapse_odd), .collapse_select(collapse_select), .collapse_ports(collapse_ports),
    .source_read_load(source_read_load), .source_read_sram(source_read_sram),
    .source_read_address(source_read_address), .source_read_words(source_read_words),
    .source_write_load(source_write_load), .source_write_sram(source_write_sram),
    .source_write_address(source_write_address),
    .weight_read_load(weight_read_load), .weight_read_address(weight_read_address),
    .weight_read_words(weight_read_words),
    .weight_write_load(weight_write_load), .weight_write_address(weight_write_address),
    .band_read_load(band_read_load), .band_read_sram(band_read_sram),
    .band_read_address(band_read_address), .band_read_words(band_read_words),
    .band_write_load(band_write_load), .band_write_sram(band_write_sram),
    .band_write_address(band_write_address));

  // one copy of the advance, reset and tick registers for each region, as the plan's stall copies, so
  // that no single net spans the die; keep on each register stops synthesis merging the copies, and
  // the ticks that start a region's counters are decoded into registers of their own
  logic advance_line_a;
  logic reset_line_a;
  logic advance_line_b;
  logic reset_line_b;
  logic advance_weight;
  logic reset_weight;
  logic advance_band;
  logic reset_band;
  logic advance_reduce;
  logic reset_reduce;
  logic [6:0] tick_reduce;
  logic       tick_reduce_0;
  logic       tick_reduce_8;
  logic advance_expand;
  logic reset_expand;
  logic [6:0] tick_expand;
  logic       tick_expand_8;
  logic       tick_expand_14;
  logic advance_blend;
  logic reset_blend;
  logic [6:0] tick_blend;
  logic       tick_blend_17;
  logic       tick_blend_36;
  logic advance_collapse;
  logic reset_collapse;
  logic [6:0] tick_collapse;
  logic       tick_collapse_8;
  logic       tick_collapse_14;
  logic       tick_collapse_32;

  (* keep *)
  always_ff @(posedge clk) begin
    advance_line_a <= advance_next;
    reset_line_a <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_line_b <= advance_next;
    reset_line_b <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_weight <= advance_next;
    reset_weight <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_band <= advance_next;
    reset_band <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_reduce <= advance_next;
    reset_reduce <= port_reset;
    tick_reduce <= tick_next;
    tick_reduce_0 <= tick_next == 7'd0;
    tick_reduce_8 <= tick_next == 7'd8;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_expand <= advance_next;
    reset_expand <= port_reset;
    tick_expand <= tick_next;
    tick_expand_8 <= tick_next == 7'd8;
    tick_expand_14 <= tick_next == 7'd14;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_blend <= advance_next;
    reset_blend <= port_reset;
    tick_blend <= tick_next;
    tick_blend_17 <= tick_next == 7'd17;
    tick_blend_36 <= tick_next == 7'd36;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    advance_collapse <= advance_next;
    reset_collapse <= port_reset;
    tick_collapse <= tick_next;
    tick_collapse_8 <= tick_next == 7'd8;
    tick_collapse_14 <= tick_next == 7'd14;
    tick_collapse_32 <= tick_next == 7'd32;
  end

  // line buffers
  logic [15:0]       a_take;
  logic [15:0]       a_last;
  logic [15:0][19:0] a_sample;
  logic [3:0]        a_push;
  logic [3:0]        a_push_last;
  logic [3:0][19:0]  a_push_sample;
  logic [15:0]       b_take;
  logic [15:0]       b_last;
  logic [15:0][19:0] b_sample;
  logic [3:0]        b_push;
  logic [3:0]        b_push_last;
  logic [3:0][19:0]  b_push_sample;
  logic [9:0]        w_take;
  logic [9:0]        w_last;
  logic [9:0][7:0]   w_sample;
  logic [2:0]        w_push;
  logic [2:0]        w_push_last;
  logic [2:0][7:0]   w_push_sample;
  logic [6:0]        c_take;
  logic [6:0]        c_last;
  logic [6:0][25:0]  c_sample;
  logic [1:0]        c_push;
  logic [1:0]        c_push_last;
  logic [1:0][25:0]  c_push_sample;

  anoa_line_buffer #(.NUM_BANDS(NUM_BANDS)) u_line_a (
    .clk(clk), .reset(reset_line_a), .advance(advance_line_a), .test_enable(scan_en),
    .read_load(source_read_load), .read_sram(source_read_sram), .read_address(source_read_address),
    .read_words(source_read_words), .read_take(a_take), .read_last(a_last), .read_sample(a_sample),
    .write_load(source_write_load), .write_sram(source_write_sram), .write_address(source_write_address),
    .write_push(a_push), .write_last(a_push_last), .write_sample(a_push_sample));

  anoa_line_buffer #(.NUM_BANDS(NUM_BANDS)) u_line_b (
    .clk(clk), .reset(reset_line_b), .advance(advance_line_b), .test_enable(scan_en),
    .read_load(source_read_load), .read_sram(source_read_sram), .read_address(source_read_address),
    .read_words(source_read_words), .read_take(b_take), .read_last(b_last), .read_sample(b_sample),
    .write_load(source_write_load), .write_sram(source_write_sram), .write_address(source_write_address),
    .write_push(b_push), .write_last(b_push_last), .write_sample(b_push_sample));

  anoa_weight_buffer u_weight (
    .clk(clk), .reset(reset_weight), .advance(advance_weight), .test_enable(scan_en),
    .read_load(weight_read_load), .read_address(weight_read_address), .read_words(weight_read_words),
    .read_take(w_take), .read_last(w_last), .read_sample(w_sample),
    .write_load(weight_write_load), .write_address(weight_write_address),
    .write_push(w_push), .write_last(w_push_last), .write_sample(w_push_sample));

  anoa_band_buffer #(.NUM_BANDS(NUM_BANDS)) u_band (
    .clk(clk), .reset(reset_band), .advance(advance_band), .test_enable(scan_en),
    .read_load(band_read_load), .read_sram(band_read_sram), .read_address(band_read_address),
    .read_words(band_read_words), .read_take(c_take), .read_last(c_last), .read_sample(c_sample),
    .write_load(band_write_load), .write_sram(band_write_sram), .write_address(band_write_address),
    .write_push(c_push), .write_last(c_push_last), .write_sample(c_push_sample));

  // reduce
  logic [19:0] live_a;
  logic [19:0] live_b;
  logic [7:0]  live_weight;
  logic [3:0]  level0_take;
  logic        level0_last;
  logic [4:0]  shared_take;
  logic        shared_last;
  logic        live_push;
  logic        live_last;
  logic        level1_push;
  logic        level1_last;
  logic [19:0] level1_a;
  logic [19:0] level1_b;
  logic [7:0]  level1_weight;
  logic        shared_push;
  logic        shared_push_last;
  logic [19:0] shared_out_a;
  logic [19:0] shared_out_b;
  logic [7:0]  shared_out_weight;

  assign live_a = a_data[19:0];
  assign live_b = b_data[19:0];
  assign live_weight = a_data[31:24];

  anoa_reduce u_reduce (
    .clk(clk), .reset(reset_reduce), .advance(advance_reduce), .test_enable(scan_en), .tick(tick_reduce),
    .tick_0(tick_reduce_0), .tick_8(tick_reduce_8),
    .row_present(present), .live_taken(live), .live_a(live_a), .live_b(live_b), .live_weight(live_weight),
    .reduce0_active(reduce0_active), .reduce0_select(reduce0_select), .level0_ports(level0_ports),
    .band0_active(band0_active),
    .reduce_start(reduce_start), .reduce_width(reduce_width), .reduce_select(reduce_select),
    .reduce_ports(reduce_ports),
    .level0_a(a_sample[3:0]), .level0_b(b_sample[3:0]),
    .level0_weight({w_sample[3], w_sample[2], w_sample[1], w_sample[0]}),
    .level0_take(level0_take), .level0_last(level0_last),
    .shared_a(a_sample[15:11]), .shared_b(b_sample[15:11]),
    .shared_weight({w_sample[9], w_sample[8], w_sample[7], w_sample[6], w_sample[5]}),
    .shared_take(shared_take), .shared_last(shared_last),
    .live_push(live_push), .live_last(live_last), .live_a_sample(a_push_sample[0]),
    .live_b_sample(b_push_sample[0]), .live_weight_sample(w_push_sample[0]),
    .level1_push(level1_push), .level1_last(level1_last), .level1_a(level1_a), .level1_b(level1_b),
    .level1_weight(level1_weight),
    .shared_push(shared_push), .shared_push_last(shared_push_last), .shared_out_a(shared_out_a),
    .shared_out_b(shared_out_b), .shared_out_weight(shared_out_weight));

  assign a_push_sample[1] = level1_a;
  assign b_push_sample[1] = level1_b;
  assign w_push_sample[1] = level1_weight;
  assign a_push_sample[3] = shared_out_a;
  assign b_push_sample[3] = shared_out_b;
  assign w_push_sample[2] = shared_out_weight;

  // expand
  logic [1:0]         level1_take;
  logic               level1_take_last;
  logic [2:0]         coarse_take;
  logic               coarse_last;
  logic               fine_take;
  logic               fine_last;
  logic signed [10:0] band0_ay;
  logic signed [10:0] band0_ac;
  logic signed [10:0] band0_by;
  logic signed [10:0] band0_bc;
  logic signed [10:0] band_ay;
  logic signed [10:0] band_ac;
  logic signed [10:0] band_by;
  logic signed [10:0] band_bc;

  anoa_expand u_expand (
    .clk(clk), .reset(reset_expand), .advance(advance_expand), .test_enable(scan_en), .tick(tick_expand),
    .tick_8(tick_expand_8), .tick_14(tick_expand_14),
    .band0_active(band0_active), .band0_odd(band0_odd), .band0_select(band0_select),
    .live_a(level1_a), .live_b(level1_b),
    .level1_a(a_sample[5:4]), .level1_b(b_sample[5:4]), .level1_take(level1_take),
    .level1_last(level1_take_last),
    .fine0_a(a_sample[0]), .fine0_b(b_sample[0]),
    .band0_ay(band0_ay), .band0_ac(band0_ac), .band0_by(band0_by), .band0_bc(band0_bc),
    .band_start(band_start), .band_width(band_width), .band_kind(band_kind), .band_odd(band_odd),
    .band_select(band_select), .band_ports(band_ports),
    .coarse_a(a_sample[10:8]), .coarse_b(b_sample[10:8]), .coarse_take(coarse_take), .coarse_last(coarse_last),
    .fine_a(a_sample[7]), .fine_b(b_sample[7]), .fine_take(fine_take), .fine_last(fine_last),
    .band_ay(band_ay), .band_ac(band_ac), .band_by(band_by), .band_bc(band_bc));

  // blend
  logic               blend0_push;
  logic               blend0_last;
  logic signed [10:0] blend0_y;
  logic signed [10:0] blend0_c;
  logic               weight_take;
  logic               weight_last;
  logic               blend_push;
  logic               blend_last;
  logic signed [10:0] blend_y;
  logic signed [10:0] blend_c;

  anoa_blend u_blend (
    .clk(clk), .reset(reset_blend), .advance(advance_blend), .test_enable(scan_en), .tick(tick_blend),
    .tick_17(tick_blend_17), .tick_36(tick_blend_36),
    .band0_active(band0_active), .weight0(w_sample[0]),
    .band0_ay(band0_ay), .band0_ac(band0_ac), .band0_by(band0_by), .band0_bc(band0_bc),
    .blend0_push(blend0_push), .blend0_last(blend0_last), .blend0_y(blend0_y), .blend0_c(blend0_c),
    .band_start(band_start), .band_width(band_width), .band_kind(band_kind),
    .weight(w_sample[4]), .weight_take(weight_take), .weight_last(weight_last),
    .band_ay(band_ay), .band_ac(band_ac), .band_by(band_by), .band_bc(band_bc),
    .blend_push(blend_push), .blend_last(blend_last), .blend_y(blend_y), .blend_c(blend_c));

  assign a_push_sample[2] = 20'(unsigned'(blend0_y));
  assign b_push_sample[2] = 20'(unsigned'(blend0_c));
  assign c_push_sample[0] = {4'd0, blend_c, blend_y};

  // collapse and output
  logic [2:0]  r1_take;
  logic        r1_last;
  logic        b0_take;
  logic        b0_last;
  logic        pixel_valid;
  logic        pixel_last;
  logic [9:0]  pixel_y;
  logic [9:0]  pixel_c;
  logic [2:0]  collapse_coarse_take;
  logic        collapse_coarse_last;
  logic        stored_take;
  logic        stored_last;
  logic        collapse_push;
  logic        collapse_last;
  logic [25:0] collapsed;

  anoa_collapse u_collapse (
    .clk(clk), .reset(reset_collapse), .advance(advance_collapse), .test_enable(scan_en), .tick(tick_collapse),
    .tick_8(tick_collapse_8), .tick_14(tick_collapse_14), .tick_32(tick_collapse_32),
    .output_active(output_active), .output_odd(output_odd), .output_select(output_select),
    .level1(c_sample[2:0]), .level1_take(r1_take), .level1_last(r1_last),
    .blend0_y(a_sample[6][10:0]), .blend0_c(b_sample[6][10:0]), .blend0_take(b0_take), .blend0_last(b0_last),
    .pixel_valid(pixel_valid), .pixel_last(pixel_last), .pixel_y(pixel_y), .pixel_c(pixel_c),
    .collapse_start(collapse_start), .collapse_width(collapse_width), .collapse_kind(collapse_kind),
    .collapse_odd(collapse_odd), .collapse_select(collapse_select), .collapse_ports(collapse_ports),
    .coarse(c_sample[5:3]), .coarse_take(collapse_coarse_take), .coarse_last(collapse_coarse_last),
    .stored(c_sample[6][21:0]), .stored_take(stored_take), .stored_last(stored_last),
    .blend_y(blend_y), .blend_c(blend_c),
    .collapse_push(collapse_push), .collapse_last(collapse_last), .collapsed(collapsed));

  assign c_push_sample[1] = collapsed;

  // port strobes
  always_comb begin
    a_take = '0;
    a_last = '0;
    a_take[3:0] = level0_take;
    a_last[3:0] = {4{level0_last}};
    a_take[5:4] = level1_take;
    a_last[5:4] = {2{level1_take_last}};
    a_take[6] = b0_take;
    a_last[6] = b0_last;
    a_take[7] = fine_take;
    a_last[7] = fine_last;
    a_take[10:8] = coarse_take;
    a_last[10:8] = {3{coarse_last}};
    a_take[15:11] = shared_take;
    a_last[15:11] = {5{shared_last}};
    a_push = {shared_push, blend0_push, level1_push, live_push};
    a_push_last = {shared_push_last, blend0_last, level1_last, live_last};
  end

  assign b_take = a_take;
  assign b_last = a_last;
  assign b_push = a_push;
  assign b_push_last = a_push_last;

  always_comb begin
    w_take = '0;
    w_last = '0;
    w_take[3:0] = level0_take;
    w_last[3:0] = {4{level0_last}};
    w_take[4] = weight_take;
    w_last[4] = weight_last;
    w_take[9:5] = shared_take;
    w_last[9:5] = {5{shared_last}};
    w_push = {shared_push, level1_push, live_push};
    w_push_last = {shared_push_last, level1_last, live_last};
    c_take = {stored_take, collapse_coarse_take, r1_take};
    c_last = {stored_last, {3{collapse_coarse_last}}, {3{r1_last}}};
    c_push = {collapse_push, blend_push};
    c_push_last = {collapse_last, blend_last};
  end

  // output framing
  logic row_first;
  logic row_last_flag;
  logic first_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 1'b0;
      row_first <= 1'b0;
      row_last_flag <= 1'b0;
    end else if (advance) begin
      if (tick == 7'd33) begin
        row_first <= output_first_row;
        row_last_flag <= output_last_row;
        first_beat <= 1'b1;
      end else if (pixel_valid) begin
        first_beat <= 1'b0;
      end
    end
  end

  anoa_stream_out u_stream_out (
    .clk(clk), .port_reset(port_reset), .reset(reset),
    .push(advance && pixel_valid),
    .beat({pixel_last && row_last_flag, pixel_last, first_beat && row_first, 4'd0, pixel_c, pixel_y}),
    .tdata(m_axis_tdata), .tuser(m_axis_tuser), .tlast(m_axis_tlast), .tvalid(m_axis_tvalid),
    .tready(m_axis_tready), .stall(stall), .room(out_room), .stripe_done(stripe_done));

endmodule
