`timescale 1ns/1ps
module braintree_cqm_tb;
  import cqm_ref_model_pkg::*;
  import cqm_scoreboard_pkg::*;
  import cqm_registers_pkg::*;

  // TIMING
  localparam real APB_PERIOD_NS   = 5.0;
  localparam real APB_PHASE_NS    = 0.3;   // keeps the two clocks' edges apart
  localparam real ACTION_FRACTION = 0.10;  // test actions, then inputs, then output samples within a core cycle
  localparam real DRIVE_FRACTION  = 0.25;
  localparam real SAMPLE_FRACTION = 0.85;
  localparam int  INIT_MIN_CYCLES = 2000;  // the sweep writes 2,048 map words through one port
  localparam int  QUIESCE_CYCLES  = 40;    // for the ports to drain before they must read not ready
  localparam int  DRAIN_AFTER_HOLD = 16;   // cycles that a held output port may keep a slice stalled

  // CLOCKS AND RESETS
  real  core_period_ns;
  logic core_clk   = 0;
  logic apb_clk    = 0;
  logic core_rst_n = 1;
  logic apb_rst_n  = 1;

  // DESIGN PORTS
  logic         rx_cmpl_valid;
  logic         rx_cmpl_ready;
  logic [255:0] rx_cmpl_record;
  logic         tx_cmpl_valid;
  logic         tx_cmpl_ready;
  logic [255:0] tx_cmpl_record;
  logic         db_valid;
  logic         db_ready;
  logic [9:0]   db_ring;
  logic [15:0]  db_cons;
  logic         db_arm;
  logic         wr0_valid;
  logic         wr0_ready;
  logic [63:0]  wr0_addr;
  logic [511:0] wr0_data;
  logic [7:0]   wr0_func;
  logic         wr1_valid;
  logic         wr1_ready;
  logic [63:0]  wr1_addr;
  logic [511:0] wr1_data;
  logic [7:0]   wr1_func;
  logic         irq_valid;
  logic         irq_ready;
  logic [7:0]   irq_func;
  logic [10:0]  irq_vector;
  logic         test_mode  = 0;
  logic         scan_en    = 0;
  logic         scan_clk_a = 0;
  logic         scan_clk_b = 0;

  braintree_cqm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .rx_cmpl_valid  (rx_cmpl_valid),
    .rx_cmpl_ready  (rx_cmpl_ready),
    .rx_cmpl_record (rx_cmpl_record),
    .tx_cmpl_valid  (tx_cmpl_valid),
    .tx_cmpl_ready  (tx_cmpl_ready),
    .tx_cmpl_record (tx_cmpl_record),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_ring        (db_ring),
    .db_cons        (db_cons),
    .db_arm         (db_arm),
    .wr0_valid      (wr0_valid),
    .wr0_ready      (wr0_ready),
    .wr0_addr       (wr0_addr),
    .wr0_data       (wr0_data),
    .wr0_func       (wr0_func),
    .wr1_valid      (wr1_valid),
    .wr1_ready      (wr1_ready),
    .wr1_addr       (wr1_addr),
    .wr1_data       (wr1_data),
    .wr1_func       (wr1_func),
    .irq_valid      (irq_valid),
    .irq_ready      (irq_ready),
    .irq_func       (irq_func),
    .irq_vector     (irq_vector),
    .apb_psel       (apb_bus.psel),
    .apb_penable    (apb_bus.penable),
    .apb_pwrite     (apb_bus.pwrite),
    .apb_paddr      (apb_bus.paddr),
    .apb_pwdata     (apb_bus.pwdata),
    .apb_prdata     (apb_bus.prdata),
    .apb_pready     (apb_bus.pready),
    .apb_pslverr    (apb_bus.pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_clk_a     (scan_clk_a),
    .scan_clk_b     (scan_clk_b),
    .scan_in        ('0),
    .scan_out       ()
  );

  cqm_apb_if apb_bus (.apb_clk(apb_clk));
  assign apb_bus.apb_rst_n = apb_rst_n;

  // RUN STATE
  cqm_scoreboard sb;
  cqm_registers  regs;
  string         test_name;
  int unsigned   seed;
  longint        cycle;
  longint        budget;
  longint        first_error_cycle;
  bit            finished;

  // ENGINE SOURCES
  bit           source_auto [2];
  int           source_rate [2];        // percent of cycles with a new record on offer
  logic [10:0]  source_queues [2][$];
  logic [10:0]  source_script [2][$];
  bit           offer_valid [2];
  bit           offer_taken [2];
  int           offer_seq [2];
  logic [255:0] offer_record [2];
  longint       accepted_events [2];
  longint       refused_offers [2];     // cycles with a record on offer and the port not ready

  // DOORBELL SOURCE
  logic [26:0]  doorbell_script [$];     // {ring, consumer, arm}
  bit           doorbell_valid;
  bit           doorbell_taken;
  logic [26:0]  doorbell_word;
  longint       accepted_doorbells;
  longint       doorbell_wait;           // cycles the offered doorbell has waited

  // OUTPUT READY PATTERNS
  localparam int PORT_WR0 = 0;
  localparam int PORT_WR1 = 1;
  localparam int PORT_IRQ = 2;
  int ready_percent [3];                 // 100 always ready, 0 never

  // OUTPUT MONITORS
  bit           wr_waiting [2];
  logic [583:0] wr_held [2];
  bit           irq_waiting;
  logic [18:0]  irq_held;
  int           latency_max;
  int           latency_count;
  bit           latency_on;
  longint       last_held_cycle;

  // CHECK WINDOWS
  bit           checks_on;
  longint       reset_released_cycle;
  bit           init_check;
  longint       quiesce_cycle;           // cycle from which the ports must be not ready, -1 when not quiesced

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // The shift clocks run only in the test-clock check. They follow apb_clk, so that the APB
  // driver still serves the block once its APB side has moved to scan_clk_a.
  bit shift_clocks_on = 0;

  always @(apb_clk) begin
    scan_clk_a = shift_clocks_on && apb_clk;
    scan_clk_b = shift_clocks_on && !apb_clk;
  end

  // Both resets fall before the first clock edge, so the synchronizers act on an edge of their own.
  initial begin
    #0.1;
    core_rst_n = 0;
    apb_rst_n  = 0;
  end

  // APB PIN DRIVER
  localparam real APB_DRIVE_NS  = 0.5;
  localparam real APB_SAMPLE_NS = 4.0;
  localparam int  APB_TIMEOUT   = 400;

  initial begin
    apb_bus.psel    = 0;
    apb_bus.penable = 0;
    apb_bus.pwrite  = 0;
    apb_bus.paddr   = '0;
    apb_bus.pwdata  = '0;
    forever begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      if (regs != null && regs.busy)
        apb_transfer();
    end
  end

  // One transfer for the register class. An APB reset during the transfer drops it.
  task automatic apb_transfer();
    int waited;
    regs.response_rdata  = '0;
    regs.response_error  = 0;
    regs.response_status = APB_DONE;
    apb_bus.psel    = 1;
    apb_bus.penable = 0;
    apb_bus.pwrite  = regs.request_write;
    apb_bus.paddr   = regs.request_address;
    apb_bus.pwdata  = regs.request_write ? regs.request_wdata : '0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_bus.penable = 1;
    waited = 0;
    forever begin
      #(APB_SAMPLE_NS - APB_DRIVE_NS);
      if (!apb_rst_n) begin
        regs.response_status = APB_ABORTED;
        break;
      end
      if (apb_bus.pready === 1'b1) begin
        regs.response_rdata = apb_bus.prdata;
        regs.response_error = apb_bus.pslverr;
        break;
      end
      if (++waited > APB_TIMEOUT) begin
        regs.response_status = APB_TIMED_OUT;
        break;
      end
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    if (regs.response_status != APB_ABORTED) begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    apb_bus.psel    = 0;
    apb_bus.penable = 0;
    regs.busy       = 0;
  endtask

  // CORE-SIDE DRIVE AND SAMPLE
  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;
      sb.now = cycle;
      #(core_period_ns * DRIVE_FRACTION);
      drive_core();
      #(core_period_ns * (SAMPLE_FRACTION - DRIVE_FRACTION));
      sample_core();
    end
  end

  function automatic void next_record(int engine);
    logic [10:0] queue;
    if (source_script[engine].size() > 0) begin
      queue = source_script[engine].pop_front();
    end else if (source_auto[engine] && source_queues[engine].size() > 0 && $urandom_range(99) < source_rate[engine]) begin
      queue = source_queues[engine][$urandom_range(source_queues[engine].size() - 1)];
    end else begin
      return;
    end
    offer_seq[engine]    = sb.new_seq(engine, queue);
    offer_record[engine] = make_record(sb.seed, offer_seq[engine], queue);
    offer_valid[engine]  = 1;
  endfunction

  function automatic bit ready_value(int port);
    if (ready_percent[port] >= 100)
      return 1;
    if (ready_percent[port] <= 0)
      return 0;
    return $urandom_range(99) < ready_percent[port];
  endfunction

  function automatic void drive_core();
    for (int e = 0; e < 2; e++) begin
      if (offer_taken[e]) begin
        offer_valid[e] = 0;
        offer_taken[e] = 0;
      end
      if (!offer_valid[e])
        next_record(e);
    end
    rx_cmpl_valid = offer_valid[0];
    tx_cmpl_valid = offer_valid[1];
    if (offer_valid[0])
      rx_cmpl_record = offer_record[0];
    if (offer_valid[1])
      tx_cmpl_record = offer_record[1];

    if (doorbell_taken) begin
      doorbell_valid = 0;
      doorbell_taken = 0;
    end
    if (!doorbell_valid && doorbell_script.size() > 0) begin
      doorbell_word  = doorbell_script.pop_front();
      doorbell_valid = 1;
      doorbell_wait  = 0;
    end
    db_valid = doorbell_valid;
    db_ring  = doorbell_word[26:17];
    db_cons  = doorbell_word[16:1];
    db_arm   = doorbell_word[0];

    wr0_ready = ready_value(PORT_WR0);
    wr1_ready = ready_value(PORT_WR1);
    irq_ready = ready_value(PORT_IRQ);
  endfunction

  function automatic void sample_core();
    bit readies;
    readies = rx_cmpl_ready || tx_cmpl_ready || db_ready;

    // UNKNOWN OUTPUTS
    if (checks_on) begin
      if ($isunknown({rx_cmpl_ready, tx_cmpl_ready, db_ready, wr0_valid, wr1_valid, irq_valid}))
        sb.fail("a ready or valid output is unknown");
      if (wr0_valid === 1'b1 && $isunknown({wr0_addr, wr0_data, wr0_func}))
        sb.fail("wr0 carries unknown bits");
      if (wr1_valid === 1'b1 && $isunknown({wr1_addr, wr1_data, wr1_func}))
        sb.fail("wr1 carries unknown bits");
      if (irq_valid === 1'b1 && $isunknown({irq_func, irq_vector}))
        sb.fail("irq carries unknown bits");
    end

    // RESET AND NOT-READY WINDOWS
    if (checks_on && !core_rst_n) begin
      if (readies || wr0_valid || wr1_valid || irq_valid)
        sb.fail("a ready or valid output is high during core reset");
    end else if (init_check && cycle <= reset_released_cycle + INIT_MIN_CYCLES) begin
      if (readies)
        sb.fail($sformatf("a port is ready %0d cycles after core reset, inside the init sweep", cycle - reset_released_cycle));
    end
    if (quiesce_cycle >= 0 && cycle > quiesce_cycle && readies)
      sb.fail("an engine or doorbell port is ready while the block is quiesced");

    // A slice may stall while an output is held, which the timer bound does not count.
    if ((wr0_valid && !wr0_ready) || (wr1_valid && !wr1_ready) || (irq_valid && !irq_ready))
      last_held_cycle = cycle;
    if (cycle - last_held_cycle <= DRAIN_AFTER_HOLD)
      sb.held_cycles++;

    // INTERRUPTS AHEAD OF THE ENTRIES OF THE SAME CYCLE
    if (irq_valid && irq_ready)
      sb.on_irq(irq_func, irq_vector);
    if (wr0_valid && wr0_ready)
      sb.on_entry(0, wr0_addr, wr0_data, wr0_func);
    if (wr1_valid && wr1_ready)
      sb.on_entry(1, wr1_addr, wr1_data, wr1_func);
    monitor_port(0, wr0_valid, wr0_ready, {wr0_addr, wr0_data, wr0_func});
    monitor_port(1, wr1_valid, wr1_ready, {wr1_addr, wr1_data, wr1_func});
    if (core_rst_n && irq_waiting && (!irq_valid || {irq_func, irq_vector} != irq_held))
      sb.fail("irq dropped or changed its interrupt before the transfer");
    irq_waiting = irq_valid && !irq_ready;
    irq_held    = {irq_func, irq_vector};

    // INPUT TRANSFERS, DOORBELLS FIRST
    if (db_valid && db_ready) begin
      sb.on_doorbell(int'(db_ring), db_cons, db_arm);
      doorbell_taken = 1;
      accepted_doorbells++;
    end else if (db_valid) begin
      doorbell_wait++;
    end
    if (rx_cmpl_valid && rx_cmpl_ready) begin
      sb.on_event(offer_seq[0]);
      offer_taken[0] = 1;
      accepted_events[0]++;
    end else if (rx_cmpl_valid) begin
      refused_offers[0]++;
    end
    if (tx_cmpl_valid && tx_cmpl_ready) begin
      sb.on_event(offer_seq[1]);
      offer_taken[1] = 1;
      accepted_events[1]++;
    end else if (tx_cmpl_valid) begin
      refused_offers[1]++;
    end
    while (sb.rearm_requests.size() > 0)
      doorbell_script.push_back(sb.rearm_requests.pop_front());

    if (cycle % 64 == 0)
      sb.age_check();
    if (cycle > budget) begin
      sb.fail($sformatf("watchdog: %s ran past its budget of %0d cycles", test_name, budget));
      verdict();
    end
    if (sb.errors > 0 && first_error_cycle < 0)
      first_error_cycle = cycle;
    if (first_error_cycle >= 0 && (sb.errors >= 5 || cycle > first_error_cycle + 200))
      verdict();
  endfunction

  function automatic void monitor_port(int port, logic valid, logic ready, logic [583:0] content);
    int     seq;
    longint latency;
    if (core_rst_n && wr_waiting[port] && (!valid || content != wr_held[port]))
      sb.fail($sformatf("wr%0d dropped or changed its entry before the transfer", port));
    if (valid && !wr_waiting[port] && latency_on) begin
      seq = int'(content[8 + 11 +: 32]);
      if (seq < sb.next_seq) begin
        latency = cycle - sb.info[seq].accepted;
        latency_count++;
        if (latency > latency_max)
          latency_max = int'(latency);
      end
    end
    wr_waiting[port] = valid && !ready;
    wr_held[port]    = content;
  endfunction

  function automatic void verdict();
    if (finished)
      return;
    finished = 1;
    $display("%s: %0d events, %0d entries, %0d interrupts, %0d doorbells", test_name,
             accepted_events[0] + accepted_events[1], sb.entries_seen, sb.irqs_seen, accepted_doorbells);
    $display("FIGURE cycles %0d", cycle);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %s", sb.errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // TEST-SIDE TIMING
  task automatic next_cycle();
    @(posedge core_clk);
    #(core_period_ns * ACTION_FRACTION);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic doorbell(int ring, logic [15:0] consumer, bit arm);
    doorbell_script.push_back({10'(ring), consumer, arm});
  endtask

  // Arm at the producer index
  task automatic arm_ring(int ring);
    doorbell(ring, sb.model.prod[ring], 1);
  endtask

  task automatic send(bit engine, int queue, int count = 1);
    repeat (count)
      source_script[engine].push_back(11'(queue));
  endtask

  task automatic stream(bit engine, int rate);
    source_rate[engine] = rate;
    source_auto[engine] = 1;
  endtask

  task automatic stop_sources();
    source_auto[0] = 0;
    source_auto[1] = 0;
  endtask

  task automatic set_ready(int wr0, int wr1, int irq);
    ready_percent[PORT_WR0] = wr0;
    ready_percent[PORT_WR1] = wr1;
    ready_percent[PORT_IRQ] = irq;
  endtask

  function automatic bit sources_idle();
    return !source_auto[0] && !source_auto[1] && source_script[0].size() == 0 && source_script[1].size() == 0
        && !offer_valid[0] && !offer_valid[1] && doorbell_script.size() == 0 && !doorbell_valid;
  endfunction

  task automatic wait_sources(int limit = 20000);
    int waited;
    waited = 0;
    while (source_script[0].size() > 0 || source_script[1].size() > 0 || offer_valid[0] || offer_valid[1]
           || doorbell_script.size() > 0 || doorbell_valid) begin
      next_cycle();
      if (++waited > limit) begin
        sb.fail("records or doorbells were not taken");
        return;
      end
    end
  endtask

  // Waits until every expected entry and interrupt has left, then lets dropped events reach their counters.
  task automatic wait_drain(int limit = 20000);
    int waited;
    waited = 0;
    stop_sources();
    while (!sources_idle() || !sb.drained(20000)) begin
      next_cycle();
      if (++waited > limit) begin
        sb.fail($sformatf("block did not drain: %0d entries and %0d interrupts outstanding",
                          sb.entries_expected, sb.irqs_waiting(20000)));
        return;
      end
    end
    wait_cycles(60);
  endtask

  // Polls FENCE until it reads done and gives the cycle of that read.
  task automatic poll_fence(output longint done_cycle);
    logic [31:0] rdata;
    bit          error;
    done_cycle = -1;
    for (int poll = 0; poll < 40; poll++) begin
      regs.raw(0, ADDR_FENCE, 0, rdata, error);
      if (rdata[0]) begin
        done_cycle = cycle;
        return;
      end
    end
    sb.fail("FENCE never read done");
  endtask

  // RESETS
  task automatic assert_core_reset();
    next_cycle();
    core_rst_n = 0;
    checks_on  = 1;
    init_check = 0;
    sb.on_core_reset();
    quiesce_cycle = -1;
  endtask

  task automatic release_core_reset();
    next_cycle();
    core_rst_n           = 1;
    reset_released_cycle = cycle;
    init_check           = 1;
  endtask

  // Polls STATUS until the init sweep lets accesses through; every earlier access must fail.
  task automatic wait_init();
    logic [31:0] status;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      regs.raw(0, ADDR_STATUS, 0, status, error);
      polls++;
      if (polls > 400) begin
        sb.fail("the init sweep never ended");
        return;
      end
    end while (error);
    if (polls == 1)
      sb.fail("the first access after core reset completed without an error");
    if (status[STATUS_INIT_BUSY])
      sb.fail("STATUS reads init busy on an access that completed");
    while (!(rx_cmpl_ready && tx_cmpl_ready && db_ready) && cycle < reset_released_cycle + 4000)
      next_cycle();
    if (!(rx_cmpl_ready && tx_cmpl_ready && db_ready))
      sb.fail("ports did not become ready after the init sweep");
    init_check = 0;
  endtask

  task automatic bring_up();
    apb_rst_n = 0;
    assert_core_reset();
    wait_cycles(20);
    apb_rst_n = 1;
    release_core_reset();
    wait_init();
  endtask

  // MIXED CONFIGURATION
  // Receive to slices 0 and 2, transmit to slices 1 and 3, eight armed rings a slice
  logic [10:0] mixed_queues [2][$];
  int          mixed_rings [$];

  function automatic int mixed_ring(bit engine, int index);
    return (engine ? 256 : 0) + ((index % 2) ? 512 : 0) + 8 * (index / 2) + (engine ? 5 : 2);
  endfunction

  task automatic load_mixed();
    mixed_queues[0].delete();
    mixed_queues[1].delete();
    mixed_rings.delete();
    regs.load_vec_bases(0, 31);
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 16; i++) begin
        mixed_queues[e].push_back(11'(16 * i + (e ? 9 : 3)));
        mixed_rings.push_back(mixed_ring(e, i));
        regs.write_context(mixed_ring(e, i), ring_context(mixed_ring(e, i), 9, 1 + i % 3, 7));
        regs.map_queue(e, 16 * i + (e ? 9 : 3), mixed_ring(e, i));
      end
    foreach (mixed_rings[i])
      arm_ring(mixed_rings[i]);
    wait_sources();
    wait_cycles(20);
  endtask

  task automatic start_mixed_traffic(int rearm_every);
    source_queues[0] = mixed_queues[0];
    source_queues[1] = mixed_queues[1];
    sb.rearm_every = rearm_every;
    foreach (mixed_rings[i])
      sb.start_rearm(mixed_rings[i]);
    stream(0, 100);
    stream(1, 100);
  endtask

  task automatic stop_traffic();
    stop_sources();
    sb.rearm_every = 0;
    wait_drain();
  endtask

  // TESTS

  // WORKLOAD
  task automatic test_workload();
    logic [10:0] queues [2][$];
    int          rings [$];
    longint      start_cycle;
    longint      start_events;
    longint      start_refused;
    longint      window;
    int          ring;

    budget = 60000;
    bring_up();
    regs.load_vec_bases(0, 15);
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 64; i++) begin
        ring = (e ? 256 : 0) + ((i % 32) * 7 + 1) % 256;
        queues[e].push_back(11'(e ? (i * 37 + 11) % 2048 : (i * 29 + 7) % 2048));
        if (i < 32) begin
          rings.push_back(ring);
          regs.write_context(ring, ring_context(ring, 10, 4 + i % 3, 7));
        end
        regs.map_queue(e, int'(queues[e][i]), ring);
      end
    foreach (rings[i])
      arm_ring(rings[i]);
    wait_sources();
    wait_cycles(20);
    $display("FIGURE load_done_ns %0d", longint'($realtime));

    // The measured window has no doorbell due, because each doorbell costs its slice an event slot.
    source_queues[0] = queues[0];
    source_queues[1] = queues[1];
    next_cycle();
    start_cycle   = cycle;
    start_events  = accepted_events[0] + accepted_events[1];
    start_refused = refused_offers[0] + refused_offers[1];
    stream(0, 100);
    stream(1, 100);
    wait_cycles(3000);
    window = cycle - start_cycle;
    $display("FIGURE dual_slice_events_per_kcycle %0d", (accepted_events[0] + accepted_events[1] - start_events) * 1000 / window);
    if (refused_offers[0] + refused_offers[1] != start_refused)
      sb.fail($sformatf("engine ports refused %0d records in %0d cycles of events to two slices, which take two a cycle",
                        refused_offers[0] + refused_offers[1] - start_refused, window));

    // Re-arm every 16 entries
    sb.rearm_every = 16;
    foreach (rings[i])
      sb.start_rearm(rings[i]);
    wait_cycles(1000);
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
    stop_traffic();

    regs.check_counters();
    for (int i = 0; i < rings.size(); i += 9)
      regs.check_ring_state(rings[i]);
  endtask

  // SINGLE RING
  task automatic test_single_ring();
    int     ring;
    longint start_cycle;
    longint start_events;
    longint start_rx;
    longint start_tx;
    longint rx_taken;
    longint tx_taken;
    longint window;

    budget = 30000;
    ring   = 300;
    bring_up();
    regs.load_vec_bases(9, 9);
    regs.write_context(ring, ring_context(ring, 12, 7, 7));
    for (int q = 0; q < 8; q++) begin
      regs.map_queue(0, q, ring);
      regs.map_queue(1, 100 + q, ring);
      source_queues[0].push_back(11'(q));
      source_queues[1].push_back(11'(100 + q));
    end

    next_cycle();
    start_cycle  = cycle;
    start_events = accepted_events[0] + accepted_events[1];
    start_rx     = accepted_events[0];
    start_tx     = accepted_events[1];
    stream(0, 100);
    stream(1, 100);
    wait_cycles(2000);
    window = cycle - start_cycle;
    $display("FIGURE single_ring_events_per_kcycle %0d", (accepted_events[0] + accepted_events[1] - start_events) * 1000 / window);
    rx_taken = accepted_events[0] - start_rx;
    tx_taken = accepted_events[1] - start_tx;
    if (rx_taken + tx_taken < window)
      sb.fail($sformatf("one ring took %0d records in %0d cycles, below one a cycle", rx_taken + tx_taken, window));

    // Both engines offer in every cycle, so round-robin takes them in turn.
    if (rx_taken > tx_taken + 2 || tx_taken > rx_taken + 2)
      sb.fail($sformatf("engines took %0d and %0d records into one slice, not in turn", rx_taken, tx_taken));

    // One engine, then random rates
    source_auto[1] = 0;
    wait_cycles(300);
    stream(0, 50);
    stream(1, 70);
    wait_cycles(300);
    stop_traffic();
    regs.check_ring_state(ring);
    regs.check_counters();
  endtask

  // LATENCY
  task automatic test_latency();
    int ring;
    int seen;

    budget = 30000;
    bring_up();
    regs.load_vec_bases(0, 31);
    for (int s = 0; s < SLICES; s++) begin
      ring = 256 * s + 5 + s;
      regs.write_context(ring, ring_context(ring, 6, 7, 7));
      regs.map_queue(0, 10 + s, ring);
      regs.map_queue(1, 20 + s, ring);
    end

    latency_on = 1;
    for (int k = 0; k < 32; k++) begin
      seen = sb.entries_seen;
      send(k % 2, (k % 2 ? 20 : 10) + (k / 2) % 4);
      while (sb.entries_seen == seen && cycle < budget)
        next_cycle();
      wait_cycles(4);
    end
    latency_on = 0;
    if (latency_count != 32)
      sb.fail($sformatf("latency measured on %0d entries, expected 32", latency_count));
    $display("FIGURE uncontended_latency_cycles %0d", latency_max);
    stop_traffic();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] rdata;
    bit          error;
    int          ring;

    budget = 40000;
    bring_up();
    regs.write(ADDR_TIMER_TICK, 32'd8);
    load_mixed();
    set_ready(70, 70, 60);
    start_mixed_traffic(8);
    wait_cycles(300 + $urandom_range(200));

    // Reset in mid-traffic
    assert_core_reset();
    stop_sources();
    sb.rearm_every = 0;
    ring = mixed_rings[0];
    doorbell(ring, 0, 1);
    if (!offer_valid[0])
      send(0, mixed_queues[0][0]);
    if (!offer_valid[1])
      send(1, mixed_queues[1][0]);
    wait_cycles(10);
    regs.raw(0, ADDR_ID, 0, rdata, error);
    if (!error)
      sb.fail("APB read during core reset completed without an error");
    wait_cycles(20);
    set_ready(100, 100, 100);

    // Held offers wait out the init sweep
    release_core_reset();
    wait_init();
    wait_sources();
    wait_cycles(20);
    regs.check_counters();
    regs.check(ADDR_TIMER_TICK);
    regs.check(ADDR_CONTROL);
    regs.check_pair(ADDR_RING_CTX + 16'(8 * ring));
    regs.check_ring_state(ring);
    regs.check_pair(ADDR_MAP_RX + 16'(8 * mixed_queues[0][0]));
    regs.check_pair(ADDR_MAP_TX + 16'(8 * mixed_queues[1][0]));
    regs.check(ADDR_VEC_BASE + 16'(4 * (ring >> 5)));

    // Map to the cleared ring
    regs.map_queue(0, mixed_queues[0][0], ring);
    send(0, mixed_queues[0][0], 5);
    wait_drain();
    regs.check_counters();

    load_mixed();
    start_mixed_traffic(8);
    wait_cycles(400);
    stop_traffic();
    regs.check_counters();
  endtask

  // APB RESET
  localparam int HELD_RING  = 40;          // a ring with an interrupt at every entry
  localparam int HELD_QUEUE = 700;          // the receive queue mapped to it
  bit            write_held;                // irq is held with a dropped write in the core

  // Holds the APB reset for some edges and returns just after an edge, so that an access
  // requested at once is offered in the first cycle after the release.
  task automatic apb_reset_pulse(int apb_cycles);
    apb_rst_n = 0;
    repeat (apb_cycles) @(posedge apb_clk);
    #0.2;
  endtask

  // After an APB reset, accesses fail until the bridge has resynchronised, and then work.
  task automatic first_accesses_after_apb_reset(int func);
    logic [31:0] rdata;
    bit          error;
    int          tries;

    apb_rst_n = 1;
    tries     = 0;
    do begin
      regs.raw(0, ADDR_VEC_BASE + 16'(4 * func), 0, rdata, error);
      if (!error && rdata != sb.model.vec_base[func])
        sb.fail($sformatf("read %0d after an APB reset returned %h, expected %h", tries, rdata, sb.model.vec_base[func]));
      tries++;
    end while (error && tries < 50);
    if (error)
      sb.fail("APB accesses kept failing after an APB reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit          error;
    apb_status_t status;
    logic [38:0] old_word;
    logic [38:0] new_word;
    int          queue;

    budget = 40000;
    bring_up();
    load_mixed();
    set_ready(80, 80, 80);
    start_mixed_traffic(8);
    wait_cycles(200);

    // Reset during a pending map write
    queue    = 1500;
    old_word = sb.model.map[1][queue];
    new_word = map_word(mixed_rings[1], 1, queue);
    regs.write(ADDR_MAP_TX + 16'(8 * queue), new_word[31:0]);
    status = APB_DONE;
    fork
      regs.access(1, ADDR_MAP_TX + 16'(8 * queue) + 16'd4, {25'd0, new_word[38:32]}, rdata, error, status);
    join_none
    wait (apb_bus.penable === 1'b1);
    #(APB_PERIOD_NS * 1.5);
    if (!regs.busy)
      $display("note: the map write completed before the APB reset");
    apb_reset_pulse(4);
    if (regs.busy || status != APB_ABORTED)
      sb.fail("the access in flight at the APB reset was not dropped");
    first_accesses_after_apb_reset(mixed_rings[0] >> 5);

    // Old or new map word
    regs.read(ADDR_MAP_TX + 16'(8 * queue), rdata);
    if (rdata == new_word[31:0] || rdata == old_word[31:0]) begin
      regs.raw(0, ADDR_MAP_TX + 16'(8 * queue) + 16'd4, 0, rdata, error);
      if ({rdata[6:0], new_word[31:0]} == new_word)
        sb.model.map[1][queue] = new_word;
      else if ({rdata[6:0], old_word[31:0]} != old_word)
        sb.fail($sformatf("map entry after an APB reset during its write reads %h", rdata));
    end else begin
      sb.fail($sformatf("map entry low word after an APB reset during its write reads %h", rdata));
    end
    regs.write(ADDR_VEC_BASE + 16'(4 * 200), 32'hCAFE_0123);
    regs.check(ADDR_VEC_BASE + 16'(4 * 200));
    regs.check_pair(ADDR_RING_CTX + 16'(8 * mixed_rings[3]));

    // Reset during a table read, then idle
    fork
      regs.access(0, ADDR_RING_CTX + 16'(8 * mixed_rings[2]), 0, rdata, error, status);
    join_none
    wait (apb_bus.penable === 1'b1);
    #(APB_PERIOD_NS * 0.5);
    apb_reset_pulse(3);
    first_accesses_after_apb_reset(mixed_rings[5] >> 5);
    wait_cycles(100);
    @(posedge apb_clk);
    #1.0;
    apb_reset_pulse(2);
    first_accesses_after_apb_reset(mixed_rings[9] >> 5);

    regs.check_pair(ADDR_RING_CTX + 16'(8 * mixed_rings[2]));
    regs.check_pair(ADDR_MAP_RX + 16'(8 * mixed_queues[0][3]));
    wait_cycles(200);
    stop_traffic();
    regs.check_counters();

    // Reset while the core still holds the dropped access, once with each value of
    // the bridge's sequence bit: the two rounds differ by one access since their reset.
    regs.write_context(HELD_RING, ring_context(HELD_RING, 8, 0, 7));
    regs.map_queue(0, HELD_QUEUE, HELD_RING);
    apb_reset_held_write(0, 201, 32'h0000_1A20);
    apb_reset_held_write(1, 202, 32'h0000_2B40);
  endtask

  // A VEC_BASE write waits while an interrupt is held at irq, so its APB transfer is
  // dropped by the reset while its core-side access goes on. Until that access has
  // completed in the core every access fails; the write itself completes.
  task automatic apb_reset_held_write(int extra_reads, int func, logic [31:0] value);
    localparam int HOLD_APB_CYCLES = 150;   // the reset and the accesses after it, within APB_TIMEOUT
    logic [31:0] rdata;
    bit          error;
    apb_status_t status;
    int          failed;
    int          waited;

    apb_reset_pulse(3);
    first_accesses_after_apb_reset(0);
    repeat (extra_reads)
      regs.check(ADDR_VEC_BASE + 16'(4 * func));

    // An interrupt held at irq
    set_ready(100, 100, 0);
    arm_ring(HELD_RING);
    wait_sources();
    send(0, HELD_QUEUE);
    wait_sources();
    waited = 0;
    while (irq_valid !== 1'b1 && waited < 2000) begin
      next_cycle();
      waited++;
    end
    if (irq_valid !== 1'b1) begin
      sb.fail("no interrupt came to irq to be held");
      set_ready(100, 100, 100);
      return;
    end

    // The write waits, and the reset drops its transfer.
    status = APB_DONE;
    fork
      regs.access(1, ADDR_VEC_BASE + 16'(4 * func), value, rdata, error, status);
    join_none
    wait (apb_bus.penable === 1'b1);
    repeat (20) @(posedge apb_clk);
    if (!regs.busy) begin
      sb.fail("a VEC_BASE write completed while an interrupt was held at irq");
      set_ready(100, 100, 100);
      return;
    end
    apb_reset_pulse(3);
    if (regs.busy || status != APB_ABORTED)
      sb.fail("the VEC_BASE write in flight at the APB reset was not dropped");

    // Every access that starts while the write is held fails.
    apb_rst_n  = 1;
    write_held = 1;
    failed     = 0;
    fork
      begin
        repeat (HOLD_APB_CYCLES) @(posedge apb_clk);
        write_held = 0;
        set_ready(100, 100, 100);
      end
    join_none
    while (write_held) begin
      regs.raw(0, ADDR_ID, 0, rdata, error);
      if (!error) begin
        sb.fail($sformatf("an access after an APB reset completed without an error (read %h) while the core still held the write that the reset dropped (%0d extra reads)",
                          rdata, extra_reads));
        break;
      end
      failed++;
    end
    wait (!write_held);
    if (failed == 0)
      sb.fail("no access was made while the write was held");
    $display("note: %0d accesses failed while the dropped write was held (%0d extra reads)", failed, extra_reads);

    // The write completed in the core, and the next accesses are served.
    first_accesses_after_apb_reset(0);
    sb.register_written(ADDR_VEC_BASE + 16'(4 * func), value);
    regs.check(ADDR_VEC_BASE + 16'(4 * func));
  endtask

  // BACKPRESSURE
  task automatic backpressure_phase(int pattern);
    foreach (mixed_rings[i])
      arm_ring(mixed_rings[i]);
    wait_sources();
    wait_cycles(10);
    stream(0, 100);
    stream(1, 100);
    case (pattern)
      0: begin  // wr0 held while wr1 flows
        set_ready(0, 100, 100);
        wait_cycles(90);
        set_ready(100, 100, 100);
        wait_cycles(60);
      end
      1: begin  // wr1 held, wr0 at random
        set_ready(50, 0, 100);
        wait_cycles(80);
        set_ready(50, 100, 100);
        wait_cycles(60);
      end
      2: begin  // both held
        set_ready(0, 0, 100);
        wait_cycles(70);
        set_ready(100, 100, 100);
        wait_cycles(60);
      end
      3: begin  // interrupts held
        set_ready(100, 100, 0);
        wait_cycles(100);
        set_ready(100, 100, 100);
        wait_cycles(60);
      end
      4: begin  // everything at random
        set_ready(30, 60, 40);
        wait_cycles(300);
      end
      default: begin  // wr0 held through the phase, interrupts at random
        set_ready(0, 100, 50);
        wait_cycles(150);
        stop_sources();
        wait_cycles(50);
      end
    endcase
    stop_sources();
    set_ready(100, 100, 100);
    wait_drain();
  endtask

  task automatic test_backpressure();
    logic [31:0] rdata;
    bit          error;
    longint      done_cycle;

    budget = 40000;
    bring_up();
    regs.load_vec_bases(0, 31);
    mixed_queues[0].delete();
    mixed_queues[1].delete();
    mixed_rings.delete();
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 32; i++) begin
        mixed_queues[e].push_back(11'(64 * i + (e ? 17 : 33)));
        mixed_rings.push_back((e ? 256 : 0) + ((i % 2) ? 512 : 0) + 12 * (i / 2) + e);
        regs.write_context(mixed_rings[$], ring_context(mixed_rings[$], 8, 0, 7));
        regs.map_queue(e, int'(mixed_queues[e][i]), mixed_rings[$]);
      end
    source_queues[0] = mixed_queues[0];
    source_queues[1] = mixed_queues[1];
    for (int pattern = 0; pattern < 6; pattern++)
      backpressure_phase(pattern);

    // Both engines into every slice, random ready, re-arm every 4 entries
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 32; i++) begin
        regs.map_queue(e, 64 * i + (e ? 18 : 34), mixed_rings[32 * (1 - e) + i]);
        source_queues[e].push_back(11'(64 * i + (e ? 18 : 34)));
      end
    foreach (mixed_rings[i])
      arm_ring(mixed_rings[i]);
    wait_sources();
    wait_cycles(10);
    sb.rearm_every = 4;
    foreach (mixed_rings[i])
      sb.start_rearm(mixed_rings[i]);
    set_ready(70, 60, 50);
    stream(0, 90);
    stream(1, 90);
    wait_cycles(1500);
    set_ready(100, 100, 100);
    stop_traffic();
    regs.check_counters();
    for (int i = 0; i < mixed_rings.size(); i += 13)
      regs.check_ring_state(mixed_rings[i]);

    // Fence after interrupts in every slice, then with one interrupt held
    regs.write(ADDR_FENCE, 32'd1);
    poll_fence(done_cycle);
    set_ready(100, 100, 0);
    arm_ring(mixed_rings[8]);
    wait_sources();
    wait_cycles(20);
    send(0, mixed_queues[0][8]);
    wait_cycles(60);
    regs.write(ADDR_FENCE, 32'd1);
    regs.raw(0, ADDR_FENCE, 0, rdata, error);
    if (rdata[0])
      sb.fail("FENCE reads done while an interrupt is held");
    set_ready(100, 100, 100);
    poll_fence(done_cycle);
  endtask

  // DOORBELLS
  task automatic test_doorbell();
    int     event_rings [$];
    int     held_rings [$];
    int     ring;
    longint taken_before;
    longint longest_wait;

    budget = 30000;
    bring_up();
    regs.write(ADDR_TIMER_TICK, 32'd4);
    regs.load_vec_bases(0, 31);

    // Slice 2 has its output held, so it serves no op and its doorbell buffer fills.
    for (int i = 0; i < 4; i++) begin
      event_rings.push_back(512 + 2 * i);
      regs.write_context(event_rings[i], ring_context(event_rings[i], 8, 7, 7));
      regs.map_queue(0, 40 + i, event_rings[i]);
      source_queues[0].push_back(11'(40 + i));
    end
    for (int i = 0; i < 12; i++) begin
      held_rings.push_back(512 + 100 + i);
      regs.write_context(held_rings[i], ring_context(held_rings[i], 8, 7, 7));
    end
    for (int i = 0; i < 2; i++) begin
      held_rings.push_back(768 + 100 + i);
      regs.write_context(held_rings[12 + i], ring_context(held_rings[12 + i], 8, 7, 7));
    end
    set_ready(0, 0, 100);
    stream(0, 100);
    wait_cycles(150);
    taken_before = accepted_doorbells;
    foreach (held_rings[i])
      doorbell(held_rings[i], 0, 1);
    longest_wait = 0;
    repeat (120) begin
      next_cycle();
      if (doorbell_wait > longest_wait)
        longest_wait = doorbell_wait;
    end
    $display("doorbell burst: %0d of %0d taken while slice 2 was held, longest wait %0d cycles",
             accepted_doorbells - taken_before, held_rings.size(), longest_wait);
    if (accepted_doorbells - taken_before > 8)
      sb.fail("the doorbell port kept taking doorbells for a slice that serves none");
    stop_sources();
    set_ready(100, 100, 100);
    wait_drain();
    foreach (held_rings[i])
      regs.check_ring_state(held_rings[i]);

    // Event and arm in one cycle
    ring = 40;
    regs.write_context(ring, ring_context(ring, 8, 0, 4));
    regs.map_queue(1, 60, ring);
    send(1, 60, 3);
    wait_drain();
    doorbell(ring, 16'd3, 0);
    wait_cycles(20);
    sb.allow_races = 1;
    next_cycle();
    doorbell(ring, 16'd3, 1);
    send(1, 60);
    wait_drain();

    // With a threshold of 4 the arm may fire at once or start the timer.
    ring = 41;
    regs.write_context(ring, ring_context(ring, 8, 2, 4));
    regs.map_queue(1, 61, ring);
    send(1, 61, 2);
    wait_drain();
    doorbell(ring, 16'd2, 0);
    wait_cycles(20);
    next_cycle();
    doorbell(ring, 16'd2, 1);
    send(1, 61);
    wait_cycles(3);
    sb.relax_timer(ring);
    wait_drain();
    sb.allow_races = 0;
    regs.check_ring_state(ring);

    // Arm with entries outstanding
    ring = 42;
    regs.write_context(ring, ring_context(ring, 8, 7, 7));
    regs.map_queue(1, 62, ring);
    send(1, 62, 5);
    wait_drain();
    doorbell(ring, 16'd2, 1);
    wait_cycles(2);
    sb.expect_within(ring, 60);
    wait_drain();
    doorbell(ring, 16'd5, 1);
    wait_cycles(30);
    regs.check_ring_state(ring);
    regs.write_context(ring, ring_context(ring, 8, 0, 7));
    arm_ring(ring);
    wait_cycles(20);
    send(1, 62);
    wait_drain();

    // Arm at timer expiry
    ring = 43;
    regs.write_context(ring, ring_context(ring, 8, 7, 3));
    regs.map_queue(1, 63, ring);
    arm_ring(ring);
    wait_cycles(20);
    send(1, 63);
    wait_sources();
    wait_cycles(8 * 4 - 6);
    sb.allow_races = 1;
    doorbell(ring, 16'd1, 1);
    wait_drain();
    sb.allow_races = 0;
    regs.check_ring_state(ring);
    regs.write_context(ring, ring_context(ring, 8, 7, 3));

    // No arm, and a disabled ring
    doorbell(42, 16'd6, 0);
    regs.write_context(44, ring_context(44, 8, 0, 3, 0, 0));
    doorbell(44, 16'd7, 1);
    wait_cycles(30);
    regs.check_ring_state(42);
    regs.check_ring_state(44);
    regs.check_counters();
  endtask

  // TIMERS
  task automatic test_timers();
    int     rings [$];
    int     ring;
    int     stream_ring;
    longint start_refused;

    budget = 40000;
    bring_up();
    regs.write(ADDR_TIMER_TICK, 32'd4);
    regs.load_vec_bases(0, 31);

    // Periods of 1 to 128 ticks
    for (int i = 0; i < 4; i++) begin
      rings.push_back(20 + 257 * i);
      regs.write_context(rings[i], ring_context(rings[i], 8, 7, (i == 0) ? 0 : 2 * i + 1));
      regs.map_queue(0, 200 + i, rings[i]);
      arm_ring(rings[i]);
    end
    wait_sources();
    wait_cycles(20);
    for (int i = 0; i < 4; i++)
      send(0, 200 + i);
    wait_drain(2000);
    foreach (rings[i])
      regs.check_ring_state(rings[i]);

    // Stream into one ring of bank 0
    // Each stream outlasts the timer bound, so an interrupt held back by the stream shows as late.
    stream_ring = 512 + 40;
    ring        = 512 + 42;
    regs.write_context(stream_ring, ring_context(stream_ring, 11, 7, 7));
    regs.write_context(ring, ring_context(ring, 8, 7, 4));
    regs.map_queue(0, 300, stream_ring);
    regs.map_queue(1, 301, ring);
    arm_ring(ring);
    wait_sources();
    wait_cycles(20);
    source_queues[0].delete();
    source_queues[0].push_back(11'd300);
    stream(0, 100);
    wait_cycles(50);
    send(1, 301);
    wait_cycles(16 * 4 + 800);
    stop_traffic();

    // Stream over many rings of bank 0
    source_queues[0].delete();
    for (int i = 0; i < 8; i++) begin
      regs.write_context(512 + 60 + 2 * i, ring_context(512 + 60 + 2 * i, 10, 7, 7));
      regs.map_queue(0, 310 + i, 512 + 60 + 2 * i);
      source_queues[0].push_back(11'(310 + i));
    end
    arm_ring(ring);
    wait_sources();
    wait_cycles(20);
    stream(0, 100);
    wait_cycles(50);
    send(1, 301);
    wait_cycles(16 * 4 + 800);
    stop_traffic();

    // Timers that are not due
    // Rings 101 and 102 run timers on both state banks of slice 0 through the window. Every
    // event goes to ring 100, so the sweep finds a bank read port free, and no slot is lost.
    regs.write(ADDR_TIMER_TICK, 32'd64);
    stream_ring = 100;
    regs.write_context(stream_ring, ring_context(stream_ring, 13, 7, 7));
    regs.map_queue(0, 330, stream_ring);
    for (int i = 1; i <= 3; i++) begin
      regs.write_context(stream_ring + i, ring_context(stream_ring + i, 8, 7, (i < 3) ? 7 : 2));
      regs.map_queue(1, 330 + i, stream_ring + i);
    end
    arm_ring(stream_ring + 1);
    arm_ring(stream_ring + 2);
    wait_sources();
    wait_cycles(20);
    send(1, 331);
    send(1, 332);
    wait_sources();
    wait_cycles(40);
    source_queues[0].delete();
    source_queues[0].push_back(11'd330);
    stream(0, 100);
    wait_cycles(100);
    start_refused = refused_offers[0];
    wait_cycles(3000);
    if (refused_offers[0] != start_refused)
      sb.fail($sformatf("one ring refused %0d records while only timers that were not due ran in its slice",
                        refused_offers[0] - start_refused));

    // A timer op in the stream
    arm_ring(stream_ring + 3);
    while (doorbell_script.size() > 0 || doorbell_valid)
      next_cycle();
    wait_cycles(20);
    send(1, 333);
    wait_cycles(4 * 64 + 400);
    stop_traffic();
    regs.check_ring_state(stream_ring);
    regs.check_ring_state(stream_ring + 3);
    regs.write(ADDR_TIMER_TICK, 32'd4);

    // Full ring under steady traffic
    ring = 768 + 9;
    regs.write_context(ring, ring_context(ring, 3, 7, 5));
    regs.map_queue(1, 320, ring);
    arm_ring(ring);
    wait_sources();
    wait_cycles(20);
    source_queues[1].delete();
    source_queues[1].push_back(11'd320);
    stream(1, 100);
    wait_cycles(32 * 4 + 800);
    stop_traffic();
    regs.check_ring_state(ring);

    // Tick of 0 counts as 1
    regs.write(ADDR_TIMER_TICK, 32'd0);
    regs.check(ADDR_TIMER_TICK);
    wait_cycles(20);
    ring = 768 + 11;
    regs.write_context(ring, ring_context(ring, 8, 7, 4));
    regs.map_queue(1, 321, ring);
    arm_ring(ring);
    wait_sources();
    wait_cycles(20);
    send(1, 321);
    wait_drain(1000);
    regs.check_counters();
    $display("timer interrupts came at most %0d cycles after their deadline, and at least %0d cycles inside their bound",
             sb.timer_lateness, sb.timer_spare);
  endtask

  // RING INIT
  task automatic test_ring_init();
    int          ring;
    logic [63:0] new_ctx;
    logic [38:0] new_word;
    logic [31:0] rdata;
    bit          error;
    longint      fence_read;
    int          new_entries;

    budget = 40000;
    bring_up();
    regs.load_vec_bases(0, 31);
    for (int i = 0; i < 8; i++) begin
      regs.write_context(256 + 3 * i, ring_context(256 + 3 * i, 10, 7, 7));
      regs.map_queue(1, 500 + i, 256 + 3 * i);
      source_queues[1].push_back(11'(500 + i));
    end

    // Re-create ring 10 in mid-stream
    // Each change is deferred from the first event of its phase, because any event still in flight
    // at the write may fall on either side of it.
    ring = 10;
    regs.write_context(ring, ring_context(ring, 10, 7, 7));
    regs.map_queue(0, 77, ring);
    source_queues[0].push_back(11'd77);
    new_ctx = ring_context(ring, 6, 7, 7, 1);
    sb.defer_context_change(ring, new_ctx);
    stream(0, 100);
    stream(1, 60);
    wait_cycles(200);
    regs.write(ADDR_RING_CTX + 16'(8 * ring), new_ctx[31:0]);
    regs.raw(1, ADDR_RING_CTX + 16'(8 * ring) + 16'd4, new_ctx[63:32], rdata, error);
    if (error)
      sb.fail("ring context write failed");
    sb.defer_complete();
    wait_cycles(8);
    stop_traffic();
    wait_cycles(100);
    sb.defer_resolve();
    new_entries = sb.defer_seqs.size() - sb.defer_cut;
    $display("ring %0d re-created: %0d events under the old context, %0d under the new", ring, sb.defer_cut, new_entries);
    if (new_entries == 0 || new_entries >= 64)
      sb.fail($sformatf("ring re-creation left %0d events for the new ring, expected 1 to 63", new_entries));
    regs.check_ring_state(ring);

    // Second lap
    doorbell(ring, sb.model.prod[ring], 0);
    wait_sources();
    wait_cycles(10);
    send(0, 77, 64);
    wait_drain();
    regs.check_ring_state(ring);

    // Disable with entries held, then fence
    ring = 512 + 20;
    regs.write_context(ring, ring_context(ring, 10, 7, 7));
    regs.map_queue(0, 78, ring);
    source_queues[0].delete();
    source_queues[0].push_back(11'd78);
    new_ctx = ring_context(ring, 10, 7, 7, 0, 0);
    sb.defer_context_change(ring, new_ctx);
    set_ready(0, 100, 100);
    stream(0, 100);
    stream(1, 100);
    wait_cycles(100);
    regs.write(ADDR_RING_CTX + 16'(8 * ring), new_ctx[31:0]);
    regs.raw(1, ADDR_RING_CTX + 16'(8 * ring) + 16'd4, new_ctx[63:32], rdata, error);
    if (error)
      sb.fail("ring context write failed");
    sb.defer_complete();
    wait_cycles(10);
    source_auto[0] = 0;
    regs.write(ADDR_FENCE, 32'd1);
    regs.raw(0, ADDR_FENCE, 0, rdata, error);
    if (rdata[0] && wr0_valid)
      sb.fail("FENCE reads done while wr0 still holds an entry");
    wait_cycles(20);

    // The fence completes while slice 1 keeps producing.
    set_ready(100, 100, 100);
    poll_fence(fence_read);
    regs.read(ADDR_STATUS, rdata);
    if (!rdata[STATUS_FENCE_DONE])
      sb.fail("STATUS does not show the fence done");
    wait_drain();
    sb.defer_resolve();
    foreach (sb.defer_stash[seq])
      if (sb.defer_stash[seq].cycle > fence_read)
        sb.fail($sformatf("entry of event %0d of the disabled ring left after FENCE read done", seq));
    $display("ring %0d disabled: %0d events written before, %0d dropped after", ring, sb.defer_cut, sb.defer_seqs.size() - sb.defer_cut);
    regs.check_counters();
    regs.check_ring_state(ring);
    doorbell(ring, 16'd1, 1);
    send(0, 78, 3);
    wait_drain();
    regs.check_counters();

    // Move a queue in mid-stream
    regs.write_context(768 + 40, ring_context(768 + 40, 10, 7, 7));
    regs.write_context(768 + 41, ring_context(768 + 41, 10, 7, 7));
    regs.map_queue(1, 600, 768 + 40);
    source_queues[1].delete();
    source_queues[1].push_back(11'd600);
    new_word = map_word(768 + 41, 1, 600);
    new_word[27:0] = ~new_word[27:0];
    sb.defer_map_change(1, 11'd600, new_word);
    stream(1, 100);
    wait_cycles(100);
    regs.write(ADDR_MAP_TX + 16'(8 * 600), new_word[31:0]);
    regs.raw(1, ADDR_MAP_TX + 16'(8 * 600) + 16'd4, {25'd0, new_word[38:32]}, rdata, error);
    if (error)
      sb.fail("map write failed");
    sb.defer_complete();
    wait_cycles(20);
    stop_traffic();
    wait_cycles(100);
    sb.defer_resolve();
    $display("queue 600 moved: %0d records to the old ring, %0d to the new", sb.defer_cut, sb.defer_seqs.size() - sb.defer_cut);
    regs.check_pair(ADDR_MAP_TX + 16'(8 * 600));
    regs.check_ring_state(768 + 40);
    regs.check_ring_state(768 + 41);
    regs.check_counters();
  endtask

  // FULL RING
  task automatic test_full_ring();
    int ring;

    budget = 20000;
    bring_up();
    regs.load_vec_bases(0, 31);

    // Fill and overflow
    ring = 256 + 70;
    regs.write_context(ring, ring_context(ring, 4, 7, 7));
    regs.map_queue(0, 5, ring);
    send(0, 5, 26);
    wait_drain();
    regs.check_ring_state(ring);
    regs.check_counters();

    // Freed slots, second lap
    doorbell(ring, 16'd8, 0);
    wait_cycles(20);
    send(0, 5, 12);
    wait_drain();
    regs.check_ring_state(ring);
    regs.check_counters();

    // Ring of one entry
    ring = 768 + 3;
    regs.write_context(ring, ring_context(ring, 0, 7, 7));
    regs.map_queue(1, 6, ring);
    send(1, 6, 3);
    wait_drain();
    doorbell(ring, 16'd1, 0);
    wait_cycles(20);
    send(1, 6, 2);
    wait_drain();
    regs.check_ring_state(ring);

    // Armed ring of four, threshold four
    ring = 512 + 33;
    regs.write_context(ring, ring_context(ring, 2, 2, 7));
    regs.map_queue(0, 7, ring);
    arm_ring(ring);
    wait_cycles(20);
    send(0, 7, 7);
    wait_drain();
    regs.check_ring_state(ring);
    regs.check_counters();

    // Ring init clears overflow
    ring = 256 + 70;
    regs.write_context(ring, ring_context(ring, 4, 7, 7));
    regs.check_ring_state(ring);
    send(0, 5, 4);
    wait_drain();
    regs.check_ring_state(ring);
  endtask

  // IDLE WHILE ONE SLICE DRAINS
  // The write ports open a given number of cycles into a STATUS read, so that over the sweep the
  // read samples every stage of the drain, including the dropped events that only the slice sees.
  // The last entry is held until the read completes, so idle must read 0 every time.
  localparam int DRAIN_ENTRIES = 9;
  localparam int DRAIN_DROPS   = 5;
  localparam int DRAIN_OFFSETS = 16;

  task automatic idle_during_drain(int slice, int offset);
    logic [31:0] rdata;
    bit          error;
    apb_status_t status;
    bit          opened;
    bit          completed;
    int          start_seen;
    int          held;

    quiesce_cycle = -1;
    regs.write(ADDR_CONTROL, 32'd0);
    set_ready(0, 0, 100);
    send(0, 1200 + slice, DRAIN_ENTRIES);
    send(0, 1210 + slice, DRAIN_DROPS);
    send(0, 1200 + slice);
    wait_sources();
    wait_cycles(10);
    regs.write(ADDR_CONTROL, 32'd1);
    quiesce_cycle = cycle + QUIESCE_CYCLES;

    start_seen = sb.entries_seen;
    opened     = 0;
    status     = APB_DONE;
    completed  = 0;
    fork
      begin
        regs.access(0, ADDR_STATUS, 0, rdata, error, status);
        completed = 1;
      end
    join_none
    wait (apb_bus.psel === 1'b1);
    held = 0;
    while (!completed) begin
      next_cycle();
      held++;
      if (!opened && held > offset) begin
        set_ready(100, 100, 100);
        opened = 1;
      end
      if (sb.entries_seen - start_seen >= DRAIN_ENTRIES)
        set_ready(0, 0, 100);
    end
    if (error)
      sb.fail("STATUS read failed while a slice drained");
    if (sb.entries_seen - start_seen > DRAIN_ENTRIES)
      sb.fail($sformatf("slice %0d: the last entry left before the STATUS read completed", slice));
    if (rdata[STATUS_IDLE] && sb.entries_expected > 0)
      sb.fail($sformatf("STATUS reads idle while slice %0d still holds an entry (ports opened %0d cycles into the read)",
                        slice, offset));
    set_ready(100, 100, 100);
    wait_drain();
  endtask

  task automatic check_idle_during_drains();
    int ring;

    quiesce_cycle = -1;
    regs.write(ADDR_CONTROL, 32'd0);
    for (int s = 0; s < SLICES; s++) begin
      ring = 256 * s + 200;
      regs.write_context(ring, ring_context(ring, 10, 7, 7));
      regs.write_context(ring + 1, ring_context(ring + 1, 10, 7, 7, 0, 0));
      regs.map_queue(0, 1200 + s, ring);
      regs.map_queue(0, 1210 + s, ring + 1);
    end
    for (int s = 0; s < SLICES; s++)
      for (int offset = 0; offset < DRAIN_OFFSETS; offset++)
        idle_during_drain(s, offset);
    regs.check_counters();
  endtask

  // BIST
  task automatic test_bist();
    logic [31:0] rdata;
    bit          error;
    int          polls;

    budget = 80000;
    bring_up();
    load_mixed();
    start_mixed_traffic(8);
    wait_cycles(200);

    // Refused under traffic
    regs.write_refused(ADDR_BIST_START, 32'd1);
    regs.check(ADDR_STATUS);
    regs.check_pair(ADDR_MAP_RX + 16'(8 * mixed_queues[0][1]));
    wait_cycles(100);
    stop_sources();
    sb.rearm_every = 0;

    // Quiesced but not idle
    set_ready(0, 0, 100);
    wait_cycles(20);
    regs.write(ADDR_CONTROL, 32'd1);
    quiesce_cycle = cycle + QUIESCE_CYCLES;
    regs.read(ADDR_STATUS, rdata);
    if (rdata[STATUS_IDLE])
      sb.fail("STATUS reads idle while the write ports hold entries");
    regs.write_refused(ADDR_BIST_START, 32'd1);
    regs.check(ADDR_STATUS);
    regs.check(ADDR_MAP_RX + 16'(8 * mixed_queues[0][1]));
    regs.check(ADDR_RING_STATE + 16'(8 * mixed_rings[0]));
    regs.check(ADDR_ID);
    set_ready(100, 100, 100);
    wait_drain();
    check_idle_during_drains();

    polls = 0;
    do begin
      regs.read(ADDR_STATUS, rdata);
      polls++;
    end while (!rdata[STATUS_IDLE] && polls < 100);
    if (!rdata[STATUS_IDLE])
      sb.fail("the quiesced block never read idle");

    // BIST on all 15 SRAMs
    regs.raw(1, ADDR_BIST_START, 32'd1, rdata, error);
    if (error)
      sb.fail("BIST_START refused on a quiesced, idle block");
    sb.model.bist_running = 1;
    regs.check(ADDR_STATUS);
    regs.check(ADDR_BIST_FAIL);
    regs.check(ADDR_RING_CTX + 16'(8 * mixed_rings[1]));
    regs.check(ADDR_MAP_TX + 16'(8 * mixed_queues[1][1]));
    regs.check(ADDR_ID);
    polls = 0;
    do begin
      regs.raw(0, ADDR_STATUS, 0, rdata, error);
      polls++;
    end while ((error || rdata[STATUS_BIST_RUNNING] || !rdata[STATUS_BIST_DONE]) && polls < 3000);
    if (!rdata[STATUS_BIST_DONE])
      sb.fail("BIST never finished");
    sb.model.bist_running = 0;
    sb.model.bist_done    = 1;
    sb.model.bist_pass    = 1;
    sb.model.clear_tables();
    sb.model.counters_unsure = 1;
    regs.check(ADDR_STATUS);
    regs.check(ADDR_BIST_FAIL);

    // Cleared tables, then reload
    regs.check(ADDR_CONTROL);
    quiesce_cycle = -1;
    regs.write(ADDR_CONTROL, 32'd0);
    regs.check_pair(ADDR_RING_CTX + 16'(8 * mixed_rings[1]));
    regs.check_pair(ADDR_MAP_TX + 16'(8 * mixed_queues[1][1]));
    regs.check_pair(ADDR_MAP_RX + 16'(8 * mixed_queues[0][2]));
    regs.check_ring_state(mixed_rings[1]);
    regs.check(ADDR_VEC_BASE + 16'(4 * (mixed_rings[1] >> 5)));
    regs.adopt_counters();
    load_mixed();
    start_mixed_traffic(8);
    wait_cycles(300);
    stop_traffic();
    regs.check_counters();
  endtask

  // TEST CLOCKS
  // test_mode moves only while every clock input is low, so that the clock muxes make no edge
  // of their own. No APB transfer may be open across a switch.
  task automatic select_shift_clocks(bit on);
    repeat (4) @(posedge apb_clk);
    if (!on) begin
      shift_clocks_on = 0;
      @(apb_clk);
    end
    do #0.05; while (core_clk || apb_clk || scan_clk_a || scan_clk_b);
    test_mode       = on;
    shift_clocks_on = on;
  endtask

  // With test_mode high every slice runs on its shift clock, and the top and its APB side on
  // scan_clk_a. core_clk keeps toggling, so a slice left on it loses the top's requests.
  task automatic check_shift_clocks();
    int rings [SLICES];

    select_shift_clocks(1);
    regs.check(ADDR_ID);
    for (int s = 0; s < SLICES; s++) begin
      rings[s] = 256 * s + 50 + s;
      regs.check(ADDR_DROP_DISABLED + 16'(16 * s));
      regs.check(ADDR_DROP_FULL + 16'(16 * s));
      regs.write_context(rings[s], ring_context(rings[s], 4, 7, 7));
      regs.check_pair(ADDR_RING_CTX + 16'(8 * rings[s]));
      regs.check_ring_state(rings[s]);
    end
    select_shift_clocks(0);

    // Rings created on the shift clocks take events on core_clk
    for (int s = 0; s < SLICES; s++) begin
      regs.map_queue(s % 2, 1100 + s, rings[s]);
      send(s % 2, 1100 + s, 3);
    end
    wait_drain();
    for (int s = 0; s < SLICES; s++)
      regs.check_ring_state(rings[s]);
    regs.check_counters();
  endtask

  // REGISTERS
  task automatic test_apb();
    logic [15:0] unlisted [$];
    logic [15:0] read_only [$];
    logic [63:0] value;
    logic [38:0] word;
    logic [31:0] rdata;
    int          ring;
    int          funcs [] = '{0, 1, 31, 128, 255};
    int          rings [] = '{0, 1, 255, 256, 511, 700, 767, 1023};
    int          queues [] = '{0, 1, 1024, 2047};

    budget = 40000;

    // Offers held from reset
    apb_rst_n = 0;
    assert_core_reset();
    send(0, 12);
    send(1, 1900);
    doorbell(700, 16'd3, 1);
    wait_cycles(20);
    apb_rst_n = 1;
    release_core_reset();
    wait_init();
    wait_sources();
    wait_cycles(20);

    // Reset values
    regs.check(ADDR_ID);
    regs.check(ADDR_STATUS);
    regs.check(ADDR_CONTROL);
    regs.check(ADDR_BIST_FAIL);
    regs.check(ADDR_TIMER_TICK);
    regs.check_counters();
    foreach (funcs[i])
      regs.check(ADDR_VEC_BASE + 16'(4 * funcs[i]));
    foreach (rings[i]) begin
      regs.check_pair(ADDR_RING_CTX + 16'(8 * rings[i]));
      regs.check_ring_state(rings[i]);
    end
    regs.check_pair(ADDR_MAP_RX + 16'(8 * 12));
    regs.check_pair(ADDR_MAP_TX + 16'(8 * 2047));

    // Read and write
    regs.write(ADDR_TIMER_TICK, 32'h0000_BEEF);
    regs.check(ADDR_TIMER_TICK);
    regs.write(ADDR_TIMER_TICK, 32'h1234_5678);
    regs.check(ADDR_TIMER_TICK);
    regs.write(ADDR_TIMER_TICK, 32'd1000);
    foreach (funcs[i]) begin
      regs.write(ADDR_VEC_BASE + 16'(4 * funcs[i]), $urandom());
      regs.check(ADDR_VEC_BASE + 16'(4 * funcs[i]));
    end
    foreach (rings[i]) begin
      value    = {$urandom(), $urandom()};
      value[0] = 0;
      regs.write_context(rings[i], value);
      regs.check_pair(ADDR_RING_CTX + 16'(8 * rings[i]));
      regs.check_ring_state(rings[i]);
    end
    foreach (queues[i]) begin
      word     = 39'({$urandom(), $urandom()});
      word[38] = 0;
      regs.write_map(i % 2, queues[i], word);
      regs.check_pair((i % 2 ? ADDR_MAP_TX : ADDR_MAP_RX) + 16'(8 * queues[i]));
    end
    regs.write(ADDR_CONTROL, 32'd1);
    regs.check(ADDR_CONTROL);

    // Tables closed while quiesced, staging included
    regs.write(ADDR_VEC_BASE + 16'(4 * funcs[1]), 32'h0000_0123);
    regs.check(ADDR_VEC_BASE + 16'(4 * funcs[1]));
    regs.write(ADDR_RING_CTX + 16'(8 * rings[1]), 32'h0000_0001);
    regs.check(ADDR_MAP_TX + 16'(8 * queues[3]));
    regs.write(ADDR_CONTROL, 32'd0);
    regs.check(ADDR_CONTROL);
    regs.check(ADDR_VEC_BASE + 16'(4 * funcs[1]));
    regs.check_pair(ADDR_RING_CTX + 16'(8 * rings[1]));
    regs.write(ADDR_MAP_TX + 16'(8 * queues[3]) + 16'd4, 32'h0000_0015);
    regs.check_pair(ADDR_MAP_TX + 16'(8 * queues[3]));

    // Address bits 1:0 ignored
    regs.write(ADDR_VEC_BASE + 16'(4 * 3) + 16'd2, 32'h0BAD_F00D);
    regs.check(ADDR_VEC_BASE + 16'(4 * 3) + 16'd1);
    regs.check(ADDR_VEC_BASE + 16'(4 * 3));

    // Refused writes
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_FAIL, ADDR_DROP_UNMAPPED_RX, ADDR_DROP_UNMAPPED_TX,
                  16'h0120, 16'h0134, 16'h4000 + 16'(8 * 700), 16'h4004 + 16'(8 * 1023)};
    foreach (read_only[i])
      regs.write(read_only[i], 32'hFFFF_FFFF);
    unlisted = '{16'h001C, 16'h0028, 16'h00FC, 16'h0108, 16'h010C, 16'h0140, 16'h0200, 16'h0FFC,
                 16'h1400, 16'h1FFC, 16'h6000, 16'h6004 + 16'(8 * 700), 16'h7FFC};
    foreach (unlisted[i]) begin
      regs.write(unlisted[i], 32'h5555_AAAA);
      regs.check(unlisted[i]);
    end
    regs.check(ADDR_BIST_START);
    regs.check(ADDR_ID);
    regs.check_counters();
    regs.check(ADDR_VEC_BASE);
    regs.check(ADDR_VEC_BASE + 16'(4 * 255));
    regs.check_ring_state(700);
    regs.check_ring_state(0);
    regs.check_pair(ADDR_RING_CTX);

    // One staging register serves every table, so a context low word commits with a map high word.
    regs.write(ADDR_RING_CTX + 16'(8 * 5), 32'h1357_9BDF);
    regs.check(ADDR_RING_CTX + 16'(8 * 5));
    regs.write(ADDR_MAP_RX + 16'(8 * 77) + 16'd4, 32'h0000_0025);
    regs.check_pair(ADDR_MAP_RX + 16'(8 * 77));
    regs.check_pair(ADDR_RING_CTX + 16'(8 * 5));

    // Held high half
    ring = 256 + 99;
    regs.write_context(ring, ring_context(ring, 8, 7, 7));
    regs.map_queue(1, 99, ring);
    regs.load_vec_bases(11, 11);
    send(1, 99, 2);
    wait_drain();
    regs.check(ADDR_RING_STATE + 16'(8 * ring));
    send(1, 99, 3);
    wait_drain();
    regs.check(ADDR_RING_STATE + 16'(8 * ring) + 16'd4);
    regs.check_ring_state(ring);

    // Unmapped records
    send(0, 1000, 3);
    send(1, 1001, 2);
    word = map_word(ring, 0, 1002);
    word[38] = 0;
    regs.write_map(0, 1002, word);
    send(0, 1002, 4);
    wait_drain();
    regs.check_counters();

    // Unconfigured ring
    regs.map_queue(0, 1003, 900);
    send(0, 1003, 3);
    wait_drain();
    regs.check_counters();

    // Vector arithmetic
    ring = 1023;
    regs.write_context(ring, make_context(1, ring_base(ring, 0), 8, 8'd255, 5'd31, 0, 7));
    regs.write(ADDR_VEC_BASE + 16'(4 * 255), 32'hFFFF_FFF0);
    regs.map_queue(0, 1004, ring);
    arm_ring(ring);
    wait_cycles(20);
    send(0, 1004);
    wait_drain();
    regs.write(ADDR_VEC_BASE + 16'(4 * 255), 32'h0000_0100);
    arm_ring(ring);
    wait_cycles(20);
    send(0, 1004);
    wait_drain();
    regs.check_counters();

    regs.write(ADDR_FENCE, 32'd1);
    wait_cycles(50);
    regs.read(ADDR_FENCE, rdata);
    if (!rdata[0])
      sb.fail("FENCE is not done on an idle block");
    regs.check(ADDR_FENCE);

    // Slices on the shift clocks
    check_shift_clocks();
  endtask

  // WRAP WINDOW
  // The top compares a slice's 16-bit counts in a window of 2^15, so these tests run one slice
  // past 2^15 entries, most of them with entries parked at a held write port all along.
  localparam int WRAP_ENTRIES = 32768 + 1000;
  localparam int WRAP_QUIET   = 1000;    // cycles without an entry of the slice that end a stream
  localparam int OPEN_EVERY   = 4000;    // cycles between consumer doorbells to a streamed ring

  int     wrap_slice;
  int     held_port;
  int     held_seq;
  longint open_due;
  int     fence_write_at;                // entries into the stream, -1 for none
  int     fence_poll_every;              // cycles between FENCE reads in the stream, 0 for none
  bit     fence_expect;

  // Slice and held port follow the seed. Entries and interrupts may wait behind a held port for
  // the whole stream, so the scoreboard's lateness limit is raised well past it.
  task automatic choose_wrap_slice();
    wrap_slice     = seed % SLICES;
    held_port      = (seed / SLICES) % 2;
    sb.late_cycles = 100000;
    regs.load_vec_bases(8 * wrap_slice, 8 * wrap_slice + 7);
  endtask

  function automatic int wrap_ring(int offset);
    return 256 * wrap_slice + offset;
  endfunction

  function automatic bit doorbell_idle();
    return doorbell_script.size() == 0 && !doorbell_valid;
  endfunction

  // A consumer doorbell at the entries seen keeps a streamed ring of 2^15 from filling.
  task automatic keep_open(int ring);
    if (cycle >= open_due && doorbell_idle()) begin
      doorbell(ring, sb.ring_seen_next[ring], 0);
      open_due = cycle + OPEN_EVERY;
    end
  endtask

  task automatic expect_fence(bit done, string where);
    logic [31:0] rdata;
    bit          error;
    regs.raw(0, ADDR_FENCE, 0, rdata, error);
    if (error)
      sb.fail("FENCE read completed with an error");
    else if (rdata[0] != done)
      sb.fail($sformatf("FENCE reads %0d %s", rdata[0], where));
  endtask

  // Fills both slots of the held port with entries of a ring, then opens the other port. The
  // crossbar gives a slice's entries to wr0 while it has a free slot, so wr1 takes the third and fourth.
  task automatic park_entries(int ring, int queue);
    logic [511:0] data;
    bit           valid;

    set_ready(0, 0, ready_percent[PORT_IRQ]);
    for (int k = 0; k < 2 * (held_port + 1); k++)
      send(k % 2, queue);
    wait_sources();
    wait_cycles(40);
    valid = held_port ? wr1_valid : wr0_valid;
    data  = held_port ? wr1_data : wr0_data;
    if (!valid || int'(data[305:296]) != ring) begin
      sb.fail($sformatf("no entry of ring %0d reached wr%0d", ring, held_port));
      return;
    end
    held_seq = int'(data[42:11]);
    $display("%s: entries of ring %0d parked at wr%0d from cycle %0d", test_name, ring, held_port, cycle);
    if (held_port)
      set_ready(100, 0, ready_percent[PORT_IRQ]);
    else
      set_ready(0, 100, ready_percent[PORT_IRQ]);
    wait_cycles(40);
    if (sb.ring_inflight[ring] != 2)
      sb.fail($sformatf("%0d entries of ring %0d wait, expected two parked at wr%0d", sb.ring_inflight[ring], ring, held_port));
    sb.watch_entry(held_seq);
  endtask

  task automatic release_parked();
    int waited;
    set_ready(100, 100, ready_percent[PORT_IRQ]);
    waited = 0;
    while (sb.info[held_seq].state != SEQ_SEEN && waited < 100) begin
      next_cycle();
      waited++;
    end
    if (sb.info[held_seq].state != SEQ_SEEN)
      sb.fail($sformatf("the parked entry of event %0d did not leave wr%0d once it was ready", held_seq, held_port));
  endtask

  task automatic stream_into(int ring, int queue);
    for (int e = 0; e < 2; e++) begin
      source_queues[e].delete();
      source_queues[e].push_back(11'(queue));
    end
    open_due = cycle + OPEN_EVERY;
    stream(0, 100);
    stream(1, 100);
  endtask

  // Streams both engines into a ring until the slice has given WRAP_ENTRIES entries, or none for
  // WRAP_QUIET cycles. The second is how a held port stops the slice once the window is kept.
  task automatic stream_past_window(int ring, int queue);
    longint start_seen;
    longint taken;
    longint last_change;
    longint poll_due;
    bit     polling;

    stream_into(ring, queue);
    start_seen  = sb.slice_seen[wrap_slice];
    taken       = 0;
    last_change = cycle;
    polling     = fence_poll_every > 0 && fence_write_at < 0;
    poll_due    = cycle + fence_poll_every;
    while (taken < WRAP_ENTRIES && cycle - last_change < WRAP_QUIET && sb.errors == 0) begin
      next_cycle();
      keep_open(ring);
      if (sb.slice_seen[wrap_slice] - start_seen != taken) begin
        taken       = sb.slice_seen[wrap_slice] - start_seen;
        last_change = cycle;
      end
      if (fence_write_at >= 0 && taken >= fence_write_at) begin
        regs.write(ADDR_FENCE, 32'd1);
        fence_write_at = -1;
        polling        = fence_poll_every > 0;
        poll_due       = cycle + fence_poll_every;
      end
      if (polling && cycle >= poll_due) begin
        if (fence_expect)
          expect_fence(1, $sformatf("%0d entries into the stream, after a snapshot whose entries were all accepted", taken));
        else
          expect_fence(0, $sformatf("%0d entries into the stream while the entry of event %0d, counted in the snapshot, is still held at wr%0d",
                                    taken, held_seq, held_port));
        poll_due = cycle + fence_poll_every;
      end
    end
    stop_sources();
    fence_write_at   = -1;
    fence_poll_every = 0;
    $display("%s: %0d entries of slice %0d in the stream, the last at cycle %0d", test_name, taken, wrap_slice, last_change);
  endtask

  // FENCE PAST THE WINDOW
  task automatic test_fence_wrap();
    int          ring;
    int          park_ring;
    int          stream_ring;
    logic [31:0] status;

    budget = cycle + 120000;
    bring_up();
    choose_wrap_slice();
    ring        = wrap_ring(40);
    park_ring   = wrap_ring(41);
    stream_ring = wrap_ring(42);
    regs.write_context(ring, ring_context(ring, 15, 7, 7));
    regs.write_context(park_ring, ring_context(park_ring, 10, 7, 7));
    regs.write_context(stream_ring, ring_context(stream_ring, 15, 7, 7));
    for (int e = 0; e < 2; e++) begin
      regs.map_queue(e, 1, ring);
      regs.map_queue(e, 2, park_ring);
      regs.map_queue(e, 3, stream_ring);
    end

    // Snapshot of the idle block
    regs.write(ADDR_FENCE, 32'd1);
    expect_fence(1, "on the idle block");

    // Every entry accepted
    fence_expect     = 1;
    fence_poll_every = 2000;
    stream_past_window(ring, 1);
    wait_drain();
    expect_fence(1, "after the stream, with every entry accepted");
    regs.read(ADDR_STATUS, status);
    if (!status[STATUS_FENCE_DONE])
      sb.fail("STATUS does not show the fence done after the stream");

    // Snapshot with entries parked
    park_entries(park_ring, 2);
    regs.write(ADDR_FENCE, 32'd1);
    expect_fence(0, "with entries of the snapshot parked");
    stream_past_window(stream_ring, 3);
    expect_fence(0, "after the stream, with entries of the snapshot still parked");
    release_parked();
    expect_fence(1, "just after the parked entries were accepted");
    wait_cycles(3000);
    expect_fence(1, "3,000 cycles after the parked entries were accepted");
    regs.read(ADDR_STATUS, status);
    if (!status[STATUS_FENCE_DONE])
      sb.fail("STATUS does not show the fence done after the parked entries were accepted");
  endtask

  // FENCE WITH AN ENTRY HELD
  task automatic test_fence_held();
    int park_ring;
    int stream_ring;

    budget = cycle + 80000;
    bring_up();
    choose_wrap_slice();
    park_ring   = wrap_ring(50);
    stream_ring = wrap_ring(51);
    regs.write_context(park_ring, ring_context(park_ring, 10, 7, 7));
    regs.write_context(stream_ring, ring_context(stream_ring, 15, 7, 7));
    for (int e = 0; e < 2; e++) begin
      regs.map_queue(e, 1, park_ring);
      regs.map_queue(e, 2, stream_ring);
    end

    park_entries(park_ring, 1);
    fence_write_at   = 12000;
    fence_poll_every = 500;
    fence_expect     = 0;
    stream_past_window(stream_ring, 2);
    expect_fence(0, $sformatf("after the stream, while the entry of event %0d is still held at wr%0d", held_seq, held_port));
    release_parked();
    expect_fence(1, "just after the held entries were accepted");
  endtask

  // INTERRUPTS BEHIND A HELD ENTRY
  // Every 9,000 cycles ring A is armed with nothing consumed, which fires on its parked entries,
  // or ring C is armed and then given an event. The arm of C waits until the doorbell port is
  // free and C has nothing in flight, because an arm that meets C's events would race them.
  localparam int TRIGGER_EVERY = 9000;

  task automatic test_irq_held_port();
    int     ring_a;
    int     ring_b;
    int     ring_c;
    longint start_seen;
    longint start_cycle;
    longint trigger_due;
    int     triggers;
    bit     event_pending;
    longint event_due;
    int     waited;
    int     irqs_before;

    budget = cycle + 80000;
    bring_up();
    irqs_before = sb.irqs_seen;
    choose_wrap_slice();
    ring_a = wrap_ring(60);
    ring_b = wrap_ring(61);
    ring_c = wrap_ring(62);
    regs.write_context(ring_a, ring_context(ring_a, 10, 7, 7));
    regs.write_context(ring_b, ring_context(ring_b, 15, 7, 7));
    regs.write_context(ring_c, ring_context(ring_c, 8, 0, 7));
    for (int e = 0; e < 2; e++) begin
      regs.map_queue(e, 1, ring_a);
      regs.map_queue(e, 2, ring_b);
    end
    regs.map_queue(0, 3, ring_c);

    // Two entries of A go out first, so that an arm with nothing consumed cannot race the parked ones.
    send(0, 1);
    send(1, 1);
    wait_drain();
    park_entries(ring_a, 1);

    stream_into(ring_b, 2);
    start_seen    = sb.slice_seen[wrap_slice];
    start_cycle   = cycle;
    trigger_due   = cycle + TRIGGER_EVERY;
    triggers      = 0;
    event_pending = 0;
    event_due     = 0;
    while (cycle < start_cycle + WRAP_ENTRIES + 1000 && sb.errors == 0) begin
      next_cycle();
      keep_open(ring_b);
      if (cycle >= trigger_due) begin
        if (triggers % 2 == 0 && !event_pending && doorbell_idle() && sb.ring_inflight[ring_c] == 0) begin
          arm_ring(ring_c);
          event_pending = 1;
        end else begin
          doorbell(ring_a, 16'd0, 1);
        end
        triggers++;
        trigger_due += TRIGGER_EVERY;
      end
      if (event_pending && !doorbell_idle())
        event_due = cycle + 20;
      if (event_pending && doorbell_idle() && cycle >= event_due) begin
        send(0, 3);
        event_pending = 0;
      end
    end
    stop_sources();
    $display("%s: %0d entries of slice %0d after the parked ones, %0d interrupts while they were held",
             test_name, sb.slice_seen[wrap_slice] - start_seen, wrap_slice, sb.irqs_seen - irqs_before);

    // Release, and the last event to C once its arm has gone in
    release_parked();
    waited = 0;
    while (event_pending && waited < 2000) begin
      next_cycle();
      waited++;
      if (!doorbell_idle())
        event_due = cycle + 20;
      if (doorbell_idle() && cycle >= event_due) begin
        send(0, 3);
        event_pending = 0;
      end
    end
    wait_drain();
    if (sb.irqs_seen - irqs_before != triggers)
      sb.fail($sformatf("%0d interrupts came, expected %0d", sb.irqs_seen - irqs_before, triggers));
  endtask

  // INTERRUPTS WAITING FOR THE PORT
  localparam int WAIT_RINGS = 8;

  task automatic test_irq_wait();
    int     ring;
    int     start_irqs;
    longint raised;
    longint first_out;
    longint last_out;
    int     seen;

    budget = cycle + 70000;
    bring_up();
    choose_wrap_slice();
    ring = wrap_ring(70);
    regs.write_context(ring, ring_context(ring, 15, 7, 7));
    regs.map_queue(0, 1, ring);
    regs.map_queue(1, 1, ring);
    for (int i = 0; i < WAIT_RINGS; i++) begin
      regs.write_context(wrap_ring(80 + i), ring_context(wrap_ring(80 + i), 4, 0, 7));
      regs.map_queue(0, 10 + i, wrap_ring(80 + i));
      arm_ring(wrap_ring(80 + i));
    end
    wait_sources();
    wait_cycles(20);

    // Five interrupts fill the merge, the rest wait in the slice.
    set_ready(100, 100, 0);
    start_irqs = sb.irqs_seen;
    for (int i = 0; i < WAIT_RINGS; i++) begin
      send(0, 10 + i);
      wait_cycles(10);
    end
    wait_cycles(100);
    if (!irq_valid)
      sb.fail("no interrupt waits at the irq port");

    stream_past_window(ring, 1);
    raised = cycle;
    set_ready(100, 100, 100);
    first_out = -1;
    last_out  = -1;
    seen      = 0;
    while (cycle < raised + 1000 && seen < WAIT_RINGS) begin
      next_cycle();
      if (sb.irqs_seen - start_irqs != seen) begin
        seen     = sb.irqs_seen - start_irqs;
        last_out = cycle;
        if (first_out < 0)
          first_out = cycle;
      end
    end
    if (seen < WAIT_RINGS)
      sb.fail($sformatf("%0d of %0d interrupts of slice %0d still wait 1,000 cycles after irq_ready rose",
                        WAIT_RINGS - seen, WAIT_RINGS, wrap_slice));
    else if (last_out - first_out > 40)
      sb.fail($sformatf("the interrupts of slice %0d left over %0d cycles once irq_ready rose", wrap_slice, last_out - first_out));
    $display("%s: %0d interrupts left from cycle %0d to %0d, irq_ready rose at %0d", test_name, seen, first_out, last_out, raised);
  endtask

  // Short holds, then the four holds past 2^15 entries, each from its own reset
  task automatic test_held_ports();
    test_backpressure();
    wait_drain();
    test_fence_wrap();
    wait_drain();
    test_fence_held();
    wait_drain();
    test_irq_held_port();
    wait_drain();
    test_irq_wait();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    sb   = new(32'(seed) * 32'h9E37_79B9 + 32'h5EED);
    regs = new(apb_bus, sb);
    regs.trace = $test$plusargs("trace_apb");
    sb.trace_irqs = $test$plusargs("trace_irq");

    cycle                = 0;
    budget               = 100000;
    first_error_cycle    = -1;
    finished             = 0;
    checks_on            = 0;
    init_check           = 0;
    reset_released_cycle = 0;
    quiesce_cycle        = -1;
    fence_write_at       = -1;
    fence_poll_every     = 0;
    fence_expect         = 0;
    held_seq             = -1;
    open_due             = 0;
    latency_max          = 0;
    latency_count        = 0;
    latency_on           = 0;
    last_held_cycle      = -1000;
    accepted_doorbells   = 0;
    doorbell_valid       = 0;
    doorbell_taken       = 0;
    doorbell_word        = '0;
    doorbell_wait        = 0;
    irq_waiting          = 0;
    irq_held             = '0;
    for (int e = 0; e < 2; e++) begin
      source_auto[e]     = 0;
      source_rate[e]     = 0;
      offer_valid[e]     = 0;
      offer_taken[e]     = 0;
      offer_seq[e]       = 0;
      offer_record[e]    = '0;
      accepted_events[e] = 0;
      refused_offers[e]  = 0;
      wr_waiting[e]      = 0;
      wr_held[e]         = '0;
    end
    set_ready(100, 100, 100);
    rx_cmpl_valid  = 0;
    tx_cmpl_valid  = 0;
    rx_cmpl_record = '0;
    tx_cmpl_record = '0;
    db_valid       = 0;
    db_ring        = '0;
    db_cons        = '0;
    db_arm         = 0;
    wr0_ready      = 1;
    wr1_ready      = 1;
    irq_ready      = 1;

    #2;
    case (test_name)
      "workload":    test_workload();
      "single_ring": test_single_ring();
      "latency":     test_latency();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "backpressure": test_backpressure();
      "held_ports":  test_held_ports();
      "doorbell":    test_doorbell();
      "timers":      test_timers();
      "ring_init":   test_ring_init();
      "full_ring":   test_full_ring();
      "bist":        test_bist();
      "apb":         test_apb();
      "fence_wrap":  test_fence_wrap();
      "fence_held":  test_fence_held();
      "irq_held_port": test_irq_held_port();
      "irq_wait":    test_irq_wait();
      default:       sb.fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drain();
    sb.now = cycle;
    sb.final_check();
    verdict();
  end

endmodule
