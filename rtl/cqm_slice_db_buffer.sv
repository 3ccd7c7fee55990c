// Two-entry doorbell buffer behind a registered ready.
module cqm_slice_db_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        db_valid,
  input  logic [7:0]  db_ring,
  input  logic [15:0] db_cons,
  input  logic        db_arm,
  output logic        db_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_ring,
  output logic [15:0] head_cons,
  output logic        head_arm
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready_q;
  logic        push;
  logic        land;                 // entry a push lands in
  logic [24:0] entry_q [2];
  logic [24:0] push_entry;

  assign push       = db_valid && db_ready;
  assign push_entry = {db_arm, db_cons, db_ring};
  assign count_next = count + 2'(push) - 2'(pop);
  assign land       = count[0] ^ pop;

  // CONTROL
  // Ready for the next cycle only if a push then still fits without a pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      ready_q <= 1'b0;
    end else begin
      count   <= count_next;
      ready_q <= !hold && count_next != 2'd2;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push && !land)
      entry_q[0] <= push_entry;
    else if (pop)
      entry_q[0] <= entry_q[1];
    if (push && land)
      entry_q[1] <= push_entry;
  end

  assign db_ready   = ready_q && rst_n;
  assign head_valid = count != '0;
  assign {head_arm, head_cons, head_ring} = entry_q[0];

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 2'd2))
    else $error("doorbell buffer overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count == '0))
    else $error("doorbell buffer pop while empty");

endmodule
