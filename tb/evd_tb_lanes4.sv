// The bench with a four-lane block, for the throughput check
config evd_tb_lanes4;
  design work.evd_tb;
  instance evd_tb.dut use #(.LANES(4));
endconfig
