// Crossbar from the four slices' output queues to the two write-request ports.
module cqm_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,          // reset copy for the port valid gates
  input  logic              scan_en,

  // slice output queue heads
  input  logic [3:0]        wr_valid,
  input  logic [3:0][63:0]  wr_addr,
  input  logic [3:0][511:0] wr_data,
  input  logic [3:0][7:0]   wr_func,
  output logic [3:0]        wr_pop,

  // slice interrupt queue heads, for the hold-back
  input  logic [3:0]        irq_valid,
  input  logic [3:0][15:0]  irq_tag,

  // write-request ports
  output logic              wr0_valid,
  input  logic              wr0_ready,
  output logic [63:0]       wr0_addr,
  output logic [511:0]      wr0_data,
  output logic [7:0]        wr0_func,
  output logic              wr1_valid,
  input  logic              wr1_ready,
  output logic [63:0]       wr1_addr,
  output logic [511:0]      wr1_data,
  output logic [7:0]        wr1_func,

  // entries of each slice accepted in order, for interrupt release and fence
  output logic [3:0][15:0]  accepted,

  output logic              idle
);

  localparam int PAYLOAD       = 64 + 512 + 8;
  localparam int SELECT_COPIES = 16;
  localparam int SELECT_WIDTH  = (PAYLOAD + SELECT_COPIES - 1) / SELECT_COPIES;

  // a comes before b in 16-bit wrapping order (held entries lie within 2^15, see HOLD-BACK)
  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  logic [1:0][1:0]   free;                       // free slots of each port, registered
  logic [1:0]        grant_valid;
  logic [1:0][1:0]   grant_slice;
  logic [1:0]        port_ready;
  logic [1:0]        head_valid;
  logic [1:0]        tail_valid;
  logic [1:0][1:0]   head_slice;
  logic [1:0][1:0]   tail_slice;
  logic [1:0][15:0]  head_prior;                 // entries of the slice granted before this one
  logic [1:0][15:0]  tail_prior;
  logic [1:0][PAYLOAD-1:0] head_payload;
  logic [3:0][15:0]  grants;                     // entries granted per slice

  // HOLD-BACK
  // The top compares a slice's counts in 16-bit wrapping order, which is exact only while
  // they lie within 2^15 of each other. A held write port or irq port would let the other
  // entries run on without bound, so a slice waits here once it has 16,384 entries granted
  // past its oldest entry not yet accepted, or past the tag of the interrupt at its queue
  // head. The flag is registered and the grant counts move by one a cycle, so the distance
  // never passes the limit by more than two.
  localparam logic [15:0] AHEAD_LIMIT = 16'd16384;

  logic [3:0]       held_back;
  logic [3:0]       irq_valid_q;
  logic [3:0][15:0] irq_tag_q;
  logic [3:0]       eligible;

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_valid_q <= '0;
    else
      irq_valid_q <= irq_valid;
  end

  always_ff @(posedge clk)
    irq_tag_q <= irq_tag;

  for (genvar s = 0; s < 4; s++) begin : g_hold
    logic [15:0] entries_ahead;
    logic [15:0] tag_ahead;

    // A tag may lie a few entries ahead of the grants, which reads as a large distance
    // here, so only distances below 2^15 count.
    assign entries_ahead = grants[s] - accepted[s];
    assign tag_ahead     = grants[s] - irq_tag_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n)
        held_back[s] <= 1'b0;
      else
        held_back[s] <= entries_ahead >= AHEAD_LIMIT ||
                        (irq_valid_q[s] && tag_ahead >= AHEAD_LIMIT && tag_ahead < 16'h8000);
    end
  end

  assign eligible = wr_valid & ~held_back;

  // MATCH
  // Only registered state enters the match: the slices' wr_valid flops, the hold-back flags
  // and the free-slot counts.
  logic [1:0] priority_slice;
  logic       first_found;
  logic       second_found;
  logic [1:0] first_slice;
  logic [1:0] second_slice;
  logic [1:0] port_open;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first_slice  = '0;
    second_slice = '0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] candidate;
      candidate = priority_slice + 2'(i);
      if (eligible[candidate]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_slice = candidate;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_slice = candidate;
        end
      end
    end
  end

  assign port_open[0]   = free[0] != '0;
  assign port_open[1]   = free[1] != '0;
  assign grant_valid[0] = port_open[0] && first_found;
  assign grant_slice[0] = first_slice;
  assign grant_valid[1] = port_open[1] && (port_open[0] ? second_found : first_found);
  assign grant_slice[1] = port_open[0] ? second_slice : first_slice;

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign wr_pop[s] = (grant_valid[0] && grant_slice[0] == 2'(s)) ||
                       (grant_valid[1] && grant_slice[1] == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_slice <= '0;
    else if (grant_valid[1])
      priority_slice <= grant_slice[1] + 2'd1;
    else if (grant_valid[0])
      priority_slice <= grant_slice[0] + 2'd1;
  end

  // GRANT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      grants <= '0;
    else
      for (int s = 0; s < 4; s++)
        grants[s] <= grants[s] + 16'(wr_pop[s]);
  end

  // SLICE NUMBER
  // A slice knows only its local ring numbers, so the crossbar fills in the two slice bits
  // of the entry's global ring field (bits 305:304).
  logic [3:0][511:0] entry_data;
  logic [3:0][1:0]   unused_ring_bits;

  for (genvar s = 0; s < 4; s++) begin : g_entry
    assign entry_data[s]       = {wr_data[s][511:306], 2'(s), wr_data[s][303:0]};
    assign unused_ring_bits[s] = wr_data[s][305:304];
  end

  // OUTPUT STAGES
  // Each port holds two slots. A captured entry is written into the slot at write_slot and
  // never moves, so wr_ready only steps read_slot, its copies and the valid bits, and the
  // port is a 2:1 selection of the slot registers.
  assign port_ready[0] = wr0_ready;
  assign port_ready[1] = wr1_ready;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic                     fire;
    logic                     capture;
    logic [1:0]               slot_valid;
    logic [1:0]               slot_valid_next;
    logic                     read_slot;
    logic [SELECT_COPIES-1:0] read_select;
    logic                     write_slot;
    logic [PAYLOAD-1:0]       match_payload;
    logic [15:0]              match_prior;
    logic [1:0][1:0]          slot_slice;
    logic [1:0][15:0]         slot_prior;
    logic [1:0][PAYLOAD-1:0]  slot_payload;

    assign fire    = head_valid[p] && port_rst_n && port_ready[p];
    assign capture = grant_valid[p];

    assign match_payload = {wr_addr[grant_slice[p]], entry_data[grant_slice[p]], wr_func[grant_slice[p]]};
    assign match_prior   = grants[grant_slice[p]];

    // POINTERS
    for (genvar k = 0; k < 2; k++) begin : g_valid
      assign slot_valid_next[k] = (slot_valid[k] && !(fire && read_slot == 1'(k))) ||
                                  (capture && write_slot == 1'(k));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid  <= '0;
        read_slot   <= 1'b0;
        read_select <= '0;
        write_slot  <= 1'b0;
        free[p]     <= 2'd2;
      end else begin
        slot_valid  <= slot_valid_next;
        read_slot   <= read_slot ^ fire;
        read_select <= {SELECT_COPIES{read_slot ^ fire}};
        write_slot  <= write_slot ^ capture;
        free[p]     <= 2'd2 - 2'(slot_valid_next[0]) - 2'(slot_valid_next[1]);
      end
    end

    // A lone entry always sits in the head slot, so valid needs no select.
    assign head_valid[p] = slot_valid != '0;
    assign tail_valid[p] = slot_valid == '1;

    // SLOTS
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic               write;
      logic               slot_clk;
      logic [1:0]         slice_q;
      logic [15:0]        prior_q;
      logic [PAYLOAD-1:0] payload_q;

      assign write = capture && write_slot == 1'(k);

      always_ff @(posedge clk) begin
        if (write) begin
          slice_q <= grant_slice[p];
          prior_q <= match_prior;
        end
      end

      cqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk)
        payload_q <= match_payload;

      assign slot_slice[k]   = slice_q;
      assign slot_prior[k]   = prior_q;
      assign slot_payload[k] = payload_q;
    end

    assign head_slice[p] = slot_slice[read_slot];
    assign head_prior[p] = slot_prior[read_slot];
    assign tail_slice[p] = slot_slice[!read_slot];
    assign tail_prior[p] = slot_prior[!read_slot];

    // PORT MULTIPLEXER
    // Each copy of read_slot selects up to 37 bits of the payload. One flop driving all
    // 584 selects took most of the output budget, and synthesis must keep the copies apart.
    for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
      localparam int LOW  = c * SELECT_WIDTH;
      localparam int HIGH = (LOW + SELECT_WIDTH < PAYLOAD ? LOW + SELECT_WIDTH : PAYLOAD) - 1;

      assign head_payload[p][HIGH:LOW] = read_select[c] ? slot_payload[1][HIGH:LOW] : slot_payload[0][HIGH:LOW];
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(capture && slot_valid[write_slot]))
      else $error("write port %0d output stage overflow", p);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !head_valid[p] || slot_valid[read_slot])
      else $error("write port %0d head slot empty", p);
  end

  assign wr0_valid = head_valid[0] && port_rst_n;
  assign wr1_valid = head_valid[1] && port_rst_n;
  assign {wr0_addr, wr0_data, wr0_func} = head_payload[0];
  assign {wr1_addr, wr1_data, wr1_func} = head_payload[1];

  // ACCEPTED PREFIX
  // Entries of one slice sit in each port in grant order, so the oldest one held is at a
  // port's head or else its tail, and every entry granted before it has been accepted.
  // The slots and grant counts are sampled together first, and the two ports compared a
  // cycle later, so the prefix trails by two cycles and never runs ahead.
  for (genvar s = 0; s < 4; s++) begin : g_prefix
    logic [1:0]       held;
    logic [1:0][15:0] oldest;
    logic [15:0]      grants_q;
    logic [15:0]      oldest_held;

    for (genvar p = 0; p < 2; p++) begin : g_port
      logic at_head;
      assign at_head = head_valid[p] && head_slice[p] == 2'(s);

      always_ff @(posedge clk) begin
        if (!rst_n)
          held[p] <= 1'b0;
        else
          held[p] <= at_head || (tail_valid[p] && tail_slice[p] == 2'(s));
      end

      always_ff @(posedge clk)
        oldest[p] <= at_head ? head_prior[p] : tail_prior[p];
    end

    always_ff @(posedge clk)
      grants_q <= grants[s];

    assign oldest_held = (held[0] && (!held[1] || older(oldest[0], oldest[1]))) ? oldest[0] : oldest[1];

    always_ff @(posedge clk) begin
      if (!rst_n)
        accepted[s] <= '0;
      else
        accepted[s] <= (held != '0) ? oldest_held : grants_q;
    end
  end

  assign idle = head_valid == '0;

endmodule
