module anoa_column_counter (
  input  logic       clk,
  input  logic       reset,
  input  logic       step,
  input  logic       start,
  input  logic [7:0] length,
  output logic       active,
  output logic [7:0] column,
  output logic       last
);

  // column 0 is the step on which start is high
  logic [7:0] remaining;
  logic [7:0] next_column;

  assign active = start || remaining != 8'd0;
  assign column = start ? 8'd0 : next_column;
  assign last = start ? (length == 8'd1) : (remaining == 8'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      next_column <= '0;
    end else if (step) begin
      if (start) begin
        remaining <= length - 8'd1;
        next_column <= 8'd1;
      end else if (remaining != 8'd0) begin
        remaining <= remaining - 8'd1;
        next_column <= next_column + 8'd1;
      end
    end
  end

endmodule
