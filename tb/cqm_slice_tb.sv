`timescale 1ns/1ps
module cqm_slice_tb;

  // SETTINGS
  localparam real SCAN_PERIOD_NS  = 5.0;
  localparam real WATCHDOG_NS     = 200_000.0;
  localparam int  EV_CREDITS      = 6;      // slots of the slice's event buffer
  localparam int  RINGS           = 256;
  localparam int  CFG_TIMEOUT     = 2000;
  localparam int  WAIT_TIMEOUT    = 5000;
  localparam int  RESET_CYCLES    = 8;
  localparam int  INIT_SLACK      = 16;     // cycles an init sweep may take beyond one a ring
  localparam int  MARCH_OPS       = 10;     // March C- touches every word ten times
  localparam int  BIST_SLACK      = 16;     // drain and hand-over cycles on top of the march
  localparam int  TIMER_BOUND     = 261;    // timer interrupt bound, plus one of the two below per running timer
  localparam int  TIMER_PER_RING  = 2;
  localparam int  TIMER_PER_RING_BUSY = 18; // with an event reading the probed bank every cycle

  // Ticks come further apart than one round of the sweep, so every running ring is probed between
  // two ticks and an expiry a tick early or late falls outside the window.
  localparam int  TICK_CYCLES     = 300;

  // CONFIGURATION SPACES
  localparam logic [1:0] SPACE_CONTEXT = 2'b00;
  localparam logic [1:0] SPACE_STATE   = 2'b01;
  localparam logic [1:0] SPACE_SLICE   = 2'b10;
  localparam logic [1:0] SPACE_NONE    = 2'b11;
  localparam int         REG_DROP_DISABLED = 0;
  localparam int         REG_DROP_FULL     = 1;

  // CLOCKS
  real  core_period_ns;
  logic core_clk    = 0;
  logic scan_clk    = 0;
  bit   core_clk_on = 1;
  bit   scan_clk_on = 0;
  logic test_mode   = 0;
  logic scan_en     = 0;
  wire  bench_clk   = test_mode ? scan_clk : core_clk;

  // DESIGN PORTS
  logic         rst_n = 0;
  logic         ev_valid = 0;
  logic [7:0]   ev_ring = '0;
  logic [11:0]  ev_queue = '0;
  logic [27:0]  ev_cookie = '0;
  logic [255:0] ev_record = '0;
  logic         ev_credit;
  logic         db_valid = 0;
  logic         db_ready;
  logic [7:0]   db_ring = '0;
  logic [15:0]  db_cons = '0;
  logic         db_arm = 0;
  logic         cfg_req = 0;
  logic         cfg_write = 0;
  logic [9:0]   cfg_addr = '0;
  logic [63:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [63:0]  cfg_rdata;
  logic         wr_valid;
  logic         wr_pop = 0;
  logic [63:0]  wr_addr;
  logic [511:0] wr_data;
  logic [7:0]   wr_func;
  logic         irq_valid;
  logic         irq_pop = 0;
  logic [7:0]   irq_func;
  logic [4:0]   irq_vec_off;
  logic [15:0]  irq_tag;
  logic [15:0]  produced;
  logic [15:0]  irq_count;
  logic         tick = 0;
  logic         quiesce = 1;
  logic         idle;
  logic         init_busy;
  logic         bist_start = 0;
  logic         bist_busy;
  logic [2:0]   bist_fail;
  logic [18:0]  scan_out;

  cqm_slice dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .ev_valid    (ev_valid),
    .ev_ring     (ev_ring),
    .ev_queue    (ev_queue),
    .ev_cookie   (ev_cookie),
    .ev_record   (ev_record),
    .ev_credit   (ev_credit),
    .db_valid    (db_valid),
    .db_ready    (db_ready),
    .db_ring     (db_ring),
    .db_cons     (db_cons),
    .db_arm      (db_arm),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .wr_valid    (wr_valid),
    .wr_pop      (wr_pop),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_func     (wr_func),
    .irq_valid   (irq_valid),
    .irq_pop     (irq_pop),
    .irq_func    (irq_func),
    .irq_vec_off (irq_vec_off),
    .irq_tag     (irq_tag),
    .produced    (produced),
    .irq_count   (irq_count),
    .tick        (tick),
    .quiesce     (quiesce),
    .idle        (idle),
    .init_busy   (init_busy),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_fail   (bist_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk    (scan_clk),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // RING MODEL
  logic [63:0] ring_ctx [RINGS];
  logic [15:0] ring_producer [RINGS];
  logic [15:0] ring_consumer [RINGS];
  logic [7:0]  ring_count [RINGS];
  logic [15:0] ring_deadline [RINGS];
  bit          ring_armed [RINGS];
  bit          ring_overflow [RINGS];
  bit          ring_running [RINGS];
  logic [15:0] model_produced;
  logic [15:0] model_irq_count;
  logic [31:0] model_drop_disabled;
  logic [31:0] model_drop_full;
  logic [15:0] model_now;

  typedef struct {
    logic [63:0]  addr;
    logic [511:0] data;
    logic [7:0]   func;
  } entry_t;

  typedef struct {
    logic [7:0]  func;
    logic [4:0]  vec_off;
    logic [15:0] tag;
    longint      not_before;               // cycle windows of timer interrupts
    longint      not_after;
  } irq_t;

  entry_t expected_entries [$];
  irq_t   expected_irqs [$];
  irq_t   expected_timer_irqs [$];         // timer interrupts may fire in either order

  // RUN STATE
  string  test_name;
  int     seed;
  longint cycle;
  longint budget;
  int     credits;
  int     init_cycles_reset;               // init sweep length after the power-on reset
  int     wr_pop_percent;
  int     irq_pop_percent;
  int     tick_period;
  int     tick_phase;
  int     timer_per_ring;
  bit     cfg_pending;
  bit     cfg_acked;
  longint cfg_sent_cycle;
  logic [63:0] cfg_result;
  bit     wr_held;
  bit     irq_held;
  logic [583:0] wr_last;
  logic [28:0]  irq_last;

  // CLOCK GENERATORS
  // A stopped clock halts low, so the test clock can be switched with both clocks low.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk_on || core_clk)
        core_clk = !core_clk;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_clk_on || scan_clk)
        scan_clk = !scan_clk;
    end
  end

  // VERDICT
  function automatic void fail(string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: simulation time ran out");
  end

  // CONTEXT FIELDS
  function automatic logic [63:0] make_context(bit enable, logic [39:0] base, int log2_size,
                                               logic [7:0] func, logic [4:0] vec_off,
                                               int log2_threshold, int log2_period);
    return {3'(log2_period), 3'(log2_threshold), vec_off, func, 4'(log2_size), base, enable};
  endfunction

  function automatic logic [63:0] random_context(bit enable, int log2_size);
    logic [39:0] base;
    base = {$urandom(), $urandom()};
    return make_context(enable, base, log2_size, 8'($urandom()), 5'($urandom()), $urandom_range(7), $urandom_range(7));
  endfunction

  function automatic logic [63:0] state_word(int ring);
    return {6'd0, ring_overflow[ring], ring_armed[ring], ring_deadline[ring], ring_count[ring],
            ring_consumer[ring], ring_producer[ring]};
  endfunction

  function automatic void clear_ring(int ring);
    ring_producer[ring] = '0;
    ring_consumer[ring] = '0;
    ring_count[ring]    = '0;
    ring_deadline[ring] = '0;
    ring_armed[ring]    = 0;
    ring_overflow[ring] = 0;
    ring_running[ring]  = 0;
  endfunction

  // Reset and BIST both end in an init sweep that clears every context and state word.
  function automatic void clear_model(bit counters);
    for (int r = 0; r < RINGS; r++) begin
      ring_ctx[r] = '0;
      clear_ring(r);
    end
    expected_entries.delete();
    expected_irqs.delete();
    expected_timer_irqs.delete();
    if (counters) begin
      model_produced      = '0;
      model_irq_count     = '0;
      model_drop_disabled = '0;
      model_drop_full     = '0;
      model_now           = '0;
    end
  endfunction

  function automatic void fire(int ring);
    irq_t irq;
    irq.func       = ring_ctx[ring][52:45];
    irq.vec_off    = ring_ctx[ring][57:53];
    irq.tag        = model_produced;
    irq.not_before = 0;
    irq.not_after  = 0;
    expected_irqs.push_back(irq);
    model_irq_count++;
    ring_armed[ring]   = 0;
    ring_count[ring]   = '0;
    ring_running[ring] = 0;
  endfunction

  function automatic void predict_event(int ring, logic [295:0] payload);
    logic [63:0] ctx;
    int          log2_size;
    logic [15:0] size;
    logic [15:0] slot;
    entry_t      entry;
    ctx       = ring_ctx[ring];
    log2_size = int'(ctx[44:41]);
    size      = 16'(32'd1 << log2_size);
    if (!ctx[0]) begin
      if (model_drop_disabled != '1)
        model_drop_disabled++;
      return;
    end
    if (16'(ring_producer[ring] - ring_consumer[ring]) == size) begin
      if (model_drop_full != '1)
        model_drop_full++;
      ring_overflow[ring] = 1;
      return;
    end
    slot       = ring_producer[ring] & (size - 16'd1);
    entry.addr = {12'd0, ctx[40:1], 12'd0} + {42'd0, slot, 6'd0};
    entry.data = '0;
    entry.data[295:0]   = payload;
    entry.data[305:296] = 10'(ring);
    entry.data[321:306] = ring_producer[ring];
    entry.data[511]     = !ring_producer[ring][log2_size];
    entry.func = ctx[52:45];
    expected_entries.push_back(entry);
    model_produced++;
    ring_producer[ring]++;
    if (ring_count[ring] != 8'hff)
      ring_count[ring]++;
    if (ring_armed[ring] && (32'(ring_count[ring]) >> ctx[60:58]) != 0) begin
      fire(ring);
    end else if (ring_armed[ring] && !ring_running[ring]) begin
      ring_running[ring]  = 1;
      ring_deadline[ring] = model_now + 16'(32'd1 << ctx[63:61]);
    end
  endfunction

  function automatic void predict_doorbell(int ring, logic [15:0] consumer, bit arm);
    if (!ring_ctx[ring][0])
      return;
    ring_consumer[ring] = consumer;
    if (arm) begin
      if (ring_producer[ring] != consumer)
        fire(ring);
      else
        ring_armed[ring] = 1;
    end
  endfunction

  // CYCLE
  // Outputs are sampled and inputs driven at the falling edge of whichever clock the slice runs on.
  // The test thread resumes after the sample, so its own drives never race it.
  event sampled;

  always @(negedge bench_clk) begin
    cycle++;
    if (cycle > budget)
      fail($sformatf("watchdog: %s ran past its budget of %0d cycles", test_name, budget));
    sample();
    drive_pops_and_ticks();
    -> sampled;
  end

  task automatic step();
    @(sampled);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  function automatic void sample();
    if (rst_n !== 1'b1)
      return;

    // Credits
    if (ev_credit) begin
      credits++;
      if (credits > EV_CREDITS)
        fail("ev_credit returned more slots than the event buffer has");
    end

    // Configuration acknowledge
    if (cfg_ack) begin
      if (!cfg_pending)
        fail("cfg_ack without an outstanding request");
      cfg_pending = 0;
      cfg_acked   = 1;
      cfg_result  = cfg_rdata;
    end

    // The op is inside the slice from the edge that takes the request, and idle is one register later.
    if ((cfg_pending || cfg_ack) && cycle >= cfg_sent_cycle + 2 && idle)
      fail($sformatf("idle is high %0d cycles into a configuration access", cycle - cfg_sent_cycle));

    if (idle && !quiesce)
      fail("idle is high while quiesce is low");

    // Held outputs keep their contents until popped
    if (wr_held && (!wr_valid || {wr_addr, wr_data, wr_func} !== wr_last))
      fail("write request changed before it was popped");
    if (irq_held && (!irq_valid || {irq_func, irq_vec_off, irq_tag} !== irq_last))
      fail("interrupt changed before it was popped");
  endfunction

  function automatic void check_entry();
    entry_t expected;
    if (expected_entries.size() == 0)
      fail($sformatf("unexpected write request to 0x%016h", wr_addr));
    expected = expected_entries.pop_front();
    if (wr_addr !== expected.addr)
      fail($sformatf("entry address 0x%016h, expected 0x%016h", wr_addr, expected.addr));
    if (wr_func !== expected.func)
      fail($sformatf("entry function %0d, expected %0d", wr_func, expected.func));
    if (wr_data !== expected.data)
      fail($sformatf("entry data of ring %0d producer %0d differs: got ring %0d producer %0d phase %0d",
                     expected.data[305:296], expected.data[321:306], wr_data[305:296], wr_data[321:306],
                     wr_data[511]));
  endfunction

  function automatic void check_irq();
    irq_t expected;
    int   found;
    found = -1;
    foreach (expected_timer_irqs[i])
      if (found < 0 && expected_timer_irqs[i].func == irq_func && expected_timer_irqs[i].vec_off == irq_vec_off)
        found = i;
    if (found >= 0) begin
      expected = expected_timer_irqs[found];
      expected_timer_irqs.delete(found);
      if (cycle < expected.not_before || cycle > expected.not_after)
        fail($sformatf("timer interrupt of function %0d at cycle %0d, outside %0d to %0d",
                       irq_func, cycle, expected.not_before, expected.not_after));
      $display("timer interrupt of function %0d after %0d cycles", irq_func, cycle - expected.not_before);

      // Entries of a running stream may land before the timer op, so the tag is only bounded.
      if (16'(irq_tag - expected.tag) > 16'(model_produced - expected.tag))
        fail($sformatf("timer interrupt tag %0d, expected %0d to %0d", irq_tag, expected.tag, model_produced));
      return;
    end
    if (expected_irqs.size() == 0)
      fail($sformatf("unexpected interrupt of function %0d", irq_func));
    expected = expected_irqs.pop_front();
    if (irq_func !== expected.func || irq_vec_off !== expected.vec_off || irq_tag !== expected.tag)
      fail($sformatf("interrupt %0d/%0d/%0d, expected function %0d offset %0d tag %0d",
                     irq_func, irq_vec_off, irq_tag, expected.func, expected.vec_off, expected.tag));
  endfunction

  // Pops and ticks are decided here, after the sample of the same falling edge.
  function automatic void drive_pops_and_ticks();
    wr_pop  = 0;
    irq_pop = 0;
    wr_held  = 0;
    irq_held = 0;
    if (rst_n === 1'b1 && wr_valid) begin
      if ($urandom_range(99) < wr_pop_percent) begin
        check_entry();
        wr_pop = 1;
      end else begin
        wr_held = 1;
        wr_last = {wr_addr, wr_data, wr_func};
      end
    end
    if (rst_n === 1'b1 && irq_valid) begin
      if ($urandom_range(99) < irq_pop_percent) begin
        check_irq();
        irq_pop = 1;
      end else begin
        irq_held = 1;
        irq_last = {irq_func, irq_vec_off, irq_tag};
      end
    end
    tick = 0;
    if (tick_period > 0) begin
      tick_phase++;
      if (tick_phase >= tick_period) begin
        tick_phase = 0;
        tick       = 1;
        model_now++;
        note_deadlines();
      end
    end
  endfunction

  // A timer is due from the tick that takes now to its deadline.
  function automatic void note_deadlines();
    irq_t irq;
    int   running;
    running = 0;
    for (int r = 0; r < RINGS; r++)
      running += int'(ring_running[r]);
    for (int r = 0; r < RINGS; r++) begin
      if (ring_running[r] && ring_deadline[r] == model_now) begin
        ring_running[r] = 0;
        if (ring_armed[r]) begin
          irq.func       = ring_ctx[r][52:45];
          irq.vec_off    = ring_ctx[r][57:53];
          irq.tag        = model_produced;
          // The tick is taken at the next edge, and the queue's registered head shows the
          // interrupt one cycle after it enters, so the window opens and closes a cycle late.
          irq.not_before = cycle + 1;
          irq.not_after  = cycle + TIMER_BOUND + timer_per_ring * running + 2;
          expected_timer_irqs.push_back(irq);
          model_irq_count++;
          ring_armed[r] = 0;
          ring_count[r] = '0;
        end
      end
    end
  endfunction

  // CONFIGURATION ACCESS
  task automatic cfg_access(bit write, logic [1:0] space, logic [7:0] index, logic [63:0] wdata,
                            output logic [63:0] rdata);
    cfg_req        = 1;
    cfg_write      = write;
    cfg_addr       = {space, index};
    cfg_wdata      = wdata;
    cfg_pending    = 1;
    cfg_acked      = 0;
    cfg_sent_cycle = cycle;
    step();
    cfg_req = 0;
    for (int waited = 0; !cfg_acked; waited++) begin
      if (waited > CFG_TIMEOUT)
        fail($sformatf("no cfg_ack for %s of address 0x%03h", write ? "a write" : "a read", cfg_addr));
      step();
    end
    rdata = cfg_result;

    // The slice still counts the ack cycle as busy, so the next request waits a cycle.
    step();
    cfg_write = 0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  endtask

  task automatic write_context(int ring, logic [63:0] value);
    logic [63:0] unused;
    cfg_access(1, SPACE_CONTEXT, 8'(ring), value, unused);
    ring_ctx[ring] = value;
    clear_ring(ring);
  endtask

  task automatic check_context(int ring);
    logic [63:0] value;
    cfg_access(0, SPACE_CONTEXT, 8'(ring), {$urandom(), $urandom()}, value);
    if (value !== ring_ctx[ring])
      fail($sformatf("context of ring %0d reads 0x%016h, expected 0x%016h", ring, value, ring_ctx[ring]));
  endtask

  task automatic check_state(int ring);
    logic [63:0] value;
    cfg_access(0, SPACE_STATE, 8'(ring), '0, value);
    if (value !== state_word(ring))
      fail($sformatf("state of ring %0d reads 0x%016h, expected 0x%016h", ring, value, state_word(ring)));
  endtask

  task automatic check_register(logic [7:0] index, logic [63:0] expected, string name);
    logic [63:0] value;
    cfg_access(0, SPACE_SLICE, index, {$urandom(), $urandom()}, value);
    if (value !== expected)
      fail($sformatf("%s (0x%02h) reads 0x%016h, expected 0x%016h", name, index, value, expected));
  endtask

  task automatic check_counters();
    check_register(8'(REG_DROP_DISABLED), {32'd0, model_drop_disabled}, "DROP_DISABLED");
    check_register(8'(REG_DROP_FULL), {32'd0, model_drop_full}, "DROP_FULL");
    if (produced !== model_produced)
      fail($sformatf("produced is %0d, expected %0d", produced, model_produced));
    if (irq_count !== model_irq_count)
      fail($sformatf("irq_count is %0d, expected %0d", irq_count, model_irq_count));
  endtask

  // TRAFFIC
  task automatic send_event(int ring);
    logic [295:0] payload;
    while (credits == 0)
      step();
    payload   = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                 $urandom(), $urandom()};
    ev_valid  = 1;
    ev_ring   = 8'(ring);
    ev_cookie = payload[295:268];
    ev_queue  = payload[267:256];
    ev_record = payload[255:0];
    credits--;
    predict_event(ring, payload);
    step();
    ev_valid = 0;
  endtask

  task automatic doorbell(int ring, logic [15:0] consumer, bit arm);
    int waited;
    db_valid = 1;
    db_ring  = 8'(ring);
    db_cons  = consumer;
    db_arm   = arm;
    waited   = 0;
    while (!db_ready) begin
      if (++waited > WAIT_TIMEOUT)
        fail("db_ready stays low");
      step();
    end
    predict_doorbell(ring, consumer, arm);
    step();
    db_valid = 0;
  endtask

  // Everything sent has left the slice: entries and interrupts popped, credits back.
  task automatic wait_drained();
    int waited;
    waited = 0;
    while (expected_entries.size() != 0 || expected_irqs.size() != 0 || credits != EV_CREDITS) begin
      if (++waited > WAIT_TIMEOUT)
        fail($sformatf("slice does not drain: %0d entries, %0d interrupts outstanding, %0d credits",
                       expected_entries.size(), expected_irqs.size(), credits));
      step();
    end
    steps(8);
    if (wr_valid || irq_valid)
      fail("output left over after the drain");
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!idle) begin
      if (++waited > WAIT_TIMEOUT)
        fail("idle does not rise");
      step();
    end
  endtask

  // RESET AND INIT SWEEP
  task automatic wait_init(output int length);
    length = 0;
    while (init_busy) begin
      if (++length > WAIT_TIMEOUT)
        fail("init sweep does not end");
      step();
    end
  endtask

  function automatic void check_reset_outputs();
    if (wr_valid !== 1'b0 || irq_valid !== 1'b0 || cfg_ack !== 1'b0 || db_ready !== 1'b0 || ev_credit !== 1'b0)
      fail("a valid, ready or ack output is high after reset");
    if (produced !== '0 || irq_count !== '0)
      fail("counts are not zero after reset");
    if (init_busy !== 1'b1 || bist_busy !== 1'b0 || idle !== 1'b0)
      fail("status outputs after reset are not init busy, BIST idle and not idle");
  endfunction

  task automatic reset_slice(int cycles, output int init_length);
    rst_n = 0;
    steps(cycles);
    rst_n    = 1;
    credits  = EV_CREDITS;
    wr_held  = 0;
    irq_held = 0;
    cfg_pending = 0;
    clear_model(1);
    step();
    check_reset_outputs();
    wait_init(init_length);
    if (init_length < RINGS || init_length > RINGS + INIT_SLACK)
      fail($sformatf("init sweep lasted %0d cycles for %0d rings", init_length, RINGS));
    step();
    if (!db_ready)
      fail("db_ready is low after the init sweep");
  endtask

  task automatic bring_up();
    reset_slice(RESET_CYCLES, init_cycles_reset);
    $display("init sweep of %0d cycles", init_cycles_reset);
  endtask

  // TESTS
  task automatic test_config();
    logic [63:0] value;
    int          rings [$];
    int          ring;

    wait_idle();
    for (int i = 0; i < 4; i++) begin
      ring = $urandom_range(RINGS - 1);
      check_context(ring);
      check_state(ring);
    end

    // Contexts read back whole
    rings = '{0, 1, 2, 127, 128, 200, 254, 255};
    foreach (rings[i]) begin
      wait_idle();
      write_context(rings[i], random_context($urandom_range(1), $urandom_range(15)));
    end
    rings.shuffle();
    foreach (rings[i]) begin
      wait_idle();
      check_context(rings[i]);
      check_state(rings[i]);
    end

    // State writes are acked and ignored
    ring = 40;
    write_context(ring, make_context(1, 40'h123_4567, 3, 8'd9, 5'd4, 7, 0));
    send_event(ring);
    send_event(ring);
    wait_drained();
    wait_idle();
    cfg_access(1, SPACE_STATE, 8'(ring), '1, value);
    wait_idle();
    cfg_access(1, SPACE_STATE, 8'(ring + 1), '1, value);
    check_state(ring);
    check_state(ring + 1);

    // Drop counters
    write_context(41, make_context(0, 40'h1, 4, 8'd1, 5'd1, 0, 0));
    write_context(42, make_context(1, 40'h2, 0, 8'd2, 5'd2, 7, 0));
    for (int i = 0; i < 5; i++)
      send_event(41);
    for (int i = 0; i < 4; i++)
      send_event(42);
    wait_drained();
    wait_idle();
    check_counters();
    check_state(42);

    // Counters ignore writes
    for (int index = 0; index < 16; index++) begin
      wait_idle();
      cfg_access(1, SPACE_SLICE, 8'(index), '1, value);
    end
    check_counters();

    // Unused register addresses read zero, and bits 7:4 do not select a register
    for (int index = 2; index < 16; index++) begin
      wait_idle();
      check_register(8'(index), '0, "unused slice register");
    end
    check_register(8'h30, {32'd0, model_drop_disabled}, "DROP_DISABLED at 0x30");
    check_register(8'hF1, {32'd0, model_drop_full}, "DROP_FULL at 0xF1");

    // The unused space is acked
    wait_idle();
    cfg_access(1, SPACE_NONE, 8'h05, '1, value);
    cfg_access(0, SPACE_NONE, 8'h05, '0, value);
    check_counters();
    check_context(41);
    check_context(42);

    // Re-creating a ring clears its state
    write_context(42, make_context(1, 40'h3, 2, 8'd3, 5'd3, 7, 0));
    check_state(42);
    send_event(42);
    wait_drained();
    check_state(42);
  endtask

  task automatic test_traffic();
    int          rings [$];
    int          ring;
    logic [63:0] ctx;

    rings = '{3, 4, 9, 16, 77, 130, 131, 250};    // 77 stays disabled
    foreach (rings[i]) begin
      ctx = random_context(rings[i] != 77, $urandom_range(1, 4));
      ctx[60:58] = 3'($urandom_range(3));
      write_context(rings[i], ctx);
    end
    wr_pop_percent  = 70;
    irq_pop_percent = 50;

    for (int round = 0; round < 8; round++) begin
      // Doorbells on some rings, most of them consuming every entry
      foreach (rings[i]) begin
        ring = rings[i];
        if ($urandom_range(2) != 0)
          doorbell(ring, ($urandom_range(3) == 0) ? ring_consumer[ring] : ring_producer[ring], $urandom_range(1));
      end
      repeat ($urandom_range(12, 30)) begin
        send_event(rings[$urandom_range(rings.size() - 1)]);
        if ($urandom_range(3) == 0)
          steps($urandom_range(3));
      end
      if (round == 4) begin
        wr_pop_percent  = 20;
        irq_pop_percent = 20;
      end
      wait_drained();
      check_state(rings[round]);
    end

    wr_pop_percent  = 100;
    irq_pop_percent = 100;
    wait_drained();
    check_counters();
    foreach (rings[i])
      check_state(rings[i]);
  endtask

  function automatic bit timers_due();
    if (expected_timer_irqs.size() != 0)
      return 1;
    for (int r = 0; r < RINGS; r++)
      if (ring_running[r] && ring_armed[r])
        return 1;
    return 0;
  endfunction

  task automatic start_ticks(int per_ring);
    quiesce        = 0;
    tick_period    = TICK_CYCLES;
    tick_phase     = 0;
    timer_per_ring = per_ring;
  endtask

  task automatic stop_ticks();
    tick_period = 0;
    quiesce     = 1;
  endtask

  task automatic test_timers();
    int ring_a;
    int ring_b;
    int ring_c;
    int waited;

    // Two armed rings in different banks, each below its threshold
    ring_a = 20;
    ring_b = 57;
    write_context(ring_a, make_context(1, 40'hA, 4, 8'd10, 5'd1, 3, 1));
    write_context(ring_b, make_context(1, 40'hB, 4, 8'd11, 5'd2, 3, 2));
    doorbell(ring_a, 16'd0, 1);
    doorbell(ring_b, 16'd0, 1);
    send_event(ring_a);
    send_event(ring_b);
    send_event(ring_b);
    wait_drained();
    check_state(ring_a);
    check_state(ring_b);

    start_ticks(TIMER_PER_RING);
    waited = 0;
    while (timers_due()) begin
      if (++waited > 8 * TICK_CYCLES)
        fail("timer interrupts did not arrive");
      step();
    end
    stop_ticks();
    check_state(ring_a);
    check_state(ring_b);

    // A stream that reads the probed bank every cycle, on two rings so that no read is skipped
    ring_c = 22;
    write_context(ring_c, make_context(1, 40'hC, 4, 8'd12, 5'd3, 3, 1));
    write_context(24, make_context(1, 40'h24, 15, 8'd24, 5'd4, 7, 0));
    write_context(26, make_context(1, 40'h26, 15, 8'd26, 5'd5, 7, 0));
    doorbell(ring_c, 16'd0, 1);
    send_event(ring_c);
    wait_drained();
    start_ticks(TIMER_PER_RING_BUSY);
    waited = 0;
    while (timers_due()) begin
      if (++waited > 8 * TICK_CYCLES)
        fail("timer interrupt under a stream did not arrive");
      send_event(waited % 2 ? 24 : 26);
    end
    stop_ticks();
    wait_drained();
    check_state(ring_c);
    check_state(24);

    // An arm that finds entries outstanding fires at once
    send_event(ring_a);
    wait_drained();
    doorbell(ring_a, 16'd1, 1);
    wait_drained();
    check_counters();
    wait_idle();
  endtask

  task automatic test_reset();
    int ring;
    int length;

    ring = 5;
    write_context(ring, make_context(1, 40'h55, 6, 8'd5, 5'd5, 0, 0));
    doorbell(ring, 16'd0, 1);

    // Fill the output queue and hold it, then reset for a single edge
    wr_pop_percent  = 0;
    irq_pop_percent = 0;
    for (int i = 0; i < 10; i++)
      send_event(ring);
    steps(20);
    if (!wr_valid || !irq_valid)
      fail("write request and interrupt are not held before the reset");
    wr_pop_percent  = 100;
    irq_pop_percent = 100;
    reset_slice(1, length);
    if (length != init_cycles_reset)
      fail($sformatf("init sweep after a one-cycle reset lasted %0d cycles, %0d after the first reset",
                     length, init_cycles_reset));

    check_context(ring);
    check_state(ring);
    check_counters();
    write_context(ring, make_context(1, 40'h56, 3, 8'd6, 5'd6, 1, 0));
    doorbell(ring, 16'd0, 1);
    for (int i = 0; i < 10; i++)
      send_event(ring);
    wait_drained();
    check_counters();

    // A long reset in the middle of traffic
    for (int i = 0; i < 4; i++)
      send_event(ring);
    reset_slice(RESET_CYCLES, length);
    if (length != init_cycles_reset)
      fail($sformatf("init sweep after a reset in traffic lasted %0d cycles", length));
    check_state(ring);
  endtask

  task automatic test_bist();
    int          length;
    int          bist_cycles;
    int          rings [$];
    logic [63:0] value;

    rings = '{0, 77, 128, 255};
    foreach (rings[i])
      write_context(rings[i], random_context(1, 3));
    send_event(77);
    wait_drained();

    // Refused without quiesce
    quiesce = 0;
    steps(4);
    bist_start = 1;
    step();
    bist_start = 0;
    steps(4);
    if (bist_busy)
      fail("BIST started without quiesce");
    check_context(128);

    quiesce = 1;
    wait_idle();
    bist_start = 1;
    step();
    bist_start = 0;
    if (!bist_busy)
      fail("bist_busy did not rise in the cycle after bist_start");
    bist_cycles = 0;
    while (bist_busy) begin
      if (bist_fail !== 3'b000)
        fail($sformatf("bist_fail is %b during the run", bist_fail));
      if (bist_cycles > 0 && db_ready)
        fail("db_ready is high while BIST runs");
      bist_cycles++;
      step();
    end

    // The context RAM takes ten passes of 256 words, and the two state banks ten of 128 each in turn.
    $display("BIST of %0d cycles", bist_cycles);
    if (bist_cycles < MARCH_OPS * RINGS || bist_cycles > MARCH_OPS * RINGS + BIST_SLACK)
      fail($sformatf("BIST took %0d cycles, expected %0d to %0d", bist_cycles, MARCH_OPS * RINGS,
                     MARCH_OPS * RINGS + BIST_SLACK));
    if (bist_fail !== 3'b000)
      fail($sformatf("bist_fail is %b on fault-free memories", bist_fail));
    if (!init_busy)
      fail("no init sweep follows BIST");
    wait_init(length);
    if (length < RINGS || length > RINGS + INIT_SLACK)
      fail($sformatf("init sweep after BIST lasted %0d cycles", length));
    clear_model(0);
    wait_idle();
    foreach (rings[i]) begin
      check_context(rings[i]);
      check_state(rings[i]);
    end
    if (bist_fail !== 3'b000)
      fail("bist_fail changed after the run");

    // Traffic again after the tables are reloaded
    write_context(77, random_context(1, 2));
    doorbell(77, 16'd0, 1);
    for (int i = 0; i < 6; i++)
      send_event(77);
    wait_drained();
    check_counters();
    cfg_access(0, SPACE_SLICE, 8'(REG_DROP_FULL), '0, value);
  endtask

  // Capture on the test clock: with test_mode high the slice runs on scan_clk alone.
  // Called at a falling edge, so both clocks are low while test_mode moves.
  task automatic switch_clock(bit to_scan);
    step();
    core_clk_on = !to_scan;
    scan_clk_on = to_scan;
    test_mode   = to_scan;
  endtask

  task automatic test_clock();
    int ring;
    int length;

    ring = 99;
    write_context(ring, make_context(1, 40'h99, 3, 8'd99, 5'd9, 0, 0));
    doorbell(ring, 16'd0, 1);
    send_event(ring);
    wait_drained();

    switch_clock(1);
    check_context(ring);
    check_state(ring);
    send_event(ring);
    wait_drained();
    reset_slice(4, length);
    if (length != init_cycles_reset)
      fail($sformatf("init sweep on the test clock lasted %0d cycles", length));
    check_context(ring);
    switch_clock(0);

    write_context(ring, make_context(1, 40'h98, 3, 8'd98, 5'd8, 0, 0));
    doorbell(ring, 16'd0, 1);
    send_event(ring);
    wait_drained();
    check_counters();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "config";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    cycle           = 0;
    budget          = 40000;
    credits         = EV_CREDITS;
    wr_pop_percent  = 100;
    irq_pop_percent = 100;
    tick_period     = 0;
    tick_phase      = 0;
    timer_per_ring  = TIMER_PER_RING;
    cfg_pending     = 0;
    cfg_acked       = 0;
    cfg_sent_cycle  = 0;
    wr_held         = 0;
    irq_held        = 0;
    clear_model(1);

    bring_up();
    case (test_name)
      "config":     test_config();
      "traffic":    test_traffic();
      "timers":     test_timers();
      "reset":      test_reset();
      "bist":       test_bist();
      "test_clock": test_clock();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    if (expected_timer_irqs.size() != 0)
      fail("timer interrupts still expected at the end");
    $display("%s: %0d cycles, %0d entries, %0d interrupts, %0d and %0d events dropped on disabled and full rings",
             test_name, cycle, model_produced, model_irq_count, model_drop_disabled, model_drop_full);
    $display("BENCH PASS");
    $finish;
  end

endmodule
