module tsu_result_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // from the datapath
  input  logic         result_valid,
  input  logic [511:0] result_data,

  // result port
  output logic         res_valid,
  output logic [255:0] res_data,
  output logic         res_last,
  input  logic         res_ready,
  output logic         result_sent
);

  logic         second_pending;
  logic         second_clock;
  logic [255:0] second_data;
  logic [4:0]   write_result;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_data;

  logic [6:0]   stored;
  logic [6:0]   stored_kept;
  logic [5:0]   read_pointer;
  logic         read_next;
  logic         read_issue;
  logic [5:0]   read_address;
  logic         read_last;
  logic [255:0] read_data;
  logic         issue_allowed;
  logic         port_holding;
  logic         queue_clk;

  // queue clock
  tsu_clock_gate u_queue_unit_gate (
    .clk         (clk),
    .enable      (rst || result_valid || second_pending || stored != '0 || read_issue || port_holding),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // queue writes
  // beat 0 goes straight from the packing register in t = 35, and beat 1
  // follows from its own register in t = 36
  tsu_clock_gate u_second_gate (
    .clk         (queue_clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= result_data[511:256];
  end

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      write_result   <= '0;
    end else begin
      second_pending <= result_valid;
      if (second_pending) begin
        write_result <= write_result + 5'd1;
      end
    end
  end

  assign write_enable  = result_valid || second_pending;
  assign write_address = {write_result, second_pending};
  assign write_data    = second_pending ? second_data : result_data[255:0];

  // queue reads
  // a row is read at the earliest in the cycle after its write
  assign stored_kept = stored + 7'(write_enable);
  assign read_next   = (stored != '0 || write_enable) && issue_allowed;

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      stored       <= '0;
      read_pointer <= '0;
      read_issue   <= 1'b0;
      read_address <= '0;
      read_last    <= 1'b0;
    end else begin
      stored       <= read_next ? stored_kept - 7'd1 : stored_kept;
      read_pointer <= read_pointer + 6'(read_next);
      read_issue   <= read_next;
      read_address <= read_pointer;
      read_last    <= read_pointer[0];
    end
  end

  tsu_sram_queue u_sram_q0 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  tsu_sram_queue u_sram_q1 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  tsu_sram_queue u_sram_q2 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128])
  );

  tsu_sram_queue u_sram_q3 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192])
  );

  // result port
  tsu_read_port #(.WIDTH(256), .SIDE(1)) u_port (
    .clk           (queue_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_issue    (read_issue),
    .read_side     (read_last),
    .read_data     (read_data),
    .issue_allowed (issue_allowed),
    .holding       (port_holding),
    .out_valid     (res_valid),
    .out_data      (res_data),
    .out_side      (res_last),
    .out_ready     (res_ready)
  );

  assign result_sent = res_valid && res_ready && res_last;

endmodule
