module tsu_admit #(
  parameter int SLOTS   = 42,
  parameter int CREDITS = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // west events
  input  logic             launch,
  input  logic             group_start,
  output logic [5:0]       group_slot,
  output logic             group_bound,

  // outcome decisions
  input  logic             decide_valid,
  input  logic [2:0]       decide_outcome,
  output logic [5:0]       decide_slot,

  // returns
  input  logic             result_sent,
  input  logic [SLOTS-1:0] returned_mask,
  input  logic             returned,
  input  logic [5:0]       returned_slot,

  // readiness for the next cycle
  output logic             triangle_ready_next,
  output logic             group_ready_next
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [SLOTS-1:0]       free_slots;
  logic [SLOTS-1:0]       free_slots_next;
  logic [5:0]             candidate;
  logic                   candidate_valid;
  logic [5:0]             candidate_next;
  logic                   candidate_valid_next;
  logic [SLOTS-1:0]       candidate_mask;
  logic [5:0]             second;
  logic                   second_valid;

  logic                   bind_empty;
  logic                   bind_single;
  logic [5:0]             bind_head;
  logic                   bind_for_groups;
  logic                   bind_for_groups_next;
  logic                   bind_empty_next;
  logic                   triangle_bound;
  logic                   launch_takes;
  logic                   group_takes;
  logic                   take;
  logic                   bind_push;
  logic                   bind_pop;
  logic [5:0]             launch_slot;

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [CREDIT_BITS-1:0] credits_base;
  logic                   credits_base_some;
  logic                   credits_base_two;
  logic                   credit_free_next;
  logic                   cull_return;

  // binding between triangles and groups
  assign group_bound    = !bind_empty && bind_for_groups;
  assign triangle_bound = !bind_empty && !bind_for_groups;
  assign group_slot     = group_bound ? bind_head : candidate;
  assign launch_slot    = triangle_bound ? bind_head : candidate;

  // a launch and the first beat of its own group in one cycle share the
  // candidate, so at most one slot leaves the free list per cycle
  assign launch_takes = launch && !triangle_bound;
  assign group_takes  = group_start && !group_bound;
  assign take         = launch_takes || group_takes;
  assign bind_push    = launch_takes != group_takes;
  assign bind_pop     = (launch && triangle_bound) || (group_start && group_bound);

  tsu_slot_fifo #(.DEPTH(SLOTS)) u_binding (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (bind_push),
    .push_slot (candidate),
    .pop       (bind_pop),
    .head_slot (bind_head),
    .empty     (bind_empty),
    .single    (bind_single)
  );

  assign bind_empty_next      = (bind_empty && !bind_push) || (bind_single && bind_pop && !bind_push);
  assign bind_for_groups_next = bind_empty ? launch_takes : bind_for_groups;

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_for_groups <= 1'b0;
    end else begin
      bind_for_groups <= bind_for_groups_next;
    end
  end

  // free list
  assign candidate_mask = SLOTS'(1) << candidate;

  tsu_first_set #(.WIDTH(SLOTS)) u_second (
    .bits  (free_slots & ~candidate_mask),
    .found (second_valid),
    .index (second)
  );

  always_comb begin
    free_slots_next = free_slots;
    if (take) begin
      free_slots_next = free_slots_next & ~candidate_mask;
    end
    free_slots_next = free_slots_next | returned_mask;
  end

  // the candidate is always a member of the free list when one exists, and
  // a slot returned in this cycle stands in only when no other is left
  always_comb begin
    if (take) begin
      candidate_valid_next = second_valid || returned;
      candidate_next       = second_valid ? second : returned_slot;
    end else begin
      candidate_valid_next = candidate_valid || returned;
      candidate_next       = candidate_valid ? candidate : returned_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots      <= '1;
      candidate       <= '0;
      candidate_valid <= 1'b1;
    end else begin
      free_slots      <= free_slots_next;
      candidate       <= candidate_next;
      candidate_valid <= candidate_valid_next;
    end
  end

  // slot of each launched triangle, held until its outcome
  tsu_slot_fifo #(.DEPTH(4)) u_in_flight (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (launch),
    .push_slot (launch_slot),
    .pop       (decide_valid),
    .head_slot (decide_slot),
    .empty     (),
    .single    ()
  );

  // result credits
  // the late launch and result_sent only steer a choice of sums formed
  // from registers
  assign cull_return       = decide_valid && decide_outcome != 3'd0;
  assign credits_base      = credits + CREDIT_BITS'(cull_return);
  assign credits_base_some = credits != '0 || cull_return;
  assign credits_base_two  = credits > CREDIT_BITS'(1) || (credits != '0 && cull_return);

  always_comb begin
    case ({launch, result_sent})
      2'b10:   credits_next = credits_base - 1'b1;
      2'b01:   credits_next = credits_base + 1'b1;
      default: credits_next = credits_base;
    endcase
  end

  assign credit_free_next = result_sent || (launch ? credits_base_two : credits_base_some);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // readiness counts what is returned in this cycle
  assign triangle_ready_next = credit_free_next
                            && (candidate_valid_next || (!bind_empty_next && !bind_for_groups_next));
  assign group_ready_next    = candidate_valid_next || (!bind_empty_next && bind_for_groups_next);

endmodule
