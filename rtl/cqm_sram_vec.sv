// Vector base SRAM, 256 words of 32 bits, with its BIST mux.
module cqm_sram_vec (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST PORT
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_fill,             // written to every bit
  output logic [31:0] bist_rdata
);

  // BIST REGISTERS
  // Registered as at the map RAMs, so that the three march engines see one read latency.
  // March C- writes all zeros or all ones, so one bit carries the write data.
  logic        bist_sel_q;
  logic        bist_en_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_fill_q;
  logic [31:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_en_q  <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_en_q  <= bist_en;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q    <= bist_we;
    bist_addr_q  <= bist_addr;
    bist_fill_q  <= bist_fill;
    if (bist_sel_q)
      bist_rdata <= ram_rdata;
  end

  // RAM
  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (bist_sel_q ? bist_en_q         : en),
    .we_in   (bist_sel_q ? bist_we_q         : we),
    .addr_in (bist_sel_q ? bist_addr_q       : addr),
    .wd_in   (bist_sel_q ? {32{bist_fill_q}} : wdata),
    .rd_out  (ram_rdata)
  );

  assign rdata = ram_rdata;

endmodule
