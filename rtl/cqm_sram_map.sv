// Queue map SRAM, 2048 words of 39 bits, with its BIST mux.
module cqm_sram_map (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,

  // BIST PORT
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_fill,             // written to every bit
  output logic [38:0] bist_rdata
);

  // BIST REGISTERS
  // The BIST engine is placed far from the RAM, so its requests and the read data going
  // back are registered here, next to the macro. The engine counts the two extra cycles.
  // March C- writes all zeros or all ones, so one bit carries the write data.
  logic        bist_sel_q;
  logic        bist_en_q;
  logic        bist_we_q;
  logic [10:0] bist_addr_q;
  logic        bist_fill_q;
  logic [38:0] ram_rdata;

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
  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (bist_sel_q ? bist_en_q         : en),
    .we_in   (bist_sel_q ? bist_we_q         : we),
    .addr_in (bist_sel_q ? bist_addr_q       : addr),
    .wd_in   (bist_sel_q ? {39{bist_fill_q}} : wdata),
    .rd_out  (ram_rdata)
  );

  assign rdata = ram_rdata;

endmodule
