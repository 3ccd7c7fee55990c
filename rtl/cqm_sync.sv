// Flop synchronizer for a signal that enters the clk domain.
module cqm_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]             stage1;       // first stage, the only one that sees d
  logic [STAGES-2:0][WIDTH-1:0] stage_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1     <= '0;
      stage_rest <= '0;
    end else begin
      stage1        <= d;
      stage_rest[0] <= stage1;
      for (int i = 1; i < STAGES - 1; i++)
        stage_rest[i] <= stage_rest[i-1];
    end
  end

  assign q = stage_rest[STAGES-2];

endmodule
