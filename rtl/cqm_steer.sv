// Per-slice arbitration between the two engines and the transport registers to the slices.
module cqm_steer #(
  parameter int EV_CREDITS = 6                   // event buffer depth of a slice
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // receive engine FIFO
  input  logic              rx_offer_valid,
  input  logic [1:0]        rx_offer_slice,
  output logic              rx_pop,
  input  logic [7:0]        rx_ring,
  input  logic [27:0]       rx_cookie,
  input  logic [255:0]      rx_record,

  // transmit engine FIFO
  input  logic              tx_offer_valid,
  input  logic [1:0]        tx_offer_slice,
  output logic              tx_pop,
  input  logic [7:0]        tx_ring,
  input  logic [27:0]       tx_cookie,
  input  logic [255:0]      tx_record,

  // slice event ports
  output logic [3:0]        ev_valid,
  output logic [3:0][7:0]   ev_ring,
  output logic [3:0][11:0]  ev_queue,
  output logic [3:0][27:0]  ev_cookie,
  output logic [3:0][255:0] ev_record,
  input  logic [3:0]        ev_credit,

  output logic              idle
);

  // The arbitration registers grant_rx and grant_tx pop the engine's FIFO head in the next
  // cycle, and the transport register takes that head in the same cycle.
  logic [3:0] grant_rx;
  logic [3:0] grant_tx;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic         rx_request;
    logic         tx_request;
    logic         grant;
    logic         take_tx;
    logic [2:0]   credits;
    logic         tx_first;
    logic         valid_q;
    logic         transport_clk;
    logic         engine_q;
    logic [7:0]   ring_q;
    logic [27:0]  cookie_q;
    logic [255:0] record_q;

    // ARBITRATION
    assign rx_request = rx_offer_valid && rx_offer_slice == 2'(s);
    assign tx_request = tx_offer_valid && tx_offer_slice == 2'(s);
    assign grant      = (rx_request || tx_request) && credits != '0;
    assign take_tx    = tx_request && (!rx_request || tx_first);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits     <= 3'(EV_CREDITS);
        tx_first    <= 1'b0;
        grant_rx[s] <= 1'b0;
        grant_tx[s] <= 1'b0;
        valid_q     <= 1'b0;
      end else begin
        credits     <= credits - 3'(grant) + 3'(ev_credit[s]);
        grant_rx[s] <= grant && !take_tx;
        grant_tx[s] <= grant && take_tx;
        valid_q     <= grant_rx[s] || grant_tx[s];
        if (rx_request && tx_request && grant)
          tx_first <= !take_tx;
      end
    end

    // TRANSPORT REGISTER
    cqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_rx[s] || grant_tx[s]),
      .test_enable (scan_en),
      .gclk        (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      engine_q <= grant_tx[s];
      ring_q   <= grant_tx[s] ? tx_ring   : rx_ring;
      cookie_q <= grant_tx[s] ? tx_cookie : rx_cookie;
      record_q <= grant_tx[s] ? tx_record : rx_record;
    end

    assign ev_valid[s]  = valid_q;
    assign ev_ring[s]   = ring_q;
    assign ev_queue[s]  = {engine_q, record_q[10:0]};
    assign ev_cookie[s] = cookie_q;
    assign ev_record[s] = record_q;

    // CHECKS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     credits - 3'(grant) + 3'(ev_credit[s]) <= 3'(EV_CREDITS))
      else $error("slice %0d credits out of range", s);
  end

  assign rx_pop = grant_rx != '0;
  assign tx_pop = grant_tx != '0;
  assign idle   = ev_valid == '0 && grant_rx == '0 && grant_tx == '0;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (grant_rx & (grant_rx - 4'd1)) == '0 && (grant_tx & (grant_tx - 4'd1)) == '0)
    else $error("one engine head granted to two slices");

endmodule
