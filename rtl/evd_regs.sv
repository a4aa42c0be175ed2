// Configuration and status registers

module evd_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_hold,
  input  logic        write_hold,
  input  logic [11:0] addr_hold,
  input  logic [31:0] wdata_hold,
  output logic        ack_core,
  output logic [31:0] rdata_core,
  output logic        enable,
  output logic [2:0]  carrier,
  output logic [4:0]  subbands,
  output logic [6:0]  vectors,
  output logic [2:0]  cols,
  output logic [2:0]  iters,
  output logic [3:0]  tolerance,
  output logic        cold_pending,
  input  logic        cold_taken,
  input  logic        chain_idle,
  input  logic        busy,
  input  logic        wait_first,
  input  logic [3:0]  err_set,
  input  logic        report_sent
);

  assign ack_core = 1'b0;
  assign rdata_core = '0;
  assign enable = 1'b0;
  assign carrier = '0;
  assign subbands = 5'd1;
  assign vectors = 7'd1;
  assign cols = 3'd1;
  assign iters = 3'd1;
  assign tolerance = '0;
  assign cold_pending = 1'b0;

endmodule
