module anoa_ring_node #(
  parameter logic [5:0] NODE_ID = 6'h05,
  parameter int NUM_BANDS = 4
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [11:0] stripe_rows,
  input  logic        status_update,
  input  logic [5:0]  status_events,
  input  logic [15:0] stripe_count
);

  localparam logic [31:0] IDENTIFICATION = 32'h414E_0000 + 32'(NUM_BANDS);
  localparam logic [11:0] STRIPE_ROWS_RESET = 12'd2160;

  localparam logic [7:0] INDEX_ID = 8'h00;
  localparam logic [7:0] INDEX_STRIPE_ROWS = 8'h01;
  localparam logic [7:0] INDEX_STATUS = 8'h02;
  localparam logic [7:0] INDEX_STRIPE_COUNT = 8'h03;

  logic        pin_valid;
  logic [7:0]  pin_data;

  logic [2:0]  byte_index;
  logic        header_byte;
  logic        index_byte;
  logic        data_byte;
  logic        last_byte;
  logic        header_served;

  logic        packet_served;
  logic        packet_write;
  logic [7:0]  packet_index;
  logic [31:0] data_shift;
  logic [31:0] read_value;
  logic [11:0] write_value;
  logic        write_strobe;
  logic [7:0]  forward_data;

  logic [5:0]  status_flags;
  logic [5:0]  status_clear;
  logic [5:0]  status_set;
  logic [15:0] stripe_count_mirror;

  // pin registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    pin_data <= ring_in_data;
  end

  // packet framing
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_index <= 3'd0;
    end else if (!pin_valid || byte_index == 3'd5) begin
      byte_index <= 3'd0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  assign header_byte = pin_valid && byte_index == 3'd0;
  assign index_byte = pin_valid && byte_index == 3'd1;
  assign data_byte = pin_valid && byte_index >= 3'd2;
  assign last_byte = pin_valid && byte_index == 3'd5;
  assign header_served = pin_data[5:0] == NODE_ID && !pin_data[6];

  // packet state
  always_ff @(posedge ring_clk) begin
    if (header_byte) begin
      packet_served <= header_served;
      packet_write <= pin_data[7];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (index_byte) begin
      packet_index <= pin_data;
    end
  end

  // register read
  always_comb begin
    case (pin_data)
      INDEX_ID: read_value = IDENTIFICATION;
      INDEX_STRIPE_ROWS: read_value = {20'd0, stripe_rows};
      INDEX_STATUS: read_value = {26'd0, status_flags};
      INDEX_STRIPE_COUNT: read_value = {16'd0, stripe_count_mirror};
      default: read_value = 32'd0;
    endcase
  end

  // The read value is taken once, with byte 1, so that the four data bytes of a read are one consistent word.
  // A write collects its data bytes in the same register.
  always_ff @(posedge ring_clk) begin
    if (index_byte) begin
      data_shift <= read_value;
    end else if (data_byte) begin
      data_shift <= {pin_data, data_shift[31:8]};
    end
  end

  // forwarded byte
  always_comb begin
    if (header_byte && header_served) begin
      forward_data = {pin_data[7], 1'b1, pin_data[5:0]};
    end else if (data_byte && packet_served && !packet_write) begin
      forward_data = data_shift[7:0];
    end else begin
      forward_data = pin_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= pin_valid;
      if (pin_valid) begin
        ring_out_data <= forward_data;
      end
    end
  end

  // register write, every writable bit is in data bytes 2 and 3
  assign write_value = data_shift[19:8];
  assign write_strobe = last_byte && packet_served && packet_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stripe_rows <= STRIPE_ROWS_RESET;
    end else if (write_strobe && packet_index == INDEX_STRIPE_ROWS) begin
      stripe_rows <= write_value;
    end
  end

  // status, an event wins over a clear in the same cycle
  assign status_clear = (write_strobe && packet_index == INDEX_STATUS) ? write_value[5:0] : 6'd0;
  assign status_set = status_update ? status_events : 6'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_flags <= 6'd0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stripe_count_mirror <= 16'd0;
    end else if (status_update) begin
      stripe_count_mirror <= stripe_count;
    end
  end

endmodule
