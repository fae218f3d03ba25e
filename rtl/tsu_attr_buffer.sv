module tsu_attr_buffer #(
  parameter int SLOTS = 42
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // attribute port
  input  logic             attr_valid,
  input  logic [255:0]     attr_data,
  input  logic             attr_last,
  output logic             attr_ready,

  // attribute output port
  output logic             aout_valid,
  output logic [255:0]     aout_data,
  output logic             aout_last,
  input  logic             aout_ready,

  // admission
  output logic             group_start,
  input  logic [5:0]       group_slot,
  input  logic             group_bound,
  input  logic             group_ready_next,
  output logic [SLOTS-1:0] returned_mask,
  output logic             returned,
  output logic [5:0]       returned_slot,

  // outcomes and results
  input  logic             decide_valid,
  input  logic [2:0]       decide_outcome,
  input  logic [5:0]       decide_slot,
  input  logic             result_pending,
  input  logic             result_sent,
  output logic             protocol_error
);

  logic [SLOTS-1:0][1:0] beat_count;
  logic [SLOTS-1:0]      group_done;
  logic [SLOTS-1:0]      culled;

  logic                  accept;
  logic [1:0]            beat_index;
  logic                  first;
  logic                  beat_last;
  logic [5:0]            current_slot;
  logic [5:0]            beat_slot;
  logic                  beat_culled;
  logic                  culled_at_group;
  logic                  culled_at_current;
  logic                  done_at_decide;
  logic                  decide_cull;
  logic                  decide_free;
  logic                  attr_free;
  logic                  aout_free;
  logic [5:0]            aout_free_slot;
  logic                  next_first;

  logic                  port_clock;
  logic [255:0]          write_data;
  logic [6:0]            write_row;
  logic                  write_enable;

  logic                  survivor_push;
  logic                  survivor_empty;
  logic [5:0]            head_slot;
  logic [5:0]            tokens;
  logic [5:0]            tokens_kept;
  logic [1:0]            out_beat;
  logic [1:0]            head_count;
  logic                  head_done;
  logic                  beat_available;
  logic                  beat_final;
  logic                  read_next;
  logic                  group_finish;
  logic                  read_issue;
  logic [6:0]            read_row;
  logic [6:0]            read_side;
  logic [255:0]          read_data;
  logic                  issue_allowed;
  logic [6:0]            out_side;
  logic                  port_holding;
  logic                  read_clk;

  // group tracking
  assign accept         = attr_valid && attr_ready;
  assign first          = beat_index == 2'd0;
  assign beat_last      = attr_last || beat_index == 2'd2;
  assign group_start    = accept && first;
  assign protocol_error = accept && beat_index == 2'd2 && !attr_last;
  assign beat_slot      = first ? group_slot : current_slot;
  assign next_first     = accept ? beat_last : first;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index   <= 2'd0;
      current_slot <= '0;
      attr_ready   <= 1'b0;
    end else begin
      if (accept) begin
        beat_index   <= beat_last ? 2'd0 : beat_index + 2'd1;
        current_slot <= beat_slot;
      end
      attr_ready <= !next_first || group_ready_next;
    end
  end

  // slot state lookups
  // and-or selection, so that no slot number past the last slot is read
  always_comb begin
    culled_at_group   = 1'b0;
    culled_at_current = 1'b0;
    done_at_decide    = 1'b0;
    head_count        = 2'd0;
    head_done         = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      culled_at_group   = culled_at_group | (culled[i] & group_slot == 6'(i));
      culled_at_current = culled_at_current | (culled[i] & current_slot == 6'(i));
      done_at_decide    = done_at_decide | (group_done[i] & decide_slot == 6'(i));
      head_count        = head_count | (beat_count[i] & {2{head_slot == 6'(i)}});
      head_done         = head_done | (group_done[i] & head_slot == 6'(i));
    end
  end

  // dropped and culled triangles
  // an outcome that meets the group's last beat is seen here, so exactly one
  // side returns the slot. A slot fresh from the free list has no outcome yet.
  assign decide_cull = decide_valid && decide_outcome != 3'd0;
  assign beat_culled = first ? group_bound && (culled_at_group || (decide_cull && decide_slot == group_slot))
                             : culled_at_current || (decide_cull && decide_slot == current_slot);
  assign attr_free   = accept && beat_last && beat_culled;
  assign decide_free = decide_cull && done_at_decide;

  // returned slots
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      returned_mask[i] = (aout_free && aout_free_slot == 6'(i))
                      || (decide_free && decide_slot == 6'(i))
                      || (attr_free && beat_slot == 6'(i));
    end
  end

  assign returned      = aout_free || decide_free || attr_free;
  assign returned_slot = aout_free ? aout_free_slot : decide_free ? decide_slot : beat_slot;

  // slot state, cleared when the slot is returned
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst || returned_mask[i]) begin
        beat_count[i] <= 2'd0;
        group_done[i] <= 1'b0;
        culled[i]     <= 1'b0;
      end else begin
        if (accept && beat_slot == 6'(i)) begin
          beat_count[i] <= beat_count[i] + 2'd1;
          group_done[i] <= group_done[i] || beat_last;
        end
        if (decide_cull && decide_slot == 6'(i)) begin
          culled[i] <= 1'b1;
        end
      end
    end
  end

  // port register and buffer writes
  tsu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    write_data <= attr_data;
    write_row  <= {beat_slot, 1'b0} + 7'(beat_slot) + 7'(beat_index);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept && !beat_culled;
    end
  end

  // read side clock
  // result_pending (res_valid) stands for result_sent, which adds a token, and decide_valid for a survivor's push
  tsu_clock_gate u_read_unit_gate (
    .clk         (clk),
    .enable      (rst || decide_valid || !survivor_empty || read_issue || port_holding || result_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // surviving triangles in order
  assign survivor_push = decide_valid && decide_outcome == 3'd0;

  tsu_slot_fifo #(.DEPTH(SLOTS)) u_survivors (
    .clk       (read_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (survivor_push),
    .push_slot (decide_slot),
    .pop       (group_finish),
    .head_slot (head_slot),
    .empty     (survivor_empty),
    .single    ()
  );

  // output sequencer
  // a group may start once its result has left, and a beat is read only
  // in a cycle after its write
  assign beat_available = tokens != '0 && !survivor_empty && head_count > out_beat;
  assign beat_final     = head_done && head_count == out_beat + 2'd1;
  assign read_next      = beat_available && issue_allowed;
  assign tokens_kept    = tokens + 6'(result_sent);
  assign group_finish   = read_next && beat_final;

  always_ff @(posedge read_clk) begin
    if (rst) begin
      tokens     <= '0;
      out_beat   <= 2'd0;
      read_issue <= 1'b0;
      read_row   <= '0;
      read_side  <= '0;
    end else begin
      tokens <= group_finish ? tokens_kept - 6'd1 : tokens_kept;
      if (read_next) begin
        out_beat <= beat_final ? 2'd0 : out_beat + 2'd1;
      end
      read_issue <= read_next;
      read_row   <= {head_slot, 1'b0} + 7'(head_slot) + 7'(out_beat);
      read_side  <= {beat_final, head_slot};
    end
  end

  tsu_sram_attr u_sram_a0 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_row),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[63:0])
  );

  tsu_sram_attr u_sram_a1 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_row),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[127:64])
  );

  tsu_sram_attr u_sram_a2 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_row),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[191:128])
  );

  tsu_sram_attr u_sram_a3 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_row),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data[255:192])
  );

  // attribute output port
  tsu_read_port #(.WIDTH(256), .SIDE(7)) u_port (
    .clk           (read_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_issue    (read_issue),
    .read_side     (read_side),
    .read_data     (read_data),
    .issue_allowed (issue_allowed),
    .holding       (port_holding),
    .out_valid     (aout_valid),
    .out_data      (aout_data),
    .out_side      (out_side),
    .out_ready     (aout_ready)
  );

  assign aout_last      = out_side[6];
  assign aout_free      = aout_valid && aout_ready && aout_last;
  assign aout_free_slot = out_side[5:0];

endmodule
