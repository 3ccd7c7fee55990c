// Configuration port of the slice: ring tables through the pipeline, slice registers directly.
module cqm_slice_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [63:0] cfg_rdata,

  output logic        op_valid,
  output logic        op_write,
  output logic        op_state,
  output logic [7:0]  op_ring,
  output logic [63:0] op_wdata,
  input  logic        op_taken,
  input  logic        op_read_load,
  input  logic [63:0] op_read_data,
  input  logic        op_done,

  input  logic [31:0] drop_disabled,
  input  logic [31:0] drop_full,
  output logic        busy
);

  localparam logic [1:0] SPACE_CONTEXT = 2'b00;
  localparam logic [1:0] SPACE_STATE   = 2'b01;
  localparam logic [1:0] SPACE_SLICE   = 2'b10;

  logic        pending;                    // table op waits for its pipeline slot
  logic        waiting;                    // table op is in the pipeline
  logic        ack_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [63:0] rdata_q;
  logic        needs_op;
  logic [63:0] local_rdata;

  // A state write is acked and ignored, so only context accesses and state reads take an op.
  assign needs_op = cfg_addr[9:8] == SPACE_CONTEXT || (cfg_addr[9:8] == SPACE_STATE && !cfg_write);

  always_comb begin
    local_rdata = '0;
    if (!cfg_write && cfg_addr[9:8] == SPACE_SLICE) begin
      if (cfg_addr[3:0] == 4'd0)
        local_rdata = {32'd0, drop_disabled};
      else if (cfg_addr[3:0] == 4'd1)
        local_rdata = {32'd0, drop_full};
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      ack_q <= (cfg_req && !needs_op) || op_done;
      if (cfg_req && needs_op)
        pending <= 1'b1;
      else if (op_taken)
        pending <= 1'b0;
      if (op_taken)
        waiting <= 1'b1;
      else if (op_done)
        waiting <= 1'b0;
    end
  end

  // REQUEST AND READ DATA
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      rdata_q <= local_rdata;
    end else if (op_read_load) begin
      rdata_q <= op_read_data;
    end
  end

  assign op_valid  = pending && !hold;
  assign op_write  = write_q;
  assign op_state  = addr_q[8];
  assign op_ring   = addr_q[7:0];
  assign op_wdata  = cfg_wdata;          // held by the top until the ack
  assign cfg_ack   = ack_q && rst_n;
  assign cfg_rdata = rdata_q;
  assign busy      = pending || waiting || ack_q;

  logic unused_addr;
  assign unused_addr = addr_q[9];

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(cfg_req && busy))
    else $error("configuration request while one is outstanding");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(op_done && !waiting))
    else $error("configuration op done without an op in the pipeline");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(op_taken && !op_valid))
    else $error("configuration op taken while none is offered");

endmodule
