// Moderation timer sweep over the slice's timer-running bitmap.
module cqm_mod_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        quiesce,
  input  logic        hold,
  input  logic        stall,
  output logic [15:0] now,

  // TIMER BITMAP
  input  logic [7:0]  running_ring,
  output logic        running_bit,
  input  logic        running_update,
  input  logic [7:0]  running_update_ring,
  input  logic        running_update_value,

  // PROBE
  output logic [7:0]  walk_ring,
  input  logic        walk_in_flight,
  output logic        probe_valid,
  output logic [7:0]  probe_ring,
  input  logic        probe_grant,
  input  logic [15:0] bank_deadline0,     // deadline field of each bank's read data
  input  logic [15:0] bank_deadline1,

  // TIMER OP
  output logic        timer_valid,
  output logic [7:0]  timer_ring,
  input  logic        timer_taken,

  output logic        busy
);

  logic [255:0] running_map;
  logic [15:0]  now_q;
  logic [7:0]   walk_ptr;
  logic         held;                      // a timer op for walk_ptr waits for its slot
  logic         checking;                  // probe data for walk_ptr arrives this cycle
  logic [3:0]   wait_count;
  logic         stopped;
  logic         walk_running;
  logic [15:0]  probe_deadline;
  logic         probe_expired;

  assign stopped        = quiesce || hold;
  assign walk_running   = running_map[walk_ptr];
  assign probe_deadline = walk_ptr[0] ? bank_deadline1 : bank_deadline0;
  assign probe_expired  = 16'(now_q - probe_deadline) < 16'h8000;

  // TICKS AND BITMAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q       <= '0;
      running_map <= '0;
    end else begin
      now_q <= now_q + 16'(tick);
      if (running_update)
        running_map[running_update_ring] <= running_update_value;
    end
  end

  // WALKER
  // A ring in flight is not probed, because its newest state is not yet in the bank. It gets a
  // timer op without a probe, and the op's own checks in the pipeline decide. The same happens
  // after 16 cycles without a free bank read port, so ops that read one bank every cycle cannot
  // hide an expired timer there. The walker stands still during a stall, so it never comes back
  // to a ring whose timer op is still in the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_ptr   <= '0;
      held       <= 1'b0;
      checking   <= 1'b0;
      wait_count <= '0;
    end else if (stopped) begin
      held       <= 1'b0;
      checking   <= 1'b0;
      wait_count <= '0;
    end else if (held) begin
      if (timer_taken) begin
        held     <= 1'b0;
        walk_ptr <= walk_ptr + 8'd1;
      end
    end else if (checking) begin
      checking <= 1'b0;
      if (probe_expired && walk_running)
        held <= 1'b1;
      else
        walk_ptr <= walk_ptr + 8'd1;
    end else if (!stall) begin
      if (!walk_running) begin
        walk_ptr   <= walk_ptr + 8'd1;
        wait_count <= '0;
      end else if (walk_in_flight) begin
        held       <= 1'b1;
        wait_count <= '0;
      end else if (probe_grant) begin
        checking   <= 1'b1;
        wait_count <= '0;
      end else if (wait_count == 4'd15) begin
        held       <= 1'b1;
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  assign now         = now_q;
  assign running_bit = running_map[running_ring];
  assign walk_ring   = walk_ptr;
  assign probe_ring  = walk_ptr;
  assign probe_valid = !stopped && !stall && !held && !checking && walk_running && !walk_in_flight;
  assign timer_valid = held && !stopped;
  assign timer_ring  = walk_ptr;
  assign busy        = held || checking;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(timer_taken && !timer_valid))
    else $error("timer op taken while none is held");

endmodule
