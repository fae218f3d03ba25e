module tsu_ring_regs (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,

  // access from the node
  input  logic         register_write,
  input  logic [7:0]   register_addr,
  input  logic [31:0]  register_write_data,
  output logic [31:0]  register_read_data,
  output logic         snapshot_fresh,

  // ring side of the crossings
  output logic         cfg_req,
  output logic [150:0] cfg_data,
  output logic         clear_req,
  output logic         snap_req,

  // core side, asynchronous here
  input  logic         cfg_ack,
  input  logic         clear_ack,
  input  logic         snap_ack,
  input  logic [255:0] snap_data,
  input  logic         core_rst
);

  localparam logic [31:0] IDENTITY = 32'h5453_0002;

  // front-face select, clamp, bias, scale, cull mode, ymax, ymin, xmax, xmin
  localparam logic [150:0] CONFIG_RESET = {1'b0, 32'd0, 32'd0, 32'd0, 2'b00, 13'h0fff, 13'h1000, 13'h0fff, 13'h1000};

  // staging fields per register 0x04 to 0x09; bit 2 of 0x06 sits apart at bit 150
  localparam int FIELDS = 6;
  localparam int FIELD_LOW [FIELDS]  = '{0, 26, 52, 54, 86, 118};
  localparam int FIELD_HIGH [FIELDS] = '{25, 51, 53, 85, 117, 149};

  logic         cfg_ack_seen;
  logic         clear_ack_seen;
  logic         snap_ack_seen;
  logic         core_rst_seen;

  logic [150:0] staging;
  logic [149:0] staging_write_value;
  logic [150:0] committed;
  logic [255:0] snapshot;

  logic         commit_write;
  logic         clear_write;
  logic         committed_clk;
  logic         holding_clk;
  logic         snapshot_clk;

  logic         cfg_waiting;
  logic         cfg_launch;
  logic         cfg_busy;
  logic         clear_waiting;
  logic         clear_launch;
  logic         clear_active;
  logic         snap_launch;
  logic         snap_copy;
  logic         snap_current;

  // synchronizers
  tsu_sync_bit u_cfg_ack_sync (
    .clk      (ring_clk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_seen)
  );

  tsu_sync_bit u_clear_ack_sync (
    .clk      (ring_clk),
    .async_in (clear_ack),
    .sync_out (clear_ack_seen)
  );

  tsu_sync_bit u_snap_ack_sync (
    .clk      (ring_clk),
    .async_in (snap_ack),
    .sync_out (snap_ack_seen)
  );

  tsu_sync_bit u_core_rst_sync (
    .clk      (ring_clk),
    .async_in (core_rst),
    .sync_out (core_rst_seen)
  );

  // write decode
  assign commit_write = register_write && register_addr == 8'h02;
  assign clear_write  = register_write && register_addr == 8'h03;

  assign staging_write_value = {register_write_data, register_write_data, register_write_data,
                                register_write_data[1:0],
                                register_write_data[28:16], register_write_data[12:0],
                                register_write_data[28:16], register_write_data[12:0]};

  // staging copy
  // the reset opens each gate so that the gated registers load their reset values
  for (genvar field = 0; field < FIELDS; field++) begin : g_staging
    localparam int LOW  = FIELD_LOW[field];
    localparam int HIGH = FIELD_HIGH[field];

    logic            field_clk;
    logic [HIGH:LOW] value;

    tsu_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (ring_rst || (register_write && register_addr == 8'(field + 4))),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (ring_rst) begin
        value <= CONFIG_RESET[HIGH:LOW];
      end else begin
        value <= staging_write_value[HIGH:LOW];
      end
    end

    assign staging[HIGH:LOW] = value;

    // the front-face select joins the transfer at its top, so that every other bit keeps its place
    if (field == 2) begin : g_front_face
      logic front_face;

      always_ff @(posedge field_clk) begin
        if (ring_rst) begin
          front_face <= CONFIG_RESET[150];
        end else begin
          front_face <= register_write_data[2];
        end
      end

      assign staging[150] = front_face;
    end
  end

  // committed copy
  tsu_clock_gate u_committed_gate (
    .clk         (ring_clk),
    .enable      (ring_rst || commit_write),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (ring_rst) begin
      committed <= CONFIG_RESET;
    end else begin
      committed <= staging;
    end
  end

  // configuration transfer
  // a ring reset leaves a transfer waiting, so the reset values are sent
  assign cfg_launch = cfg_waiting && !cfg_req && !cfg_ack_seen && !core_rst_seen && !ring_rst;
  assign cfg_busy   = cfg_waiting || cfg_req || cfg_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_waiting <= 1'b1;
      cfg_req     <= 1'b0;
    end else begin
      cfg_waiting <= commit_write || core_rst_seen || (cfg_waiting && !cfg_launch);
      if (core_rst_seen) begin
        cfg_req <= 1'b0;
      end else if (cfg_launch) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // holding register
  // no reset, so that a ring reset cannot change the settings while the
  // core may be loading them
  tsu_clock_gate u_holding_gate (
    .clk         (ring_clk),
    .enable      (cfg_launch),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    cfg_data <= committed;
  end

  // counter clear
  // a clear withdrawn by a core reset is made again after the reset, because
  // the core may already have counted events that the ring has not seen
  assign clear_launch = clear_waiting && !clear_req && !clear_ack_seen && !core_rst_seen && !ring_rst;
  assign clear_active = clear_waiting || clear_req || clear_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      clear_waiting <= 1'b0;
      clear_req     <= 1'b0;
    end else begin
      clear_waiting <= clear_write || (core_rst_seen && clear_req) || (clear_waiting && !clear_launch);
      if (core_rst_seen) begin
        clear_req <= 1'b0;
      end else if (clear_launch) begin
        clear_req <= 1'b1;
      end else if (clear_ack_seen) begin
        clear_req <= 1'b0;
      end
    end
  end

  // counter snapshot
  assign snap_launch = !snap_req && !snap_ack_seen && !core_rst_seen && !ring_rst;
  assign snap_copy   = snap_req && snap_ack_seen && !core_rst_seen && !ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_req <= 1'b0;
    end else if (core_rst_seen) begin
      snap_req <= 1'b0;
    end else if (snap_launch) begin
      snap_req <= 1'b1;
    end else if (snap_ack_seen) begin
      snap_req <= 1'b0;
    end
  end

  // a snapshot counts as fresh only if its request was raised after the
  // last clear had ended and after the last reset of either domain
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_current   <= 1'b0;
      snapshot_fresh <= 1'b0;
    end else if (clear_write || core_rst_seen) begin
      snap_current   <= 1'b0;
      snapshot_fresh <= 1'b0;
    end else begin
      if (snap_launch) begin
        snap_current <= !clear_active;
      end
      if (snap_copy && snap_current) begin
        snapshot_fresh <= 1'b1;
      end
    end
  end

  tsu_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snap_copy),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snap_data;
  end

  // read
  always_comb begin
    register_read_data = 32'd0;
    case (register_addr)
      8'h00: register_read_data = IDENTITY;
      8'h01: register_read_data = {29'd0, snapshot_fresh, core_rst_seen, cfg_busy};
      8'h04: register_read_data = {3'd0, staging[25:13], 3'd0, staging[12:0]};
      8'h05: register_read_data = {3'd0, staging[51:39], 3'd0, staging[38:26]};
      8'h06: register_read_data = {29'd0, staging[150], staging[53:52]};
      8'h07: register_read_data = staging[85:54];
      8'h08: register_read_data = staging[117:86];
      8'h09: register_read_data = staging[149:118];
      8'h10: register_read_data = snapshot[31:0];
      8'h11: register_read_data = snapshot[63:32];
      8'h12: register_read_data = snapshot[95:64];
      8'h13: register_read_data = snapshot[127:96];
      8'h14: register_read_data = snapshot[159:128];
      8'h15: register_read_data = snapshot[191:160];
      8'h16: register_read_data = snapshot[223:192];
      8'h17: register_read_data = snapshot[255:224];
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
