module anoa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_1 <= '0;
      stage_2 <= '0;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
