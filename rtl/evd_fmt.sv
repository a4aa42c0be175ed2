// Report formatter

module evd_fmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [4:0]   subbands,
  input  logic [2:0]   cols,
  input  logic [2:0]   carrier,
  input  logic [7:0]   seq,
  output logic         busy,
  output logic         rd_en,
  output logic         rd_bank,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         ins_valid,
  output logic [63:0]  ins_data,
  output logic [7:0]   ins_tag,
  output logic         ins_last,
  input  logic         ins_ready,
  output logic         sent
);

  assign busy = 1'b0;
  assign rd_en = 1'b0;
  assign rd_bank = 1'b0;
  assign rd_addr = '0;
  assign ins_valid = 1'b0;
  assign ins_data = '0;
  assign ins_tag = '0;
  assign ins_last = 1'b0;
  assign sent = 1'b0;

endmodule
