// Unknown outputs of the RTL after reset, in a short run from power-up
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.5;
  localparam real CFG_HALF = 2.5;
  // A reset synchronizer clears its first two stages at once; the two
  // plain stages behind them take two edges, and the logic is reset at
  // the third.
  localparam int RESET_EDGES = 3;
  localparam int TIMEOUT_CYCLES = 20000;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_CARRIER   = 12'h008;
  localparam logic [11:0] REG_SUBBANDS  = 12'h010;
  localparam logic [11:0] REG_VECTORS   = 12'h014;
  localparam logic [11:0] REG_COLUMNS   = 12'h018;
  localparam logic [11:0] REG_ITERS     = 12'h01C;
  localparam logic [11:0] REG_STATUS    = 12'h030;
  localparam logic [11:0] REG_REPORTS   = 12'h038;
  localparam logic [31:0] ID_VALUE      = 32'h45564431;

  // One report of one subband, N = 1 and K = 2: 1 + (2 + 16) words
  localparam int REPORT_WORDS = 19;
  localparam int NORTH_WORDS = 3;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic         ce_valid = 1'b0;
  logic [127:0] ce_data = '0;
  logic         ce_first = 1'b0;
  logic         ce_last = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [63:0]  north_data = '0;
  logic [7:0]   north_tag = '0;
  logic         north_last = 1'b0;
  logic         north_valid = 1'b0;
  logic         south_ready = 1'b1;

  wire  [7:0]   scan_out;
  wire          ce_ready;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          north_ready;
  wire  [63:0]  south_data;
  wire  [7:0]   south_tag;
  wire          south_last;
  wire          south_valid;

  evd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .ce_valid    (ce_valid),
    .ce_ready    (ce_ready),
    .ce_data     (ce_data),
    .ce_first    (ce_first),
    .ce_last     (ce_last),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .north_data  (north_data),
    .north_tag   (north_tag),
    .north_last  (north_last),
    .north_valid (north_valid),
    .north_ready (north_ready),
    .south_data  (south_data),
    .south_tag   (south_tag),
    .south_last  (south_last),
    .south_valid (south_valid),
    .south_ready (south_ready)
  );

  // The clocks are unrelated, so cfg_clk is offset from core_clk's edges
  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #0.13;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // Checks
  bit armed = 1'b0;
  bit read_pending = 1'b0;
  int faults = 0;
  int samples = 0;
  int read_data_checks = 0;
  int south_data_checks = 0;

  function automatic void known(string name, logic [63:0] value, int width);
    if ($isunknown(value & ((64'd1 << width) - 1))) begin
      if (faults < 20) begin
        $display("%t: %s is unknown", $realtime, name);
      end
      faults++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (armed) begin
      samples++;
      known("ce_ready", ce_ready, 1);
      known("north_ready", north_ready, 1);
      known("south_valid", south_valid, 1);
      known("south_last", south_last, 1);
      known("scan_out", scan_out, 8);
      if (south_valid === 1'b1) begin
        known("south_data", south_data, 64);
        known("south_tag", south_tag, 8);
        south_data_checks++;
      end
    end
  end

  // cfg_rdata is valid only with the acknowledge of a read
  always @(negedge cfg_clk) begin
    if (armed) begin
      known("cfg_ack", cfg_ack, 1);
      if (cfg_ack === 1'b1 && read_pending) begin
        known("cfg_rdata", cfg_rdata, 32);
        read_data_checks++;
      end
    end
  end

  // Sink: pseudo-random back-pressure, words counted as they are taken
  int south_words = 0;
  int south_packets = 0;
  logic [31:0] sink_state = 32'h2468_ace1;

  always @(negedge core_clk) begin
    sink_state = {sink_state[30:0], sink_state[31] ^ sink_state[21] ^ sink_state[1] ^ sink_state[0]};
    south_ready = sink_state[2:0] != 3'b000;
    if (south_valid === 1'b1 && south_ready) begin
      south_words++;
      if (south_last === 1'b1) begin
        south_packets++;
      end
    end
  end

  // Host tasks
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    read_pending = !write;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (++cycles > 100) begin
        $display("RESET_X FAIL: no acknowledge for address %h", addr);
        $fatal(1, "register port hung");
      end
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++cycles > 200) begin
        $display("RESET_X FAIL: acknowledge for address %h never fell", addr);
        $fatal(1, "register port hung");
      end
    end
    read_pending = 1'b0;
  endtask

  task automatic cfg_write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
  endtask

  // These are called on a falling edge of core_clk and return on one
  task automatic send_beat(input logic [127:0] data, input bit first, input bit last);
    int cycles = 0;
    ce_data = data;
    ce_first = first;
    ce_last = last;
    ce_valid = 1'b1;
    while (ce_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        $display("RESET_X FAIL: beat not taken");
        $fatal(1, "ce port hung");
      end
    end
    @(negedge core_clk);
    ce_valid = 1'b0;
  endtask

  task automatic send_north(input logic [63:0] data, input logic [7:0] tag, input bit last);
    int cycles = 0;
    north_data = data;
    north_tag = tag;
    north_last = last;
    north_valid = 1'b1;
    while (north_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        $display("RESET_X FAIL: north word not taken");
        $fatal(1, "north port hung");
      end
    end
    @(negedge core_clk);
    north_valid = 1'b0;
  endtask

  task automatic send_subband();
    logic [127:0] beat;
    for (int index = 0; index < 4; index++) begin
      beat = {4{16'h1000 + 16'(index * 347), 16'h0800 - 16'(index * 211)}};
      send_beat(beat, index == 0, index == 3);
    end
  endtask

  task automatic wait_packets(input int count);
    int cycles = 0;
    while (south_packets < count) begin
      @(negedge core_clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        $display("RESET_X FAIL: %0d of %0d packets after %0d cycles", south_packets, count, cycles);
        $fatal(1, "south port hung");
      end
    end
  endtask

  // Sequence
  logic [31:0] value;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Power-up with both clocks running, then both resets together
    repeat (3) @(posedge cfg_clk);
    #0.31;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      repeat (RESET_EDGES) @(posedge core_clk);
      repeat (RESET_EDGES) @(posedge cfg_clk);
    join
    #0.1;
    armed = 1'b1;
    repeat (8) @(posedge cfg_clk);
    #0.37;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #0.21;
    core_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    // Register port: a write before any read, then the identifier
    cfg_write_reg(REG_CARRIER, 32'd2);
    cfg_read_reg(REG_ID, value);
    if (value !== ID_VALUE) begin
      $display("RESET_X FAIL: ID reads %h", value);
      faults++;
    end

    // The chain's packet flags reach no port until the block merges its own
    // report, and the first north packet gives them known values. So we read
    // the idle bit and let a whole report go out before any north word, and a
    // flag without reset shows up as an unknown status bit or south_valid.
    cfg_read_reg(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      $display("RESET_X FAIL: chain not idle after reset, STATUS reads %h", value);
      faults++;
    end

    cfg_write_reg(REG_SUBBANDS, 32'd1);
    cfg_write_reg(REG_VECTORS, 32'd1);
    cfg_write_reg(REG_COLUMNS, 32'd2);
    cfg_write_reg(REG_ITERS, 32'd1);
    cfg_write_reg(REG_CTRL, 32'd1);

    @(negedge core_clk);
    send_subband();
    wait_packets(1);
    if (south_words != REPORT_WORDS) begin
      $display("RESET_X FAIL: %0d south words in the first report, expected %0d", south_words, REPORT_WORDS);
      faults++;
    end

    // A second report, with a north packet passing through
    @(negedge core_clk);
    send_subband();
    for (int index = 0; index < NORTH_WORDS; index++) begin
      send_north(64'h0123_4567_89ab_cdef ^ 64'(index), 8'h61, index == NORTH_WORDS - 1);
    end
    wait_packets(3);
    if (south_words != 2 * REPORT_WORDS + NORTH_WORDS) begin
      $display("RESET_X FAIL: %0d south words, expected %0d", south_words, 2 * REPORT_WORDS + NORTH_WORDS);
      faults++;
    end
    repeat (10) @(negedge core_clk);
    cfg_read_reg(REG_REPORTS, value);
    cfg_read_reg(REG_STATUS, value);

    // Core reset alone, in the middle of a north packet
    @(negedge core_clk);
    send_north(64'hfeed_0000_0000_0001, 8'h61, 1'b0);
    #0.23;
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    cfg_read_reg(REG_STATUS, value);

    // Register port reset alone, while a read waits for its acknowledge
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = REG_ID;
    cfg_req = 1'b1;
    read_pending = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    read_pending = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (12) @(negedge cfg_clk);
    cfg_read_reg(REG_ID, value);
    if (value !== ID_VALUE) begin
      $display("RESET_X FAIL: ID reads %h after the register port reset", value);
      faults++;
    end

    $display("%0d core_clk samples, %0d of them with south_valid, %0d read data checked, %0d faults",
             samples, south_data_checks, read_data_checks, faults);
    if (faults == 0 && south_data_checks > 0 && read_data_checks > 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
      $fatal(1, "unknown outputs");
    end
    $finish;
  end

endmodule
