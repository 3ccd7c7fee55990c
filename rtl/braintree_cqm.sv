// Top level of braintree-cqm, with the four ring slices and the shared units around them.
module braintree_cqm (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // receive engine
  input  logic         rx_cmpl_valid,
  output logic         rx_cmpl_ready,
  input  logic [255:0] rx_cmpl_record,

  // transmit engine
  input  logic         tx_cmpl_valid,
  output logic         tx_cmpl_ready,
  input  logic [255:0] tx_cmpl_record,

  // doorbells
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [9:0]   db_ring,
  input  logic [15:0]  db_cons,
  input  logic         db_arm,

  // write requests
  output logic         wr0_valid,
  input  logic         wr0_ready,
  output logic [63:0]  wr0_addr,
  output logic [511:0] wr0_data,
  output logic [7:0]   wr0_func,
  output logic         wr1_valid,
  input  logic         wr1_ready,
  output logic [63:0]  wr1_addr,
  output logic [511:0] wr1_data,
  output logic [7:0]   wr1_func,

  // interrupts
  output logic         irq_valid,
  input  logic         irq_ready,
  output logic [7:0]   irq_func,
  output logic [10:0]  irq_vector,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk_a,
  input  logic         scan_clk_b,
  input  logic [106:0] scan_in,
  output logic [106:0] scan_out
);

  // CLOCKS AND RESETS
  logic       clk;
  logic       apb_side_clk;
  logic       rst_n;
  logic       port_rst_n;
  logic       apb_side_rst_n;
  logic [3:0] slice_rst_n;

  cqm_test_ctrl u_test_ctrl (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .scan_clk_a      (scan_clk_a),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .test_mode       (test_mode),
    .top_core_clk    (clk),
    .top_apb_clk     (apb_side_clk),
    .core_rst_n_sync (rst_n),
    .port_rst_n_sync (port_rst_n),
    .apb_rst_n_sync  (apb_side_rst_n),
    .slice_rst_n     (slice_rst_n)
  );

  // SLICE PORTS
  logic [3:0]        ev_valid;
  logic [3:0][7:0]   ev_ring;
  logic [3:0][11:0]  ev_queue;
  logic [3:0][27:0]  ev_cookie;
  logic [3:0][255:0] ev_record;
  logic [3:0]        ev_credit;
  logic [3:0]        slice_db_valid;
  logic [3:0]        slice_db_ready;
  logic [3:0][7:0]   slice_db_ring;
  logic [3:0][15:0]  slice_db_cons;
  logic [3:0]        slice_db_arm;
  logic [3:0]        cfg_req;
  logic              cfg_write;
  logic [9:0]        cfg_addr;
  logic [63:0]       cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][63:0]  cfg_rdata;
  logic [3:0]        wr_valid;
  logic [3:0]        wr_pop;
  logic [3:0][63:0]  wr_addr;
  logic [3:0][511:0] wr_data;
  logic [3:0][7:0]   wr_func;
  logic [3:0]        slice_irq_valid;
  logic [3:0]        slice_irq_pop;
  logic [3:0][7:0]   slice_irq_func;
  logic [3:0][4:0]   slice_irq_vec_off;
  logic [3:0][15:0]  slice_irq_tag;
  logic [3:0][15:0]  produced;
  logic [3:0][15:0]  irq_count;
  logic              tick;
  logic              quiesce;
  logic [3:0]        slice_idle;
  logic [3:0]        slice_init_busy;
  logic              bist_start;
  logic [3:0]        slice_bist_busy;
  logic [3:0][2:0]   slice_bist_fail;

  // INGRESS
  logic        port_enable;
  logic        map_write;
  logic [10:0] map_addr;
  logic [38:0] map_wdata;
  logic        map_rx_req;
  logic        map_tx_req;
  logic        map_rx_ack;
  logic        map_tx_ack;
  logic [38:0] map_rx_cfg_rdata;
  logic [38:0] map_tx_cfg_rdata;
  logic        sweep_start;
  logic        map_rx_sweep_busy;
  logic        map_tx_sweep_busy;
  logic        drop_unmapped_rx;
  logic        drop_unmapped_tx;
  logic        rx_idle;
  logic        tx_idle;

  logic        map_rx_en;
  logic        map_rx_we;
  logic [10:0] map_rx_addr;
  logic [38:0] map_rx_wdata;
  logic [38:0] map_rx_rdata;
  logic        map_tx_en;
  logic        map_tx_we;
  logic [10:0] map_tx_addr;
  logic [38:0] map_tx_wdata;
  logic [38:0] map_tx_rdata;

  logic         rx_offer_valid;
  logic [1:0]   rx_offer_slice;
  logic [7:0]   rx_head_ring;
  logic [27:0]  rx_head_cookie;
  logic [255:0] rx_head_record;
  logic         rx_head_pop;
  logic         tx_offer_valid;
  logic [1:0]   tx_offer_slice;
  logic [7:0]   tx_head_ring;
  logic [27:0]  tx_head_cookie;
  logic [255:0] tx_head_record;
  logic         tx_head_pop;

  cqm_ingress u_ingress_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .cmpl_valid    (rx_cmpl_valid),
    .cmpl_ready    (rx_cmpl_ready),
    .cmpl_record   (rx_cmpl_record),
    .port_enable   (port_enable),
    .map_en        (map_rx_en),
    .map_we        (map_rx_we),
    .map_addr      (map_rx_addr),
    .map_wdata     (map_rx_wdata),
    .map_rdata     (map_rx_rdata),
    .cfg_req       (map_rx_req),
    .cfg_write     (map_write),
    .cfg_addr      (map_addr),
    .cfg_wdata     (map_wdata),
    .cfg_ack       (map_rx_ack),
    .cfg_rdata     (map_rx_cfg_rdata),
    .sweep_start   (sweep_start),
    .sweep_busy    (map_rx_sweep_busy),
    .offer_valid   (rx_offer_valid),
    .offer_slice   (rx_offer_slice),
    .head_pop      (rx_head_pop),
    .head_ring     (rx_head_ring),
    .head_cookie   (rx_head_cookie),
    .head_record   (rx_head_record),
    .drop_unmapped (drop_unmapped_rx),
    .idle          (rx_idle)
  );

  cqm_ingress u_ingress_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .cmpl_valid    (tx_cmpl_valid),
    .cmpl_ready    (tx_cmpl_ready),
    .cmpl_record   (tx_cmpl_record),
    .port_enable   (port_enable),
    .map_en        (map_tx_en),
    .map_we        (map_tx_we),
    .map_addr      (map_tx_addr),
    .map_wdata     (map_tx_wdata),
    .map_rdata     (map_tx_rdata),
    .cfg_req       (map_tx_req),
    .cfg_write     (map_write),
    .cfg_addr      (map_addr),
    .cfg_wdata     (map_wdata),
    .cfg_ack       (map_tx_ack),
    .cfg_rdata     (map_tx_cfg_rdata),
    .sweep_start   (sweep_start),
    .sweep_busy    (map_tx_sweep_busy),
    .offer_valid   (tx_offer_valid),
    .offer_slice   (tx_offer_slice),
    .head_pop      (tx_head_pop),
    .head_ring     (tx_head_ring),
    .head_cookie   (tx_head_cookie),
    .head_record   (tx_head_record),
    .drop_unmapped (drop_unmapped_tx),
    .idle          (tx_idle)
  );

  // STEER
  logic steer_idle;

  cqm_steer u_steer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rx_offer_valid  (rx_offer_valid),
    .rx_offer_slice  (rx_offer_slice),
    .rx_pop          (rx_head_pop),
    .rx_ring         (rx_head_ring),
    .rx_cookie       (rx_head_cookie),
    .rx_record       (rx_head_record),
    .tx_offer_valid  (tx_offer_valid),
    .tx_offer_slice  (tx_offer_slice),
    .tx_pop          (tx_head_pop),
    .tx_ring         (tx_head_ring),
    .tx_cookie       (tx_head_cookie),
    .tx_record       (tx_head_record),
    .ev_valid        (ev_valid),
    .ev_ring         (ev_ring),
    .ev_queue        (ev_queue),
    .ev_cookie       (ev_cookie),
    .ev_record       (ev_record),
    .ev_credit       (ev_credit),
    .idle            (steer_idle)
  );

  // DOORBELLS
  logic db_idle;

  cqm_db_dist u_db_dist (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_ring        (db_ring),
    .db_cons        (db_cons),
    .db_arm         (db_arm),
    .port_enable    (port_enable),
    .slice_db_valid (slice_db_valid),
    .slice_db_ready (slice_db_ready),
    .slice_db_ring  (slice_db_ring),
    .slice_db_cons  (slice_db_cons),
    .slice_db_arm   (slice_db_arm),
    .idle           (db_idle)
  );

  // SLICES
  // Slices 0 and 2 shift on clock A, slices 1 and 3 on clock B.
  cqm_slice u_slice0 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[0]),
    .ev_valid    (ev_valid[0]),
    .ev_ring     (ev_ring[0]),
    .ev_queue    (ev_queue[0]),
    .ev_cookie   (ev_cookie[0]),
    .ev_record   (ev_record[0]),
    .ev_credit   (ev_credit[0]),
    .db_valid    (slice_db_valid[0]),
    .db_ready    (slice_db_ready[0]),
    .db_ring     (slice_db_ring[0]),
    .db_cons     (slice_db_cons[0]),
    .db_arm      (slice_db_arm[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .wr_valid    (wr_valid[0]),
    .wr_pop      (wr_pop[0]),
    .wr_addr     (wr_addr[0]),
    .wr_data     (wr_data[0]),
    .wr_func     (wr_func[0]),
    .irq_valid   (slice_irq_valid[0]),
    .irq_pop     (slice_irq_pop[0]),
    .irq_func    (slice_irq_func[0]),
    .irq_vec_off (slice_irq_vec_off[0]),
    .irq_tag     (slice_irq_tag[0]),
    .produced    (produced[0]),
    .irq_count   (irq_count[0]),
    .tick        (tick),
    .quiesce     (quiesce),
    .idle        (slice_idle[0]),
    .init_busy   (slice_init_busy[0]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[0]),
    .bist_fail   (slice_bist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk    (scan_clk_a),
    .scan_in     (scan_in[49:31]),
    .scan_out    (scan_out[49:31])
  );

  cqm_slice u_slice1 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[1]),
    .ev_valid    (ev_valid[1]),
    .ev_ring     (ev_ring[1]),
    .ev_queue    (ev_queue[1]),
    .ev_cookie   (ev_cookie[1]),
    .ev_record   (ev_record[1]),
    .ev_credit   (ev_credit[1]),
    .db_valid    (slice_db_valid[1]),
    .db_ready    (slice_db_ready[1]),
    .db_ring     (slice_db_ring[1]),
    .db_cons     (slice_db_cons[1]),
    .db_arm      (slice_db_arm[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .wr_valid    (wr_valid[1]),
    .wr_pop      (wr_pop[1]),
    .wr_addr     (wr_addr[1]),
    .wr_data     (wr_data[1]),
    .wr_func     (wr_func[1]),
    .irq_valid   (slice_irq_valid[1]),
    .irq_pop     (slice_irq_pop[1]),
    .irq_func    (slice_irq_func[1]),
    .irq_vec_off (slice_irq_vec_off[1]),
    .irq_tag     (slice_irq_tag[1]),
    .produced    (produced[1]),
    .irq_count   (irq_count[1]),
    .tick        (tick),
    .quiesce     (quiesce),
    .idle        (slice_idle[1]),
    .init_busy   (slice_init_busy[1]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[1]),
    .bist_fail   (slice_bist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk    (scan_clk_b),
    .scan_in     (scan_in[68:50]),
    .scan_out    (scan_out[68:50])
  );

  cqm_slice u_slice2 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[2]),
    .ev_valid    (ev_valid[2]),
    .ev_ring     (ev_ring[2]),
    .ev_queue    (ev_queue[2]),
    .ev_cookie   (ev_cookie[2]),
    .ev_record   (ev_record[2]),
    .ev_credit   (ev_credit[2]),
    .db_valid    (slice_db_valid[2]),
    .db_ready    (slice_db_ready[2]),
    .db_ring     (slice_db_ring[2]),
    .db_cons     (slice_db_cons[2]),
    .db_arm      (slice_db_arm[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .wr_valid    (wr_valid[2]),
    .wr_pop      (wr_pop[2]),
    .wr_addr     (wr_addr[2]),
    .wr_data     (wr_data[2]),
    .wr_func     (wr_func[2]),
    .irq_valid   (slice_irq_valid[2]),
    .irq_pop     (slice_irq_pop[2]),
    .irq_func    (slice_irq_func[2]),
    .irq_vec_off (slice_irq_vec_off[2]),
    .irq_tag     (slice_irq_tag[2]),
    .produced    (produced[2]),
    .irq_count   (irq_count[2]),
    .tick        (tick),
    .quiesce     (quiesce),
    .idle        (slice_idle[2]),
    .init_busy   (slice_init_busy[2]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[2]),
    .bist_fail   (slice_bist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk    (scan_clk_a),
    .scan_in     (scan_in[87:69]),
    .scan_out    (scan_out[87:69])
  );

  cqm_slice u_slice3 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[3]),
    .ev_valid    (ev_valid[3]),
    .ev_ring     (ev_ring[3]),
    .ev_queue    (ev_queue[3]),
    .ev_cookie   (ev_cookie[3]),
    .ev_record   (ev_record[3]),
    .ev_credit   (ev_credit[3]),
    .db_valid    (slice_db_valid[3]),
    .db_ready    (slice_db_ready[3]),
    .db_ring     (slice_db_ring[3]),
    .db_cons     (slice_db_cons[3]),
    .db_arm      (slice_db_arm[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .wr_valid    (wr_valid[3]),
    .wr_pop      (wr_pop[3]),
    .wr_addr     (wr_addr[3]),
    .wr_data     (wr_data[3]),
    .wr_func     (wr_func[3]),
    .irq_valid   (slice_irq_valid[3]),
    .irq_pop     (slice_irq_pop[3]),
    .irq_func    (slice_irq_func[3]),
    .irq_vec_off (slice_irq_vec_off[3]),
    .irq_tag     (slice_irq_tag[3]),
    .produced    (produced[3]),
    .irq_count   (irq_count[3]),
    .tick        (tick),
    .quiesce     (quiesce),
    .idle        (slice_idle[3]),
    .init_busy   (slice_init_busy[3]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[3]),
    .bist_fail   (slice_bist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk    (scan_clk_b),
    .scan_in     (scan_in[106:88]),
    .scan_out    (scan_out[106:88])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[30:0] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[30:0];

  // CROSSBAR
  logic [3:0][15:0] entries_accepted;
  logic             xbar_idle;

  cqm_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_func    (wr_func),
    .wr_pop     (wr_pop),
    .irq_valid  (slice_irq_valid),
    .irq_tag    (slice_irq_tag),
    .wr0_valid  (wr0_valid),
    .wr0_ready  (wr0_ready),
    .wr0_addr   (wr0_addr),
    .wr0_data   (wr0_data),
    .wr0_func   (wr0_func),
    .wr1_valid  (wr1_valid),
    .wr1_ready  (wr1_ready),
    .wr1_addr   (wr1_addr),
    .wr1_data   (wr1_data),
    .wr1_func   (wr1_func),
    .accepted   (entries_accepted),
    .idle       (xbar_idle)
  );

  // INTERRUPTS
  logic             vec_en;
  logic             vec_we;
  logic [7:0]       vec_addr;
  logic [31:0]      vec_wdata;
  logic [31:0]      vec_rdata;
  logic             vec_req;
  logic             vec_write;
  logic [7:0]       vec_cfg_addr;
  logic [31:0]      vec_cfg_wdata;
  logic             vec_ack;
  logic [31:0]      vec_cfg_rdata;
  logic             vec_sweep_busy;
  logic [3:0][15:0] irqs_accepted;
  logic             irq_idle;

  cqm_irq_merge u_irq_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .slice_irq_valid   (slice_irq_valid),
    .slice_irq_func    (slice_irq_func),
    .slice_irq_vec_off (slice_irq_vec_off),
    .slice_irq_tag     (slice_irq_tag),
    .slice_irq_pop     (slice_irq_pop),
    .entries_accepted  (entries_accepted),
    .vec_en            (vec_en),
    .vec_we            (vec_we),
    .vec_addr          (vec_addr),
    .vec_wdata         (vec_wdata),
    .vec_rdata         (vec_rdata),
    .cfg_req           (vec_req),
    .cfg_write         (vec_write),
    .cfg_addr          (vec_cfg_addr),
    .cfg_wdata         (vec_cfg_wdata),
    .cfg_ack           (vec_ack),
    .cfg_rdata         (vec_cfg_rdata),
    .sweep_start       (sweep_start),
    .sweep_busy        (vec_sweep_busy),
    .irq_valid         (irq_valid),
    .irq_ready         (irq_ready),
    .irq_func          (irq_func),
    .irq_vector        (irq_vector),
    .irqs_accepted     (irqs_accepted),
    .idle              (irq_idle)
  );

  // FENCE
  logic fence_start;
  logic fence_done;

  cqm_fence u_fence (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (fence_start),
    .produced         (produced),
    .irq_count        (irq_count),
    .entries_accepted (entries_accepted),
    .irqs_accepted    (irqs_accepted),
    .done             (fence_done)
  );

  // SRAMS AND BIST
  logic        top_bist_busy;
  logic        top_bist_done;
  logic [2:0]  top_bist_fail;
  logic        map_rx_bist_sel;
  logic        map_rx_bist_en;
  logic        map_rx_bist_we;
  logic [10:0] map_rx_bist_addr;
  logic        map_rx_bist_fill;
  logic [38:0] map_rx_bist_rdata;
  logic        map_tx_bist_sel;
  logic        map_tx_bist_en;
  logic        map_tx_bist_we;
  logic [10:0] map_tx_bist_addr;
  logic        map_tx_bist_fill;
  logic [38:0] map_tx_bist_rdata;
  logic        vec_bist_sel;
  logic        vec_bist_en;
  logic        vec_bist_we;
  logic [7:0]  vec_bist_addr;
  logic        vec_bist_fill;
  logic [31:0] vec_bist_rdata;

  cqm_sram_map u_map_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (map_rx_en),
    .we         (map_rx_we),
    .addr       (map_rx_addr),
    .wdata      (map_rx_wdata),
    .rdata      (map_rx_rdata),
    .bist_sel   (map_rx_bist_sel),
    .bist_en    (map_rx_bist_en),
    .bist_we    (map_rx_bist_we),
    .bist_addr  (map_rx_bist_addr),
    .bist_fill  (map_rx_bist_fill),
    .bist_rdata (map_rx_bist_rdata)
  );

  cqm_sram_map u_map_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (map_tx_en),
    .we         (map_tx_we),
    .addr       (map_tx_addr),
    .wdata      (map_tx_wdata),
    .rdata      (map_tx_rdata),
    .bist_sel   (map_tx_bist_sel),
    .bist_en    (map_tx_bist_en),
    .bist_we    (map_tx_bist_we),
    .bist_addr  (map_tx_bist_addr),
    .bist_fill  (map_tx_bist_fill),
    .bist_rdata (map_tx_bist_rdata)
  );

  cqm_sram_vec u_vec_base (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (vec_en),
    .we         (vec_we),
    .addr       (vec_addr),
    .wdata      (vec_wdata),
    .rdata      (vec_rdata),
    .bist_sel   (vec_bist_sel),
    .bist_en    (vec_bist_en),
    .bist_we    (vec_bist_we),
    .bist_addr  (vec_bist_addr),
    .bist_fill  (vec_bist_fill),
    .bist_rdata (vec_bist_rdata)
  );

  cqm_top_bist u_top_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (bist_start),
    .busy              (top_bist_busy),
    .done              (top_bist_done),
    .fail              (top_bist_fail),
    .map_rx_bist_sel   (map_rx_bist_sel),
    .map_rx_bist_en    (map_rx_bist_en),
    .map_rx_bist_we    (map_rx_bist_we),
    .map_rx_bist_addr  (map_rx_bist_addr),
    .map_rx_bist_fill  (map_rx_bist_fill),
    .map_rx_bist_rdata (map_rx_bist_rdata),
    .map_tx_bist_sel   (map_tx_bist_sel),
    .map_tx_bist_en    (map_tx_bist_en),
    .map_tx_bist_we    (map_tx_bist_we),
    .map_tx_bist_addr  (map_tx_bist_addr),
    .map_tx_bist_fill  (map_tx_bist_fill),
    .map_tx_bist_rdata (map_tx_bist_rdata),
    .vec_bist_sel      (vec_bist_sel),
    .vec_bist_en       (vec_bist_en),
    .vec_bist_we       (vec_bist_we),
    .vec_bist_addr     (vec_bist_addr),
    .vec_bist_fill     (vec_bist_fill),
    .vec_bist_rdata    (vec_bist_rdata)
  );

  // REGISTERS AND APB
  logic        core_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        top_idle;

  assign top_idle = rx_idle && tx_idle && steer_idle && db_idle && xbar_idle && irq_idle;

  cqm_apb_bridge u_apb_bridge (
    .apb_clk     (apb_side_clk),
    .apb_rst_n   (apb_side_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .core_ready  (core_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  cqm_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .req              (reg_req),
    .write            (reg_write),
    .addr             (reg_addr),
    .wdata            (reg_wdata),
    .done             (reg_done),
    .rdata            (reg_rdata),
    .error            (reg_error),
    .core_ready       (core_ready),
    .map_rx_req       (map_rx_req),
    .map_tx_req       (map_tx_req),
    .map_write        (map_write),
    .map_addr         (map_addr),
    .map_wdata        (map_wdata),
    .map_rx_ack       (map_rx_ack),
    .map_tx_ack       (map_tx_ack),
    .map_rx_rdata     (map_rx_cfg_rdata),
    .map_tx_rdata     (map_tx_cfg_rdata),
    .vec_req          (vec_req),
    .vec_write        (vec_write),
    .vec_addr         (vec_cfg_addr),
    .vec_wdata        (vec_cfg_wdata),
    .vec_ack          (vec_ack),
    .vec_rdata        (vec_cfg_rdata),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .quiesce          (quiesce),
    .port_enable      (port_enable),
    .tick             (tick),
    .fence_start      (fence_start),
    .fence_done       (fence_done),
    .sweep_start      (sweep_start),
    .bist_start       (bist_start),
    .top_idle         (top_idle),
    .top_sweep_busy   (map_rx_sweep_busy || map_tx_sweep_busy || vec_sweep_busy),
    .slice_idle       (slice_idle),
    .slice_init_busy  (slice_init_busy),
    .slice_bist_busy  (slice_bist_busy),
    .slice_bist_fail  (slice_bist_fail),
    .top_bist_busy    (top_bist_busy),
    .top_bist_fail    (top_bist_fail),
    .drop_unmapped_rx (drop_unmapped_rx),
    .drop_unmapped_tx (drop_unmapped_tx)
  );

  logic unused_bist_done;
  assign unused_bist_done = top_bist_done;

endmodule
