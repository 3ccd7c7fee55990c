// Register file, configuration bus to the tables and slices, BIST and init control.
module cqm_regs (
  input  logic             clk,
  input  logic             rst_n,

  // register access from the bridge
  input  logic             req,
  input  logic             write,
  input  logic [15:2]      addr,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic [31:0]      rdata,
  output logic             error,
  output logic             core_ready,

  // queue maps
  output logic             map_rx_req,
  output logic             map_tx_req,
  output logic             map_write,
  output logic [10:0]      map_addr,
  output logic [38:0]      map_wdata,
  input  logic             map_rx_ack,
  input  logic             map_tx_ack,
  input  logic [38:0]      map_rx_rdata,
  input  logic [38:0]      map_tx_rdata,

  // vector bases
  output logic             vec_req,
  output logic             vec_write,
  output logic [7:0]       vec_addr,
  output logic [31:0]      vec_wdata,
  input  logic             vec_ack,
  input  logic [31:0]      vec_rdata,

  // slice configuration ports
  output logic [3:0]       cfg_req,
  output logic             cfg_write,
  output logic [9:0]       cfg_addr,
  output logic [63:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][63:0] cfg_rdata,

  // control
  output logic             quiesce,
  output logic             port_enable,
  output logic             tick,
  output logic             fence_start,
  input  logic             fence_done,
  output logic             sweep_start,
  output logic             bist_start,

  // status
  input  logic             top_idle,
  input  logic             top_sweep_busy,
  input  logic [3:0]       slice_idle,
  input  logic [3:0]       slice_init_busy,
  input  logic [3:0]       slice_bist_busy,
  input  logic [3:0][2:0]  slice_bist_fail,
  input  logic             top_bist_busy,
  input  logic [2:0]       top_bist_fail,
  input  logic             drop_unmapped_rx,
  input  logic             drop_unmapped_tx
);

  localparam logic [31:0] ID_VALUE   = 32'h4351_0001;
  localparam logic [15:0] TICK_RESET = 16'd1000;

  // STATE
  logic        init_busy;
  logic        idle;
  logic        bist_running;
  logic [1:0]  bist_settle;
  logic        bist_done;
  logic [14:0] bist_fail;
  logic [15:0] timer_tick;
  logic [31:0] drop_rx_count;
  logic [31:0] drop_tx_count;
  logic [31:0] stage_low;                        // low word of a two-word table write
  logic        hold_valid;                       // high half kept by a low-word read
  logic [15:3] hold_entry;
  logic [31:0] hold_high;

  // ADDRESS DECODE
  logic sel_id;
  logic sel_status;
  logic sel_control;
  logic sel_bist_start;
  logic sel_bist_fail;
  logic sel_timer;
  logic sel_fence;
  logic sel_drop_rx;
  logic sel_drop_tx;
  logic sel_slice_reg;
  logic sel_vec;
  logic sel_ctx;
  logic sel_state;
  logic sel_map;
  logic sel_table;
  logic sel_pair;                                // a two-word table
  logic high_word;
  logic low_page;
  logic listed;
  logic read_only;
  logic hold_hit;
  logic bist_allowed;
  logic refused;

  assign low_page       = addr[15:12] == 4'h0;
  assign sel_id         = low_page && addr[11:2] == 10'h000;
  assign sel_status     = low_page && addr[11:2] == 10'h001;
  assign sel_control    = low_page && addr[11:2] == 10'h002;
  assign sel_bist_start = low_page && addr[11:2] == 10'h003;
  assign sel_bist_fail  = low_page && addr[11:2] == 10'h004;
  assign sel_timer      = low_page && addr[11:2] == 10'h005;
  assign sel_fence      = low_page && addr[11:2] == 10'h006;
  assign sel_drop_rx    = low_page && addr[11:2] == 10'h008;
  assign sel_drop_tx    = low_page && addr[11:2] == 10'h009;
  assign sel_slice_reg  = low_page && addr[11:6] == 6'b000100 && !addr[3];
  assign sel_vec        = addr[15:10] == 6'b000100;
  assign sel_ctx        = addr[15:13] == 3'b001;
  assign sel_state      = addr[15:13] == 3'b010;
  assign sel_map        = addr[15];
  assign sel_pair       = sel_ctx || sel_state || sel_map;
  assign sel_table      = sel_vec || sel_pair;
  assign high_word      = addr[2];

  assign listed    = sel_id || sel_status || sel_control || sel_bist_start || sel_bist_fail ||
                     sel_timer || sel_fence || sel_drop_rx || sel_drop_tx || sel_slice_reg ||
                     sel_table;
  assign read_only = sel_id || sel_status || sel_bist_fail || sel_drop_rx || sel_drop_tx ||
                     sel_slice_reg || sel_state;
  assign hold_hit  = hold_valid && hold_entry == addr[15:3];

  assign bist_allowed = quiesce && idle && !bist_running;

  // The slices serve their drop counters through the configuration port, which BIST occupies.
  assign refused = !listed || (write && read_only) ||
                   (sel_table && (quiesce || bist_running)) ||
                   (sel_slice_reg && bist_running) ||
                   (sel_bist_start && write && wdata[0] && !bist_allowed);

  // LOCAL READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (sel_id)
      local_rdata = ID_VALUE;
    if (sel_status)
      local_rdata[5:0] = {fence_done, bist_done && bist_fail == '0, bist_done, bist_running,
                          idle, init_busy};
    if (sel_control)
      local_rdata[0] = quiesce;
    if (sel_bist_fail)
      local_rdata[14:0] = bist_fail;
    if (sel_timer)
      local_rdata[15:0] = timer_tick;
    if (sel_fence)
      local_rdata[0] = fence_done;
    if (sel_drop_rx)
      local_rdata = drop_rx_count;
    if (sel_drop_tx)
      local_rdata = drop_tx_count;
    if (sel_pair && high_word)
      local_rdata = hold_high;
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    TARGET_MAP_RX,
    TARGET_MAP_TX,
    TARGET_VEC,
    TARGET_SLICE
  } target_t;

  logic        waiting;
  logic        use_target;
  target_t     target;
  logic [1:0]  target_slice;
  logic        target_ack;
  logic [63:0] target_word;
  logic        commit;

  // Table accesses that go out: vector bases, committing high-word writes, reads not
  // served from the hold register, and the slices' drop counters.
  assign commit     = write && (sel_map || sel_ctx) && high_word;
  assign use_target = sel_vec || commit ||
                      (!write && sel_pair && !(high_word && hold_hit)) ||
                      sel_slice_reg;

  always_comb begin
    case (target)
      TARGET_MAP_RX: begin
        target_ack  = map_rx_ack;
        target_word = 64'(map_rx_rdata);
      end
      TARGET_MAP_TX: begin
        target_ack  = map_tx_ack;
        target_word = 64'(map_tx_rdata);
      end
      TARGET_VEC: begin
        target_ack  = vec_ack;
        target_word = 64'(vec_rdata);
      end
      default: begin
        target_ack  = cfg_ack[target_slice];
        target_word = cfg_rdata[target_slice];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      done       <= 1'b0;
      error      <= 1'b0;
      rdata      <= '0;
      map_rx_req <= 1'b0;
      map_tx_req <= 1'b0;
      vec_req    <= 1'b0;
      cfg_req    <= '0;
      hold_valid <= 1'b0;
    end else begin
      done       <= 1'b0;
      map_rx_req <= 1'b0;
      map_tx_req <= 1'b0;
      vec_req    <= 1'b0;
      cfg_req    <= '0;

      if (req) begin
        if (refused) begin
          done  <= 1'b1;
          error <= 1'b1;
          rdata <= '0;
        end else if (use_target) begin
          waiting    <= 1'b1;
          map_rx_req <= sel_map && !addr[14];
          map_tx_req <= sel_map && addr[14];
          vec_req    <= sel_vec;
          for (int s = 0; s < 4; s++)
            cfg_req[s] <= (sel_pair && !sel_map && addr[12:11] == 2'(s)) ||
                          (sel_slice_reg && addr[5:4] == 2'(s));
          if (commit)
            hold_valid <= 1'b0;
        end else begin
          done  <= 1'b1;
          error <= 1'b0;
          rdata <= local_rdata;
          if (sel_pair && high_word)
            hold_valid <= 1'b0;
        end
      end

      if (waiting && target_ack) begin
        waiting <= 1'b0;
        done    <= 1'b1;
        error   <= 1'b0;
        rdata   <= (sel_pair && high_word) ? target_word[63:32] : target_word[31:0];
        if (sel_pair && !write && !high_word)
          hold_valid <= 1'b1;
      end
    end
  end

  // Table request fields stay as they are until the next access.
  always_ff @(posedge clk) begin
    if (req && !refused && use_target) begin
      if (sel_map) begin
        target       <= addr[14] ? TARGET_MAP_TX : TARGET_MAP_RX;
        target_slice <= '0;
      end else if (sel_vec) begin
        target       <= TARGET_VEC;
        target_slice <= '0;
      end else begin
        target       <= TARGET_SLICE;
        target_slice <= sel_slice_reg ? addr[5:4] : addr[12:11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req && !refused && use_target) begin
      map_write <= write;
      map_addr  <= addr[13:3];
      map_wdata <= {wdata[6:0], stage_low};
      vec_write <= write;
      vec_addr  <= addr[9:2];
      vec_wdata <= wdata;
      cfg_write <= write;
      cfg_addr  <= sel_slice_reg ? {2'b10, 7'b0, addr[2]} : {1'b0, sel_state, addr[10:3]};
      cfg_wdata <= {wdata, stage_low};
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && target_ack && sel_pair && !write && !high_word) begin
      hold_entry <= addr[15:3];
      hold_high  <= target_word[63:32];
    end
  end

  // LOCAL WRITES
  logic local_write;

  assign local_write = req && write && !refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesce     <= 1'b0;
      timer_tick  <= TICK_RESET;
      fence_start <= 1'b0;
    end else begin
      fence_start <= local_write && sel_fence;
      if (local_write && sel_control)
        quiesce <= wdata[0];
      if (local_write && sel_timer)
        timer_tick <= wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (local_write && sel_pair && !high_word)
      stage_low <= wdata;
  end

  // BIST AND INIT
  // The BIST controllers raise busy a few cycles after the start pulse, so completion is
  // judged only after bist_settle has run out.
  logic bist_finish;
  logic init_next;

  assign bist_finish = bist_running && bist_settle == 2'd3 && !top_bist_busy &&
                       slice_bist_busy == '0;
  assign init_next   = top_sweep_busy || slice_init_busy != '0 || bist_finish || sweep_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start   <= 1'b0;
      bist_running <= 1'b0;
      bist_settle  <= '0;
      bist_done    <= 1'b0;
      bist_fail    <= '0;
      sweep_start  <= 1'b0;
    end else begin
      bist_start  <= 1'b0;
      sweep_start <= bist_finish;
      if (local_write && sel_bist_start && wdata[0]) begin
        bist_start   <= 1'b1;
        bist_running <= 1'b1;
        bist_settle  <= '0;
        bist_done    <= 1'b0;
        bist_fail    <= '0;
      end else if (bist_finish) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b1;
        bist_fail    <= {slice_bist_fail[3], slice_bist_fail[2], slice_bist_fail[1],
                         slice_bist_fail[0], top_bist_fail};
      end else if (bist_running && bist_settle != 2'd3) begin
        bist_settle <= bist_settle + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy   <= 1'b1;
      idle        <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      init_busy   <= init_next;
      idle        <= top_idle && slice_idle == '1;
      port_enable <= !quiesce && !init_next && !bist_running;
    end
  end

  assign core_ready = !init_busy;

  // TIMER TICK
  logic [15:0] tick_count;
  logic [15:0] tick_reload;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tick_reload <= TICK_RESET - 16'd1;
    else
      tick_reload <= (timer_tick == '0) ? '0 : timer_tick - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else if (tick_count == '0) begin
      tick_count <= tick_reload;
      tick       <= 1'b1;
    end else begin
      tick_count <= tick_count - 16'd1;
      tick       <= 1'b0;
    end
  end

  // DROP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_rx_count <= '0;
      drop_tx_count <= '0;
    end else begin
      if (drop_unmapped_rx && drop_rx_count != '1)
        drop_rx_count <= drop_rx_count + 32'd1;
      if (drop_unmapped_tx && drop_tx_count != '1)
        drop_tx_count <= drop_tx_count + 32'd1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(req && waiting))
    else $error("register request while another is open");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   waiting || !(map_rx_ack || map_tx_ack || vec_ack || cfg_ack != '0))
    else $error("table answer without a request");

endmodule
