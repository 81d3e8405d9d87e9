module anoa_port_arbiter #(
  parameter int PORTS = 8,
  parameter int SRAMS = 4
) (
  input  logic [PORTS-1:0]            request,
  input  logic [PORTS-1:0][1:0]       sram,
  input  logic [PORTS-1:0][2:0]       urgency,
  output logic [PORTS-1:0]            grant,
  output logic [SRAMS-1:0][PORTS-1:0] select
);

  // most urgent port first, then the lowest index
  always_comb begin
    for (int target = 0; target < SRAMS; target++) begin
      logic [2:0] best;
      logic       found;
      select[target] = '0;
      best = 3'd0;
      found = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (request[port] && 32'(sram[port]) == target && (!found || urgency[port] > best)) begin
          best = urgency[port];
          found = 1'b1;
        end
      end
      found = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (!found && request[port] && 32'(sram[port]) == target && urgency[port] == best) begin
          select[target][port] = 1'b1;
          found = 1'b1;
        end
      end
    end
    grant = '0;
    for (int target = 0; target < SRAMS; target++) begin
      grant = grant | select[target];
    end
  end

endmodule
