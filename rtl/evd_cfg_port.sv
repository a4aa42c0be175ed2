// Register port front end

module evd_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_hold,
  output logic        write_hold,
  output logic [11:0] addr_hold,
  output logic [31:0] wdata_hold,
  input  logic        ack_core,
  input  logic [31:0] rdata_core
);

  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign req_hold = 1'b0;
  assign write_hold = 1'b0;
  assign addr_hold = '0;
  assign wdata_hold = '0;

endmodule
