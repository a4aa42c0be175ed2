// Two-flop synchronizer for a level crossing between clock domains

module evd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // No reset and no logic on either stage, so the only path into the first
  // flop is the crossing itself and its output only feeds the second.
  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
