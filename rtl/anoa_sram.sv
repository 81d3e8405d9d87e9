module anoa_sram #(
  parameter int PORTS = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [PORTS-1:0]       request,
  input  logic [PORTS-1:0]       write,
  input  logic [PORTS-1:0]       write_select,
  input  logic [PORTS-1:0][7:0]  address,
  input  logic [PORTS-1:0][63:0] write_data,
  output logic [63:0]            read_data
);

  logic        pin_enable;
  logic        pin_write;
  logic [7:0]  pin_address;
  logic [63:0] pin_write_data;
  logic        chip_enable;
  logic        accessed;
  logic [63:0] ram_data;
  logic [63:0] hold;

  logic        next_write;
  logic [7:0]  next_address;
  logic [63:0] next_write_data;

  // one-hot request mux
  always_comb begin
    next_write = 1'b0;
    next_address = '0;
    next_write_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      next_write = next_write | (request[port] & write[port]);
      next_address = next_address | ({8{request[port]}} & address[port]);
      next_write_data = next_write_data | ({64{write_select[port]}} & write_data[port]);
    end
  end

  // pin registers, loaded at each advance
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_enable <= 1'b0;
    end else if (advance) begin
      pin_enable <= |request;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pin_write <= next_write;
      pin_address <= next_address;
      pin_write_data <= next_write_data;
    end
  end

  // the access happens once, in the next advancing cycle
  assign chip_enable = pin_enable & advance;

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(pin_write),
    .addr_in(pin_address),
    .wd_in(pin_write_data),
    .rd_out(ram_data)
  );

  // rd_out is undefined after a cycle without access, so a stall that follows a
  // read would lose the word: keep it in the hold register until the next advance
  always_ff @(posedge clk) begin
    if (reset) begin
      accessed <= 1'b0;
    end else begin
      accessed <= chip_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (accessed) begin
      hold <= ram_data;
    end
  end

  // the word leaves the macro through a register beside it, one advance later,
  // so that rd_out drives one short net whatever port reads it
  logic read_clk;

  anoa_clock_gate u_gate_read (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= accessed ? ram_data : hold;
  end

  // one access a cycle, written out because read_slang has no $onehot0
  always_ff @(posedge clk) begin
    one_access: assert (reset || !advance || (request & (request - 1'b1)) == '0);
  end

endmodule
