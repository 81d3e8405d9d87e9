`timescale 1ns/1ps

// Four-state check of anoa_svc (a gate netlist with cell models, under Icarus): after reset no control output
// may be unknown (X or Z). Registers start unknown, as Icarus leaves them. Mode func: scan_en = 0, test_mode = 0.
//
// Sequence: both resets low from time 0, ring_rst_n released after 8 ring_clk edges and rst_n 8 clk edges
// later (both longer than the interface's minimum, away from the clock edges); a ring write of STRIPE_ROWS and
// its read-back; one stripe of the directed case min_rows (16 rows) on both sources, with short refusals on the
// output (m_axis_tready is low through reset); then ring reads of STRIPE_COUNT until it shows the stripe.
//
// Checked at every falling edge of clk from the release of rst_n: s_axis_a_tready, s_axis_b_tready,
// m_axis_tvalid, m_axis_tuser, m_axis_tlast and scan_out; at every falling edge of ring_clk from the release of
// ring_rst_n: ring_out_valid, and ring_out_data while it is high. m_axis_tdata while m_axis_tvalid is high is
// data, not control: its unknown bits are noted (X CHECK NOTE) and do not fail the check.
// For each unknown bit the bench prints the cycles of its first and last unknown value and how many there were.
// The output beats are compared with tests/cases/min_rows.out.hex, so a netlist that does not work is seen.
module x_check_tb;

  localparam int    ROWS_WRITTEN = 5;          // min_rows: STRIPE_ROWS 5, used as 16
  localparam int    BEATS_IN = 16 * 128;
  localparam int    BEATS_OUT = 16 * 96;
  localparam int    CYCLE_LIMIT = 12000;
  localparam [5:0]  NODE = 6'h05;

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
  logic        m_axis_tready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  anoa_svc dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .s_axis_a_tdata(s_axis_a_tdata), .s_axis_a_tuser(s_axis_a_tuser), .s_axis_a_tlast(s_axis_a_tlast),
    .s_axis_a_tvalid(s_axis_a_tvalid), .s_axis_a_tready(s_axis_a_tready),
    .s_axis_b_tdata(s_axis_b_tdata), .s_axis_b_tuser(s_axis_b_tuser), .s_axis_b_tlast(s_axis_b_tlast),
    .s_axis_b_tvalid(s_axis_b_tvalid), .s_axis_b_tready(s_axis_b_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // clocks: clk 943 ps, ring_clk 10 ns from 3.3 ns
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  // directed case
  logic [35:0] a_mem [BEATS_IN];
  logic [27:0] b_mem [BEATS_IN];
  logic [27:0] out_mem [BEATS_OUT];
  initial begin
    $readmemh("tests/cases/min_rows.a.hex", a_mem);
    $readmemh("tests/cases/min_rows.b.hex", b_mem);
    $readmemh("tests/cases/min_rows.out.hex", out_mem);
  end

  // unknown-value bookkeeping, one entry for each checked bit
  localparam int SIGNALS = 9;
  string  signal_name [SIGNALS] = '{"s_axis_a_tready", "s_axis_b_tready", "m_axis_tvalid", "m_axis_tuser",
                                    "m_axis_tlast", "scan_out", "m_axis_tdata while m_axis_tvalid",
                                    "ring_out_valid", "ring_out_data while ring_out_valid"};
  int     signal_width [SIGNALS] = '{1, 1, 1, 2, 1, 16, 24, 1, 8};
  int     unknown_count [SIGNALS][24];
  longint unknown_first [SIGNALS][24];
  longint unknown_last [SIGNALS][24];
  longint checked [SIGNALS];

  function automatic void check_bits(int signal, logic [23:0] value, longint when);
    checked[signal]++;
    for (int b = 0; b < signal_width[signal]; b++) begin
      if ($isunknown(value[b])) begin
        if (unknown_count[signal][b] == 0) unknown_first[signal][b] = when;
        unknown_last[signal][b] = when;
        unknown_count[signal][b]++;
      end
    end
  endfunction

  longint cycle = 0;
  longint ring_cycle = 0;
  longint core_release = -1;
  longint ring_release = -1;
  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // with +dump=FILE every sample is written too, for the two-valued runs from random initial states
  int dump = 0;
  initial begin
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) dump = $fopen(dump_file, "w");
  end

  always @(negedge clk) begin
    if (core_release >= 0 && dump != 0)
      $fwrite(dump, "c %0d %h %h %h %h %h %h %s\n", cycle, s_axis_a_tready, s_axis_b_tready, m_axis_tvalid,
              m_axis_tuser, m_axis_tlast, scan_out, m_axis_tvalid === 1'b1 ? $sformatf("%h", m_axis_tdata) : "-");
    if (core_release >= 0) begin
      check_bits(0, s_axis_a_tready, cycle);
      check_bits(1, s_axis_b_tready, cycle);
      check_bits(2, m_axis_tvalid, cycle);
      check_bits(3, m_axis_tuser, cycle);
      check_bits(4, m_axis_tlast, cycle);
      check_bits(5, scan_out, cycle);
      if (m_axis_tvalid === 1'b1) check_bits(6, m_axis_tdata, cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_release >= 0 && dump != 0)
      $fwrite(dump, "r %0d %h %s\n", ring_cycle, ring_out_valid,
              ring_out_valid === 1'b1 ? $sformatf("%h", ring_out_data) : "-");
    if (ring_release >= 0) begin
      check_bits(7, ring_out_valid, ring_cycle);
      if (ring_out_valid === 1'b1) check_bits(8, ring_out_data, ring_cycle);
    end
  end

  // sources: a beat stays until it is taken, both sources offer a beat in every cycle
  int  a_next = 0;
  int  b_next = 0;
  bit  traffic_on = 1'b0;
  bit  a_taken = 1'b0;
  bit  b_taken = 1'b0;
  always @(posedge clk) begin
    a_taken = s_axis_a_tvalid && s_axis_a_tready === 1'b1;
    b_taken = s_axis_b_tvalid && s_axis_b_tready === 1'b1;
  end
  always @(negedge clk) begin
    if (a_taken) a_next++;
    if (b_taken) b_next++;
    a_taken = 1'b0;
    b_taken = 1'b0;
    s_axis_a_tvalid = traffic_on && a_next < BEATS_IN;
    s_axis_b_tvalid = traffic_on && b_next < BEATS_IN;
    {s_axis_a_tlast, s_axis_a_tuser, s_axis_a_tdata} = a_mem[a_next < BEATS_IN ? a_next : 0][34:0];
    {s_axis_b_tlast, s_axis_b_tuser, s_axis_b_tdata} = b_mem[b_next < BEATS_IN ? b_next : 0][26:0];
  end

  // sink: not ready through reset and for 30 cycles after it, so no output register is cleared by an
  // accepted beat instead of its reset; then it refuses for 3 cycles in every 101
  int  out_next = 0;
  int  out_wrong = 0;
  int  out_unknown = 0;
  longint last_beat_cycle = -1;
  always @(negedge clk) m_axis_tready = core_release >= 0 && cycle >= core_release + 30 && (cycle % 101) >= 3;
  always @(posedge clk) begin
    if (core_release >= 0 && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      // a beat with unknown bits counts under m_axis_tdata; a known beat must be the reference's
      if ($isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdata})) begin
        out_unknown++;
      end else if (out_next < BEATS_OUT && {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_mem[out_next][26:0]) begin
        if (out_wrong < 5)
          $display("x check: output beat %0d is %07h, expected %07h", out_next,
                   {m_axis_tlast, m_axis_tuser, m_axis_tdata}, out_mem[out_next][26:0]);
        out_wrong++;
      end
      out_next++;
      last_beat_cycle = cycle;
    end
  end

  // ring: bytes are driven at the falling edge; the node's bytes are collected as they leave
  logic [8:0]  ring_queue [$];
  logic [7:0]  reply [6];
  int          reply_bytes = 0;
  int          replies = 0;
  logic [47:0] last_reply;
  always @(negedge ring_clk) begin
    logic [8:0] entry;
    entry = ring_queue.size() > 0 ? ring_queue.pop_front() : 9'h000;
    ring_in_valid = entry[8];
    ring_in_data = entry[7:0];
  end
  always @(posedge ring_clk) begin
    if (ring_release >= 0) begin
      if (ring_out_valid === 1'b1) begin
        reply[reply_bytes] = ring_out_data;
        reply_bytes++;
        if (reply_bytes == 6) begin
          last_reply = {reply[5], reply[4], reply[3], reply[2], reply[1], reply[0]};
          replies++;
          reply_bytes = 0;
        end
      end else begin
        reply_bytes = 0;
      end
    end
  end

  int errors = 0;

  task automatic ring_packet(input bit write, input logic [7:0] index, input logic [31:0] data,
                             output logic [31:0] value);
    int earlier;
    int waited;
    earlier = replies;
    ring_queue.push_back({1'b1, write, 1'b0, NODE});
    ring_queue.push_back({1'b1, index});
    for (int k = 0; k < 4; k++) ring_queue.push_back({1'b1, data[8 * k +: 8]});
    ring_queue.push_back(9'h000);
    waited = 0;
    while (replies == earlier && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (replies == earlier) begin
      $display("x check: no reply to the ring packet %0s %02h", write ? "write" : "read", index);
      errors++;
      value = 'x;
    end else begin
      if (last_reply[7:0] !== {write, 1'b1, NODE}) begin
        $display("x check: ring reply header %02h", last_reply[7:0]);
        errors++;
      end
      value = last_reply[47:16];
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic report();
    int    failed;
    string bit_name;
    string clock_name;
    string verdict;
    failed = 0;
    for (int s = 0; s < SIGNALS; s++) begin
      int bits_unknown;
      bits_unknown = 0;
      if (s >= 7) clock_name = "ring_clk";
      else clock_name = "clk";
      // m_axis_tdata is data, not a control output: its unknown bits are noted and do not fail the check
      if (s == 6) verdict = "NOTE";
      else verdict = "FAIL";
      for (int b = 0; b < signal_width[s]; b++) begin
        if (unknown_count[s][b] > 0) begin
          bits_unknown++;
          if (signal_width[s] > 1) bit_name = $sformatf(" bit %0d", b);
          else bit_name = "";
          $display("X CHECK %0s %0s%0s: unknown at %0d of %0d %0s samples, first at cycle %0d, last at cycle %0d",
                   verdict, signal_name[s], bit_name, unknown_count[s][b], checked[s], clock_name,
                   unknown_first[s][b], unknown_last[s][b]);
        end
      end
      if (bits_unknown == 0)
        $display("X CHECK PASS %0s: known at all %0d %0s samples", signal_name[s], checked[s], clock_name);
      else if (s != 6)
        failed++;
    end
    $display("x check: rst_n released before clk edge %0d, ring_rst_n before ring_clk edge %0d", core_release,
             ring_release);
    $display("x check: %0d output beats, the last at clk edge %0d; %0d with unknown bits, %0d known and different from min_rows.out.hex",
             out_next, last_beat_cycle, out_unknown, out_wrong);
    if (out_next != BEATS_OUT || out_wrong != 0) errors++;
    $display("x_check: %0d passed, %0d failed", SIGNALS - 1 - failed, failed);
    if (errors > 0) $display("X CHECK BENCH ERROR: %0d errors, the traffic did not run as planned", errors);
    $display("X CHECK DONE");
    if (dump != 0) $fclose(dump);
    $finish;
  endtask

  initial begin : main
    logic [31:0] value;
    for (int s = 0; s < SIGNALS; s++) begin
      checked[s] = 0;
      for (int b = 0; b < 24; b++) unknown_count[s][b] = 0;
    end
    repeat (8) @(posedge ring_clk);
    #2.0 ring_rst_n = 1'b1;
    ring_release = ring_cycle + 1;
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_release = cycle + 1;
    repeat (20) @(posedge clk);

    // ring access: STRIPE_ROWS written and read back, then the stripe
    ring_packet(1'b1, 8'h01, ROWS_WRITTEN, value);
    ring_packet(1'b0, 8'h01, 32'h0, value);
    if (value !== ROWS_WRITTEN) begin
      $display("x check: STRIPE_ROWS reads %h after the write of %0d", value, ROWS_WRITTEN);
      errors++;
    end
    traffic_on = 1'b1;
    while (!(out_next >= BEATS_OUT && a_next >= BEATS_IN && b_next >= BEATS_IN) && cycle < CYCLE_LIMIT)
      @(posedge clk);
    if (cycle >= CYCLE_LIMIT) begin
      $display("x check: watchdog at cycle %0d: %0d of %0d beats in on A, %0d on B, %0d of %0d out",
               cycle, a_next, BEATS_IN, b_next, out_next, BEATS_OUT);
      errors++;
    end
    repeat (50) @(posedge clk);
    // ring access after the stripe: STRIPE_COUNT shows it within two status transfers
    for (int tries = 0; tries < 8; tries++) begin
      ring_packet(1'b0, 8'h03, 32'h0, value);
      if (value === 32'd1) break;
    end
    if (value !== 32'd1) begin
      $display("x check: STRIPE_COUNT reads %h after the stripe", value);
      errors++;
    end
    repeat (20) @(posedge clk);
    report();
  end

endmodule
