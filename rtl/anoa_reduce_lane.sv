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

  // vertical 1-4-6-4-1
  logic [SUM-1:0] vertical;
  logic [8:0][SUM-1:0] history;
  logic [9:0][SUM-1:0] window;
  logic [8:0] newest;

  always_ff @(posedge clk) begin
    vertical <= SUM'(tap[0]) + SUM'(tap[4]) + (SUM'(tap[1]) << 2) + (SUM'(tap[3]) << 2)
              + (SUM'(tap[2]) << 2) + (SUM'(tap[2]) << 1);
    newest <= first ? 9'd0 : (newest == 9'd511 ? newest : newest + 9'd1);
  end

  always_ff @(posedge clk) begin
    history <= {history[7:0], vertical};
  end

  // window[0] is the newest column
  assign window = {history, vertical};

  // back-to-back rows restart the column count while the last outputs of the row
  // before are still formed, so its right edge is found on a count that runs on
  logic [8:0] tail;

  always_ff @(posedge clk) begin
    tail <= first ? newest + 9'd1 : tail + 9'd1;
  end

  // positions of the five horizontal taps in the window, and the edges
  logic [4:0][3:0] position;
  logic            left_edge;
  logic            right_edge;
  logic            odd;
  logic [8:0]      right;

  assign right = CHROMA ? (newest[1] ? 9'(width) + 9'd2 : 9'(width)) : 9'(width) + 9'd2;

  always_comb begin
    odd = newest[1];
    if (!CHROMA) begin
      position[0] = 4'd6;
      position[1] = 4'd5;
      position[2] = 4'd4;
      position[3] = 4'd3;
      position[4] = 4'd2;
      left_edge = (newest == 9'd4);
    end else if (!odd) begin
      position[0] = 4'd8;
      position[1] = 4'd6;
      position[2] = 4'd4;
      position[3] = 4'd2;
      position[4] = 4'd0;
      left_edge = (newest == 9'd4);
    end else begin
      position[0] = 4'd9;
      position[1] = 4'd7;
      position[2] = 4'd5;
      position[3] = 4'd3;
      position[4] = 4'd1;
      left_edge = (newest == 9'd6);
    end
    right_edge = (newest == right) || (BACK_TO_BACK && tail == right);
  end

  logic [4:0][SUM-1:0] horizontal;

  always_comb begin
    horizontal[0] = left_edge ? window[position[4]] : window[position[0]];
    horizontal[1] = left_edge ? window[position[3]] : window[position[1]];
    horizontal[2] = window[position[2]];
    horizontal[3] = window[position[3]];
    horizontal[4] = right_edge ? window[position[2]] : window[position[4]];
  end

  // horizontal 1-4-6-4-1, then round
  logic [TOTAL-1:0] sum;

  always_ff @(posedge clk) begin
    sum <= TOTAL'(horizontal[0]) + TOTAL'(horizontal[4]) + (TOTAL'(horizontal[1]) << 2)
         + (TOTAL'(horizontal[3]) << 2) + (TOTAL'(horizontal[2]) << 2) + (TOTAL'(horizontal[2]) << 1);
  end

  always_ff @(posedge clk) begin
    result <= BITS'((sum + TOTAL'(128)) >> 8);
  end

endmodule
