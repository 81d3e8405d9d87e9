module anoa_port_arbiter #(
  parameter int PORTS = 8,
  parameter int SRAMS = 4,
  parameter int FIRST_WRITE = 0
) (
  input  logic [PORTS-1:0]            request,
  input  logic [PORTS-1:0][1:0]       sram,
  input  logic [PORTS-1:0][2:0]       urgency,
  output logic [PORTS-1:0]            grant,
  output logic [SRAMS-1:0][PORTS-1:0] select,
  output logic [SRAMS-1:0][PORTS-1:0] write_select
);

  // the most urgent request at each SRAM wins, the lower port on a tie; every pair of ports is
  // compared at once, so the depth is one comparison and one wide AND whatever the port count
  logic [PORTS-1:0][PORTS-1:0] beaten;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        if (other == port) begin
          beaten[port][other] = 1'b0;
        end else if (other < port) begin
          beaten[port][other] = request[other] && sram[other] == sram[port] && urgency[other] >= urgency[port];
        end else begin
          beaten[port][other] = request[other] && sram[other] == sram[port] && urgency[other] > urgency[port];
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      grant[port] = request[port] && beaten[port] == '0;
    end
    for (int target = 0; target < SRAMS; target++) begin
      for (int port = 0; port < PORTS; port++) begin
        select[target][port] = grant[port] && sram[port] == 2'(target);
      end
    end
  end

  // the write data follows the winner among the write ports alone, which is the winner whenever a
  // write wins, and the data pins are not used on a read; it skips the comparisons with the reads
  logic [PORTS-1:0] write_grant;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      write_grant[port] = port >= FIRST_WRITE && request[port];
      for (int other = FIRST_WRITE; other < PORTS; other++) begin
        if (other != port && beaten[port][other]) begin
          write_grant[port] = 1'b0;
        end
      end
    end
    for (int target = 0; target < SRAMS; target++) begin
      for (int port = 0; port < PORTS; port++) begin
        write_select[target][port] = write_grant[port] && sram[port] == 2'(target);
      end
    end
  end

endmodule
