`timescale 1ns/1ps
module shift_tb;

`ifdef SHIFT_TOP
  localparam int PORTS = 107;
`else
  localparam int PORTS = 19;
`endif
  localparam real PERIOD_NS = 5.0;
  localparam real B_DELAY_NS = 2.5;       // scan_clk_b rises half a period after scan_clk_a
  localparam real DRIVE_NS = 1.0;         // inside the 0 to 2 ns input window of the shift constraints
  localparam int MARGIN = 64;
  localparam int ALTERNATING = 16;
  localparam int WALKING = 32;

  // CHAIN TABLE
  int  chain_length [PORTS];
  int  chain_inversions [PORTS];
  bit  chain_on_b [PORTS];
  string chain_clock [PORTS];
  bit  chain_seen [PORTS];
  int  shift_cycles;

  // DESIGN
  logic               scan_clk_a = 0;
  logic               scan_clk_b = 0;
  logic [PORTS-1:0]   scan_in = '0;
  logic [PORTS-1:0]   scan_out;

`ifdef SHIFT_TOP
  braintree_cqm dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .apb_clk        (1'b0),
    .apb_rst_n      (1'b1),
    .rx_cmpl_valid  (1'b0),
    .rx_cmpl_ready  (),
    .rx_cmpl_record ('0),
    .tx_cmpl_valid  (1'b0),
    .tx_cmpl_ready  (),
    .tx_cmpl_record ('0),
    .db_valid       (1'b0),
    .db_ready       (),
    .db_ring        ('0),
    .db_cons        ('0),
    .db_arm         (1'b0),
    .wr0_valid      (),
    .wr0_ready      (1'b0),
    .wr0_addr       (),
    .wr0_data       (),
    .wr0_func       (),
    .wr1_valid      (),
    .wr1_ready      (1'b0),
    .wr1_addr       (),
    .wr1_data       (),
    .wr1_func       (),
    .irq_valid      (),
    .irq_ready      (1'b0),
    .irq_func       (),
    .irq_vector     (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_clk_a     (scan_clk_a),
    .scan_clk_b     (scan_clk_b),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  cqm_slice dut (
    .core_clk    (1'b0),
    .rst_n       (1'b1),
    .ev_valid    (1'b0),
    .ev_ring     ('0),
    .ev_queue    ('0),
    .ev_cookie   ('0),
    .ev_record   ('0),
    .ev_credit   (),
    .db_valid    (1'b0),
    .db_ready    (),
    .db_ring     ('0),
    .db_cons     ('0),
    .db_arm      (1'b0),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .wr_valid    (),
    .wr_pop      (1'b0),
    .wr_addr     (),
    .wr_data     (),
    .wr_func     (),
    .irq_valid   (),
    .irq_pop     (1'b0),
    .irq_func    (),
    .irq_vec_off (),
    .irq_tag     (),
    .produced    (),
    .irq_count   (),
    .tick        (1'b0),
    .quiesce     (1'b0),
    .idle        (),
    .init_busy   (),
    .bist_start  (1'b0),
    .bist_busy   (),
    .bist_fail   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_clk    (scan_clk_a),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // PATTERN
  // An alternating run, then a one that walks with the chain index, then a
  // hash of chain and bit, so a chain off by any length or wired to another
  // chain's port cannot match.
  function automatic bit pattern(int chain, int position);
    logic [31:0] hash;
    if (position < ALTERNATING)
      return position % 2 == 0;
    if (position < ALTERNATING + WALKING)
      return position - ALTERNATING == chain % WALKING;
    hash = (position + 1) * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    return hash[7];
  endfunction

  // TABLE FILE
  task automatic read_table(string path);
    int    channel;
    string line;
    string clock;
    int    index;
    int    length;
    int    inversions;
    int    line_number = 0;
    channel = $fopen(path, "r");
    if (channel == 0)
      $fatal(1, "shift: cannot open %s", path);
    while ($fgets(line, channel)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "chain %d %s %d %d", index, clock, length, inversions) != 4
          || index < 0 || index >= PORTS || length < 1
          || !(clock inside {"scan_clk", "scan_clk_a", "scan_clk_b"}))
        $fatal(1, "shift: %s:%0d: cannot parse %s", path, line_number, line);
      if (chain_seen[index])
        $fatal(1, "shift: %s:%0d: scan_in[%0d] listed twice", path, line_number, index);
      chain_seen[index] = 1;
      chain_length[index] = length;
      chain_inversions[index] = inversions;
      chain_on_b[index] = clock == "scan_clk_b";
      chain_clock[index] = clock;
    end
    $fclose(channel);
    foreach (chain_seen[i])
      if (!chain_seen[i])
        $fatal(1, "shift: %s lists no chain at scan_in[%0d]", path, i);
  endtask

  // CHECK
  int mismatches [PORTS];
  int first_mismatch [PORTS];
  logic got_first [PORTS];
  bit expected_first [PORTS];

  // Samples the chains of one clock after its edge, then drives the next bit.
  task automatic shift_cycle(bit on_b, int cycle);
    for (int i = 0; i < PORTS; i++) begin
      if (chain_on_b[i] != on_b)
        continue;
      if (cycle >= chain_length[i]) begin
        automatic bit expected = pattern(i, cycle - chain_length[i]) ^ chain_inversions[i][0];
        if (scan_out[i] !== expected) begin
          if (mismatches[i] == 0) begin
            first_mismatch[i] = cycle;
            got_first[i] = scan_out[i];
            expected_first[i] = expected;
          end
          mismatches[i]++;
        end
      end
      scan_in[i] = pattern(i, cycle);
    end
  endtask

  // RUN
  // Both clocks start low. scan_clk_a rises at every period and scan_clk_b
  // half a period later, as the shift constraints give them.
  initial begin
    string path;
    int failed;
    int longest;
    int shortest;
    int inverting;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "shift: no +chains=TABLE");
    read_table(path);
    longest = chain_length.max()[0];
    shortest = chain_length.min()[0];
    shift_cycles = longest + MARGIN;

    #(PERIOD_NS);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_clk_a = 1;
      #(DRIVE_NS) shift_cycle(0, cycle);
      #(B_DELAY_NS - DRIVE_NS);
      scan_clk_a = 0;
      scan_clk_b = 1;
      #(DRIVE_NS) shift_cycle(1, cycle);
      #(PERIOD_NS - B_DELAY_NS - DRIVE_NS);
      scan_clk_b = 0;
    end

    // REPORT
    failed = 0;
    inverting = 0;
    for (int i = 0; i < PORTS; i++) begin
      inverting += chain_inversions[i] % 2;
      if (mismatches[i] == 0)
        $display("shift: chain scan_in[%0d] %s length %0d inversions %0d: flushed",
                 i, chain_clock[i], chain_length[i], chain_inversions[i]);
      else begin
        failed++;
        $display("shift: chain scan_in[%0d] %s length %0d inversions %0d: %0d mismatches, first at cycle %0d (got %b, expected %b)",
                 i, chain_clock[i], chain_length[i], chain_inversions[i],
                 mismatches[i], first_mismatch[i], got_first[i], expected_first[i]);
      end
    end
    if (failed == 0)
      $display("shift: PASS %0d chains flushed, %0d to %0d flops, %0d inverting, %0d shift cycles",
               PORTS, shortest, longest, inverting, shift_cycles);
    else
      $display("shift: FAIL %0d of %0d chains", failed, PORTS);
    $finish;
  end

endmodule
