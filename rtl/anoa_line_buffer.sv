module anoa_line_buffer
  import anoa_schedule_pkg::*;
#(
  parameter int NUM_BANDS = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [15:0]            read_load,
  input  logic [15:0][1:0]       read_sram,
  input  logic [15:0][7:0]       read_address,
  input  logic [15:0][5:0]       read_words,
  input  logic [15:0]            read_take,
  input  logic [15:0]            read_last,
  output logic [15:0][19:0]      read_sample,
  input  logic [3:0]             write_load,
  input  logic [3:0][1:0]        write_sram,
  input  logic [3:0][7:0]        write_address,
  input  logic [3:0]             write_push,
  input  logic [3:0]             write_last,
  input  logic [3:0][19:0]       write_sample
);

  localparam int READS = 16;
  localparam int WRITES = 4;
  localparam int PORTS = READS + WRITES;
  localparam int B0_BASE = (NUM_BANDS == 4) ? SOURCE_B0_BASE_4 : SOURCE_B0_BASE_3;
  localparam int B0_RING = (NUM_BANDS == 4) ? B0_RING_4 : B0_RING_3;

  logic port_clk;

  // the gate also opens during reset, which the registers behind it take synchronously
  anoa_clock_gate u_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  logic [3:0][PORTS-1:0]  sram_request;
  logic [3:0][PORTS-1:0]  sram_write_select;
  logic [PORTS-1:0]       sram_write;
  logic [PORTS-1:0][7:0]  sram_address;
  logic [PORTS-1:0][63:0] sram_write_data;
  logic [3:0][63:0]       sram_read_data;

  // ports: level-0 taps, level-1 taps, blended row out, band fine and coarse, shared reduce;
  // then live row, level-1 row, blended row in, shared reduce result
  anoa_port_group #(
    .SRAMS(4),
    .READS(READS),
    .WRITES(WRITES),
    .WIDTH(20),
    .READ_SAMPLE({8'd20, 8'd20, 8'd20, 8'd20, 8'd20, 8'd20, 8'd20, 8'd20, 8'd20, 8'd11, 8'd20, 8'd20, 8'd20, 8'd20, 8'd20, 8'd20}),
    .READ_DENSE(16'b0000000001000000),
    .READ_RING(16'b0000000001000000),
    .READ_DEEP(16'b1111100011111111),
    .READ_BOOST(16'b0000000000111111),
    .WRITE_SAMPLE({8'd20, 8'd11, 8'd20, 8'd20}),
    .WRITE_DENSE(4'b0100),
    .WRITE_RING(4'b0100),
    .RING_FIRST(B0_BASE),
    .RING_LAST(B0_BASE + B0_RING / 4 - 1)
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
  anoa_sram #(.PORTS(PORTS)) u_sram_2 (
    .clk(clk), .reset(reset), .advance(advance), .test_enable(test_enable), .request(sram_request[2]), .write(sram_write),
    .write_select(sram_write_select[2]), .address(sram_address), .write_data(sram_write_data), .read_data(sram_read_data[2]));
  anoa_sram #(.PORTS(PORTS)) u_sram_3 (
    .clk(clk), .reset(reset), .advance(advance), .test_enable(test_enable), .request(sram_request[3]), .write(sram_write),
    .write_select(sram_write_select[3]), .address(sram_address), .write_data(sram_write_data), .read_data(sram_read_data[3]));

endmodule
