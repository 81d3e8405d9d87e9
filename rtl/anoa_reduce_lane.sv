module anoa_reduce_lane #(
  parameter int BITS = 10,
  parameter bit CHROMA = 1'b0,
  parameter bit BACK_TO_BACK = 1'b0
) (
  input  logic                 clk,
  input  logic [4:0][BITS-1:0] tap,
  input  logic                 first,
  input  logic [7:0]           width,
  output logic [BITS-1:0]      result
);

  localparam int SUM = BITS + 4;
  localparam int TOTAL = BITS + 8;

  // every input is registered before the vertical sum, and the rounding is folded into the
  // horizontal sum in place of a result register, so the lane latency is unchanged
  logic [4:0][BITS-1:0] tap_q;
  logic                 first_q;
  logic [7:0]           width_q;

  always_ff @(posedge clk) begin
    tap_q <= tap;
    first_q <= first;
    width_q <= width;
  end

  // vertical 1-4-6-4-1
  logic [SUM-1:0] vertical;
  logic [8:0][SUM-1:0] history;
  logic [9:0][SUM-1:0] window;
  logic [8:0] newest;
  logic [8:0] newest_next;

  assign newest_next = first_q ? 9'd0 : (newest == 9'd511 ? newest : newest + 9'd1);

  always_ff @(posedge clk) begin
    vertical <= SUM'(tap_q[0]) + SUM'(tap_q[4]) + (SUM'(tap_q[1]) << 2) + (SUM'(tap_q[3]) << 2)
              + (SUM'(tap_q[2]) << 2) + (SUM'(tap_q[2]) << 1);
    newest <= newest_next;
  end

  always_ff @(posedge clk) begin
    history <= {history[7:0], vertical};
  end

  // window[0] is the newest column
  assign window = {history, vertical};

  // back-to-back rows restart the column count while the last outputs of the row
  // before are still formed, so its right edge is found on a count that runs on
  logic [8:0] tail;
  logic [8:0] tail_next;

  assign tail_next = first_q ? newest + 9'd1 : tail + 9'd1;

  always_ff @(posedge clk) begin
    tail <= tail_next;
  end

  // edges decoded a column ahead, from the next count and the next width
  logic       odd_next;
  logic [8:0] right_next;
  logic       left_edge;
  logic       right_edge;
  logic       odd;

  always_comb begin
    odd_next = CHROMA && newest_next[1];
    right_next = (!CHROMA || newest_next[1]) ? 9'(width) + 9'd2 : 9'(width);
  end

  always_ff @(posedge clk) begin
    odd <= odd_next;
    left_edge <= newest_next == (odd_next ? 9'd6 : 9'd4);
    right_edge <= (newest_next == right_next) || (BACK_TO_BACK && tail_next == right_next);
  end

  // positions of the five horizontal taps in the window
  logic [4:0][3:0] position;

  always_comb begin
    if (!CHROMA) begin
      position[0] = 4'd6;
      position[1] = 4'd5;
      position[2] = 4'd4;
      position[3] = 4'd3;
      position[4] = 4'd2;
    end else if (!odd) begin
      position[0] = 4'd8;
      position[1] = 4'd6;
      position[2] = 4'd4;
      position[3] = 4'd2;
      position[4] = 4'd0;
    end else begin
      position[0] = 4'd9;
      position[1] = 4'd7;
      position[2] = 4'd5;
      position[3] = 4'd3;
      position[4] = 4'd1;
    end
  end

  // the three taps that reflect at the edges
  logic [SUM-1:0] outer_left;
  logic [SUM-1:0] inner_left;
  logic [SUM-1:0] outer_right;

  always_comb begin
    outer_left = left_edge ? window[position[4]] : window[position[0]];
    inner_left = left_edge ? window[position[3]] : window[position[1]];
    outer_right = right_edge ? window[position[2]] : window[position[4]];
  end

  // the centre and inner right taps never move at the edges, so their share of the sum is formed a
  // column ahead from the window before it shifts
  logic [TOTAL-1:0] inner_next;
  logic [TOTAL-1:0] inner;

  always_comb begin
    if (CHROMA && odd_next) begin
      inner_next = (TOTAL'(window[2]) << 2) + (TOTAL'(window[4]) << 2) + (TOTAL'(window[4]) << 1);
    end else if (CHROMA) begin
      inner_next = (TOTAL'(window[1]) << 2) + (TOTAL'(window[3]) << 2) + (TOTAL'(window[3]) << 1);
    end else begin
      inner_next = (TOTAL'(window[2]) << 2) + (TOTAL'(window[3]) << 2) + (TOTAL'(window[3]) << 1);
    end
  end

  always_ff @(posedge clk) begin
    inner <= inner_next;
  end

  // horizontal 1-4-6-4-1 with the rounding constant
  logic [TOTAL-1:0] sum;

  always_ff @(posedge clk) begin
    sum <= TOTAL'(outer_left) + TOTAL'(outer_right) + (TOTAL'(inner_left) << 2) + inner + TOTAL'(128);
  end

  assign result = sum[TOTAL-1:8];

endmodule
