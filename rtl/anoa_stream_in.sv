module anoa_stream_in #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             port_reset,
  input  logic             reset,
  input  logic             stall,
  input  logic [WIDTH-1:0] tdata,
  input  logic [1:0]       tuser,
  input  logic             tlast,
  input  logic             tvalid,
  output logic             tready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       head_markers,
  output logic             available
);

  localparam int DEPTH = 8;

  // input registers at the pins
  logic             beat_valid;
  logic [WIDTH+2:0] beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tvalid && tready;
    end
  end

  always_ff @(posedge clk) begin
    beat <= {tlast, tuser, tdata};
  end

  // skid FIFO
  logic [DEPTH-1:0][WIDTH+2:0] entry;
  logic [3:0]                  count;
  logic [3:0]                  after;
  logic [2:0]                  read_index;
  logic [2:0]                  write_index;
  logic                        popped;

  assign popped = pop && count != 4'd0;
  assign after = count + 4'(beat_valid) - 4'(popped);
  assign available = after != 4'd0;
  assign head_valid = count != 4'd0;
  assign head_data = entry[read_index][WIDTH-1:0];
  assign head_markers = {entry[read_index][WIDTH+2], entry[read_index][WIDTH+1:WIDTH]};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      count <= after;
      if (popped) begin
        read_index <= read_index + 3'd1;
      end
      if (beat_valid) begin
        write_index <= write_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry[write_index] <= beat;
    end
  end

  // ready leaves room for the two beats that can still arrive
  always_ff @(posedge clk) begin
    if (port_reset) begin
      tready <= 1'b0;
    end else begin
      tready <= !reset && !stall && (after <= 4'(DEPTH - 3));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      no_overflow: assert (!(beat_valid && count == 4'(DEPTH) && !popped));
    end
  end

endmodule
