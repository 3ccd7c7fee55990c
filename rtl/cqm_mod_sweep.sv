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
  output logic        probe_valid,
  output logic        probe_slot,         // the probe takes this cycle's event slot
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
  logic         forced;                    // no free bank port for 16 cycles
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
  // Every running ring is probed, even one with an op in flight, whose stored word can miss up to
  // three newer results. A timer start only moves the deadline later, so a stale word can ask for
  // a timer op too early but never hides an expiry, and the op's own checks in S2 decide. After a
  // ring init with a shorter period a stale word can put an expiry off by one round.
  // The walker stands still during a stall and takes at least 256 cycles to come back to a ring,
  // so a timer op has always left the pipeline before its ring is probed again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_ptr   <= '0;
      held       <= 1'b0;
      checking   <= 1'b0;
      forced     <= 1'b0;
      wait_count <= '0;
    end else if (stopped) begin
      held       <= 1'b0;
      checking   <= 1'b0;
      forced     <= 1'b0;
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
        forced     <= 1'b0;
      end else if (probe_grant) begin
        checking   <= 1'b1;
        wait_count <= '0;
        forced     <= 1'b0;
      end else if (wait_count == 4'd15) begin
        forced     <= 1'b1;
      end else begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  assign now         = now_q;
  assign running_bit = running_map[running_ring];
  assign probe_ring  = walk_ptr;
  assign probe_valid = !stopped && !stall && !held && !checking && walk_running;
  assign probe_slot  = forced && !stopped;
  assign timer_valid = held && !stopped;
  assign timer_ring  = walk_ptr;
  assign busy        = held || checking;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(timer_taken && !timer_valid))
    else $error("timer op taken while none is held");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(forced && (held || checking)))
    else $error("sweep forces a probe while it holds a timer op");

  // One timer op per expiry rests on these two: the walker takes at least 256 cycles to come back
  // to a ring, and a stall that holds a timer op in the pipeline holds the walker too.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   walk_ptr == $past(walk_ptr) || walk_ptr == $past(walk_ptr) + 8'd1)
    else $error("walker skips a ring");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$past(stall && !checking) || walk_ptr == $past(walk_ptr))
    else $error("walker moves during a stall");

endmodule
