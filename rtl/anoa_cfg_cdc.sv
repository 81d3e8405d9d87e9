module anoa_cfg_cdc (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_request,
  output logic        config_done,
  output logic [11:0] config_stripe_rows,
  input  logic [5:0]  core_status_events,
  input  logic [15:0] core_stripe_count,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [11:0] ring_stripe_rows,
  output logic        ring_status_update,
  output logic [5:0]  ring_status_events,
  output logic [15:0] ring_stripe_count
);

  logic [1:0]  sync_settle;
  logic        sync_settled;

  logic        config_pending;
  logic        config_req;
  logic        config_req_synced;
  logic        config_ack;
  logic        config_ack_synced;
  logic        config_load;
  logic        config_loaded;
  logic        config_capture;
  logic [11:0] ring_config_hold;

  logic [5:0]  status_accumulator;
  logic [21:0] core_status_hold;
  logic        status_req;
  logic        status_req_synced;
  logic        status_ack;
  logic        status_ack_synced;
  logic        status_launch;
  logic        status_sample;

  // synchronisers
  anoa_sync u_sync_config_req (
    .clk(ring_clk),
    .reset(ring_reset),
    .d(config_req),
    .q(config_req_synced)
  );

  anoa_sync u_sync_config_ack (
    .clk(clk),
    .reset(reset),
    .d(config_ack),
    .q(config_ack_synced)
  );

  anoa_sync u_sync_status_req (
    .clk(ring_clk),
    .reset(ring_reset),
    .d(status_req),
    .q(status_req_synced)
  );

  anoa_sync u_sync_status_ack (
    .clk(clk),
    .reset(reset),
    .d(status_ack),
    .q(status_ack_synced)
  );

  // The acknowledge synchronisers read 0 for two cycles after a core reset, whatever the ring side holds.
  // No request is raised before they have settled, so that an acknowledge of a previous life is seen and waited out.
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_settle <= 2'b00;
    end else begin
      sync_settle <= {sync_settle[0], 1'b1};
    end
  end

  assign sync_settled = sync_settle[1];

  // configuration, core side
  assign config_capture = config_req && config_ack_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending <= 1'b0;
      config_req <= 1'b0;
      config_done <= 1'b0;
    end else begin
      config_done <= config_capture;
      if (config_request) begin
        config_pending <= 1'b1;
      end else if (config_capture) begin
        config_pending <= 1'b0;
      end
      if (config_capture) begin
        config_req <= 1'b0;
      end else if (config_pending && !config_ack_synced && sync_settled) begin
        config_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_stripe_rows <= 12'd0;
    end else if (config_capture) begin
      config_stripe_rows <= ring_config_hold;
    end
  end

  // configuration, ring side
  assign config_load = config_req_synced && !config_ack && !config_loaded;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_loaded <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      config_loaded <= config_load;
      config_ack <= config_req_synced && (config_ack || config_loaded);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      ring_config_hold <= ring_stripe_rows;
    end
  end

  // status, core side
  assign status_launch = !status_req && !status_ack_synced && sync_settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_req <= 1'b0;
      status_accumulator <= 6'd0;
    end else if (status_launch) begin
      status_req <= 1'b1;
      status_accumulator <= 6'd0;
    end else begin
      if (status_ack_synced) begin
        status_req <= 1'b0;
      end
      status_accumulator <= status_accumulator | core_status_events;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      core_status_hold <= {status_accumulator | core_status_events, core_stripe_count};
    end
  end

  // status, ring side; a transfer already requested when the ring reset ends
  // carries a count and events from before that reset, so it is acknowledged and dropped
  logic       status_stale;
  logic [1:0] ring_settle;

  assign status_sample = status_req_synced && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack <= 1'b0;
      ring_status_update <= 1'b0;
      status_stale <= 1'b1;
      ring_settle <= '0;
    end else begin
      status_ack <= status_req_synced;
      ring_status_update <= status_sample && !status_stale;
      if (ring_settle != 2'd3) begin
        ring_settle <= ring_settle + 2'd1;
      end
      // the synchroniser shows the core's request only two cycles after the reset
      if ((ring_settle == 2'd3 && !status_req_synced) || status_sample) begin
        status_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_sample) begin
      ring_status_events <= core_status_hold[21:16];
      ring_stripe_count <= core_status_hold[15:0];
    end
  end

endmodule
