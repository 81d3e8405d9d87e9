module anoa_band_buffer
  import anoa_schedule_pkg::*;
#(
  parameter int NUM_BANDS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [6:0]             read_load,
  input  logic [6:0][1:0]        read_sram,
  input  logic [6:0][7:0]        read_address,
  input  logic [6:0][5:0]        read_words,
  input  logic [6:0]             read_take,
  input  logic [6:0]             read_last,
  output logic [6:0][25:0]       read_sample,
  input  logic [1:0]             write_load,
  input  logic [1:0][1:0]        write_sram,
  input  logic [1:0][7:0]        write_address,
  input  logic [1:0]             write_push,
  input  logic [1:0]             write_last,
  input  logic [1:0][25:0]       write_sample
);

  localparam int READS = 7;
  localparam int WRITES = 2;
  localparam int PORTS = READS + WRITES;
  localparam int B1_BASE = (NUM_BANDS == 4) ? BAND_B1_BASE_4 : 0;
  localparam int B1_LAST = (NUM_BANDS == 4) ? BAND_B1_BASE_4 + B1_RING_4 / 2 - 1 : 255;

  logic port_clk;

  // the gate also opens during reset, which the registers behind it take synchronously
  anoa_clock_gate u_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  logic [1:0][PORTS-1:0]  sram_request;
  logic [1:0][PORTS-1:0]  sram_write_select;
  logic [PORTS-1:0]       sram_write;
  logic [PORTS-1:0][7:0]  sram_address;
  logic [PORTS-1:0][63:0] sram_write_data;
  logic [1:0][63:0]       sram_read_data;

  // ports: collapsed level-1 taps, coarse collapsed taps, stored level-1 band; then band in, collapsed out
  anoa_port_group #(
    .SRAMS(2),
    .READS(READS),
    .WRITES(WRITES),
    .WIDTH(26),
    .READ_SAMPLE({8'd22, 8'd26, 8'd26, 8'd26, 8'd26, 8'd26, 8'd26}),
    .READ_DENSE(7'b1000000),
    .READ_RING(7'b1111111),
    .READ_DEEP(7'b1000111),
    .READ_BOOST(7'b0000000),
    .WRITE_SAMPLE({8'd26, 8'd22}),
    .WRITE_DENSE(2'b01),
    .WRITE_RING(2'b11),
    .RING_FIRST(B1_BASE),
    .RING_LAST(B1_LAST)
  ) u_ports (
    .clk(port_clk),
    .word_clk(clk),
    .test_enable(test_enable),
    .tick(advance),
    .reset(reset),
    .advance(1'b1),
    .read_load(read_load),
    .read_sram(read_sram),
    .read_address(read_address),
    .read_words(read_words),
    .read_take(read_take),
    .read_last(read_last),
    .read_sample(read_sample),
    .write_load(write_load),
    .write_sram(write_sram),
    .write_address(write_address),
    .write_push(write_push),
    .write_last(write_last),
    .write_sample(write_sample),
    .sram_request(sram_request),
    .sram_write_select(sram_write_select),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data)
  );

  anoa_sram #(.PORTS(PORTS)) u_sram_0 (
    .clk(clk), .reset(reset), .advance(advance), .test_enable(test_enable), .request(sram_request[0]), .write(sram_write),
    .write_select(sram_write_select[0]), .address(sram_address), .write_data(sram_write_data), .read_data(sram_read_data[0]));
  anoa_sram #(.PORTS(PORTS)) u_sram_1 (
    .clk(clk), .reset(reset), .advance(advance), .test_enable(test_enable), .request(sram_request[1]), .write(sram_write),
    .write_select(sram_write_select[1]), .address(sram_address), .write_data(sram_write_data), .read_data(sram_read_data[1]));

endmodule
