module anoa_stream_out (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        reset,
  input  logic        push,
  input  logic [26:0] beat,
  output logic [23:0] tdata,
  output logic [1:0]  tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready,
  output logic        stall,
  output logic        room,
  output logic        stripe_done
);

  localparam int DEPTH = 8;

  logic                   ready_pin;
  logic                   valid_pin;
  logic [DEPTH-1:0][26:0] entry;
  logic [3:0]             count;
  logic [3:0]             after;
  logic [2:0]             read_index;
  logic [2:0]             write_index;
  logic                   load;
  logic                   accepted;

  // tready is registered at its pin beside the tvalid that it answered, so only a refused beat stalls the block
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_pin <= 1'b0;
    end else begin
      ready_pin <= tready;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= tvalid;
    end
  end

  assign stall = valid_pin && !ready_pin;
  assign accepted = tvalid && tready;
  assign load = (count != 4'd0) && (!tvalid || accepted);
  assign after = count + 4'(push) - 4'(load);

  // room leaves out this cycle's load, so that the tready pin reaches no pipeline enable in the same cycle
  assign room = count + 4'(push) <= 4'(DEPTH - 4);
  // the stripe counter takes the completion a cycle late, away from the tready pin
  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= accepted && tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      count <= after;
      if (load) begin
        read_index <= read_index + 3'd1;
      end
      if (push) begin
        write_index <= write_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= beat;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      tvalid <= 1'b0;
    end else if (load) begin
      tvalid <= 1'b1;
    end else if (accepted) begin
      tvalid <= 1'b0;
    end
  end

  // the markers are reset with tvalid, so no control output is unknown before the first beat
  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      {tlast, tuser} <= '0;
    end else if (load) begin
      {tlast, tuser} <= entry[read_index][26:24];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tdata <= entry[read_index][23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      no_overflow: assert (!(push && count == 4'(DEPTH) && !load));
    end
  end

endmodule
