package cqm_ref_model_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_STATUS           = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL          = 16'h0008;
  localparam logic [15:0] ADDR_BIST_START       = 16'h000C;
  localparam logic [15:0] ADDR_BIST_FAIL        = 16'h0010;
  localparam logic [15:0] ADDR_TIMER_TICK       = 16'h0014;
  localparam logic [15:0] ADDR_FENCE            = 16'h0018;
  localparam logic [15:0] ADDR_DROP_UNMAPPED_RX = 16'h0020;
  localparam logic [15:0] ADDR_DROP_UNMAPPED_TX = 16'h0024;
  localparam logic [15:0] ADDR_DROP_DISABLED    = 16'h0100;  // + 0x10 per slice
  localparam logic [15:0] ADDR_DROP_FULL        = 16'h0104;  // + 0x10 per slice
  localparam logic [15:0] ADDR_VEC_BASE         = 16'h1000;
  localparam logic [15:0] ADDR_RING_CTX         = 16'h2000;
  localparam logic [15:0] ADDR_RING_STATE       = 16'h4000;
  localparam logic [15:0] ADDR_MAP_RX           = 16'h8000;
  localparam logic [15:0] ADDR_MAP_TX           = 16'hC000;

  localparam logic [31:0] ID_VALUE         = 32'h4351_0001;
  localparam logic [15:0] TIMER_TICK_RESET = 16'd1000;

  localparam int STATUS_INIT_BUSY    = 0;
  localparam int STATUS_IDLE         = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_BIST_PASS    = 4;
  localparam int STATUS_FENCE_DONE   = 5;

  localparam int RINGS  = 1024;
  localparam int QUEUES = 2048;
  localparam int FUNCS  = 256;
  localparam int SLICES = 4;

  typedef enum int {EV_PRODUCED, EV_UNMAPPED, EV_DISABLED, EV_FULL} event_outcome_t;
  typedef enum int {FIRE_NONE, FIRE_COUNT, FIRE_ARM, FIRE_TIMER} fire_kind_t;
  typedef enum int {ERR_NO, ERR_YES, ERR_EITHER} error_expect_t;

  typedef enum int {
    REG_UNLISTED, REG_ID, REG_STATUS, REG_CONTROL, REG_BIST_START, REG_BIST_FAIL, REG_TIMER_TICK,
    REG_FENCE, REG_DROP_UNMAPPED, REG_DROP_DISABLED, REG_DROP_FULL, REG_VEC_BASE, REG_RING_CTX,
    REG_RING_STATE, REG_MAP
  } register_kind_t;

  typedef struct {
    event_outcome_t outcome;
    logic [9:0]     ring;
    logic [27:0]    cookie;
    logic [63:0]    ctx;
    logic [15:0]    prod;
    int             epoch;
    fire_kind_t     fire;
    bit             timer_started;
  } event_result_t;

  typedef struct packed {
    register_kind_t kind;
    int             index;
    bit             high;
    bit             engine;
  } register_t;

  // RING CONTEXT FIELDS
  function automatic logic [63:0] context_base(logic [63:0] ctx);
    return {12'd0, ctx[40:1], 12'd0};
  endfunction

  function automatic int context_log2_size(logic [63:0] ctx);
    return int'(ctx[44:41]);
  endfunction

  function automatic logic [7:0] context_func(logic [63:0] ctx);
    return ctx[52:45];
  endfunction

  function automatic logic [4:0] context_vec_off(logic [63:0] ctx);
    return ctx[57:53];
  endfunction

  function automatic int context_threshold(logic [63:0] ctx);
    return 1 << ctx[60:58];
  endfunction

  function automatic int context_period(logic [63:0] ctx);
    return 1 << ctx[63:61];
  endfunction

  function automatic logic [63:0] make_context(bit enable, logic [63:0] base, int log2_size,
                                               logic [7:0] func, logic [4:0] vec_off,
                                               int log2_threshold, int log2_period);
    logic [63:0] ctx;
    ctx        = '0;
    ctx[0]     = enable;
    ctx[40:1]  = base[51:12];
    ctx[44:41] = 4'(log2_size);
    ctx[52:45] = func;
    ctx[57:53] = vec_off;
    ctx[60:58] = 3'(log2_threshold);
    ctx[63:61] = 3'(log2_period);
    return ctx;
  endfunction

  // ENTRY LAYOUT
  function automatic logic [63:0] entry_address(logic [63:0] ctx, logic [15:0] prod);
    logic [15:0] slot;
    slot = prod & 16'((32'd1 << context_log2_size(ctx)) - 1);
    return context_base(ctx) + {42'd0, slot, 6'd0};
  endfunction

  function automatic logic entry_phase(logic [63:0] ctx, logic [15:0] prod);
    return ~prod[context_log2_size(ctx)];
  endfunction

  function automatic logic [31:0] saturating_increment(logic [31:0] value);
    return (value == 32'hFFFF_FFFF) ? value : value + 32'd1;
  endfunction

  // ADDRESS DECODE
  function automatic register_t decode_address(logic [15:0] address);
    register_t   target;
    logic [15:0] word;
    word          = address & 16'hFFFC;
    target.kind   = REG_UNLISTED;
    target.index  = 0;
    target.high   = word[2];
    target.engine = 0;
    if (word >= 16'hC000) begin
      target.kind   = REG_MAP;
      target.engine = 1;
      target.index  = int'((word - 16'hC000) >> 3);
    end else if (word >= 16'h8000) begin
      target.kind  = REG_MAP;
      target.index = int'((word - 16'h8000) >> 3);
    end else if (word >= 16'h4000 && word < 16'h6000) begin
      target.kind  = REG_RING_STATE;
      target.index = int'((word - 16'h4000) >> 3);
    end else if (word >= 16'h2000 && word < 16'h4000) begin
      target.kind  = REG_RING_CTX;
      target.index = int'((word - 16'h2000) >> 3);
    end else if (word >= 16'h1000 && word < 16'h1400) begin
      target.kind  = REG_VEC_BASE;
      target.index = int'((word - 16'h1000) >> 2);
    end else if (word >= 16'h0100 && word < 16'h0140) begin
      target.index = int'(word[5:4]);
      if (word[3:0] == 4'h0)
        target.kind = REG_DROP_DISABLED;
      else if (word[3:0] == 4'h4)
        target.kind = REG_DROP_FULL;
    end else begin
      case (word)
        ADDR_ID:               target.kind = REG_ID;
        ADDR_STATUS:           target.kind = REG_STATUS;
        ADDR_CONTROL:          target.kind = REG_CONTROL;
        ADDR_BIST_START:       target.kind = REG_BIST_START;
        ADDR_BIST_FAIL:        target.kind = REG_BIST_FAIL;
        ADDR_TIMER_TICK:       target.kind = REG_TIMER_TICK;
        ADDR_FENCE:            target.kind = REG_FENCE;
        ADDR_DROP_UNMAPPED_RX: target.kind = REG_DROP_UNMAPPED;
        ADDR_DROP_UNMAPPED_TX: begin
          target.kind   = REG_DROP_UNMAPPED;
          target.engine = 1;
        end
        default:               target.kind = REG_UNLISTED;
      endcase
    end
    return target;
  endfunction

  function automatic bit is_table(register_kind_t kind);
    return kind == REG_RING_CTX || kind == REG_RING_STATE || kind == REG_MAP;
  endfunction

  class cqm_ref_model;

    // TABLES
    logic [38:0] map [2][QUEUES];
    logic [31:0] vec_base [FUNCS];
    logic [63:0] ctx [RINGS];

    // RING STATE
    logic [15:0] prod [RINGS];
    logic [15:0] cons [RINGS];
    logic [7:0]  count [RINGS];
    bit          armed [RINGS];
    bit          overflow [RINGS];
    bit          timer_running [RINGS];
    bit          deadline_written [RINGS];  // the deadline field is unknown once a timer has started
    bit          count_unsure [RINGS];
    bit          armed_unsure [RINGS];
    int          epoch [RINGS];             // counts ring inits, so entries of an old ring can be told apart

    // REGISTERS
    logic [31:0] drop_unmapped [2];
    logic [31:0] drop_disabled [SLICES];
    logic [31:0] drop_full [SLICES];
    bit          counters_unsure;
    logic [15:0] timer_tick;
    bit          quiesce;
    bit          bist_running;
    bit          bist_done;
    bit          bist_pass;
    logic [31:0] staging;
    bit          hold_valid;
    register_t   hold_target;
    logic [31:0] hold_value;
    logic [31:0] hold_mask;

    function new();
      foreach (epoch[r])
        epoch[r] = 0;
      core_reset();
    endfunction

    // RESETS AND INIT SWEEP
    function void core_reset();
      clear_tables();
      foreach (drop_unmapped[e])
        drop_unmapped[e] = '0;
      for (int s = 0; s < SLICES; s++) begin
        drop_disabled[s] = '0;
        drop_full[s]     = '0;
      end
      counters_unsure = 0;
      timer_tick      = TIMER_TICK_RESET;
      quiesce         = 0;
      bist_running    = 0;
      bist_done       = 0;
      bist_pass       = 0;
      staging         = '0;
      hold_valid      = 0;
    endfunction

    function void clear_tables();
      for (int q = 0; q < QUEUES; q++) begin
        map[0][q] = '0;
        map[1][q] = '0;
      end
      foreach (vec_base[f])
        vec_base[f] = '0;
      for (int r = 0; r < RINGS; r++) begin
        ctx[r] = '0;
        clear_ring(r);
      end
      hold_valid = 0;
    endfunction

    function void clear_ring(int ring);
      prod[ring]             = '0;
      cons[ring]             = '0;
      count[ring]            = '0;
      armed[ring]            = 0;
      overflow[ring]         = 0;
      timer_running[ring]    = 0;
      deadline_written[ring] = 0;
      count_unsure[ring]     = 0;
      armed_unsure[ring]     = 0;
      epoch[ring]++;
    endfunction

    // RING OPS
    function void fire(int ring);
      armed[ring]         = 0;
      count[ring]         = '0;
      timer_running[ring] = 0;
      count_unsure[ring]  = 0;
      armed_unsure[ring]  = 0;
    endfunction

    function void write_context(int ring, logic [63:0] value);
      ctx[ring] = value;
      clear_ring(ring);
    endfunction

    function bit ring_full(int ring);
      logic [15:0] used;
      used = prod[ring] - cons[ring];
      return int'(used) == (1 << context_log2_size(ctx[ring]));
    endfunction

    function event_result_t apply_event(bit engine, logic [10:0] queue);
      event_result_t result;
      logic [38:0]   entry;
      int            ring;
      int            slice;
      entry                = map[engine][queue];
      ring                 = int'(entry[37:28]);
      slice                = ring >> 8;
      result.outcome       = EV_UNMAPPED;
      result.ring          = entry[37:28];
      result.cookie        = entry[27:0];
      result.ctx       = ctx[ring];
      result.prod          = prod[ring];
      result.epoch         = epoch[ring];
      result.fire          = FIRE_NONE;
      result.timer_started = 0;

      if (!entry[38]) begin
        drop_unmapped[engine] = saturating_increment(drop_unmapped[engine]);
        return result;
      end

      if (!ctx[ring][0]) begin
        result.outcome       = EV_DISABLED;
        drop_disabled[slice] = saturating_increment(drop_disabled[slice]);
        return result;
      end

      if (ring_full(ring)) begin
        result.outcome   = EV_FULL;
        overflow[ring]   = 1;
        drop_full[slice] = saturating_increment(drop_full[slice]);
        return result;
      end

      result.outcome = EV_PRODUCED;
      prod[ring]++;
      if (count[ring] != 8'd255)
        count[ring]++;
      if (armed[ring]) begin
        if (int'(count[ring]) >= context_threshold(ctx[ring])) begin
          fire(ring);
          result.fire = FIRE_COUNT;
        end else if (!timer_running[ring]) begin
          timer_running[ring]    = 1;
          deadline_written[ring] = 1;
          result.timer_started   = 1;
        end
      end
      return result;
    endfunction

    function fire_kind_t apply_doorbell(int ring, logic [15:0] consumer, bit arm);
      if (!ctx[ring][0])
        return FIRE_NONE;
      cons[ring] = consumer;
      if (!arm)
        return FIRE_NONE;
      if (prod[ring] != consumer) begin
        fire(ring);
        return FIRE_ARM;
      end
      armed[ring] = 1;
      return FIRE_NONE;
    endfunction

    function fire_kind_t apply_timer(int ring);
      if (!timer_running[ring])
        return FIRE_NONE;
      timer_running[ring] = 0;
      if (!armed[ring])
        return FIRE_NONE;
      fire(ring);
      return FIRE_TIMER;
    endfunction

    function logic [63:0] state_word(int ring);
      return {6'd0, overflow[ring], armed[ring], 16'd0, count[ring], cons[ring], prod[ring]};
    endfunction

    function logic [63:0] state_mask(int ring);
      logic [63:0] mask;
      mask = '1;
      if (deadline_written[ring])
        mask[55:40] = '0;
      if (count_unsure[ring])
        mask[39:32] = '0;
      if (armed_unsure[ring])
        mask[56] = 0;
      return mask;
    endfunction

    function int cycles_per_tick();
      return (timer_tick == 16'd0) ? 1 : int'(timer_tick);
    endfunction

    // REGISTER ACCESS
    function error_expect_t write_error(logic [15:0] address);
      register_t target;
      target = decode_address(address);
      case (target.kind)
        REG_CONTROL, REG_TIMER_TICK, REG_FENCE: return ERR_NO;
        REG_BIST_START:                         return ERR_EITHER;
        REG_VEC_BASE, REG_RING_CTX, REG_MAP:    return (quiesce || bist_running) ? ERR_YES : ERR_NO;
        default:                                return ERR_YES;
      endcase
    endfunction

    // Applies a write that completed without an error.
    function void commit_write(logic [15:0] address, logic [31:0] data);
      register_t target;
      target = decode_address(address);
      case (target.kind)
        REG_CONTROL:    quiesce = data[0];
        REG_TIMER_TICK: timer_tick = data[15:0];
        REG_VEC_BASE:   vec_base[target.index] = data;
        REG_RING_CTX: begin
          if (target.high)
            write_context(target.index, {data, staging});
          else
            staging = data;
        end
        REG_MAP: begin
          if (target.high)
            map[target.engine][target.index] = {data[6:0], staging};
          else
            staging = data;
        end
        default: ;
      endcase
    endfunction

    // Expected read data, the bits that can be checked, and whether an error is expected.
    function void predict_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask,
                               output error_expect_t error);
      register_t   target;
      logic [63:0] word;
      logic [63:0] word_mask;
      target = decode_address(address);
      value  = '0;
      mask   = '1;
      error  = ERR_NO;
      if (is_table(target.kind) && (quiesce || bist_running)) begin
        error = ERR_YES;
        return;
      end
      case (target.kind)
        REG_ID:         value = ID_VALUE;
        REG_STATUS: begin
          value[STATUS_BIST_RUNNING] = bist_running;
          value[STATUS_BIST_DONE]    = bist_done;
          value[STATUS_BIST_PASS]    = bist_pass;
          mask[STATUS_IDLE]          = !quiesce;  // the sweep runs unless quiesced, so the block is never idle then
          mask[STATUS_FENCE_DONE]    = 0;
        end
        REG_CONTROL:    value = {31'd0, quiesce};
        REG_BIST_FAIL:  value = '0;
        REG_TIMER_TICK: begin
          value = {16'd0, timer_tick};
          mask  = 32'h0000_FFFF;
        end
        REG_FENCE:      mask = 32'hFFFF_FFFE;
        REG_DROP_UNMAPPED: begin
          value = drop_unmapped[target.engine];
          mask  = counters_unsure ? '0 : '1;
        end
        REG_DROP_DISABLED: begin
          value = drop_disabled[target.index];
          mask  = counters_unsure ? '0 : '1;
        end
        REG_DROP_FULL: begin
          value = drop_full[target.index];
          mask  = counters_unsure ? '0 : '1;
        end
        REG_VEC_BASE: begin
          value = vec_base[target.index];
          if (quiesce || bist_running)
            error = ERR_YES;
        end
        REG_RING_CTX, REG_RING_STATE, REG_MAP: begin
          if (target.kind == REG_RING_CTX) begin
            word      = ctx[target.index];
            word_mask = '1;
          end else if (target.kind == REG_RING_STATE) begin
            word      = state_word(target.index);
            word_mask = state_mask(target.index);
          end else begin
            word      = {25'd0, map[target.engine][target.index]};
            word_mask = '1;
          end
          if (!target.high) begin
            value = word[31:0];
            mask  = word_mask[31:0];
          end else if (hold_valid && hold_target == target) begin
            value = hold_value;
            mask  = hold_mask;
          end else begin
            value = word[63:32];
            mask  = word_mask[63:32];
          end
        end
        REG_BIST_START: value = '0;
        default:        error = ERR_YES;
      endcase
    endfunction

    // Keeps the high half that a low-word read holds for the next high-word read.
    function void note_read(logic [15:0] address);
      register_t   target;
      logic [63:0] word;
      logic [63:0] word_mask;
      target = decode_address(address);
      if (!is_table(target.kind))
        return;
      if (target.high) begin
        hold_valid = 0;
        return;
      end
      if (target.kind == REG_RING_CTX) begin
        word      = ctx[target.index];
        word_mask = '1;
      end else if (target.kind == REG_RING_STATE) begin
        word      = state_word(target.index);
        word_mask = state_mask(target.index);
      end else begin
        word      = {25'd0, map[target.engine][target.index]};
        word_mask = '1;
      end
      hold_valid       = 1;
      hold_target      = target;
      hold_target.high = 1;
      hold_value       = word[63:32];
      hold_mask        = word_mask[63:32];
    endfunction

  endclass

endpackage
