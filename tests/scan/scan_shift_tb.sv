// Shift test of every scan chain of the routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  // Bits compared at each scan output once its chain is full
  localparam int CHECKED = 512;
  localparam real HALF_PERIOD = 5.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  evd dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .cfg_clk     (clk),
    .cfg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ce_valid    (1'b0),
    .ce_ready    (),
    .ce_data     ('0),
    .ce_first    (1'b0),
    .ce_last     (1'b0),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .north_data  ('0),
    .north_tag   ('0),
    .north_last  (1'b0),
    .north_valid (1'b0),
    .north_ready (),
    .south_data  (),
    .south_tag   (),
    .south_last  (),
    .south_valid (),
    .south_ready (1'b0)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Pattern source
  // Each chain has its own LFSR seed, so a swapped, shortened or
  // lengthened chain shows up as a mismatch within a few bits.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int          length [CHAINS];
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH + CHECKED];
  int          compared [CHAINS];
  int          errors [CHAINS];
  int          longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      errors[chain] = 0;
    end

    // Shift: drive on the falling edge, compare before the next input.
    // After k rising edges the output of a chain of n flops shows input
    // bit k - n, inverted once per flop because every scan flop has QN only.
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];
        if (index >= 0 && index < CHECKED) begin
          automatic logic expected = sent[chain][index] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: bit %0d out as %b after %0d shifts, expected %b", chain, index,
                       scan_out[chain], cycle, expected);
            end
            errors[chain]++;
          end
        end
        state[chain] = lfsr_step(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], errors[chain]);
    end
    if (errors.sum() == 0 && compared.sum() == CHAINS * CHECKED) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift test failed");
    end
    $finish;
  end

endmodule
