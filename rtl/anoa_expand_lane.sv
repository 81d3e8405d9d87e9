module anoa_expand_lane #(
  parameter int BITS = 10,
  parameter bit CHROMA = 1'b0
) (
  input  logic                        clk,
  input  logic                        window_clk,
  input  logic signed [2:0][BITS:0]   tap,
  input  logic                        odd_row,
  input  logic [7:0]                  column,
  input  logic [7:0]                  width,
  output logic signed [BITS:0]        result
);

  localparam int VERTICAL = BITS + 5;
  localparam int TOTAL = BITS + 9;

  // vertical 1-6-1 on even rows, 4-4 on odd rows, taken at each coarse column
  logic signed [VERTICAL-1:0] next_vertical;
  logic signed [5:0][VERTICAL-1:0] window;

  always_comb begin
    if (odd_row) begin
      next_vertical = (VERTICAL'(signed'(tap[1])) <<< 2) + (VERTICAL'(signed'(tap[2])) <<< 2);
    end else begin
      next_vertical = VERTICAL'(signed'(tap[0])) + VERTICAL'(signed'(tap[2])) + (VERTICAL'(signed'(tap[1])) <<< 2)
                    + (VERTICAL'(signed'(tap[1])) <<< 1);
    end
  end

  // the window shifts once for each coarse column, on its own gated clock
  always_ff @(posedge window_clk) begin
    window <= {window[4:0], next_vertical};
  end

  // window positions of the horizontal taps for the fine column being formed
  logic [2:0] first;
  logic [2:0] second;
  logic [2:0] third;
  logic       odd_column;
  logic [7:0] plane;

  always_comb begin
    plane = CHROMA ? column >> 1 : column;
    odd_column = plane[0];
    if (!CHROMA) begin
      first = 3'd3;
      second = 3'd2;
      third = 3'd1;
      if (!odd_column && column == 8'd0) begin
        first = 3'd1;
      end
      if (!odd_column && column == width - 8'd2) begin
        third = 3'd3;
      end
      if (odd_column && column == width - 8'd1) begin
        second = 3'd4;
      end
    end else begin
      first = odd_column ? 3'd3 : 3'd4;
      second = odd_column ? 3'd1 : 3'd2;
      third = 3'd0;
      if (!odd_column && plane == 8'd0) begin
        first = 3'd0;
      end
      if (!odd_column && plane == (width >> 1) - 8'd2) begin
        third = 3'd4;
      end
      if (odd_column && plane == (width >> 1) - 8'd1) begin
        second = 3'd5;
      end
    end
  end

  // horizontal 1-6-1 or 4-4, then round
  logic signed [TOTAL-1:0] sum;
  logic signed [TOTAL-1:0] a;
  logic signed [TOTAL-1:0] b;
  logic signed [TOTAL-1:0] c;

  // elements of a packed array are unsigned: cast before widening
  assign a = TOTAL'(signed'(window[first]));
  assign b = TOTAL'(signed'(window[second]));
  assign c = TOTAL'(signed'(window[third]));

  always_ff @(posedge clk) begin
    if (odd_column) begin
      sum <= (a <<< 2) + (b <<< 2);
    end else begin
      sum <= a + c + (b <<< 2) + (b <<< 1);
    end
  end

  always_ff @(posedge clk) begin
    result <= (BITS + 1)'((sum + TOTAL'(32)) >>> 6);
  end

endmodule
