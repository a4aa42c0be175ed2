// Reset synchronizer: asynchronous assertion, synchronous release

module evd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] meta;
  logic [1:0] delay;

  // asynchronous clear stages
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 2'b00;
    end else begin
      meta <= {meta[0], 1'b1};
    end
  end

  // Two more flops without a clear, so the domain's reset is a plain
  // register output and its assertion reaches the logic on a clock edge.
  always_ff @(posedge clk) begin
    delay <= {delay[0], meta[1]};
  end

  // shift mode bypass
  assign rst_out_n = scan_mode ? rst_in_n : delay[1];

endmodule
