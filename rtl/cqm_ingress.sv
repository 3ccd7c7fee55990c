// Engine completion port, queue map lookup and event FIFO toward the steer unit.
module cqm_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,               // reset copy for the cmpl_ready gate
  input  logic         scan_en,

  // engine port
  input  logic         cmpl_valid,
  output logic         cmpl_ready,
  input  logic [255:0] cmpl_record,
  input  logic         port_enable,

  // map SRAM
  output logic         map_en,
  output logic         map_we,
  output logic [10:0]  map_addr,
  output logic [38:0]  map_wdata,
  input  logic [38:0]  map_rdata,

  // configuration
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [38:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [38:0]  cfg_rdata,

  input  logic         sweep_start,
  output logic         sweep_busy,

  // FIFO toward the steer unit
  output logic         offer_valid,
  output logic [1:0]   offer_slice,
  input  logic         head_pop,                 // registered grant of the head
  output logic [7:0]   head_ring,
  output logic [27:0]  head_cookie,
  output logic [255:0] head_record,

  output logic         drop_unmapped,
  output logic         idle
);

  localparam int DEPTH = 5;

  // Slot pointers are one-hot, since the depth is not a power of two.
  function automatic logic [DEPTH-1:0] next_slot(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  // PORT REGISTER
  logic         ready_q;
  logic         accept;
  logic         port_valid;
  logic [255:0] port_record;

  assign cmpl_ready = ready_q && port_rst_n;
  assign accept     = cmpl_valid && cmpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  // Loaded every cycle; port_valid marks the cycles that carry a record.
  always_ff @(posedge clk)
    port_record <= cmpl_record;

  // CONFIGURATION SLOT
  logic cfg_pending;
  logic cfg_go;
  logic cfg_read_wait;

  // An access goes in a cycle after ready was low, when the port register is sure to be empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending   <= 1'b0;
      cfg_go        <= 1'b0;
      cfg_read_wait <= 1'b0;
      cfg_ack       <= 1'b0;
    end else begin
      cfg_go        <= cfg_pending && !ready_q;
      cfg_pending   <= cfg_req || (cfg_pending && ready_q);
      cfg_read_wait <= cfg_go && !cfg_write;
      cfg_ack       <= (cfg_go && cfg_write) || cfg_read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_wait)
      cfg_rdata <= map_rdata;
  end

  // INIT SWEEP
  logic        sweep_q;
  logic [10:0] sweep_addr;
  logic        sweep_write;

  assign sweep_write = sweep_q && !port_valid && !cfg_go;
  assign sweep_busy  = sweep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q    <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_q    <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_write) begin
      sweep_addr <= sweep_addr + 11'd1;
      if (&sweep_addr)
        sweep_q <= 1'b0;
    end
  end

  // MAP SRAM PORT
  assign map_en    = port_valid || cfg_go || sweep_write;
  assign map_we    = !port_valid && (cfg_go ? cfg_write : sweep_write);
  assign map_addr  = port_valid ? port_record[10:0] : (cfg_go ? cfg_addr : sweep_addr);
  assign map_wdata = cfg_go ? cfg_wdata : '0;

  // EVENT FIFO
  // An entry takes a slot when its record leaves the port register, and the slot takes the
  // map word a cycle later. The records themselves wait in their own queue further down.
  // The steer unit grants from registered state, and the head leaves a cycle after its grant,
  // so while a grant is pending the entry behind the head is offered.
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] lookup_ptr;
  logic [DEPTH-1:0] offer_ptr;
  logic             lookup_valid;
  logic [DEPTH-1:0] slot_full;
  logic [DEPTH-1:0] slot_mapped;
  logic [DEPTH-1:0] slot_ready;
  logic [38:0]      slot_map [DEPTH];
  logic [2:0]       used;
  logic             head_ready;
  logic             head_mapped;                 // map entry valid
  logic [DEPTH-1:0] behind_ptr;
  logic [35:0]      current_target;              // ring and cookie
  logic [35:0]      behind_target;
  logic             drop;
  logic             pop;

  assign slot_ready = slot_full & slot_mapped;
  assign behind_ptr = next_slot(read_ptr);
  assign offer_ptr  = head_pop ? behind_ptr : read_ptr;

  // One-hot selects, so every read is an AND-OR of the slots.
  always_comb begin
    head_ready     = 1'b0;
    head_mapped    = 1'b0;
    current_target = '0;
    behind_target  = '0;
    offer_valid    = 1'b0;
    offer_slice    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_ready     = head_ready     | (read_ptr[i] & slot_ready[i]);
      head_mapped    = head_mapped    | (read_ptr[i] & slot_map[i][38]);
      current_target = current_target | ({36{read_ptr[i]}} & slot_map[i][35:0]);
      behind_target  = behind_target  | ({36{behind_ptr[i]}} & slot_map[i][35:0]);
      offer_valid    = offer_valid    | (offer_ptr[i] & slot_ready[i] & slot_map[i][38]);
      offer_slice    = offer_slice    | ({2{offer_ptr[i]}} & slot_map[i][37:36]);
    end
  end

  assign drop = !head_pop && head_ready && !head_mapped;
  assign pop  = head_pop || drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= DEPTH'(1);
      read_ptr     <= DEPTH'(1);
      lookup_ptr   <= DEPTH'(1);
      lookup_valid <= 1'b0;
      slot_full    <= '0;
      slot_mapped  <= '0;
    end else begin
      lookup_valid <= port_valid;
      if (port_valid) begin
        lookup_ptr <= write_ptr;
        write_ptr  <= next_slot(write_ptr);
      end
      slot_full   <= (slot_full | (port_valid ? write_ptr : '0)) & ~(pop ? read_ptr : '0);
      slot_mapped <= (slot_mapped & ~(port_valid ? write_ptr : '0)) | (lookup_valid ? lookup_ptr : '0);
      if (pop)
        read_ptr <= next_slot(read_ptr);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (lookup_valid && lookup_ptr[i])
        slot_map[i] <= map_rdata;
    end
  end

  // HEAD TARGET
  // The head fields cross the die to the transport registers of all four slices, so they
  // leave from flops. head_target takes the ring and cookie of the offered entry, which is
  // the head in the next cycle whenever the steer unit grants it. A slot is full from before
  // its offer until its pop, so no write can overtake the copy. The late head_pop only picks
  // one of two candidates that the pointer flops select.
  logic        target_clk;
  logic [35:0] head_target;

  cqm_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (offer_valid),
    .test_enable (scan_en),
    .gclk        (target_clk)
  );

  always_ff @(posedge target_clk)
    head_target <= head_pop ? behind_target : current_target;

  assign head_ring   = head_target[35:28];
  assign head_cookie = head_target[27:0];

  // RECORDS
  // The oldest record in the FIFO sits in head_record and the others in a queue of
  // DEPTH - 1 slots behind it, so the head leaves from flops and no record is held twice.
  // A record goes straight to head_record when the FIFO is empty, or when its only entry
  // leaves in the same cycle.
  localparam int QUEUE_DEPTH = DEPTH - 1;

  logic                   head_full;
  logic [QUEUE_DEPTH-1:0] queue_write;           // one-hot, like the slot pointers
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [2:0]             queue_count;
  logic [255:0]           queue_record [QUEUE_DEPTH];
  logic [255:0]           queue_head;
  logic                   head_from_queue;
  logic                   head_from_port;
  logic                   queue_push;
  logic                   head_clk;

  assign head_from_queue = pop && queue_count != '0;
  assign head_from_port  = port_valid && (!head_full || (pop && queue_count == '0));
  assign queue_push      = port_valid && !head_from_port;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_head = queue_head | ({256{queue_read[i]}} & queue_record[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full   <= 1'b0;
      queue_write <= QUEUE_DEPTH'(1);
      queue_read  <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      head_full   <= (head_full && !pop) || head_from_port || head_from_queue;
      queue_count <= queue_count + 3'(queue_push) - 3'(head_from_queue);
      if (queue_push)
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      if (head_from_queue)
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         queue_clk;
    logic [255:0] record_q;

    cqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write[i]),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk)
      record_q <= port_record;

    assign queue_record[i] = record_q;
  end

  cqm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_port || head_from_queue),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk)
    head_record <= head_from_queue ? queue_head : port_record;

  // CREDITS
  // used counts the port register and the FIFO slots; ready promises a slot to the next record.
  logic [2:0] used_after_pop;

  assign used_after_pop = used - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used    <= '0;
      ready_q <= 1'b0;
    end else begin
      used    <= used_after_pop + 3'(accept);
      ready_q <= port_enable && !(cfg_req || (cfg_pending && ready_q)) &&
                 (used_after_pop + 3'(accept) < 3'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_unmapped <= 1'b0;
    else
      drop_unmapped <= drop;
  end

  assign idle = used == '0;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) used <= 3'(DEPTH))
    else $error("ingress credit overrun");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(port_valid && (slot_full & write_ptr) != '0))
    else $error("ingress FIFO overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !head_pop || (head_ready && head_mapped))
    else $error("ingress pop without a head");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(cfg_go && port_valid))
    else $error("map access collides with a lookup");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   head_full == (slot_full != '0) && 4'(queue_count) + 4'(head_full) == 4'($countones(slot_full)))
    else $error("record queue out of step with the slots");

endmodule
