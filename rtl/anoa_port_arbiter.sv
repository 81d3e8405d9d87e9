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

  // the most urgent level present at each SRAM, then the lowest port of that level;
  // every level is decoded in parallel so that no comparison runs along the ports
  logic [SRAMS-1:0][7:0][PORTS-1:0] level_request;
  logic [SRAMS-1:0][7:0]            level_present;
  logic [SRAMS-1:0][7:0]            level_chosen;

  always_comb begin
    for (int target = 0; target < SRAMS; target++) begin
      for (int level = 0; level < 8; level++) begin
        for (int port = 0; port < PORTS; port++) begin
          level_request[target][level][port] = request[port] && sram[port] == 2'(target) && urgency[port] == 3'(level);
        end
        level_present[target][level] = |level_request[target][level];
      end
    end
  end

  always_comb begin
    for (int target = 0; target < SRAMS; target++) begin
      for (int level = 0; level < 8; level++) begin
        level_chosen[target][level] = level_present[target][level] && ((level_present[target] >> (level + 1)) == '0);
      end
    end
  end

  // the lowest candidate wins: a log-depth prefix OR marks every port with a lower candidate
  localparam int STAGES = 5;

  always_comb begin
    for (int target = 0; target < SRAMS; target++) begin
      logic [PORTS-1:0] candidates;
      logic [PORTS-1:0] lower;
      candidates = '0;
      for (int level = 0; level < 8; level++) begin
        candidates = candidates | (level_chosen[target][level] ? level_request[target][level] : '0);
      end
      lower = candidates << 1;
      for (int stage = 0; stage < STAGES; stage++) begin
        lower = lower | (lower << (1 << stage));
      end
      select[target] = candidates & ~lower;
    end
    grant = '0;
    for (int target = 0; target < SRAMS; target++) begin
      grant = grant | select[target];
    end
  end

endmodule
