module tsu_core_link (
  input  logic         clk,
  input  logic         counter_clk,
  input  logic         rst,
  input  logic         scan_en,

  // ring side of the crossings
  input  logic         cfg_req,
  input  logic [150:0] cfg_data,
  output logic         cfg_ack,
  input  logic         clear_req,
  output logic         clear_ack,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic         core_reset,

  // drain
  input  logic         busy,
  input  logic         launch_possible,
  output logic         config_ready,

  // counter actions
  output logic         counter_clear,
  output logic         snapshot_load,
  output logic         link_pending,

  // core configuration
  output logic [12:0]  scissor_xmin,
  output logic [12:0]  scissor_xmax,
  output logic [12:0]  scissor_ymin,
  output logic [12:0]  scissor_ymax,
  output logic [2:0]   cull_mode,
  output logic [31:0]  offset_scale,
  output logic [31:0]  offset_bias,
  output logic [31:0]  offset_clamp
);

  logic cfg_seen;
  logic clear_seen;
  logic snap_seen;
  logic config_loaded;
  logic config_pending;
  logic config_load;
  logic config_clock;

  tsu_sync_bit u_cfg_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (cfg_seen)
  );

  tsu_sync_bit u_clear_sync (
    .clk      (clk),
    .async_in (clear_req),
    .sync_out (clear_seen)
  );

  tsu_sync_bit u_snap_sync (
    .clk      (clk),
    .async_in (snap_req),
    .sync_out (snap_seen)
  );

  // configuration transfer
  assign config_pending = cfg_seen && !cfg_ack;
  assign config_load    = config_pending && !busy && !launch_possible;
  assign config_ready   = config_loaded && !config_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack       <= 1'b0;
      config_loaded <= 1'b0;
    end else begin
      if (config_load) begin
        cfg_ack       <= 1'b1;
        config_loaded <= 1'b1;
      end else if (!cfg_seen) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  tsu_clock_gate u_config_gate (
    .clk         (counter_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    scissor_xmin <= cfg_data[12:0];
    scissor_xmax <= cfg_data[25:13];
    scissor_ymin <= cfg_data[38:26];
    scissor_ymax <= cfg_data[51:39];
    cull_mode    <= {cfg_data[150], cfg_data[53:52]};
    offset_scale <= cfg_data[85:54];
    offset_bias  <= cfg_data[117:86];
    offset_clamp <= cfg_data[149:118];
  end

  // counter clear and snapshot
  // the ring may still be copying the snapshot when a core reset begins, and
  // the reset holds the ack low, so the load is masked to keep the copy whole
  assign counter_clear = clear_seen && !clear_ack && !rst;
  assign snapshot_load = snap_seen && !snap_ack && !rst;

  // a request that is seen and not yet acknowledged opens the counters' clock
  assign link_pending = config_pending || (clear_seen && !clear_ack) || (snap_seen && !snap_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_ack <= 1'b0;
      snap_ack  <= 1'b0;
    end else begin
      clear_ack <= clear_seen;
      snap_ack  <= snap_seen;
    end
  end

  // the ring synchronizes this, so it must leave a register and not the
  // inverter of the reset synchronizer
  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

endmodule
