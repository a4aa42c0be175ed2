// Four copies of evd chained north to south, one copy reset while its report is on the chain
`timescale 1ns/1ps

module evd_chain4_tb;

  localparam int COPIES = 4;
  localparam int RESET_COPY = 1;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_WORDS = 1024;
  localparam int CFG_TIMEOUT = 400;
  localparam int ABORT_CYCLES = 512;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_CARRIER   = 12'h008;
  localparam logic [11:0] REG_SUBBANDS  = 12'h010;
  localparam logic [11:0] REG_VECTORS   = 12'h014;
  localparam logic [11:0] REG_COLUMNS   = 12'h018;
  localparam logic [11:0] REG_ITERS     = 12'h01C;
  localparam logic [11:0] REG_TOLERANCE = 12'h020;
  localparam logic [11:0] REG_STATUS    = 12'h030;

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_ABORT  = 3'd7;

  typedef logic [72:0] word_t;

  real core_period;
  logic core_clk;
  logic cfg_clk;
  logic cfg_rst_n;
  logic core_rst_n [COPIES];

  // Per-copy ports
  logic         ce_valid  [COPIES];
  wire          ce_ready  [COPIES];
  logic [127:0] ce_data   [COPIES];
  logic         ce_first  [COPIES];
  logic         ce_last   [COPIES];
  logic         cfg_req   [COPIES];
  logic         cfg_write [COPIES];
  logic [11:0]  cfg_addr  [COPIES];
  logic [31:0]  cfg_wdata [COPIES];
  wire          cfg_ack   [COPIES];
  wire  [31:0]  cfg_rdata [COPIES];
  wire  [7:0]   scan_out  [COPIES];

  // Chain links: link i is the south port of copy i
  wire  [63:0]  link_data  [COPIES];
  wire  [7:0]   link_tag   [COPIES];
  wire          link_last  [COPIES];
  wire          link_valid [COPIES];
  wire          link_ready [COPIES];
  logic         sink_ready;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    evd dut (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n[i]),
      .cfg_clk     (cfg_clk),
      .cfg_rst_n   (cfg_rst_n),
      .scan_en     (1'b0),
      .scan_mode   (1'b0),
      .scan_in     (8'h00),
      .scan_out    (scan_out[i]),
      .ce_valid    (ce_valid[i]),
      .ce_ready    (ce_ready[i]),
      .ce_data     (ce_data[i]),
      .ce_first    (ce_first[i]),
      .ce_last     (ce_last[i]),
      .cfg_req     (cfg_req[i]),
      .cfg_write   (cfg_write[i]),
      .cfg_addr    (cfg_addr[i]),
      .cfg_wdata   (cfg_wdata[i]),
      .cfg_ack     (cfg_ack[i]),
      .cfg_rdata   (cfg_rdata[i]),
      .north_data  (i == 0 ? 64'd0 : link_data[i == 0 ? 0 : i - 1]),
      .north_tag   (i == 0 ? 8'd0 : link_tag[i == 0 ? 0 : i - 1]),
      .north_last  (i == 0 ? 1'b0 : link_last[i == 0 ? 0 : i - 1]),
      .north_valid (i == 0 ? 1'b0 : link_valid[i == 0 ? 0 : i - 1]),
      .north_ready (link_ready[i]),
      .south_data  (link_data[i]),
      .south_tag   (link_tag[i]),
      .south_last  (link_last[i]),
      .south_valid (link_valid[i]),
      .south_ready (i == COPIES - 1 ? sink_ready : link_ready[i == COPIES - 1 ? 0 : i + 1])
    );
  end

  // Run state
  int errors;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  int unsigned sink_random;
  bit sink_checking;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #0.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  // ---------------------------------------------------------------------------
  // Case: the first report of the twin case, sent by every copy

  logic [31:0]  case_cfg   [0:15];
  logic [31:0]  case_len   [0:2];
  logic [127:0] case_beats [0:MAX_BEATS-1];
  logic [79:0]  case_words [0:MAX_WORDS-1];
  int subbands;
  int vectors;
  int report_words;

  task automatic load_case();
    case_len[0] = 32'd0;
    $readmemh("tests/cases/twin.len.hex", case_len);
    $readmemh("tests/cases/twin.cfg.hex", case_cfg);
    $readmemh("tests/cases/twin.in.hex", case_beats);
    $readmemh("tests/cases/twin.out.hex", case_words);
    subbands = int'(case_cfg[0]);
    vectors = int'(case_cfg[1]);
    report_words = int'(case_len[1]);
    if (case_len[0] == 0 || 4 * vectors * subbands > MAX_BEATS || report_words > MAX_WORDS) begin
      fail("cannot read the twin case");
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register port hosts, one a copy

  bit cfg_busy [COPIES];

  task automatic cfg_access(input int copy, input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    while (cfg_busy[copy])
      @(posedge cfg_clk);
    cfg_busy[copy] = 1'b1;
    @(posedge cfg_clk);
    #0.1;
    cfg_req[copy] = 1'b1;
    cfg_write[copy] = write;
    cfg_addr[copy] = address;
    cfg_wdata[copy] = wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack[copy] !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack[copy] !== 1'b1)
      fail($sformatf("copy %0d: no cfg_ack for 0x%03h", copy, address));
    rdata = cfg_rdata[copy];
    #0.1;
    cfg_req[copy] = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack[copy] !== 1'b0 && waited < CFG_TIMEOUT);
    cfg_busy[copy] = 1'b0;
  endtask

  task automatic cfg_write_reg(input int copy, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(copy, 1'b1, address, wdata, unused);
  endtask

  task automatic program_copy(input int copy);
    cfg_write_reg(copy, REG_SUBBANDS, case_cfg[0]);
    cfg_write_reg(copy, REG_VECTORS, case_cfg[1]);
    cfg_write_reg(copy, REG_COLUMNS, case_cfg[2]);
    cfg_write_reg(copy, REG_ITERS, case_cfg[3]);
    cfg_write_reg(copy, REG_TOLERANCE, case_cfg[4]);
    cfg_write_reg(copy, REG_CARRIER, copy);
    cfg_write_reg(copy, REG_CTRL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Channel estimates, one feeder a copy

  bit feed_stop [COPIES];
  bit feed_done [COPIES];

  task automatic feed_copy(input int copy);
    int beats;
    bit taken;
    beats = 4 * vectors;
    feed_done[copy] = 1'b0;
    for (int index = 0; index < beats * subbands && !feed_stop[copy]; index++) begin
      ce_valid[copy] = 1'b1;
      ce_data[copy] = case_beats[index];
      ce_first[copy] = index == 0;
      ce_last[copy] = index % beats == beats - 1;
      do begin
        @(posedge core_clk);
        taken = ce_ready[copy] === 1'b1;
        #0.1;
      end while (!taken && !feed_stop[copy]);
    end
    ce_valid[copy] = 1'b0;
    feed_done[copy] = 1'b1;
  endtask

  // The copy below the top one starts first, the others follow while its report passes.
  task automatic start_lower_copies();
    fork
      feed_copy(1);
      begin
        core_wait(30);
        feed_copy(2);
      end
      begin
        core_wait(60);
        feed_copy(3);
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Sink: every packet is checked by its length word and its carrier tag, and
  // every word against the report, with the copy's carrier in the tag.

  bit in_packet;
  int packet_carrier;
  int packet_length;
  int packet_count;
  bit packet_bad;
  int complete [8];
  int cut_packets;
  int aborts [8];
  int carrier_words [8];
  word_t prev_word;
  bit prev_held;

  function automatic string word_text(word_t word);
    return $sformatf("last %b tag 0x%02h data 0x%016h", word[72], word[71:64], word[63:0]);
  endfunction

  function automatic void close_cut(string why);
    cut_packets++;
    $display("cycle %0d: cut packet of carrier %0d after %0d of %0d words (%s)", cycle,
             packet_carrier, packet_count, packet_length, why);
    in_packet = 1'b0;
  endfunction

  function automatic void sink_word(word_t word);
    logic [2:0] kind;
    int carrier;
    word_t expected;
    kind = word[66:64];
    carrier = int'(word[71:69]);
    if (word[68:67] != 2'b00)
      fail($sformatf("tag bits [4:3] set: %s", word_text(word)));
    if (kind == KIND_ABORT) begin
      if (!word[72] || word[63:0] != 64'd0)
        fail($sformatf("malformed abort word %s", word_text(word)));
      aborts[carrier]++;
      if (in_packet)
        close_cut($sformatf("abort word from carrier %0d", carrier));
      else
        fail($sformatf("abort word with no packet open: %s", word_text(word)));
      return;
    end
    if (in_packet && (kind == KIND_HEADER || carrier != packet_carrier))
      close_cut($sformatf("merged with %s", word_text(word)));
    if (!in_packet) begin
      if (kind != KIND_HEADER) begin
        fail($sformatf("packet does not start with a header: %s", word_text(word)));
        return;
      end
      in_packet = 1'b1;
      packet_carrier = carrier;
      packet_length = int'(word[15:0]);
      packet_count = 0;
      packet_bad = 1'b0;
      if (packet_length != report_words)
        fail($sformatf("header of carrier %0d gives %0d words, the report has %0d", carrier,
                       packet_length, report_words));
    end
    if (packet_count < report_words) begin
      expected = case_words[packet_count][72:0];
      expected[71:69] = 3'(packet_carrier);
      if (word !== expected && !packet_bad) begin
        packet_bad = 1'b1;
        fail($sformatf("carrier %0d word %0d: got %s, expected %s", packet_carrier, packet_count,
                       word_text(word), word_text(expected)));
      end
    end
    packet_count++;
    carrier_words[packet_carrier]++;
    if (word[72]) begin
      if (packet_count == packet_length && !packet_bad) begin
        complete[packet_carrier]++;
        $display("cycle %0d: packet of carrier %0d complete", cycle, packet_carrier);
        in_packet = 1'b0;
      end else begin
        close_cut("last before its length");
      end
    end else if (packet_count >= packet_length) begin
      fail($sformatf("carrier %0d packet runs past its length without last", packet_carrier));
    end
  endfunction

  always @(posedge core_clk) begin
    word_t word;
    word = {link_last[COPIES - 1], link_tag[COPIES - 1], link_data[COPIES - 1]};
    if (sink_checking) begin
      if (prev_held && (link_valid[COPIES - 1] !== 1'b1 || word !== prev_word))
        fail("the last copy withdrew or changed a south word before it was accepted");
      if (link_valid[COPIES - 1] === 1'b1 && sink_ready === 1'b1)
        sink_word(word);
    end
    prev_held = sink_checking && link_valid[COPIES - 1] === 1'b1 && sink_ready !== 1'b1;
    prev_word = word;
    sink_ready <= (next_random(sink_random) % 100) >= 20;
  end

  // ---------------------------------------------------------------------------
  // Main

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic wait_until_complete(input int copy, input int count, input int limit);
    int waited;
    waited = 0;
    while (complete[copy] < count && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (complete[copy] < count)
      fail($sformatf("the report of copy %0d did not arrive within %0d cycles", copy, limit));
  endtask

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 100000;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    sink_checking = 1'b0;
    in_packet = 1'b0;
    cut_packets = 0;
    prev_held = 1'b0;
    prev_word = '0;
    sink_ready = 1'b0;
    cfg_rst_n = 1'b0;
    for (int i = 0; i < COPIES; i++) begin
      core_rst_n[i] = 1'b0;
      ce_valid[i] = 1'b0;
      ce_data[i] = '0;
      ce_first[i] = 1'b0;
      ce_last[i] = 1'b0;
      cfg_req[i] = 1'b0;
      cfg_write[i] = 1'b0;
      cfg_addr[i] = '0;
      cfg_wdata[i] = '0;
      cfg_busy[i] = 1'b0;
      feed_stop[i] = 1'b0;
      feed_done[i] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      complete[i] = 0;
      aborts[i] = 0;
      carrier_words[i] = 0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sink_random = 32'h9e3779b9 ^ seed;
    load_case();
    $display("four copies, report of %0d words, seed %0d", report_words, seed);

    repeat (8) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    for (int i = 0; i < COPIES; i++)
      core_rst_n[i] = 1'b1;
    core_wait(12);
    sink_checking = 1'b1;

    for (int i = 0; i < COPIES; i++)
      program_copy(i);

    // the top copy's report passes the three below
    feed_copy(0);
    wait_until_complete(0, 1, 30000);

    start_lower_copies();
    while (carrier_words[RESET_COPY] < 20)
      core_wait(1);
    core_wait(1);
    #0.2;
    core_rst_n[RESET_COPY] = 1'b0;
    $display("cycle %0d: core reset of copy %0d", cycle, RESET_COPY);
    core_wait(12);
    #0.2;
    core_rst_n[RESET_COPY] = 1'b1;

    wait_until_complete(2, 1, 20000);
    wait_until_complete(3, 1, 20000);
    if (cut_packets != 1)
      fail($sformatf("%0d cut packets seen, expected exactly the one of copy %0d", cut_packets, RESET_COPY));
    if (aborts[RESET_COPY + 1] != 1)
      fail($sformatf("copy %0d sent %0d abort words, expected 1", RESET_COPY + 1, aborts[RESET_COPY + 1]));

    // the reset copy works again once programmed
    core_wait(20);
    program_copy(RESET_COPY);
    feed_copy(RESET_COPY);
    wait_until_complete(RESET_COPY, 1, 30000);
    core_wait(200);
    if (in_packet)
      fail($sformatf("a packet of carrier %0d is still open at the end", packet_carrier));
    for (int i = 0; i < COPIES; i++)
      if (complete[i] != 1)
        fail($sformatf("%0d complete packets of carrier %0d, expected 1", complete[i], i));
    $display("%0d complete packets, %0d cut", complete[0] + complete[1] + complete[2] + complete[3],
             cut_packets);
    finish_run();
  end

endmodule
