// Static clock mux from kit cells, selecting clk1 when sel is high.
module cqm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // A glitch when sel changes is accepted because sel only moves with test_mode.
  // Kit cells are instantiated to keep synthesis from restructuring the clock path.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
