module anoa_port_group #(
  parameter int SRAMS = 4,
  parameter int READS = 1,
  parameter int WRITES = 1,
  parameter int WIDTH = 20,
  parameter logic [8*READS-1:0] READ_SAMPLE = '0,
  parameter logic [READS-1:0] READ_DENSE = '0,
  parameter logic [READS-1:0] READ_RING = '0,
  parameter logic [READS-1:0] READ_DEEP = '0,
  parameter logic [READS-1:0] READ_BOOST = '0,
  parameter logic [8*WRITES-1:0] WRITE_SAMPLE = '0,
  parameter logic [WRITES-1:0] WRITE_DENSE = '0,
  parameter logic [WRITES-1:0] WRITE_RING = '0,
  parameter int RING_FIRST = 0,
  parameter int RING_LAST = 255
) (
  input  logic                                  clk,
  input  logic                                  word_clk,
  input  logic                                  test_enable,
  input  logic                                  tick,
  input  logic                                  reset,
  input  logic                                  advance,
  input  logic [READS-1:0]                      read_load,
  input  logic [READS-1:0][1:0]                 read_sram,
  input  logic [READS-1:0][7:0]                 read_address,
  input  logic [READS-1:0][5:0]                 read_words,
  input  logic [READS-1:0]                      read_take,
  input  logic [READS-1:0]                      read_last,
  output logic [READS-1:0][WIDTH-1:0]           read_sample,
  input  logic [WRITES-1:0]                     write_load,
  input  logic [WRITES-1:0][1:0]                write_sram,
  input  logic [WRITES-1:0][7:0]                write_address,
  input  logic [WRITES-1:0]                     write_push,
  input  logic [WRITES-1:0]                     write_last,
  input  logic [WRITES-1:0][WIDTH-1:0]          write_sample,
  output logic [SRAMS-1:0][READS+WRITES-1:0]    sram_request,
  output logic [SRAMS-1:0][READS+WRITES-1:0]    sram_write_select,
  output logic [READS+WRITES-1:0]               sram_write,
  output logic [READS+WRITES-1:0][7:0]          sram_address,
  output logic [READS+WRITES-1:0][63:0]         sram_write_data,
  input  logic [SRAMS-1:0][63:0]                sram_read_data
);

  localparam int PORTS = READS + WRITES;

  logic [PORTS-1:0]      request;
  logic [PORTS-1:0][1:0] target;
  logic [PORTS-1:0][2:0] urgency;
  logic [PORTS-1:0]      grant;

  // read ports
  for (genvar port = 0; port < READS; port++) begin : reads
    localparam int SAMPLE = int'(READ_SAMPLE[8*port +: 8]);
    logic [SAMPLE-1:0] sample;

    anoa_read_port #(
      .SAMPLE(SAMPLE),
      .DENSE(READ_DENSE[port]),
      .SRAMS(SRAMS),
      .RING(READ_RING[port]),
      .RING_FIRST(RING_FIRST),
      .RING_LAST(RING_LAST),
      .DEPTH(READ_DEEP[port] ? 3 : 2),
      .BOOST(READ_BOOST[port])
    ) u_port (
      .clk(clk),
      .word_clk(word_clk),
      .test_enable(test_enable),
      .tick(tick),
      .reset(reset),
      .advance(advance),
      .load(read_load[port]),
      .load_sram(read_sram[port]),
      .load_address(read_address[port]),
      .load_words(read_words[port]),
      .request(request[port]),
      .request_sram(target[port]),
      .request_address(sram_address[port]),
      .urgency(urgency[port]),
      .grant(grant[port]),
      .read_data(sram_read_data),
      .take(read_take[port]),
      .last(read_last[port]),
      .sample(sample)
    );

    assign read_sample[port] = WIDTH'(sample);
    assign sram_write[port] = 1'b0;
    assign sram_write_data[port] = '0;
  end

  // write ports
  for (genvar port = 0; port < WRITES; port++) begin : writes
    localparam int SAMPLE = int'(WRITE_SAMPLE[8*port +: 8]);

    anoa_write_port #(
      .SAMPLE(SAMPLE),
      .DENSE(WRITE_DENSE[port]),
      .SRAMS(SRAMS),
      .RING(WRITE_RING[port]),
      .RING_FIRST(RING_FIRST),
      .RING_LAST(RING_LAST)
    ) u_port (
      .clk(clk),
      .word_clk(word_clk),
      .test_enable(test_enable),
      .tick(tick),
      .reset(reset),
      .advance(advance),
      .load(write_load[port]),
      .load_sram(write_sram[port]),
      .load_address(write_address[port]),
      .push(write_push[port]),
      .last(write_last[port]),
      .sample(write_sample[port][SAMPLE-1:0]),
      .request(request[READS + port]),
      .request_sram(target[READS + port]),
      .request_address(sram_address[READS + port]),
      .request_data(sram_write_data[READS + port]),
      .urgency(urgency[READS + port]),
      .grant(grant[READS + port])
    );

    assign sram_write[READS + port] = 1'b1;
  end

  anoa_port_arbiter #(
    .PORTS(PORTS),
    .SRAMS(SRAMS),
    .FIRST_WRITE(READS)
  ) u_arbiter (
    .request(request),
    .sram(target),
    .urgency(urgency),
    .grant(grant),
    .select(sram_request),
    .write_select(sram_write_select)
  );

endmodule
