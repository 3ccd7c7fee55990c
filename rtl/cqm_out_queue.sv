// Output queue of write requests whose head drives the write-request port from flops.
module cqm_out_queue #(
  parameter int DEPTH = 2                    // 2 to 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [375:0] push_entry,           // func, address 52:6, phase, producer, ring, payload
  input  logic         pop,
  output logic         wr_valid,
  output logic [63:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic [7:0]   wr_func,
  output logic         full,                 // registered: no push may happen this cycle
  output logic         empty
);

  localparam int WIDTH = 376;

  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       land;                    // entry a push lands in
  logic             head_valid_q;
  logic             full_q;
  logic [WIDTH-1:0] entry_q [DEPTH];

  assign count_next = count + 3'(push) - 3'(pop);
  assign land       = count - 3'(pop);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      head_valid_q <= 1'b0;
      full_q       <= 1'b0;
    end else begin
      count        <= count_next;
      head_valid_q <= count_next != '0;
      full_q       <= count_next == 3'(DEPTH);
    end
  end

  // ENTRIES
  // A pop shifts every entry down by one, so the head is always entry 0.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             take_push;
    logic             take_shift;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] data_q;

    assign take_push = push && land == 3'(i);
    if (i < DEPTH - 1) begin : g_shift
      assign take_shift = pop && 3'(i + 1) < count;
      assign entry_next = take_push ? push_entry : entry_q[i+1];
    end else begin : g_last
      assign take_shift = 1'b0;
      assign entry_next = push_entry;
    end

    cqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_push || take_shift),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data_q <= entry_next;

    assign entry_q[i] = data_q;
  end

  // HEAD
  logic [7:0]   head_func;
  logic [46:0]  head_addr;
  logic         head_phase;
  logic [15:0]  head_producer;
  logic [7:0]   head_ring;
  logic [295:0] head_payload;

  assign {head_func, head_addr, head_phase, head_producer, head_ring, head_payload} = entry_q[0];

  // The slice knows only its local ring, so ring bits 9:8 of the entry leave as zero.
  // wr_valid leaves straight from its flop because the crossbar pops in the
  // same cycle. The slice's reset follows the top's by one edge, so the flop
  // is already clear in any cycle in which the top reads it.
  assign wr_valid = head_valid_q;
  assign wr_addr  = {11'd0, head_addr, 6'd0};
  assign wr_data  = {head_phase, 189'd0, head_producer, 2'b00, head_ring, head_payload};
  assign wr_func  = head_func;
  assign full     = full_q;
  assign empty    = !head_valid_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 3'(DEPTH)))
    else $error("output queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid_q))
    else $error("output queue pop while empty");

endmodule
