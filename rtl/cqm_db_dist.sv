// Doorbell port register and the doorbell FIFO of each slice.
module cqm_db_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,          // reset copy for the db_ready gate

  // doorbell port
  input  logic             db_valid,
  output logic             db_ready,
  input  logic [9:0]       db_ring,
  input  logic [15:0]      db_cons,
  input  logic             db_arm,
  input  logic             port_enable,

  // slice doorbell ports
  output logic [3:0]       slice_db_valid,
  input  logic [3:0]       slice_db_ready,
  output logic [3:0][7:0]  slice_db_ring,
  output logic [3:0][15:0] slice_db_cons,
  output logic [3:0]       slice_db_arm,

  output logic             idle
);

  localparam int DEPTH = 4;

  // PORT REGISTER
  logic        ready_q;
  logic        accept;
  logic        port_valid;
  logic [1:0]  port_slice;
  logic [24:0] port_entry;                       // arm, consumer index, local ring
  logic        move;
  logic [3:0]  has_room;
  logic [3:0]  room_next;

  assign db_ready = ready_q && port_rst_n;
  assign accept   = db_valid && db_ready;
  assign move     = port_valid && has_room[port_slice];

  always_ff @(posedge clk) begin
    if (accept) begin
      port_slice <= db_ring[9:8];
      port_entry <= {db_arm, db_cons, db_ring[7:0]};
    end
  end

  // A doorbell is taken only when the one ahead of it is sure to move on in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      port_valid <= accept || (port_valid && !move);
      if (accept)
        ready_q <= port_enable && room_next[db_ring[9:8]];
      else if (port_valid && !move)
        ready_q <= port_enable && room_next[port_slice];
      else
        ready_q <= port_enable;
    end
  end

  // SLICE FIFOS
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [2:0]  count;
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [24:0] slot [DEPTH];
    logic        push;
    logic        pop;
    logic [2:0]  count_next;
    logic [24:0] head;

    assign push        = move && port_slice == 2'(s);
    assign pop         = slice_db_valid[s] && slice_db_ready[s];
    assign count_next  = count + 3'(push) - 3'(pop);
    assign has_room[s] = count < 3'(DEPTH);
    assign room_next[s] = count_next < 3'(DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count     <= '0;
        write_ptr <= '0;
        read_ptr  <= '0;
      end else begin
        count <= count_next;
        if (push)
          write_ptr <= write_ptr + 2'd1;
        if (pop)
          read_ptr <= read_ptr + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        slot[write_ptr] <= port_entry;
    end

    assign head              = slot[read_ptr];
    assign slice_db_valid[s] = count != '0;
    assign slice_db_ring[s]  = head[7:0];
    assign slice_db_cons[s]  = head[23:8];
    assign slice_db_arm[s]   = head[24];

    // CHECKS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= 3'(DEPTH))
      else $error("doorbell FIFO %0d overflow", s);
  end

  assign idle = !port_valid && slice_db_valid == '0;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accept || !port_valid || move)
    else $error("doorbell port register overwritten");

endmodule
