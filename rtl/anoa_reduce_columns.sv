module anoa_reduce_columns #(
  parameter bit BACK_TO_BACK = 1'b0
) (
  input  logic       clk,
  input  logic       first,
  input  logic [7:0] width,
  output logic       luma_left,
  output logic       luma_right,
  output logic       chroma_odd,
  output logic       chroma_odd_next,
  output logic       chroma_left,
  output logic       chroma_right
);

  // one column count and one set of edges for all lanes of an engine; the first flag is registered
  // beside the lanes' taps
  logic first_q;

  always_ff @(posedge clk) begin
    first_q <= first;
  end

  logic [8:0] newest;
  logic [8:0] newest_next;

  assign newest_next = first_q ? 9'd0 : (newest == 9'd511 ? newest : newest + 9'd1);

  always_ff @(posedge clk) begin
    newest <= newest_next;
  end

  // back-to-back rows restart the column count while the last outputs of the row
  // before are still formed, so its right edge is found on a count that runs on
  logic [8:0] tail;
  logic [8:0] tail_next;

  assign tail_next = first_q ? newest + 9'd1 : tail + 9'd1;

  always_ff @(posedge clk) begin
    tail <= tail_next;
  end

  assign chroma_odd = newest[1];
  assign chroma_odd_next = newest_next[1];

  // edges decoded a column ahead, from the next count and the next width
  logic [8:0] luma_end;
  logic [8:0] chroma_end;

  assign luma_end = 9'(width) + 9'd2;
  assign chroma_end = chroma_odd_next ? 9'(width) + 9'd2 : 9'(width);

  always_ff @(posedge clk) begin
    luma_left <= newest_next == 9'd4;
    luma_right <= (newest_next == luma_end) || (BACK_TO_BACK && tail_next == luma_end);
    chroma_left <= newest_next == (chroma_odd_next ? 9'd6 : 9'd4);
    chroma_right <= (newest_next == chroma_end) || (BACK_TO_BACK && tail_next == chroma_end);
  end

endmodule
