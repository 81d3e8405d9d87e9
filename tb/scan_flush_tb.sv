`timescale 1ns/1ps

// Scan flush bench for a gate netlist of anoa_svc, driven by scripts/scan_flush.py.
// Mode shift: scan_en = 1 and test_mode = 1 throughout, so every flop takes SI and every clock gate is open.
// clk runs at 10 ns and shifts chains 0 to 14, ring_clk at 13 ns shifts chain 15, so a flop of the wrong
// domain in a chain changes what scan_out shows. Before each rising edge k of a clock the bench records
// scan_out (the state after edge k-1) and then applies pattern word k at scan_in, one trace line a cycle:
//   c|r  k  applied scan_in bits  recorded scan_out bits
module scan_flush_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [23:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        s_axis_a_tready;
  logic        s_axis_b_tready;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  anoa_svc dut (
    .clk(clk), .rst_n(1'b0), .ring_clk(ring_clk), .ring_rst_n(1'b0),
    .s_axis_a_tdata(32'h0), .s_axis_a_tuser(2'b00), .s_axis_a_tlast(1'b0), .s_axis_a_tvalid(1'b0),
    .s_axis_a_tready(s_axis_a_tready),
    .s_axis_b_tdata(24'h0), .s_axis_b_tuser(2'b00), .s_axis_b_tlast(1'b0), .s_axis_b_tvalid(1'b0),
    .s_axis_b_tready(s_axis_b_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b0),
    .ring_in_valid(1'b0), .ring_in_data(8'h00), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  logic [14:0] core_pattern [MAX_CYCLES];
  logic        ring_pattern [MAX_CYCLES];
  int          core_cycles = 0;
  int          ring_cycles = 0;
  int          trace = 0;
  bit          core_done = 1'b0;
  bit          ring_done = 1'b0;
  bit          loaded = 1'b0;
  logic [14:0] core_seen;
  logic        ring_seen;

  always #5.0 clk = ~clk;
  always #6.5 ring_clk = ~ring_clk;

  initial begin
    string core_file;
    string ring_file;
    string trace_file;
    if (!$value$plusargs("core_pattern=%s", core_file) || !$value$plusargs("ring_pattern=%s", ring_file)
        || !$value$plusargs("trace=%s", trace_file) || !$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("ring_cycles=%d", ring_cycles))
      $fatal(1, "scan flush bench: +core_pattern, +ring_pattern, +core_cycles, +ring_cycles and +trace are needed");
    if (core_cycles < 1 || core_cycles > MAX_CYCLES || ring_cycles < 1 || ring_cycles > MAX_CYCLES)
      $fatal(1, "scan flush bench: %0d and %0d cycles do not fit", core_cycles, ring_cycles);
    $readmemh(core_file, core_pattern, 0, core_cycles - 1);
    $readmemh(ring_file, ring_pattern, 0, ring_cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) $fatal(1, "scan flush bench: cannot write %s", trace_file);
    scan_in[14:0] = core_pattern[0];
    scan_in[15] = ring_pattern[0];
    loaded = 1'b1;
  end

  // the first word is applied at time 0, before the first rising edges at 5 ns and 6.5 ns
  initial begin
    wait (loaded);
    #1.0;
    $fwrite(trace, "c 0 %b %b\n", scan_in[14:0], scan_out[14:0]);
    for (int k = 1; k < core_cycles; k++) begin
      @(negedge clk);
      core_seen = scan_out[14:0];
      scan_in[14:0] = core_pattern[k];
      $fwrite(trace, "c %0d %b %b\n", k, scan_in[14:0], core_seen);
    end
    core_done = 1'b1;
  end

  initial begin
    wait (loaded);
    #1.0;
    $fwrite(trace, "r 0 %b %b\n", scan_in[15], scan_out[15]);
    for (int k = 1; k < ring_cycles; k++) begin
      @(negedge ring_clk);
      ring_seen = scan_out[15];
      scan_in[15] = ring_pattern[k];
      $fwrite(trace, "r %0d %b %b\n", k, scan_in[15], ring_seen);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $fclose(trace);
    $display("SCAN FLUSH BENCH DONE: %0d clk and %0d ring_clk cycles", core_cycles, ring_cycles);
    $finish;
  end

endmodule
