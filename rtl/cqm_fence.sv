// Fence snapshot of the slices' produced counts and its completion flag.
module cqm_fence (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0][15:0] produced,
  input  logic [3:0][15:0] irq_count,
  input  logic [3:0][15:0] entries_accepted,
  input  logic [3:0][15:0] irqs_accepted,
  output logic             done
);

  logic [3:0][15:0] entry_mark;
  logic [3:0][15:0] irq_mark;
  logic [3:0]       entries_met;
  logic [3:0]       irqs_met;

  // Counts wrap at 16 bits, so a count has reached its mark when the difference is below 2^15.
  function automatic logic reached(input logic [15:0] count, input logic [15:0] mark);
    return 16'(count - mark) < 16'h8000;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_mark <= '0;
      irq_mark   <= '0;
    end else if (start) begin
      entry_mark <= produced;
      irq_mark   <= irq_count;
    end
  end

  // MET FLAGS
  // Until it is met, an accepted count trails its mark by less than 2^15: the crossbar
  // holds a slice's entries back, and interrupts wait in queues of a few entries. Once
  // met a count runs on without bound, so each flag is kept until the next snapshot.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      entries_met <= '0;
      irqs_met    <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        entries_met[s] <= entries_met[s] || reached(entries_accepted[s], entry_mark[s]);
        irqs_met[s]    <= irqs_met[s] || reached(irqs_accepted[s], irq_mark[s]);
      end
    end
  end

  assign done = &{entries_met, irqs_met};

endmodule
