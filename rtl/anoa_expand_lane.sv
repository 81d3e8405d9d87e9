module anoa_expand_lane #(
  parameter int BITS = 10
) (
  input  logic                        clk,
  input  logic                        window_clk,
  input  logic signed [2:0][BITS:0]   tap,
  input  logic                        odd_row,
  input  logic                        odd_column,
  input  logic [5:0]                  first,
  input  logic [5:0]                  second,
  input  logic [5:0]                  third,
  output logic signed [BITS:0]        result
);

  localparam int VERTICAL = BITS + 5;
  localparam int TOTAL = BITS + 9;

  // the taps are registered one step ahead, and the rounding is folded into the horizontal sum in
  // place of a result register, so the lane latency is unchanged; the window clock follows one step
  // late, and the row parity and tap positions come registered from the engine, shared by its lanes
  logic signed [2:0][BITS:0] tap_q;

  always_ff @(posedge clk) begin
    tap_q <= tap;
  end

  // vertical 1-6-1 on even rows, 4-4 on odd rows, taken at each coarse column
  logic signed [VERTICAL-1:0] next_vertical;
  logic signed [5:0][VERTICAL-1:0] window;

  always_comb begin
    if (odd_row) begin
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
