module tsu_slot_fifo #(
  parameter int DEPTH = 42
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       push,
  input  logic [5:0] push_slot,
  input  logic       pop,
  output logic [5:0] head_slot,
  output logic       empty,
  output logic       single
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][5:0]   entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [5:0]              second_slot;
  logic [COUNT_BITS-1:0]   count;
  logic                    entries_clock;

  // head register
  // the entry behind the head is selected a cycle early, so that the head
  // leaves a register and its users see no pointer decode
  assign read_pointer_next = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

  always_comb begin
    second_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      second_slot = second_slot | (entries[i] & {6{read_pointer_next == POINTER_BITS'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
    end else if (pop) begin
      head_slot <= single ? push_slot : second_slot;
    end else if (empty) begin
      head_slot <= push_slot;
    end
  end

  // occupancy, with the empty and single flags kept in registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      empty         <= 1'b1;
      single        <= 1'b0;
    end else begin
      if (push != pop) begin
        empty  <= pop && single;
        single <= push ? empty : count == COUNT_BITS'(2);
      end
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  tsu_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entries_clock)
  );

  always_ff @(posedge entries_clock) begin
    entries[write_pointer] <= push_slot;
  end

endmodule
