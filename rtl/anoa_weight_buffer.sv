module anoa_weight_buffer (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [9:0]             read_load,
  input  logic [9:0][7:0]        read_address,
  input  logic [9:0][5:0]        read_words,
  input  logic [9:0]             read_take,
  input  logic [9:0]             read_last,
  output logic [9:0][7:0]        read_sample,
  input  logic [2:0]             write_load,
  input  logic [2:0][7:0]        write_address,
  input  logic [2:0]             write_push,
  input  logic [2:0]             write_last,
  input  logic [2:0][7:0]        write_sample
);

  localparam int READS = 10;
  localparam int WRITES = 3;
  localparam int PORTS = READS + WRITES;

  logic port_clk;

  // the gate also opens during reset, which the registers behind it take synchronously
  anoa_clock_gate u_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  logic [0:0][PORTS-1:0]  sram_request;
  logic [0:0][PORTS-1:0]  sram_write_select;
  logic [PORTS-1:0]       sram_write;
  logic [PORTS-1:0][7:0]  sram_address;
  logic [PORTS-1:0][63:0] sram_write_data;
  logic [0:0][63:0]       sram_read_data;

  // ports: level-0 taps, band weight, shared reduce; then live row, level-1 row, shared result
  anoa_port_group #(
    .SRAMS(1),
    .READS(READS),
    .WRITES(WRITES),
    .WIDTH(8),
    .READ_SAMPLE({8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8}),
    .READ_DENSE(10'b0000000000),
    .READ_RING(10'b0000000000),
    .READ_DEEP(10'b1111101111),
    .READ_BOOST(10'b0000000000),
    .WRITE_SAMPLE({8'd8, 8'd8, 8'd8}),
    .WRITE_DENSE(3'b000),
    .WRITE_RING(3'b000)
  ) u_ports (
    .clk(port_clk),
    .word_clk(clk),
    .test_enable(test_enable),
    .tick(advance),
    .reset(reset),
    .advance(1'b1),
    .read_load(read_load),
    .read_sram('0),
    .read_address(read_address),
    .read_words(read_words),
    .read_take(read_take),
    .read_last(read_last),
    .read_sample(read_sample),
    .write_load(write_load),
    .write_sram('0),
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

  anoa_sram #(.PORTS(PORTS)) u_sram (
    .clk(clk), .reset(reset), .advance(advance), .test_enable(test_enable), .request(sram_request[0]), .write(sram_write),
    .write_select(sram_write_select[0]), .address(sram_address), .write_data(sram_write_data), .read_data(sram_read_data[0]));

endmodule
