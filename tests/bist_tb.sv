`timescale 1ns/1ps
module bist_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 0.3;     // keeps the two clocks' edges apart
  localparam real APB_DRIVE_NS = 0.5;
  localparam real APB_SAMPLE_NS = 4.0;
  localparam int RESET_CYCLES = 40;
  localparam int APB_TIMEOUT = 50;
  localparam int INIT_POLLS = 400;        // about 2,100 core cycles of init sweep, 15 a poll
  localparam int BIST_POLLS = 4000;       // March C- on 2,048 words and the sweep behind it

  // REGISTERS
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_BIST_START = 16'h000C;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0010;
  localparam int STATUS_INIT_BUSY = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_PASS = 4;
  localparam int SRAMS = 15;

  // DESIGN PORTS
  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        core_rst_n = 0;
  logic        apb_rst_n = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  braintree_cqm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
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
    .wr0_ready      (1'b1),
    .wr0_addr       (),
    .wr0_data       (),
    .wr0_func       (),
    .wr1_valid      (),
    .wr1_ready      (1'b1),
    .wr1_addr       (),
    .wr1_data       (),
    .wr1_func       (),
    .irq_valid      (),
    .irq_ready      (1'b1),
    .irq_func       (),
    .irq_vector     (),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_clk_a     (1'b0),
    .scan_clk_b     (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // STUCK BIT
  // Slice 2's second state bank reads one cell as 1 whatever was written,
  // which BIST_FAIL bit 11 must show. The cell is set again at every falling
  // edge, after any write of the rising edge before it.
`ifdef BIST_STUCK
  always @(negedge core_clk)
`ifdef BIST_NETLIST
    dut.u_slice2.\u_state1.u_ram .mem[37][12] = 1'b1;
`else
    dut.u_slice2.u_state1.u_ram.mem[37][12] = 1'b1;
`endif
`endif

  // APB
  // Inputs change just after a rising edge of apb_clk, and outputs are read
  // one nanosecond before the next.
  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(APB_DRIVE_NS) apb_penable = 1;
    forever begin
      #(APB_SAMPLE_NS - APB_DRIVE_NS);
      if (apb_pready === 1'b1)
        break;
      if (++waited > APB_TIMEOUT)
        $fatal(1, "bist: no apb_pready for %s of %h in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT);
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown({rdata, error}))
      $fatal(1, "bist: %s of %h completed with unknown data %h, pslverr %b",
             write ? "write" : "read", address, rdata, error);
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  function automatic string sram_name(int bit_index);
    string slice_srams [3] = '{"context", "state 0", "state 1"};
    case (bit_index)
      0: return "map rx";
      1: return "map tx";
      2: return "vector base";
      default: return $sformatf("slice %0d %s", (bit_index - 3) / 3, slice_srams[(bit_index - 3) % 3]);
    endcase
  endfunction

  // RUN
  initial begin
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] unused;
    logic        error;
    int          polls;
    longint      start_time;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    apb_rst_n = 1;

    // Init sweep
    polls = 0;
    do begin
      apb_access(0, ADDR_STATUS, '0, status, error);
      if (++polls > INIT_POLLS)
        $fatal(1, "bist: STATUS still refused after %0d polls", INIT_POLLS);
    end while (error);
    $display("bist: init sweep over after %0d STATUS polls, STATUS %h", polls, status);

    // Quiesce
    apb_access(1, ADDR_CONTROL, 32'd1, unused, error);
    if (error)
      $fatal(1, "bist: CONTROL write refused");
    polls = 0;
    do begin
      apb_access(0, ADDR_STATUS, '0, status, error);
      if (++polls > 40)
        $fatal(1, "bist: the quiesced block never read idle, STATUS %h", status);
    end while (error || !status[STATUS_IDLE]);

    // BIST
    apb_access(1, ADDR_BIST_START, 32'd1, unused, error);
    if (error)
      $fatal(1, "bist: BIST_START refused on a quiesced, idle block");
    start_time = $time;
    polls = 0;
    do begin
      apb_access(0, ADDR_STATUS, '0, status, error);
      if (++polls > BIST_POLLS)
        $fatal(1, "bist: BIST not done after %0d polls", BIST_POLLS);
    end while (error || status[STATUS_BIST_RUNNING] || !status[STATUS_BIST_DONE]);
    $display("bist: done after %0d core cycles, STATUS %h", int'(($time - start_time) / CORE_PERIOD_NS), status);

    apb_access(0, ADDR_BIST_FAIL, '0, fail_bits, error);
    if (error)
      $fatal(1, "bist: BIST_FAIL read refused");
    $display("bist: BIST_FAIL %h", fail_bits);
    for (int i = 0; i < SRAMS; i++)
      if (fail_bits[i])
        $display("bist: failed SRAM bit %0d (%s)", i, sram_name(i));

    if (status[STATUS_BIST_PASS] && !status[STATUS_INIT_BUSY] && fail_bits == '0)
      $display("bist: PASS %0d SRAMs", SRAMS);
    else
      $display("bist: FAIL pass bit %b, BIST_FAIL %h", status[STATUS_BIST_PASS], fail_bits);
    $finish;
  end

endmodule
