// Entry formatter: builds the entry's host address and data and pushes the queues.
module cqm_entry_fmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         load,
  input  logic         in_valid,
  input  logic         in_entry,
  input  logic         in_fire,
  input  logic [295:0] in_payload,         // cookie, queue, record
  input  logic [7:0]   in_ring,
  input  logic [15:0]  in_producer,
  input  logic [39:0]  in_base,
  input  logic [14:0]  in_slot,            // producer modulo the ring size
  input  logic         in_phase,
  input  logic [7:0]   in_func,
  input  logic [4:0]   in_vec_off,
  input  logic [15:0]  in_tag,

  output logic         out_push,
  output logic [375:0] out_entry,
  output logic         irq_push,
  output logic [7:0]   irq_func,
  output logic [4:0]   irq_vec_off,
  output logic [15:0]  irq_tag,
  output logic         busy
);

  logic         entry_q;
  logic         fire_q;
  logic         data_clk;
  logic [295:0] payload_q;
  logic [7:0]   ring_q;
  logic [15:0]  producer_q;
  logic [39:0]  base_q;
  logic [14:0]  slot_q;
  logic         phase_q;
  logic [7:0]   func_q;
  logic [4:0]   vec_off_q;
  logic [15:0]  tag_q;

  // F REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q <= 1'b0;
      fire_q  <= 1'b0;
    end else if (load) begin
      entry_q <= in_entry;
      fire_q  <= in_fire;
    end
  end

  cqm_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (load && in_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    payload_q   <= in_payload;
    ring_q      <= in_ring;
    producer_q  <= in_producer;
    base_q      <= in_base;
    slot_q      <= in_slot;
    phase_q     <= in_phase;
    func_q      <= in_func;
    vec_off_q   <= in_vec_off;
    tag_q       <= in_tag;
  end

  // ADDRESS
  logic [46:0] line_addr;                  // host address bits 52:6

  assign line_addr = {1'b0, base_q, 6'd0} + {32'd0, slot_q};

  assign out_push  = entry_q && !stall;
  assign out_entry = {func_q, line_addr, phase_q, producer_q, ring_q, payload_q};

  assign irq_push    = fire_q && !stall;
  assign irq_func    = func_q;
  assign irq_vec_off = vec_off_q;
  assign irq_tag     = tag_q;

  assign busy = entry_q || fire_q;

endmodule
