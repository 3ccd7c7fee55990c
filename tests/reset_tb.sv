`timescale 1ns/1ps
module reset_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 0.3;     // keeps the two clocks' edges apart
  localparam real APB_DRIVE_NS = 0.5;
  localparam real APB_SAMPLE_NS = 4.0;
  localparam int RESET_CYCLES = 40;       // eight APB cycles
  localparam int SETTLE_CYCLES = 2;       // the cycle in which reset asserts, and one more, in each domain
  localparam int RUN_CYCLES = 2600;       // past the init sweep of about 2,100 cycles
  localparam int APB_TIMEOUT = 50;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;

  // DESIGN PORTS
  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;
  logic         rx_cmpl_ready;
  logic         tx_cmpl_ready;
  logic         db_ready;
  logic         wr0_valid;
  logic [63:0]  wr0_addr;
  logic [511:0] wr0_data;
  logic [7:0]   wr0_func;
  logic         wr1_valid;
  logic [63:0]  wr1_addr;
  logic [511:0] wr1_data;
  logic [7:0]   wr1_func;
  logic         irq_valid;
  logic [7:0]   irq_func;
  logic [10:0]  irq_vector;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [106:0] scan_out;

  braintree_cqm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .rx_cmpl_valid  (1'b0),
    .rx_cmpl_ready  (rx_cmpl_ready),
    .rx_cmpl_record ('0),
    .tx_cmpl_valid  (1'b0),
    .tx_cmpl_ready  (tx_cmpl_ready),
    .tx_cmpl_record ('0),
    .db_valid       (1'b0),
    .db_ready       (db_ready),
    .db_ring        ('0),
    .db_cons        ('0),
    .db_arm         (1'b0),
    .wr0_valid      (wr0_valid),
    .wr0_ready      (1'b1),
    .wr0_addr       (wr0_addr),
    .wr0_data       (wr0_data),
    .wr0_func       (wr0_func),
    .wr1_valid      (wr1_valid),
    .wr1_ready      (1'b1),
    .wr1_addr       (wr1_addr),
    .wr1_data       (wr1_data),
    .wr1_func       (wr1_func),
    .irq_valid      (irq_valid),
    .irq_ready      (1'b1),
    .irq_func       (irq_func),
    .irq_vector     (irq_vector),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_paddr      (ADDR_STATUS),
    .apb_pwdata     ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_clk_a     (1'b0),
    .scan_clk_b     (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "rx_cmpl_ready", "tx_cmpl_ready", "db_ready", "wr0_valid", "wr1_valid",
    "irq_valid", "apb_pready", "apb_pslverr"};

  logic [CONTROLS-1:0] control;
  assign control = {apb_pslverr, apb_pready, irq_valid, wr1_valid, wr0_valid,
                    db_ready, tx_cmpl_ready, rx_cmpl_ready};

  // The APB outputs come from registers of the APB domain, so their check
  // starts after that domain's own settling cycles.
  localparam logic [CONTROLS-1:0] APB_CONTROLS = 8'b1100_0000;

  int  cycle = 0;
  bit  checking_core = 0;
  bit  checking_apb = 0;
  int  unknown_samples [CONTROLS];
  int  first_unknown [CONTROLS];
  int  last_unknown [CONTROLS];
  int  first_high [CONTROLS];

  // Sampled at the falling edge, half a cycle after the outputs move.
  always @(negedge core_clk) begin
    cycle++;
    for (int i = 0; i < CONTROLS; i++)
      if ((APB_CONTROLS[i] ? checking_apb : checking_core) && $isunknown(control[i])) begin
        if (unknown_samples[i] == 0)
          first_unknown[i] = cycle;
        last_unknown[i] = cycle;
        unknown_samples[i]++;
      end
      else if (checking_core && core_rst_n && control[i] === 1'b1 && first_high[i] == 0)
        first_high[i] = cycle;
  end

  // APB READ
  // One read of STATUS while the init sweep runs, so the handshake outputs
  // are seen moving as well as at rest.
  bit          read_done = 0;
  logic [31:0] read_data;
  logic        read_error;

  task automatic read_status();
    int waited = 0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS) apb_psel = 1;
    @(posedge apb_clk);
    #(APB_DRIVE_NS) apb_penable = 1;
    forever begin
      #(APB_SAMPLE_NS - APB_DRIVE_NS);
      if (apb_pready === 1'b1)
        break;
      if (++waited > APB_TIMEOUT)
        return;
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    read_done = 1;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // DATA OUTPUTS
  task automatic report_data(string name, logic [511:0] value, int width);
    int unknown = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        unknown++;
    if (unknown > 0)
      $display("reset: data %s %0d of %0d bits unknown", name, unknown, width);
    else
      $display("reset: data %s known", name);
  endtask

  // RUN
  initial begin
    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    checking_apb = 1;
  end

  initial begin
    int failed;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking_core = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    apb_rst_n = 1;
    repeat (RUN_CYCLES / 2) @(negedge core_clk);
    read_status();
    repeat (RUN_CYCLES / 2) @(negedge core_clk);
    checking_core = 0;
    checking_apb = 0;

    // REPORT
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] == 0 && first_high[i] > 0)
        $display("reset: control %s known, first high at cycle %0d", CONTROL_NAMES[i], first_high[i]);
      else if (unknown_samples[i] == 0)
        $display("reset: control %s known, low throughout", CONTROL_NAMES[i]);
      else begin
        failed++;
        $display("reset: control %s unknown in %0d cycles, first %0d, last %0d",
                 CONTROL_NAMES[i], unknown_samples[i], first_unknown[i], last_unknown[i]);
      end
    end
    if (read_done)
      $display("reset: STATUS read in the init sweep gave %h, pslverr %b", read_data, read_error);
    else begin
      failed++;
      $display("reset: STATUS read in the init sweep got no apb_pready in %0d cycles", APB_TIMEOUT);
    end
    report_data("wr0_addr", 512'(wr0_addr), 64);
    report_data("wr0_data", wr0_data, 512);
    report_data("wr0_func", 512'(wr0_func), 8);
    report_data("wr1_addr", 512'(wr1_addr), 64);
    report_data("wr1_data", wr1_data, 512);
    report_data("wr1_func", 512'(wr1_func), 8);
    report_data("irq_func", 512'(irq_func), 8);
    report_data("irq_vector", 512'(irq_vector), 11);
    report_data("apb_prdata", 512'(apb_prdata), 32);
    report_data("scan_out", 512'(scan_out), 107);
    if (failed == 0)
      $display("reset: PASS %0d control outputs known through %0d core cycles", CONTROLS, cycle);
    else
      $display("reset: FAIL %0d of %0d checks", failed, CONTROLS + 1);
    $finish;
  end

endmodule
