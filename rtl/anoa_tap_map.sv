module anoa_tap_map #(
  parameter int TAPS = 3,
  parameter int PORTS = 3
) (
  input  logic [TAPS-1:0][12:0]  row,
  input  logic [TAPS-1:0]        used,
  input  logic [12:0]            live_row,
  input  logic                   live_used,
  output logic [PORTS-1:0][12:0] port_row,
  output logic [PORTS-1:0]       port_used,
  output logic [TAPS-1:0][2:0]   select
);

  // distinct rows get ports in the order the taps first name them; a tap on the
  // live row selects code PORTS
  always_comb begin
    int count;
    port_row = '0;
    port_used = '0;
    select = '0;
    count = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      logic matched;
      matched = 1'b0;
      if (used[tap] && live_used && row[tap] == live_row) begin
        select[tap] = 3'(PORTS);
        matched = 1'b1;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (used[tap] && !matched && port_used[port] && port_row[port] == row[tap]) begin
          select[tap] = 3'(port);
          matched = 1'b1;
        end
      end
      if (used[tap] && !matched && count < PORTS) begin
        port_row[count] = row[tap];
        port_used[count] = 1'b1;
        select[tap] = 3'(count);
        count = count + 1;
      end
    end
  end

endmodule
