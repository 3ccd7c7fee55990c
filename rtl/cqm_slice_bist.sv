// Slice BIST controller and the init sweep that follows reset and BIST.
module cqm_slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        idle,
  output logic        bist_busy,
  output logic [2:0]  bist_fail,

  // INIT SWEEP
  output logic        init_busy,
  output logic        init_valid,
  output logic [7:0]  init_ring,
  input  logic        init_taken,
  input  logic        pipe_busy,

  // MEMORY BIST PORTS
  output logic        bist_sel,
  output logic        ctx_en,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [63:0] ctx_wdata,
  input  logic [63:0] ctx_rdata,
  output logic [1:0]  state_en,
  output logic        state_we,
  output logic [6:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic [63:0] state_rdata0,
  input  logic [63:0] state_rdata1
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_BIST = 2'd1;
  localparam logic [1:0] MODE_INIT = 2'd2;

  logic [1:0] mode;
  logic [7:0] init_ptr;
  logic       init_issued;
  logic       state_bank;                  // bank under test; bank 0 first, then bank 1
  logic       state0_fail;                 // result of bank 0, kept while bank 1 runs
  logic       start;
  logic       next_bank;
  logic       ctx_done;
  logic       ctx_fail;
  logic       state_done;
  logic       state_fail;
  logic       state_mem_en;

  assign start     = mode == MODE_IDLE && bist_start && idle;
  assign next_bank = mode == MODE_BIST && state_done && !state_bank;

  // SEQUENCE
  // Reset starts with the init sweep. The sweep ends once its last op has written the state back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode        <= MODE_INIT;
      init_ptr    <= '0;
      init_issued <= 1'b0;
      state_bank  <= 1'b0;
      state0_fail <= 1'b0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (start) begin
            mode        <= MODE_BIST;
            state_bank  <= 1'b0;
            state0_fail <= 1'b0;
          end
        end
        MODE_BIST: begin
          if (next_bank) begin
            state_bank  <= 1'b1;
            state0_fail <= state_fail;
          end
          if (ctx_done && state_done && state_bank) begin
            mode        <= MODE_INIT;
            init_ptr    <= '0;
            init_issued <= 1'b0;
          end
        end
        default: begin
          if (init_taken) begin
            init_ptr <= init_ptr + 8'd1;
            if (init_ptr == 8'hff)
              init_issued <= 1'b1;
          end
          if (init_issued && !pipe_busy)
            mode <= MODE_IDLE;
        end
      endcase
    end
  end

  assign bist_busy  = mode == MODE_BIST;
  assign bist_sel   = mode == MODE_BIST;
  assign init_busy  = mode == MODE_INIT;
  assign init_valid = mode == MODE_INIT && !init_issued;
  assign init_ring  = init_ptr;
  assign bist_fail  = {state_bank && state_fail, state_bank ? state0_fail : state_fail, ctx_fail};

  // MARCH ENGINES
  logic ctx_busy_unused;
  logic state_busy_unused;

  cqm_bist_march #(.ADDR_W(8), .DATA_W(64)) u_march_ctx (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (ctx_busy_unused),
    .done      (ctx_done),
    .fail      (ctx_fail),
    .mem_en    (ctx_en),
    .mem_we    (ctx_we),
    .mem_addr  (ctx_addr),
    .mem_wdata (ctx_wdata),
    .mem_rdata (ctx_rdata)
  );

  cqm_bist_march #(.ADDR_W(7), .DATA_W(64)) u_march_state (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start || next_bank),
    .busy      (state_busy_unused),
    .done      (state_done),
    .fail      (state_fail),
    .mem_en    (state_mem_en),
    .mem_we    (state_we),
    .mem_addr  (state_addr),
    .mem_wdata (state_wdata),
    .mem_rdata (state_bank ? state_rdata1 : state_rdata0)
  );

  assign state_en = {state_mem_en && state_bank, state_mem_en && !state_bank};

endmodule
