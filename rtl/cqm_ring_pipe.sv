// Ring pipeline: op select, context and state reads, the pointer loop and the state write-back.
module cqm_ring_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,              // registered queue-full flag
  input  logic         hold,               // init sweep or BIST running

  // OP SOURCES
  input  logic         init_valid,
  input  logic [7:0]   init_ring,
  output logic         init_taken,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic         cfg_state,          // read the state word instead of the context
  input  logic [7:0]   cfg_ring,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_taken,
  output logic         cfg_read_load,
  output logic [63:0]  cfg_read_data,
  output logic         cfg_done,
  input  logic         db_valid,
  input  logic [7:0]   db_ring,
  input  logic [15:0]  db_cons,
  input  logic         db_arm,
  output logic         db_taken,
  input  logic         timer_valid,
  input  logic [7:0]   timer_ring,
  output logic         timer_taken,
  input  logic         ev_valid,
  input  logic [7:0]   ev_ring,
  input  logic [295:0] ev_payload,
  output logic         ev_taken,

  // SWEEP
  input  logic         probe_valid,
  input  logic         probe_slot,         // no event is taken, to free a bank port for the probe
  input  logic [7:0]   probe_ring,
  output logic         probe_grant,
  output logic [7:0]   running_ring,
  input  logic         running_bit,
  output logic         running_update,
  output logic [7:0]   running_update_ring,
  output logic         running_update_value,
  input  logic [15:0]  now,

  // CONTEXT RAM
  output logic         ctx_en,
  output logic         ctx_we,
  output logic [7:0]   ctx_addr,
  output logic [63:0]  ctx_wdata,
  input  logic [63:0]  ctx_rdata,

  // STATE BANKS
  output logic [1:0]   state_ren,
  output logic [6:0]   state_raddr0,
  output logic [6:0]   state_raddr1,
  input  logic [63:0]  state_rdata0,
  input  logic [63:0]  state_rdata1,
  output logic [1:0]   state_wen,
  output logic [6:0]   state_waddr,
  output logic [63:0]  state_wdata,

  // FORMATTER
  output logic         fmt_load,
  output logic         fmt_valid,
  output logic         fmt_entry,
  output logic         fmt_fire,
  output logic [295:0] fmt_payload,
  output logic [7:0]   fmt_ring,
  output logic [15:0]  fmt_producer,
  output logic [39:0]  fmt_base,
  output logic [14:0]  fmt_slot,
  output logic         fmt_phase,
  output logic [7:0]   fmt_func,
  output logic [4:0]   fmt_vec_off,
  output logic [15:0]  fmt_tag,

  // COUNTS
  output logic [31:0]  drop_disabled,
  output logic [31:0]  drop_full,
  output logic [15:0]  produced,
  output logic [15:0]  irq_count,
  output logic         busy
);

  localparam logic [2:0] OP_EVENT    = 3'd0;
  localparam logic [2:0] OP_DOORBELL = 3'd1;
  localparam logic [2:0] OP_TIMER    = 3'd2;
  localparam logic [2:0] OP_INIT     = 3'd3;
  localparam logic [2:0] OP_READ     = 3'd4;

  // STAGE REGISTERS
  logic         advanced;                  // the pipeline moved at the last edge
  logic         s1_valid;
  logic [2:0]   s1_type;
  logic [7:0]   s1_ring;
  logic         s1_cfg;
  logic         s1_cfg_state;
  logic [15:0]  s1_cons;
  logic         s1_arm;
  logic [295:0] s1_payload;
  logic [63:0]  ctx_copy;
  logic [57:0]  state_copy;

  logic         s2_valid;
  logic [2:0]   s2_type;
  logic [7:0]   s2_ring;
  logic         s2_cfg;
  logic         s2_cfg_state;
  logic [15:0]  s2_cons;
  logic         s2_arm;
  logic [295:0] s2_payload;
  logic [63:0]  s2_ctx;
  logic [57:0]  s2_state;
  logic         s2_running;
  logic         match_wb;
  logic         match_written1;
  logic         match_written2;

  logic         wb_valid;
  logic [7:0]   wb_ring;
  logic [57:0]  wb_state;
  logic         wb_running;
  logic         wb_cfg;
  logic         written1_valid;
  logic [7:0]   written1_ring;
  logic [57:0]  written1_state;
  logic         written1_running;
  logic [57:0]  written2_state;
  logic         written2_running;

  logic [15:0]  produced_q;
  logic [15:0]  irq_count_q;
  logic [31:0]  drop_disabled_q;
  logic [31:0]  drop_full_q;

  logic advance;
  assign advance = !stall;

  // S0 OP SELECT
  logic       take_init;
  logic       take_cfg;
  logic       take_db;
  logic       take_timer;
  logic       take_ev;
  logic       s0_valid;
  logic [2:0] s0_type;
  logic [7:0] s0_ring;

  assign take_init  = advance && init_valid;
  assign take_cfg   = advance && !hold && cfg_valid;
  assign take_db    = advance && !hold && !cfg_valid && db_valid;
  assign take_timer = advance && !hold && !cfg_valid && !db_valid && timer_valid;
  assign take_ev    = advance && !hold && !cfg_valid && !db_valid && !timer_valid && !probe_slot && ev_valid;

  always_comb begin
    s0_valid = 1'b1;
    s0_type  = OP_EVENT;
    s0_ring  = ev_ring;
    if (take_init) begin
      s0_type = OP_INIT;
      s0_ring = init_ring;
    end else if (take_cfg) begin
      s0_type = cfg_write ? OP_INIT : OP_READ;
      s0_ring = cfg_ring;
    end else if (take_db) begin
      s0_type = OP_DOORBELL;
      s0_ring = db_ring;
    end else if (take_timer) begin
      s0_type = OP_TIMER;
      s0_ring = timer_ring;
    end else if (!take_ev) begin
      s0_valid = 1'b0;
    end
  end

  assign init_taken  = take_init;
  assign cfg_taken   = take_cfg;
  assign db_taken    = take_db;
  assign timer_taken = take_timer;
  assign ev_taken    = take_ev;

  // S0 RAM ACCESS
  // A ring init writes the context in S0 and needs no state. An op on the same ring as the op
  // ahead of it skips the bank read, since S2 takes that op's result anyway, and the bank's read
  // port is left to the sweep.
  logic       s0_skip;
  logic       s0_read_state;
  logic [1:0] op_read_bank;

  assign ctx_en    = s0_valid;
  assign ctx_we    = s0_valid && s0_type == OP_INIT;
  assign ctx_addr  = s0_ring;
  assign ctx_wdata = hold ? '0 : cfg_wdata;

  assign s0_skip         = s1_valid && s1_ring == s0_ring;
  assign s0_read_state   = s0_valid && s0_type != OP_INIT && !s0_skip;
  assign op_read_bank[0] = s0_read_state && !s0_ring[0];
  assign op_read_bank[1] = s0_read_state && s0_ring[0];
  assign probe_grant     = probe_valid && !op_read_bank[probe_ring[0]];

  assign state_ren[0] = op_read_bank[0] || (probe_grant && !probe_ring[0]);
  assign state_ren[1] = op_read_bank[1] || (probe_grant && probe_ring[0]);
  assign state_raddr0 = op_read_bank[0] ? s0_ring[7:1] : probe_ring[7:1];
  assign state_raddr1 = op_read_bank[1] ? s0_ring[7:1] : probe_ring[7:1];

  // CLOCK GATES
  logic advance_clk;
  logic s1_payload_clk;
  logic s2_payload_clk;
  logic copy_clk;

  cqm_clock_gate u_gate_advance (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (advance_clk)
  );

  cqm_clock_gate u_gate_s1_payload (
    .clk         (clk),
    .enable      (take_ev),
    .test_enable (scan_en),
    .gclk        (s1_payload_clk)
  );

  cqm_clock_gate u_gate_s2_payload (
    .clk         (clk),
    .enable      (advance && s1_valid && s1_type == OP_EVENT),
    .test_enable (scan_en),
    .gclk        (s2_payload_clk)
  );

  cqm_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (stall && advanced && s1_valid),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  // S1
  logic [63:0] state_rdata_s1;
  logic [63:0] s1_ctx;
  logic [57:0] s1_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      advanced <= advance;
      if (advance)
        s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    s1_type      <= s0_type;
    s1_ring      <= s0_ring;
    s1_cfg       <= take_cfg;
    s1_cfg_state <= cfg_state;
    s1_cons      <= db_cons;
    s1_arm       <= db_arm;
  end

  always_ff @(posedge s1_payload_clk)
    s1_payload <= ev_payload;

  // RAM outputs are not held after the read cycle, so an op stalled in S1 keeps a copy. The RAM
  // data belongs to the op in S1 only in the cycle after the pipeline advanced.
  assign state_rdata_s1 = s1_ring[0] ? state_rdata1 : state_rdata0;

  always_ff @(posedge copy_clk) begin
    ctx_copy   <= ctx_rdata;
    state_copy <= state_rdata_s1[57:0];
  end

  assign s1_ctx   = advanced ? ctx_rdata            : ctx_copy;
  assign s1_state = advanced ? state_rdata_s1[57:0] : state_copy;

  assign running_ring = s1_ring;

  // S2
  // The match flags name the newest result that the op's bank read could not see: the op now in
  // S2 (in write-back next), the op in write-back, and the op written in the same edge as the read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge advance_clk) begin
    s2_type        <= s1_type;
    s2_ring        <= s1_ring;
    s2_cfg         <= s1_cfg;
    s2_cfg_state   <= s1_cfg_state;
    s2_cons        <= s1_cons;
    s2_arm         <= s1_arm;
    s2_ctx         <= s1_ctx;
    s2_state       <= s1_state;
    s2_running     <= running_bit;
    match_wb       <= s2_valid && s2_ring == s1_ring;
    match_written1 <= wb_valid && wb_ring == s1_ring;
    match_written2 <= written1_valid && written1_ring == s1_ring;
  end

  always_ff @(posedge s2_payload_clk)
    s2_payload <= s1_payload;

  // S2 FORWARDING
  logic [57:0] state;
  logic        running;

  always_comb begin
    if (match_wb) begin
      state   = wb_state;
      running = wb_running;
    end else if (match_written1) begin
      state   = written1_state;
      running = written1_running;
    end else if (match_written2) begin
      state   = written2_state;
      running = written2_running;
    end else begin
      state   = s2_state;
      running = s2_running;
    end
  end

  // S2 FIELDS
  logic        enable;
  logic [39:0] base;
  logic [3:0]  log2_size;
  logic [7:0]  func;
  logic [4:0]  vec_off;
  logic [2:0]  log2_threshold;
  logic [2:0]  log2_period;
  logic [15:0] producer;
  logic [15:0] consumer;
  logic [7:0]  count;
  logic [15:0] deadline;
  logic        armed;
  logic        overflow;

  assign {log2_period, log2_threshold, vec_off, func, log2_size, base, enable} = s2_ctx;
  assign {overflow, armed, deadline, count, consumer, producer} = state;

  logic [15:0] size;
  logic [15:0] size_mask;
  logic        ring_full;
  logic [7:0]  count_inc;
  logic        threshold_reached;
  logic        expired;
  logic [15:0] new_deadline;

  assign size              = 16'(17'd1 << log2_size);
  assign size_mask         = size - 16'd1;
  assign ring_full         = 16'(producer - consumer) == size;
  assign count_inc         = count == 8'hff ? count : count + 8'd1;
  assign threshold_reached = (count_inc >> log2_threshold) != '0;
  assign expired           = 16'(now - deadline) < 16'h8000;
  assign new_deadline      = now + 16'(9'd1 << log2_period);

  // S2 OP
  logic [15:0] next_producer;
  logic [15:0] next_consumer;
  logic [7:0]  next_count;
  logic [15:0] next_deadline;
  logic        next_armed;
  logic        next_overflow;
  logic        next_running;
  logic        entry;
  logic        fire;
  logic        dropped_disabled;
  logic        dropped_full;

  always_comb begin
    next_producer    = producer;
    next_consumer    = consumer;
    next_count       = count;
    next_deadline    = deadline;
    next_armed       = armed;
    next_overflow    = overflow;
    next_running     = running;
    entry            = 1'b0;
    fire             = 1'b0;
    dropped_disabled = 1'b0;
    dropped_full     = 1'b0;

    case (s2_type)
      OP_EVENT: begin
        if (!enable) begin
          dropped_disabled = 1'b1;
        end else if (ring_full) begin
          dropped_full  = 1'b1;
          next_overflow = 1'b1;
        end else begin
          entry         = 1'b1;
          next_producer = producer + 16'd1;
          next_count    = count_inc;
          if (armed && threshold_reached) begin
            fire = 1'b1;
          end else if (armed && !running) begin
            next_running  = 1'b1;
            next_deadline = new_deadline;
          end
        end
      end
      OP_DOORBELL: begin
        if (enable) begin
          next_consumer = s2_cons;
          if (s2_arm) begin
            if (producer != s2_cons)
              fire = 1'b1;
            else
              next_armed = 1'b1;
          end
        end
      end
      OP_TIMER: begin
        if (running && expired) begin
          next_running = 1'b0;
          fire         = armed;
        end
      end
      OP_INIT: begin
        next_producer = '0;
        next_consumer = '0;
        next_count    = '0;
        next_deadline = '0;
        next_armed    = 1'b0;
        next_overflow = 1'b0;
        next_running  = 1'b0;
      end
      default: ;
    endcase

    if (fire) begin
      next_armed   = 1'b0;
      next_count   = '0;
      next_running = 1'b0;
    end
  end

  logic [57:0] next_state;
  assign next_state = {next_overflow, next_armed, next_deadline, next_count, next_consumer, next_producer};

  // WRITE-BACK AND HISTORY
  logic wb_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid       <= 1'b0;
      written1_valid <= 1'b0;
    end else if (advance) begin
      wb_valid       <= s2_valid;
      written1_valid <= wb_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    wb_ring          <= s2_ring;
    wb_state         <= next_state;
    wb_running       <= next_running;
    wb_cfg           <= s2_cfg;
    written1_ring    <= wb_ring;
    written1_state   <= wb_state;
    written1_running <= wb_running;
    written2_state   <= written1_state;
    written2_running <= written1_running;
  end

  // A stalled op stays in write-back but writes the bank only once.
  assign wb_write = wb_valid && advanced;

  assign state_wen[0] = wb_write && !wb_ring[0];
  assign state_wen[1] = wb_write && wb_ring[0];
  assign state_waddr  = wb_ring[7:1];
  assign state_wdata  = {6'd0, wb_state};

  assign running_update       = wb_write;
  assign running_update_ring  = wb_ring;
  assign running_update_value = wb_running;

  // CONFIGURATION
  assign cfg_read_load = advance && s2_valid && s2_cfg && s2_type == OP_READ;
  assign cfg_read_data = s2_cfg_state ? {6'd0, state} : s2_ctx;
  assign cfg_done      = wb_write && wb_cfg;

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      produced_q      <= '0;
      irq_count_q     <= '0;
      drop_disabled_q <= '0;
      drop_full_q     <= '0;
    end else if (advance && s2_valid) begin
      produced_q  <= produced_q + 16'(entry);
      irq_count_q <= irq_count_q + 16'(fire);
      if (dropped_disabled && drop_disabled_q != '1)
        drop_disabled_q <= drop_disabled_q + 32'd1;
      if (dropped_full && drop_full_q != '1)
        drop_full_q <= drop_full_q + 32'd1;
    end
  end

  assign produced      = produced_q;
  assign irq_count     = irq_count_q;
  assign drop_disabled = drop_disabled_q;
  assign drop_full     = drop_full_q;

  // FORMATTER
  assign fmt_load      = advance;
  assign fmt_valid     = s2_valid;
  assign fmt_entry     = s2_valid && entry;
  assign fmt_fire      = s2_valid && fire;
  assign fmt_payload   = s2_payload;
  assign fmt_ring      = s2_ring;
  assign fmt_producer  = producer;
  assign fmt_base      = base;
  assign fmt_slot      = producer[14:0] & size_mask[14:0];
  assign fmt_phase     = !producer[log2_size];
  assign fmt_func      = func;
  assign fmt_vec_off   = vec_off;
  assign fmt_tag       = produced_q + 16'(entry);

  assign busy = s1_valid || s2_valid || wb_write;

  logic [5:0] unused_state_bits;
  logic       unused_mask_bit;
  assign unused_state_bits = state_rdata_s1[63:58];
  assign unused_mask_bit   = size_mask[15];

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(init_valid && !hold))
    else $error("init sweep op outside the init sweep");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(cfg_valid && cfg_write && cfg_state))
    else $error("state write issued as an op");

endmodule
