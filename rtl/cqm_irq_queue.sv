// Interrupt queue whose head drives the slice's interrupt port from flops.
module cqm_irq_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  push_func,
  input  logic [4:0]  push_vec_off,
  input  logic [15:0] push_tag,
  input  logic        pop,
  output logic        irq_valid,
  output logic [7:0]  irq_func,
  output logic [4:0]  irq_vec_off,
  output logic [15:0] irq_tag,
  output logic        full,                  // registered: no push may happen this cycle
  output logic        empty
);

  // Eight entries absorb a burst of about 16 threshold interrupts at one a cycle, because the
  // merge pops a slice at most every other cycle.
  localparam int DEPTH = 8;

  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  land;                         // entry a push lands in
  logic        head_valid_q;
  logic        full_q;
  logic [28:0] push_entry;
  logic [28:0] entry_q [DEPTH];

  assign push_entry = {push_func, push_vec_off, push_tag};
  assign count_next = count + 4'(push) - 4'(pop);
  assign land       = count - 4'(pop);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      head_valid_q <= 1'b0;
      full_q       <= 1'b0;
    end else begin
      count        <= count_next;
      head_valid_q <= count_next != '0;
      full_q       <= count_next == 4'(DEPTH);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && land == 4'(i))
        entry_q[i] <= push_entry;
      else if (i < DEPTH - 1 && pop && 4'(i + 1) < count)
        entry_q[i] <= entry_q[(i + 1) % DEPTH];
    end
  end

  assign irq_valid = head_valid_q && rst_n;
  assign {irq_func, irq_vec_off, irq_tag} = entry_q[0];
  assign full  = full_q;
  assign empty = !head_valid_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 4'(DEPTH)))
    else $error("interrupt queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid_q))
    else $error("interrupt queue pop while empty");

endmodule
