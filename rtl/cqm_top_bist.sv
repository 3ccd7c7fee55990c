// Memory BIST of the three top-level SRAMs.
module cqm_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [2:0]  fail,             // map rx, map tx, vector base

  // RECEIVE MAP
  output logic        map_rx_bist_sel,
  output logic        map_rx_bist_en,
  output logic        map_rx_bist_we,
  output logic [10:0] map_rx_bist_addr,
  output logic        map_rx_bist_fill,
  input  logic [38:0] map_rx_bist_rdata,

  // TRANSMIT MAP
  output logic        map_tx_bist_sel,
  output logic        map_tx_bist_en,
  output logic        map_tx_bist_we,
  output logic [10:0] map_tx_bist_addr,
  output logic        map_tx_bist_fill,
  input  logic [38:0] map_tx_bist_rdata,

  // VECTOR BASE
  output logic        vec_bist_sel,
  output logic        vec_bist_en,
  output logic        vec_bist_we,
  output logic [7:0]  vec_bist_addr,
  output logic        vec_bist_fill,
  input  logic [31:0] vec_bist_rdata
);

  // Each RAM registers the request and the read data next to it, two cycles on top of its own.
  localparam int READ_LATENCY = 3;

  logic [2:0]  engine_busy;
  logic [2:0]  engine_done;
  logic [38:0] map_rx_wdata;
  logic [38:0] map_tx_wdata;
  logic [31:0] vec_wdata;

  cqm_bist_march #(
    .ADDR_W       (11),
    .DATA_W       (39),
    .READ_LATENCY (READ_LATENCY)
  ) u_march_map_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (engine_busy[0]),
    .done      (engine_done[0]),
    .fail      (fail[0]),
    .mem_en    (map_rx_bist_en),
    .mem_we    (map_rx_bist_we),
    .mem_addr  (map_rx_bist_addr),
    .mem_wdata (map_rx_wdata),
    .mem_rdata (map_rx_bist_rdata)
  );

  cqm_bist_march #(
    .ADDR_W       (11),
    .DATA_W       (39),
    .READ_LATENCY (READ_LATENCY)
  ) u_march_map_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (engine_busy[1]),
    .done      (engine_done[1]),
    .fail      (fail[1]),
    .mem_en    (map_tx_bist_en),
    .mem_we    (map_tx_bist_we),
    .mem_addr  (map_tx_bist_addr),
    .mem_wdata (map_tx_wdata),
    .mem_rdata (map_tx_bist_rdata)
  );

  cqm_bist_march #(
    .ADDR_W       (8),
    .DATA_W       (32),
    .READ_LATENCY (READ_LATENCY)
  ) u_march_vec (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (engine_busy[2]),
    .done      (engine_done[2]),
    .fail      (fail[2]),
    .mem_en    (vec_bist_en),
    .mem_we    (vec_bist_we),
    .mem_addr  (vec_bist_addr),
    .mem_wdata (vec_wdata),
    .mem_rdata (vec_bist_rdata)
  );

  // The three engines start together and the short one waits for the maps, so every SRAM
  // stays on its BIST port until the whole run ends.
  assign busy = |engine_busy;
  assign done = &engine_done;

  assign map_rx_bist_sel = busy;
  assign map_tx_bist_sel = busy;
  assign vec_bist_sel    = busy;

  // Every bit of a march write carries the same value.
  assign map_rx_bist_fill = map_rx_wdata[0];
  assign map_tx_bist_fill = map_tx_wdata[0];
  assign vec_bist_fill    = vec_wdata[0];

  logic unused_wdata;
  assign unused_wdata = ^{map_rx_wdata[38:1], map_tx_wdata[38:1], vec_wdata[31:1]};

endmodule
