// Event-ring slice that owns 256 rings, their context and state RAMs and their timers.
module cqm_slice #(
  parameter int OUT_QUEUE_DEPTH = 4          // 2 to 4
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // EVENTS
  input  logic         ev_valid,
  input  logic [7:0]   ev_ring,
  input  logic [11:0]  ev_queue,
  input  logic [27:0]  ev_cookie,
  input  logic [255:0] ev_record,
  output logic         ev_credit,

  // DOORBELLS
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [7:0]   db_ring,
  input  logic [15:0]  db_cons,
  input  logic         db_arm,

  // CONFIGURATION
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [63:0]  cfg_rdata,

  // WRITE REQUESTS
  output logic         wr_valid,
  input  logic         wr_pop,
  output logic [63:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic [7:0]   wr_func,

  // INTERRUPTS
  output logic         irq_valid,
  input  logic         irq_pop,
  output logic [7:0]   irq_func,
  output logic [4:0]   irq_vec_off,
  output logic [15:0]  irq_tag,
  output logic [15:0]  produced,
  output logic [15:0]  irq_count,

  // TIMERS AND STATUS
  input  logic         tick,
  input  logic         quiesce,
  output logic         idle,
  output logic         init_busy,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic [2:0]   bist_fail,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  localparam int EV_BUFFER_DEPTH = 6;

  // CLOCK
  logic clk;

  cqm_clock_mux u_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk)
  );

  // Chains are stitched in layout.
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // INTERNAL SIGNALS
  logic         hold;
  logic         stall;
  logic         out_queue_full;
  logic         out_queue_empty;
  logic         irq_queue_full;
  logic         irq_queue_empty;
  logic         idle_q;

  logic         ev_head_valid;
  logic [303:0] ev_head;
  logic         ev_taken;

  logic         db_head_valid;
  logic [7:0]   db_head_ring;
  logic [15:0]  db_head_cons;
  logic         db_head_arm;
  logic         db_taken;

  logic         cfg_op_valid;
  logic         cfg_op_write;
  logic         cfg_op_state;
  logic [7:0]   cfg_op_ring;
  logic [63:0]  cfg_op_wdata;
  logic         cfg_op_taken;
  logic         cfg_op_read_load;
  logic [63:0]  cfg_op_read_data;
  logic         cfg_op_done;
  logic         cfg_busy;

  logic         init_valid;
  logic [7:0]   init_ring;
  logic         init_taken;
  logic         bist_sel;

  logic         timer_valid;
  logic [7:0]   timer_ring;
  logic         timer_taken;
  logic         probe_valid;
  logic         probe_slot;
  logic [7:0]   probe_ring;
  logic         probe_grant;
  logic [7:0]   running_ring;
  logic         running_bit;
  logic         running_update;
  logic [7:0]   running_update_ring;
  logic         running_update_value;
  logic [15:0]  now;
  logic         sweep_busy;

  logic         ctx_en;
  logic         ctx_we;
  logic [7:0]   ctx_addr;
  logic [63:0]  ctx_wdata;
  logic [63:0]  ctx_rdata;
  logic [1:0]   state_ren;
  logic [6:0]   state_raddr0;
  logic [6:0]   state_raddr1;
  logic [63:0]  state_rdata0;
  logic [63:0]  state_rdata1;
  logic [1:0]   state_wen;
  logic [6:0]   state_waddr;
  logic [63:0]  state_wdata;

  logic         bist_ctx_en;
  logic         bist_ctx_we;
  logic [7:0]   bist_ctx_addr;
  logic [63:0]  bist_ctx_wdata;
  logic [1:0]   bist_state_en;
  logic         bist_state_we;
  logic [6:0]   bist_state_addr;
  logic [63:0]  bist_state_wdata;

  logic         fmt_load;
  logic         fmt_valid;
  logic         fmt_entry;
  logic         fmt_fire;
  logic [295:0] fmt_payload;
  logic [7:0]   fmt_ring;
  logic [15:0]  fmt_producer;
  logic [39:0]  fmt_base;
  logic [14:0]  fmt_slot;
  logic         fmt_phase;
  logic [7:0]   fmt_func;
  logic [4:0]   fmt_vec_off;
  logic [15:0]  fmt_tag;
  logic         fmt_busy;
  logic         pipe_busy;
  logic [31:0]  drop_disabled;
  logic [31:0]  drop_full;

  logic         out_queue_push;
  logic [375:0] out_queue_entry;
  logic         irq_queue_push;
  logic [7:0]   irq_queue_func;
  logic [4:0]   irq_queue_vec_off;
  logic [15:0]  irq_queue_tag;

  assign hold  = init_busy || bist_busy;
  assign stall = out_queue_full || irq_queue_full;

  // INPUT BUFFERS
  cqm_ev_buffer #(.DEPTH(EV_BUFFER_DEPTH), .WIDTH(304)) u_ev_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ev_valid),
    .push_data  ({ev_ring, ev_cookie, ev_queue, ev_record}),
    .pop        (ev_taken),
    .head_valid (ev_head_valid),
    .head_data  (ev_head),
    .credit     (ev_credit)
  );

  cqm_slice_db_buffer u_db_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .db_valid   (db_valid),
    .db_ring    (db_ring),
    .db_cons    (db_cons),
    .db_arm     (db_arm),
    .db_ready   (db_ready),
    .pop        (db_taken),
    .head_valid (db_head_valid),
    .head_ring  (db_head_ring),
    .head_cons  (db_head_cons),
    .head_arm   (db_head_arm)
  );

  cqm_slice_cfg u_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (hold),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .op_valid      (cfg_op_valid),
    .op_write      (cfg_op_write),
    .op_state      (cfg_op_state),
    .op_ring       (cfg_op_ring),
    .op_wdata      (cfg_op_wdata),
    .op_taken      (cfg_op_taken),
    .op_read_load  (cfg_op_read_load),
    .op_read_data  (cfg_op_read_data),
    .op_done       (cfg_op_done),
    .drop_disabled (drop_disabled),
    .drop_full     (drop_full),
    .busy          (cfg_busy)
  );

  // RING PIPELINE
  cqm_ring_pipe u_ring_pipe (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .stall                (stall),
    .hold                 (hold),
    .init_valid           (init_valid),
    .init_ring            (init_ring),
    .init_taken           (init_taken),
    .cfg_valid            (cfg_op_valid),
    .cfg_write            (cfg_op_write),
    .cfg_state            (cfg_op_state),
    .cfg_ring             (cfg_op_ring),
    .cfg_wdata            (cfg_op_wdata),
    .cfg_taken            (cfg_op_taken),
    .cfg_read_load        (cfg_op_read_load),
    .cfg_read_data        (cfg_op_read_data),
    .cfg_done             (cfg_op_done),
    .db_valid             (db_head_valid),
    .db_ring              (db_head_ring),
    .db_cons              (db_head_cons),
    .db_arm               (db_head_arm),
    .db_taken             (db_taken),
    .timer_valid          (timer_valid),
    .timer_ring           (timer_ring),
    .timer_taken          (timer_taken),
    .ev_valid             (ev_head_valid),
    .ev_ring              (ev_head[303:296]),
    .ev_payload           (ev_head[295:0]),
    .ev_taken             (ev_taken),
    .probe_valid          (probe_valid),
    .probe_slot           (probe_slot),
    .probe_ring           (probe_ring),
    .probe_grant          (probe_grant),
    .running_ring         (running_ring),
    .running_bit          (running_bit),
    .running_update       (running_update),
    .running_update_ring  (running_update_ring),
    .running_update_value (running_update_value),
    .now                  (now),
    .ctx_en               (ctx_en),
    .ctx_we               (ctx_we),
    .ctx_addr             (ctx_addr),
    .ctx_wdata            (ctx_wdata),
    .ctx_rdata            (ctx_rdata),
    .state_ren            (state_ren),
    .state_raddr0         (state_raddr0),
    .state_raddr1         (state_raddr1),
    .state_rdata0         (state_rdata0),
    .state_rdata1         (state_rdata1),
    .state_wen            (state_wen),
    .state_waddr          (state_waddr),
    .state_wdata          (state_wdata),
    .fmt_load             (fmt_load),
    .fmt_valid            (fmt_valid),
    .fmt_entry            (fmt_entry),
    .fmt_fire             (fmt_fire),
    .fmt_payload          (fmt_payload),
    .fmt_ring             (fmt_ring),
    .fmt_producer         (fmt_producer),
    .fmt_base             (fmt_base),
    .fmt_slot             (fmt_slot),
    .fmt_phase            (fmt_phase),
    .fmt_func             (fmt_func),
    .fmt_vec_off          (fmt_vec_off),
    .fmt_tag              (fmt_tag),
    .drop_disabled        (drop_disabled),
    .drop_full            (drop_full),
    .produced             (produced),
    .irq_count            (irq_count),
    .busy                 (pipe_busy)
  );

  cqm_mod_sweep u_mod_sweep (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tick                 (tick),
    .quiesce              (quiesce),
    .hold                 (hold),
    .stall                (stall),
    .now                  (now),
    .running_ring         (running_ring),
    .running_bit          (running_bit),
    .running_update       (running_update),
    .running_update_ring  (running_update_ring),
    .running_update_value (running_update_value),
    .probe_valid          (probe_valid),
    .probe_slot           (probe_slot),
    .probe_ring           (probe_ring),
    .probe_grant          (probe_grant),
    .bank_deadline0       (state_rdata0[55:40]),
    .bank_deadline1       (state_rdata1[55:40]),
    .timer_valid          (timer_valid),
    .timer_ring           (timer_ring),
    .timer_taken          (timer_taken),
    .busy                 (sweep_busy)
  );

  // OUTPUT
  cqm_entry_fmt u_entry_fmt (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .load         (fmt_load),
    .in_valid     (fmt_valid),
    .in_entry     (fmt_entry),
    .in_fire      (fmt_fire),
    .in_payload   (fmt_payload),
    .in_ring      (fmt_ring),
    .in_producer  (fmt_producer),
    .in_base      (fmt_base),
    .in_slot      (fmt_slot),
    .in_phase     (fmt_phase),
    .in_func      (fmt_func),
    .in_vec_off   (fmt_vec_off),
    .in_tag       (fmt_tag),
    .out_push     (out_queue_push),
    .out_entry    (out_queue_entry),
    .irq_push     (irq_queue_push),
    .irq_func     (irq_queue_func),
    .irq_vec_off  (irq_queue_vec_off),
    .irq_tag      (irq_queue_tag),
    .busy         (fmt_busy)
  );

  cqm_out_queue #(.DEPTH(OUT_QUEUE_DEPTH)) u_out_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (out_queue_push),
    .push_entry (out_queue_entry),
    .pop        (wr_pop),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_func    (wr_func),
    .full       (out_queue_full),
    .empty      (out_queue_empty)
  );

  cqm_irq_queue u_irq_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (irq_queue_push),
    .push_func    (irq_queue_func),
    .push_vec_off (irq_queue_vec_off),
    .push_tag     (irq_queue_tag),
    .pop          (irq_pop),
    .irq_valid    (irq_valid),
    .irq_func     (irq_func),
    .irq_vec_off  (irq_vec_off),
    .irq_tag      (irq_tag),
    .full         (irq_queue_full),
    .empty        (irq_queue_empty)
  );

  // BIST AND INIT SWEEP
  cqm_slice_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .idle         (idle_q),
    .bist_busy    (bist_busy),
    .bist_fail    (bist_fail),
    .init_busy    (init_busy),
    .init_valid   (init_valid),
    .init_ring    (init_ring),
    .init_taken   (init_taken),
    .pipe_busy    (pipe_busy),
    .bist_sel     (bist_sel),
    .ctx_en       (bist_ctx_en),
    .ctx_we       (bist_ctx_we),
    .ctx_addr     (bist_ctx_addr),
    .ctx_wdata    (bist_ctx_wdata),
    .ctx_rdata    (ctx_rdata),
    .state_en     (bist_state_en),
    .state_we     (bist_state_we),
    .state_addr   (bist_state_addr),
    .state_wdata  (bist_state_wdata),
    .state_rdata0 (state_rdata0),
    .state_rdata1 (state_rdata1)
  );

  // MEMORIES
  cqm_sram_ctx u_ctx (
    .clk        (clk),
    .en         (ctx_en),
    .we         (ctx_we),
    .addr       (ctx_addr),
    .wdata      (ctx_wdata),
    .rdata      (ctx_rdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_ctx_en),
    .bist_we    (bist_ctx_we),
    .bist_addr  (bist_ctx_addr),
    .bist_wdata (bist_ctx_wdata)
  );

  cqm_sram_state u_state0 (
    .clk        (clk),
    .ren        (state_ren[0]),
    .raddr      (state_raddr0),
    .rdata      (state_rdata0),
    .wen        (state_wen[0]),
    .waddr      (state_waddr),
    .wdata      (state_wdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_state_en[0]),
    .bist_we    (bist_state_we),
    .bist_addr  (bist_state_addr),
    .bist_wdata (bist_state_wdata)
  );

  cqm_sram_state u_state1 (
    .clk        (clk),
    .ren        (state_ren[1]),
    .raddr      (state_raddr1),
    .rdata      (state_rdata1),
    .wen        (state_wen[1]),
    .waddr      (state_waddr),
    .wdata      (state_wdata),
    .bist_sel   (bist_sel),
    .bist_en    (bist_state_en[1]),
    .bist_we    (bist_state_we),
    .bist_addr  (bist_state_addr),
    .bist_wdata (bist_state_wdata)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_q <= 1'b0;
    else
      idle_q <= quiesce && !ev_head_valid && !db_head_valid && !cfg_busy && !pipe_busy && !fmt_busy
                && out_queue_empty && irq_queue_empty && !sweep_busy && !hold;
  end

  assign idle = idle_q;

endmodule
