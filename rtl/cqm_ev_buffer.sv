// Event buffer that holds arriving events until the ring pipeline takes them.
module cqm_ev_buffer #(
  parameter int DEPTH = 6,                 // 2 to 8
  parameter int WIDTH = 304
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       count;
  logic             credit_q;
  logic [WIDTH-1:0] slot_data [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      credit_q  <= 1'b0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? '0 : write_ptr + 3'd1;
      if (pop)
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? '0 : read_ptr + 3'd1;
      count    <= count + 4'(push) - 4'(pop);
      credit_q <= pop;
    end
  end

  // SLOTS
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data_q;

    cqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 3'(i)),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk)
      data_q <= push_data;

    assign slot_data[i] = data_q;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data |= slot_data[i] & {WIDTH{read_ptr == 3'(i)}};
  end

  assign head_valid = count != '0;
  assign credit     = credit_q && rst_n;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 4'(DEPTH)))
    else $error("event buffer overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count == '0))
    else $error("event buffer pop while empty");

endmodule
