// simulation model of the 256x64 SRAM for the project's own runs: a write replaces the word, a read
// returns the old word one clock later, and the output is unknown after a clock without access
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] words [0:255];
  integer    index;

  always @(posedge clk) begin
    if (ce_in) begin
      // an unknown address or write enable spoils every word
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1) begin
          words[index] <= 64'bx;
        end
      end else if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
