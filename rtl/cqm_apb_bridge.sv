// APB slave that carries each access into the core clock domain and back.
module cqm_apb_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,                // out of reset and init sweep
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Request: req_seq toggles once per access, with hold_* stable from the cycle before.
  // Answer: ack_seq takes the request's value once resp_* are stable.
  // The core serves a request only while the APB side is out of resync, so the toggle that
  // an APB reset may cause is taken up without an access.
  logic        req_seq;
  logic [15:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_seq;
  logic        core_idle;
  logic        core_open;
  logic        resp_error;
  logic [31:0] resp_rdata;

  // APB SIDE
  logic        ack_sync;
  logic        idle_sync;
  logic        open_sync;
  logic        resync;
  logic        idle_seen;
  logic        waiting;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        setup;
  logic        access;
  logic        core_settled;

  cqm_sync #(.WIDTH(3)) u_core_status (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     ({ack_seq, core_idle, core_open}),
    .q     ({ack_sync, idle_sync, open_sync})
  );

  assign setup        = apb_psel && !apb_penable;
  assign access       = apb_psel && apb_penable && !pready_q && !waiting;
  assign core_settled = idle_sync && ack_sync == req_seq;

  // After an APB reset the core may still finish an older access, so every access
  // fails until the core side has been seen idle, echoing req_seq, in two cycles in a row.
  // resync falls at least one APB cycle before the next toggle, and both cross through
  // equal synchronizers, so the core sees them in that order.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      resync    <= 1'b1;
      idle_seen <= 1'b0;
    end else if (resync) begin
      idle_seen <= core_settled;
      if (idle_seen && core_settled)
        resync <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      hold_addr  <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
    end else if (setup && !waiting) begin
      hold_addr  <= apb_paddr[15:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      req_seq   <= 1'b0;
      waiting   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      if (access) begin
        if (resync || !open_sync) begin
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q  <= '0;
        end else begin
          req_seq <= !req_seq;
          waiting <= 1'b1;
        end
      end
      if (waiting) begin
        if (ack_sync == req_seq) begin
          waiting   <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= resp_error;
          prdata_q  <= resp_error ? '0 : resp_rdata;
        end else if (!open_sync) begin
          waiting   <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q  <= '0;
        end
      end
    end
  end

  logic unused_paddr;
  assign unused_paddr = ^apb_paddr[1:0];

  assign apb_pready  = pready_q && apb_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // CORE SIDE
  logic req_sync;
  logic open_for_core;
  logic busy;
  logic core_reset_n;                            // core reset, registered

  // The request synchronizer runs through a core reset, so the core side knows whether
  // an access is pending while it is in reset.
  cqm_sync #(.WIDTH(2)) u_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({req_seq, !resync}),
    .q     ({req_sync, open_for_core})
  );

  // The core reset asserts asynchronously, and its edge may reach some flops of the answer
  // a cycle before the others, which would leave a mixed answer behind. The core side takes
  // it through two flops, so all its flops change branch at the same edge.
  cqm_sync #(.WIDTH(1)) u_core_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_reset_n)
  );

  // While the core is in its init sweep a request is answered at once with an error, and
  // while the APB side resynchronizes it is only echoed.
  // The answer changes only at an edge where ack_seq toggles, in reset too, because the
  // APB side may be taking it at any time after a toggle. A core reset therefore answers
  // a pending request with an error and leaves an answered one as it is. While the APB
  // side resynchronizes it takes no answer, so the reset may load the error then, which
  // also gives the answer a value after power-up.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy      <= 1'b0;
      core_idle <= 1'b0;
      core_open <= 1'b0;
      reg_req   <= 1'b0;
      ack_seq   <= req_sync;
      if (req_sync != ack_seq || !open_for_core) begin
        resp_error <= 1'b1;
        resp_rdata <= '0;
      end
    end else begin
      reg_req   <= 1'b0;
      core_open <= core_ready;
      core_idle <= !busy && req_sync == ack_seq;
      if (busy) begin
        if (reg_done) begin
          busy       <= 1'b0;
          ack_seq    <= !ack_seq;
          resp_error <= reg_error;
          resp_rdata <= reg_rdata;
        end
      end else if (req_sync != ack_seq) begin
        if (core_ready && open_for_core) begin
          busy    <= 1'b1;
          reg_req <= 1'b1;
        end else begin
          ack_seq    <= req_sync;
          resp_error <= 1'b1;
          resp_rdata <= '0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!busy && req_sync != ack_seq && core_ready && open_for_core) begin
      reg_addr  <= hold_addr;
      reg_write <= hold_write;
      reg_wdata <= hold_wdata;
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !reg_done || busy)
    else $error("register answer without a request");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !reg_req || busy)
    else $error("register request outside an access");

endmodule
