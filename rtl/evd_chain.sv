// Report chain

module evd_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] north_data,
  input  logic [7:0]  north_tag,
  input  logic        north_last,
  input  logic        north_valid,
  output logic        north_ready,
  output logic [63:0] south_data,
  output logic [7:0]  south_tag,
  output logic        south_last,
  output logic        south_valid,
  input  logic        south_ready,
  input  logic        ins_valid,
  input  logic [63:0] ins_data,
  input  logic [7:0]  ins_tag,
  input  logic        ins_last,
  output logic        ins_ready,
  input  logic [2:0]  carrier,
  output logic        idle
);

  assign north_ready = 1'b0;
  assign south_data = '0;
  assign south_tag = '0;
  assign south_last = 1'b0;
  assign south_valid = 1'b0;
  assign ins_ready = 1'b0;
  assign idle = 1'b1;

endmodule
