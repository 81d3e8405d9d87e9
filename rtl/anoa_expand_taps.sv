module anoa_expand_taps #(
  parameter bit CHROMA = 1'b0
) (
  input  logic       clk,
  input  logic [7:0] column,
  input  logic [7:0] width,
  output logic       odd_column,
  output logic [5:0] first,
  output logic [5:0] second,
  output logic [5:0] third
);

  // window positions of the horizontal taps for every lane of one plane kind; only the column's
  // parity and the three edges that move a tap are registered, decoded a step ahead from the next column
  logic [7:0] plane;
  logic       odd_next;
  logic       first_edge;
  logic       second_edge;
  logic       third_edge;

  assign plane = CHROMA ? column >> 1 : column;
  assign odd_next = plane[0];

  always_ff @(posedge clk) begin
    odd_column <= odd_next;
    if (!CHROMA) begin
      first_edge <= !odd_next && column == 8'd0;
      second_edge <= odd_next && column == width - 8'd1;
      third_edge <= !odd_next && column == width - 8'd2;
    end else begin
      first_edge <= !odd_next && plane == 8'd0;
      second_edge <= odd_next && plane == (width >> 1) - 8'd1;
      third_edge <= !odd_next && plane == (width >> 1) - 8'd2;
    end
  end

  // one-hot, so that each tap is one level of and-or over the window
  always_comb begin
    if (!CHROMA) begin
      first = first_edge ? 6'd1 << 1 : 6'd1 << 3;
      second = second_edge ? 6'd1 << 4 : 6'd1 << 2;
      third = third_edge ? 6'd1 << 3 : 6'd1 << 1;
    end else begin
      first = first_edge ? 6'd1 << 0 : (odd_column ? 6'd1 << 3 : 6'd1 << 4);
      second = second_edge ? 6'd1 << 5 : (odd_column ? 6'd1 << 1 : 6'd1 << 2);
      third = third_edge ? 6'd1 << 4 : 6'd1 << 0;
    end
  end

endmodule
