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

  // every input is registered one step ahead, and the rounding is folded into the horizontal sum in
  // place of a result register, so the lane latency is unchanged; the window clock follows one step late
  logic signed [2:0][BITS:0] tap_q;
  logic                      odd_row_q;

  always_ff @(posedge clk) begin
    tap_q <= tap;
    odd_row_q <= odd_row;
  end

  // vertical 1-6-1 on even rows, 4-4 on odd rows, taken at each coarse column
  logic signed [VERTICAL-1:0] next_vertical;
  logic signed [5:0][VERTICAL-1:0] window;

  always_comb begin
    if (odd_row_q) begin
      next_vertical = (VERTICAL'(signed'(tap_q[1])) <<< 2) + (VERTICAL'(signed'(tap_q[2])) <<< 2);
    end else begin
      next_vertical = VERTICAL'(signed'(tap_q[0])) + VERTICAL'(signed'(tap_q[2])) + (VERTICAL'(signed'(tap_q[1])) <<< 2)
                    + (VERTICAL'(signed'(tap_q[1])) <<< 1);
    end
  end

  // the window shifts once for each coarse column, on its own gated clock
  always_ff @(posedge window_clk) begin
    window <= {window[4:0], next_vertical};
  end

  // window positions of the horizontal taps, decoded a step ahead from the next column
  logic [2:0] first_next;
  logic [2:0] second_next;
  logic [2:0] third_next;
  logic       odd_next;
  logic [7:0] plane;

  always_comb begin
    plane = CHROMA ? column >> 1 : column;
    odd_next = plane[0];
    if (!CHROMA) begin
      first_next = 3'd3;
      second_next = 3'd2;
      third_next = 3'd1;
      if (!odd_next && column == 8'd0) begin
        first_next = 3'd1;
      end
      if (!odd_next && column == width - 8'd2) begin
        third_next = 3'd3;
      end
      if (odd_next && column == width - 8'd1) begin
        second_next = 3'd4;
      end
    end else begin
      first_next = odd_next ? 3'd3 : 3'd4;
      second_next = odd_next ? 3'd1 : 3'd2;
      third_next = 3'd0;
      if (!odd_next && plane == 8'd0) begin
        first_next = 3'd0;
      end
      if (!odd_next && plane == (width >> 1) - 8'd2) begin
        third_next = 3'd4;
      end
      if (odd_next && plane == (width >> 1) - 8'd1) begin
        second_next = 3'd5;
      end
    end
  end

  // one-hot, so that each tap is one level of and-or over the window
  logic [5:0] first;
  logic [5:0] second;
  logic [5:0] third;
  logic       odd_column;

  always_ff @(posedge clk) begin
    first <= 6'd1 << first_next;
    second <= 6'd1 << second_next;
    third <= 6'd1 << third_next;
    odd_column <= odd_next;
  end

  // horizontal 1-6-1 or 4-4 with the rounding constant
  logic signed [TOTAL-1:0] sum;
  logic signed [TOTAL-1:0] a;
  logic signed [TOTAL-1:0] b;
  logic signed [TOTAL-1:0] c;

  logic [VERTICAL-1:0] tap_first;
  logic [VERTICAL-1:0] tap_second;
  logic [VERTICAL-1:0] tap_third;

  always_comb begin
    tap_first = '0;
    tap_second = '0;
    tap_third = '0;
    for (int index = 0; index < 6; index++) begin
      tap_first = tap_first | ({VERTICAL{first[index]}} & window[index]);
      tap_second = tap_second | ({VERTICAL{second[index]}} & window[index]);
      tap_third = tap_third | ({VERTICAL{third[index]}} & window[index]);
    end
  end

  // elements of a packed array are unsigned: cast before widening
  assign a = TOTAL'(signed'(tap_first));
  assign b = TOTAL'(signed'(tap_second));
  assign c = TOTAL'(signed'(tap_third));

  always_ff @(posedge clk) begin
    if (odd_column) begin
      sum <= (a <<< 2) + (b <<< 2) + TOTAL'(32);
    end else begin
      sum <= a + c + (b <<< 2) + (b <<< 1) + TOTAL'(32);
    end
  end

  assign result = sum[BITS+6:6];

endmodule
