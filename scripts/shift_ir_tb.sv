`timescale 1ns/1ps
module shift_ir_tb;

  localparam int PORTS = 107;
  localparam int TOP_CHAINS = 31;
  localparam int SLICE_CHAINS = 19;
  localparam real PERIOD_NS = 5.0;
  localparam real B_DELAY_NS = 2.5;       // scan_clk_b rises half a period after scan_clk_a
  localparam real DRIVE_NS = 1.0;         // inside the 0 to 2 ns input window of the shift constraints
  localparam real DUMP_LEAD_NS = 0.5;     // the dump opens in the quiet end of a B half period

  // DESIGN
  logic             scan_clk_a = 0;
  logic             scan_clk_b = 0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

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

  // STAGGER GROUPS
  // The top's chains and those of slices 0 and 2 shift on scan_clk_a, the
  // chains of slices 1 and 3 on scan_clk_b.
  function automatic bit on_b(int chain);
    return chain >= TOP_CHAINS && (chain - TOP_CHAINS) / SLICE_CHAINS % 2 == 1;
  endfunction

  task automatic drive_group(bit group_b);
    for (int i = 0; i < PORTS; i++)
      if (on_b(i) == group_b)
        scan_in[i] = $urandom_range(1);
  endtask

  // CLOCKS AND DATA
  // scan_clk_a rises at every period and scan_clk_b half a period later, as
  // the shift constraints give them. Each group's inputs change 1 ns after
  // its own edge.
  initial begin
    #(PERIOD_NS);
    forever begin
      scan_clk_a = 1;
      scan_clk_b = 0;
      #(B_DELAY_NS);
      scan_clk_a = 0;
      scan_clk_b = 1;
      #(PERIOD_NS - B_DELAY_NS);
    end
  end

  always @(posedge scan_clk_a)
    #(DRIVE_NS) drive_group(0);

  always @(posedge scan_clk_b)
    #(DRIVE_NS) drive_group(1);

  // RUN
  // The chains are filled with random data first, so that every scan flop
  // holds a random value when the dump opens.
  initial begin
    string vcd_file;
    int fill_cycles;
    int dump_cycles;
    if (!$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "shift_ir: no +vcd=FILE");
    if (!$value$plusargs("fill=%d", fill_cycles))
      $fatal(1, "shift_ir: no +fill=CYCLES");
    if (!$value$plusargs("cycles=%d", dump_cycles))
      $fatal(1, "shift_ir: no +cycles=CYCLES");
    drive_group(0);
    drive_group(1);

    #((fill_cycles + 1) * PERIOD_NS - DUMP_LEAD_NS);
    $dumpfile(vcd_file);
    $dumpvars(3, dut);
    #(dump_cycles * PERIOD_NS);
    $dumpflush;

    $display("shift_ir: PASS %0d cycles of random fill, %0d dumped", fill_cycles, dump_cycles);
    $finish;
  end

endmodule
