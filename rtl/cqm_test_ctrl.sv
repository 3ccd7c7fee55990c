// Test-mode clock selection and reset synchronization for the top level.
module cqm_test_ctrl (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       scan_clk_a,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,
  input  logic       test_mode,
  output logic       top_core_clk,
  output logic       top_apb_clk,
  output logic       core_rst_n_sync,
  output logic       port_rst_n_sync,            // core reset for the port ready and valid gates
  output logic       apb_rst_n_sync,
  output logic [3:0] slice_rst_n
);

  // CLOCKS
  cqm_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk_a),
    .sel     (test_mode),
    .clk_out (top_core_clk)
  );

  cqm_clock_mux u_apb_clock_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk_a),
    .sel     (test_mode),
    .clk_out (top_apb_clk)
  );

  // RESETS
  cqm_reset_sync u_core_reset_sync (
    .clk       (top_core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // A second copy of the core synchronizer drives only the ready and valid gates at the
  // ports, because the main one fans out to every register of the top and reaches them late.
  // The flow must keep the two apart, as it keeps the slice resets.
  cqm_reset_sync u_port_reset_sync (
    .clk       (top_core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n_sync)
  );

  cqm_reset_sync u_apb_reset_sync (
    .clk       (top_apb_clk),
    .arst_n    (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  // SLICE RESETS
  // One flop per slice, to be placed next to it. The flow must keep the four apart,
  // because synthesis joins equal registers.
  logic [3:0] slice_rst_q;

  always_ff @(posedge top_core_clk)
    slice_rst_q <= {4{core_rst_n_sync}};

  // The raw reset joins each copy so that a slice's reset asserts at once, like
  // the synchronizers' outputs, while its release stays on the copy's edge.
  // Without it a slice's reset would stand at whatever its copy powered up to
  // until the first clock edge.
  assign slice_rst_n = test_mode ? {4{core_rst_n}} : slice_rst_q & {4{core_rst_n}};

endmodule
