// Ring context RAM (256 x 64, single port) with the BIST port muxed in front.
module cqm_sram_ctx (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_en    : en),
    .we_in   (bist_sel ? bist_we    : we),
    .addr_in (bist_sel ? bist_addr  : addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
