// March C- memory test for one single-port SRAM.
module cqm_bist_march #(
  parameter int ADDR_W       = 8,
  parameter int DATA_W       = 64,
  parameter int WORDS        = 2**ADDR_W,
  parameter int READ_LATENCY = 1                 // cycles from mem_en to mem_rdata
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic              mem_en,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(WORDS - 1);

  // March elements in order, then the compare drain
  typedef enum logic [2:0] {
    W0_UP   = 3'd0,
    R0W1_UP = 3'd1,
    R1W0_UP = 3'd2,
    R0W1_DN = 3'd3,
    R1W0_DN = 3'd4,
    R0_UP   = 3'd5,
    DRAIN   = 3'd6,
    IDLE    = 3'd7
  } element_t;

  element_t          element;
  element_t          next_element;
  logic [ADDR_W-1:0] address;
  logic              phase;         // write half of a read-write pair, or second drain cycle

  // ELEMENT DECODE
  logic running;
  logic descending;
  logic paired;
  logic reading;
  logic writing;
  logic read_value;
  logic write_value;
  logic address_done;
  logic element_done;
  logic drain_last;

  assign running      = element <= R0_UP;
  assign descending   = element == R0W1_DN || element == R1W0_DN;
  assign paired       = running && element != W0_UP && element != R0_UP;
  assign reading      = running && element != W0_UP && !phase;
  assign writing      = running && element != R0_UP && (phase || element == W0_UP);
  assign read_value   = element == R1W0_UP || element == R1W0_DN;
  assign write_value  = element == R0W1_UP || element == R0W1_DN;
  assign address_done = paired ? phase : running;
  assign element_done = address_done && address == (descending ? '0 : LAST_ADDR);
  assign next_element = element_t'(element + 3'd1);

  // The drain lasts READ_LATENCY + 1 cycles, until the last read has been compared. The phase
  // bit counts two of them, and a longer drain counts on the address, which is free by then.
  assign drain_last = READ_LATENCY == 1 ? phase : address == ADDR_W'(READ_LATENCY);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= IDLE;
      address <= '0;
      phase   <= 1'b0;
    end else if (element == IDLE) begin
      if (start) begin
        element <= W0_UP;
        address <= '0;
        phase   <= 1'b0;
      end
    end else if (element == DRAIN) begin
      phase <= !phase;
      if (READ_LATENCY > 1)
        address <= address + 1'b1;
      if (drain_last)
        element <= IDLE;
    end else begin
      phase <= paired && !phase;
      if (element_done) begin
        element <= next_element;
        if (next_element == R0W1_DN || next_element == R1W0_DN)
          address <= LAST_ADDR;
        else
          address <= '0;
      end else if (address_done) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  assign busy      = element != IDLE;
  assign mem_en    = running;
  assign mem_we    = writing;
  assign mem_addr  = address;
  assign mem_wdata = {DATA_W{write_value}};

  // READ DELAY
  // Requests and read data that are registered on the way to and from the SRAM hold the
  // compare back by the extra cycles.
  logic read_lagged;
  logic expect_lagged;

  if (READ_LATENCY > 1) begin : g_read_delay
    logic [READ_LATENCY-2:0] read_delay;
    logic [READ_LATENCY-2:0] expect_delay;

    always_ff @(posedge clk) begin
      if (!rst_n)
        read_delay <= '0;
      else
        read_delay <= (read_delay << 1) | (READ_LATENCY-1)'(reading);
    end

    always_ff @(posedge clk)
      expect_delay <= (expect_delay << 1) | (READ_LATENCY-1)'(read_value);

    assign read_lagged   = read_delay[READ_LATENCY-2];
    assign expect_lagged = expect_delay[READ_LATENCY-2];
  end else begin : g_no_read_delay
    assign read_lagged   = reading;
    assign expect_lagged = read_value;
  end

  // COMPARE PIPELINE
  // Read data is registered ahead of the compare to keep the SRAM output path short.
  logic              read_q;
  logic              expect_q;
  logic              check_q;
  logic              check_expect;
  logic [DATA_W-1:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q  <= 1'b0;
      check_q <= 1'b0;
    end else begin
      read_q  <= read_lagged;
      check_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q     <= expect_lagged;
    check_expect <= expect_q;
    if (read_q)
      rdata_q <= mem_rdata;
  end

  // RESULT
  // done is held from the end of the run until the next start, and fail is valid while it is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (element == IDLE && start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (element == DRAIN && drain_last)
        done <= 1'b1;
      fail <= fail | (check_q && rdata_q != {DATA_W{check_expect}});
    end
  end

endmodule
