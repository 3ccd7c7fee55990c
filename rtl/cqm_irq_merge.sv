// Interrupt merge with the vector base lookup and the interrupt port.
module cqm_irq_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,          // reset copy for the irq_valid gate

  // slice interrupt queue heads
  input  logic [3:0]       slice_irq_valid,
  input  logic [3:0][7:0]  slice_irq_func,
  input  logic [3:0][4:0]  slice_irq_vec_off,
  input  logic [3:0][15:0] slice_irq_tag,
  output logic [3:0]       slice_irq_pop,
  input  logic [3:0][15:0] entries_accepted,

  // vector base SRAM
  output logic             vec_en,
  output logic             vec_we,
  output logic [7:0]       vec_addr,
  output logic [31:0]      vec_wdata,
  input  logic [31:0]      vec_rdata,

  // configuration
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  input  logic             sweep_start,
  output logic             sweep_busy,

  // interrupt port
  output logic             irq_valid,
  input  logic             irq_ready,
  output logic [7:0]       irq_func,
  output logic [10:0]      irq_vector,

  output logic [3:0][15:0] irqs_accepted,
  output logic             idle
);

  localparam int DEPTH = 5;                      // interrupts in flight, lookup to port

  // count has reached mark in 16-bit wrapping order (the crossbar keeps them within 2^15)
  function automatic logic reached(input logic [15:0] count, input logic [15:0] mark);
    return 16'(count - mark) < 16'h8000;
  endfunction

  logic [2:0] in_flight;
  logic       room_q;
  logic       cfg_pending;
  logic       cfg_go;
  logic       sweep_q;
  logic       accept;

  // RELEASE
  // A head leaves once its slice's accepted prefix has reached its tag. The flag is
  // registered, so a slice that was just popped sits out one cycle until its next head shows.
  logic [3:0] releasable;

  for (genvar s = 0; s < 4; s++) begin : g_release
    always_ff @(posedge clk) begin
      if (!rst_n)
        releasable[s] <= 1'b0;
      else
        releasable[s] <= slice_irq_valid[s] && reached(entries_accepted[s], slice_irq_tag[s]) &&
                         !slice_irq_pop[s];
    end
  end

  // PICK
  logic [1:0] priority_slice;
  logic       pick_valid;
  logic [1:0] pick_slice;
  logic       pick_allowed;

  assign pick_allowed = room_q && !cfg_pending && !sweep_q;

  always_comb begin
    pick_valid = 1'b0;
    pick_slice = '0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] candidate;
      candidate = priority_slice + 2'(i);
      if (!pick_valid && releasable[candidate]) begin
        pick_valid = 1'b1;
        pick_slice = candidate;
      end
    end
    pick_valid = pick_valid && pick_allowed;
  end

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign slice_irq_pop[s] = pick_valid && pick_slice == 2'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_slice <= '0;
    else if (pick_valid)
      priority_slice <= pick_slice + 2'd1;
  end

  // LOOKUP PIPELINE
  logic        lookup_valid;                     // drives the SRAM address
  logic [1:0]  lookup_slice;
  logic [7:0]  lookup_func;
  logic [4:0]  lookup_offset;
  logic        read_valid;                       // SRAM output cycle
  logic [1:0]  read_slice;
  logic [7:0]  read_func;
  logic [4:0]  read_offset;
  logic        base_valid;
  logic [1:0]  base_slice;
  logic [7:0]  base_func;
  logic [4:0]  base_offset;
  logic [10:0] base_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      read_valid   <= 1'b0;
      base_valid   <= 1'b0;
    end else begin
      lookup_valid <= pick_valid;
      read_valid   <= lookup_valid;
      base_valid   <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      lookup_slice  <= pick_slice;
      lookup_func   <= slice_irq_func[pick_slice];
      lookup_offset <= slice_irq_vec_off[pick_slice];
    end
    if (lookup_valid) begin
      read_slice  <= lookup_slice;
      read_func   <= lookup_func;
      read_offset <= lookup_offset;
    end
    if (read_valid) begin
      base_slice  <= read_slice;
      base_func   <= read_func;
      base_offset <= read_offset;
      base_value  <= vec_rdata[10:0];
    end
  end

  // OUTPUT QUEUE
  // The port register is fed by the newest lookup when nothing waits, else by the oldest
  // waiting entry. A lookup result is always written into the waiting slot at the write
  // pointer, which only advances when the result has to wait, so irq_ready steers pointers
  // and the port register alone.
  localparam int WAIT_DEPTH = DEPTH - 1;

  logic                        port_valid;
  logic [1:0]                  port_slice;
  logic [7:0]                  port_func;
  logic [10:0]                 port_vector;
  logic [WAIT_DEPTH-1:0][20:0] wait_entry;     // slice, function, vector
  logic [1:0]                  wait_write;
  logic [1:0]                  wait_read;
  logic [2:0]                  wait_count;
  logic [20:0]                 new_entry;
  logic                        wait_empty;
  logic                        port_from_wait;
  logic                        port_from_new;
  logic                        new_waits;

  assign irq_valid  = port_valid && port_rst_n;
  assign accept     = irq_valid && irq_ready;
  assign irq_func   = port_func;
  assign irq_vector = port_vector;

  assign new_entry      = {base_slice, base_func, base_value + 11'(base_offset)};
  assign wait_empty     = wait_count == '0;
  assign port_from_wait = accept && !wait_empty;
  assign port_from_new  = base_valid && wait_empty && (!port_valid || accept);
  assign new_waits      = base_valid && !port_from_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      wait_write <= '0;
      wait_read  <= '0;
      wait_count <= '0;
    end else begin
      port_valid <= port_from_wait || port_from_new || (port_valid && !accept);
      if (new_waits)
        wait_write <= wait_write + 2'd1;
      if (port_from_wait)
        wait_read <= wait_read + 2'd1;
      wait_count <= wait_count + 3'(new_waits) - 3'(port_from_wait);
    end
  end

  always_ff @(posedge clk) begin
    if (port_from_wait || port_from_new)
      {port_slice, port_func, port_vector} <= wait_empty ? new_entry : wait_entry[wait_read];
  end

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_wait
    always_ff @(posedge clk) begin
      if (base_valid && wait_write == 2'(i))
        wait_entry[i] <= new_entry;
    end
  end

  // CREDITS
  logic [2:0] in_flight_next;

  assign in_flight_next = in_flight + 3'(pick_valid) - 3'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      room_q    <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      room_q    <= in_flight_next < 3'(DEPTH);
    end
  end

  // ACCEPTED COUNTS
  // Counted a cycle after the transfer, which only delays the fence.
  logic       accepted_q;
  logic [1:0] accepted_slice;

  always_ff @(posedge clk) begin
    if (!rst_n)
      accepted_q <= 1'b0;
    else
      accepted_q <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      accepted_slice <= port_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      irqs_accepted <= '0;
    else
      for (int s = 0; s < 4; s++)
        irqs_accepted[s] <= irqs_accepted[s] + 16'(accepted_q && accepted_slice == 2'(s));
  end

  // CONFIGURATION SLOT
  // A write waits until no interrupt is in flight, so every interrupt that leaves after
  // the write completes has read the new base.
  logic cfg_read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending   <= 1'b0;
      cfg_go        <= 1'b0;
      cfg_read_wait <= 1'b0;
      cfg_ack       <= 1'b0;
    end else begin
      cfg_go        <= cfg_pending && (!cfg_write || in_flight == '0);
      cfg_pending   <= cfg_req || (cfg_pending && cfg_write && in_flight != '0);
      cfg_read_wait <= cfg_go && !cfg_write;
      cfg_ack       <= (cfg_go && cfg_write) || cfg_read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_wait)
      cfg_rdata <= vec_rdata;
  end

  // INIT SWEEP
  logic [7:0] sweep_addr;
  logic       sweep_write;

  assign sweep_write = sweep_q && !lookup_valid && !cfg_go;
  assign sweep_busy  = sweep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q    <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_q    <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_write) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (&sweep_addr)
        sweep_q <= 1'b0;
    end
  end

  // VECTOR BASE SRAM PORT
  assign vec_en    = lookup_valid || cfg_go || sweep_write;
  assign vec_we    = !lookup_valid && (cfg_go ? cfg_write : sweep_write);
  assign vec_addr  = lookup_valid ? lookup_func : (cfg_go ? cfg_addr : sweep_addr);
  assign vec_wdata = cfg_go ? cfg_wdata : '0;

  assign idle = in_flight == '0;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_flight <= 3'(DEPTH))
    else $error("interrupt path credit overrun");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !new_waits || wait_count < 3'(WAIT_DEPTH))
    else $error("interrupt output queue overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(cfg_go && lookup_valid))
    else $error("vector base access collides with a lookup");

endmodule
