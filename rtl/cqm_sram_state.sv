// Ring state bank (128 x 64, one read and one write port) with the BIST port muxed in front.
module cqm_sram_state (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // The BIST engine sees a single port: a write goes to the write port, a read to the read port.
  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (bist_sel ? bist_en && bist_we  : wen),
    .waddr_in  (bist_sel ? bist_addr           : waddr),
    .wdata_in  (bist_sel ? bist_wdata          : wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (bist_sel ? bist_en && !bist_we : ren),
    .raddr_in  (bist_sel ? bist_addr           : raddr),
    .rdata_out (rdata)
  );

endmodule
