// Self-checking testbench of evd, one scenario a run (+test=NAME)
`timescale 1ns/1ps

module evd_tb;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_CARRIER   = 12'h008;
  localparam logic [11:0] REG_SUBBANDS  = 12'h010;
  localparam logic [11:0] REG_VECTORS   = 12'h014;
  localparam logic [11:0] REG_COLUMNS   = 12'h018;
  localparam logic [11:0] REG_ITERS     = 12'h01C;
  localparam logic [11:0] REG_TOLERANCE = 12'h020;
  localparam logic [11:0] REG_STATUS    = 12'h030;
  localparam logic [11:0] REG_ERRORS    = 12'h034;
  localparam logic [11:0] REG_REPORTS   = 12'h038;
  localparam logic [31:0] ID_VALUE      = 32'h45564431;

  localparam logic [2:0] KIND_ABORT = 3'd7;

  // Case storage
  localparam int MAX_REPORTS = 32;
  localparam int MAX_BEATS   = 40960;
  localparam int MAX_WORDS   = 8192;

  localparam int CFG_TIMEOUT   = 400;
  localparam int RELEASE_STALL = 32;
  localparam int ABORT_DELAY   = 514;

  localparam int OWNER_NONE  = 0;
  localparam int OWNER_BLOCK = 1;
  localparam int OWNER_NORTH = 2;

  // Where the settings of a report are written, against the report before it
  localparam int WRITE_AFTER_FIRST   = 0;
  localparam int WRITE_IN_RECEPTION  = 1;
  localparam int WRITE_IN_ITERATIONS = 2;
  localparam int WRITE_IN_OUTPUT     = 3;

  // In case latching, report 1 ends its last covariance build 829 cycles
  // after its last beat, and its iterations then run for 3,536 cycles (run
  // regs, three lanes). Writes from 2,000 cycles after the last beat land in
  // the iterations at three and at four lanes.
  localparam int ITERATION_DELAY = 2000;

  typedef logic [72:0] word_t;

  // Clocks and resets
  real  core_period;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  // Ports
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         ce_valid;
  wire          ce_ready;
  logic [127:0] ce_data;
  logic         ce_first;
  logic         ce_last;
  logic         cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic [63:0]  north_data;
  logic [7:0]   north_tag;
  logic         north_last;
  logic         north_valid;
  wire          north_ready;
  wire  [63:0]  south_data;
  wire  [7:0]   south_tag;
  wire          south_last;
  wire          south_valid;
  logic         south_ready;

  evd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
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

  // ---------------------------------------------------------------------------
  // Bench state

  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  longint watchdog_cycles;

  // reset tracking
  int core_low_edges;
  int core_high_edges;
  bit core_reset_acted;
  bit core_in_reset;
  int cfg_low_edges;
  int cfg_high_edges;
  bit cfg_reset_acted;
  bit cfg_in_reset;
  int reports_since_reset;
  bit case_since_reset;

  // register port
  bit   cfg_busy;
  bit   cfg_early_drop;
  int   cfg_ack_pulses;
  logic prev_cfg_ack;
  logic prev_cfg_req;
  int   shadow_carrier;
  int   shadow_subbands;
  int   shadow_vectors;
  int   shadow_columns;
  int   shadow_iters;
  int   shadow_tolerance;
  bit   shadow_enable;

  // case files
  string        case_name;
  int           case_reports;
  logic [31:0]  case_cfg   [0:8*MAX_REPORTS-1];
  logic [31:0]  case_len   [0:MAX_REPORTS];
  logic [127:0] case_beats [0:MAX_BEATS-1];
  logic [79:0]  case_words [0:MAX_WORDS-1];
  int           beat_base  [0:MAX_REPORTS];
  int           word_base  [0:MAX_REPORTS];

  // south side
  int         exp_head;
  int         exp_end;
  int         exp_report;
  int         south_owner;
  bit         north_due;
  bit         abort_allowed;
  int         aborts_seen;
  longint     abort_cycle;
  bit         check_north_latency;
  int         north_latency_checked;
  word_t      north_words [$];
  longint     north_cycles [$];
  longint     last_north_cycle;
  int         south_gap_percent;
  bit         south_hold_low;
  logic [2:0] block_carrier;
  word_t      prev_south_word;
  bit         prev_south_held;
  longint     first_word_cycle [0:MAX_REPORTS-1];
  longint     last_word_cycle  [0:MAX_REPORTS-1];

  // channel estimates
  int     ce_gap_percent;
  int     north_gap_percent;
  bit     feed_stop;
  bit     feed_done;
  bit     writer_done;
  bit     probe_on;
  bit     probing;
  int     beats_accepted;
  bit     side_done;
  longint last_accept_cycle;
  int     stall_run;
  longint releases [$];
  bit     first_taken    [0:MAX_REPORTS-1];
  bit     settings_ready [0:MAX_REPORTS-1];
  longint first_beat_cycle [0:MAX_REPORTS-1];
  longint last_beat_cycle  [0:MAX_REPORTS-1];
  longint subband_cycle    [0:31];
  int     beats_taken      [0:MAX_REPORTS-1];
  int     write_point      [0:MAX_REPORTS-1];

  // Protocol faults by beat index of the case: 1 sets ce_last early, 2 drops
  // ce_last, 3 sets ce_first in mid-report, 4 drops ce_first. The feeder waits
  // after each fault until the test has read ERRORS.
  int fault_beat [0:3];
  int fault_sent;
  int fault_checked;
  int pause_beat;
  int gap_report;

  // Random streams, one per driver, so that the drivers do not disturb each other
  int unsigned ce_random;
  int unsigned south_random;
  int unsigned north_random;
  int unsigned test_random;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 25)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic string word_text(word_t word);
    return $sformatf("last %b tag 0x%02h data 0x%016h", word[72], word[71:64], word[63:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // cfg_clk keeps 5.0 ns with a 0.37 ns phase, so its edges never meet core_clk's.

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

  // Inputs change 0.1 ns after an edge and outputs are sampled at the edge,
  // so no input can race the flip-flops that sample it.
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  // ---------------------------------------------------------------------------
  // Resets and the port rules that hold in them
  // A domain is in reset from the third edge after its reset falls through
  // the fourth edge after it rises, so outputs are judged from the fourth
  // edge after the fall to the second edge after the rise.

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 4) begin
        core_reset_acted = 1'b1;
        case_since_reset = 1'b0;
        flush_south();
      end
    end else begin
      core_high_edges++;
      if (core_high_edges > 2)
        core_low_edges = 0;
    end
    core_in_reset = core_low_edges >= 4 && core_high_edges <= 2;

    if (core_in_reset) begin
      if (ce_ready !== 1'b0)
        fail("ce_ready is not low while the core is in reset");
      if (north_ready !== 1'b0)
        fail("north_ready is not low while the core is in reset");
      if (south_valid !== 1'b0)
        fail("south_valid is not low while the core is in reset");
    end else if (core_reset_acted && $isunknown({ce_ready, north_ready, south_valid})) begin
      fail($sformatf("unknown control output: ce_ready %b north_ready %b south_valid %b",
                     ce_ready, north_ready, south_valid));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges == 4)
        cfg_reset_acted = 1'b1;
    end else begin
      cfg_high_edges++;
      if (cfg_high_edges > 2)
        cfg_low_edges = 0;
    end
    cfg_in_reset = cfg_low_edges >= 4 && cfg_high_edges <= 2;

    if (cfg_in_reset) begin
      if (cfg_ack !== 1'b0)
        fail("cfg_ack is not low while the register port is in reset");
    end else if (cfg_reset_acted && cfg_low_edges == 0) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown");
      else if (cfg_ack === 1'b1 && prev_cfg_ack === 1'b0 && prev_cfg_req !== 1'b1 && !cfg_early_drop)
        fail("cfg_ack rose without a request");
      else if (cfg_ack === 1'b0 && prev_cfg_ack === 1'b1 && prev_cfg_req === 1'b1)
        fail("cfg_ack fell while the request was still high");
    end
    if (cfg_ack === 1'b1 && prev_cfg_ack !== 1'b1)
      cfg_ack_pulses++;
    prev_cfg_ack = cfg_ack;
    prev_cfg_req = cfg_req;
  end

  task automatic reset_shadow();
    shadow_carrier = 0;
    shadow_subbands = 1;
    shadow_vectors = 1;
    shadow_columns = 1;
    shadow_iters = 1;
    shadow_tolerance = 0;
    shadow_enable = 1'b0;
    reports_since_reset = 0;
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    reset_shadow();
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #0.3;
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    #0.3;
    release_core_reset();
  endtask

  task automatic wait_core_out_of_reset();
    while (core_rst_n !== 1'b1 || core_high_edges < 8)
      core_wait(1);
  endtask

  // ---------------------------------------------------------------------------
  // Register port host

  task automatic cfg_claim();
    while (cfg_busy)
      @(posedge cfg_clk);
    cfg_busy = 1'b1;
  endtask

  task automatic cfg_raise(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int waited;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= CFG_TIMEOUT)
      fail("cfg_ack stays high before a new request");
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? wdata : next_random(test_random);
  endtask

  task automatic cfg_wait_ack(output logic [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for the access to 0x%03h", cfg_addr));
  endtask

  task automatic cfg_drop();
    int waited;
    #0.1;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b0)
      fail("cfg_ack does not fall after the request falls");
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cfg_claim();
    cfg_raise(write, address, wdata);
    cfg_wait_ack(rdata);
    cfg_drop();
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_write_reg(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, address, wdata, unused);
    case (address)
      REG_CARRIER:   shadow_carrier = wdata;
      REG_SUBBANDS:  shadow_subbands = wdata;
      REG_VECTORS:   shadow_vectors = wdata;
      REG_COLUMNS:   shadow_columns = wdata;
      REG_ITERS:     shadow_iters = wdata;
      REG_TOLERANCE: shadow_tolerance = wdata;
      REG_CTRL:      shadow_enable = wdata[0];
      default: ;
    endcase
  endtask

  task automatic cfg_read_reg(input logic [11:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    cfg_read_reg(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, value, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Test case files

  function automatic int setting(int report, int field);
    return int'(case_cfg[8 * report + field]);
  endfunction

  function automatic int report_subbands(int report);
    return setting(report, 0);
  endfunction

  function automatic int report_vectors(int report);
    return setting(report, 1);
  endfunction

  function automatic int report_columns(int report);
    return setting(report, 2);
  endfunction

  function automatic int report_iters(int report);
    return setting(report, 3);
  endfunction

  function automatic int report_tolerance(int report);
    return setting(report, 4);
  endfunction

  function automatic int report_carrier(int report);
    return setting(report, 5);
  endfunction

  function automatic bit report_cold(int report);
    return setting(report, 6) != 0;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    case_len[0] = 32'd0;
    $readmemh({base, ".len.hex"}, case_len);
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".in.hex"}, case_beats);
    $readmemh({base, ".out.hex"}, case_words);
    case_reports = int'(case_len[0]);
    if (case_reports < 1 || case_reports > MAX_REPORTS) begin
      fail($sformatf("case %s: cannot read %s.len.hex, or %0d reports", name, base, case_reports));
      finish_run();
    end
    beat_base[0] = 0;
    word_base[0] = 0;
    for (int r = 0; r < case_reports; r++) begin
      int words;
      beat_base[r + 1] = beat_base[r] + 4 * report_vectors(r) * report_subbands(r);
      words = 1 + report_subbands(r) * (report_columns(r) + 16 * ((report_columns(r) + 1) / 2));
      if (int'(case_len[r + 1]) != words)
        fail($sformatf("case %s report %0d: %0d words listed, the packet format gives %0d",
                       name, r, case_len[r + 1], words));
      word_base[r + 1] = word_base[r] + int'(case_len[r + 1]);
    end
    if (beat_base[case_reports] > MAX_BEATS || word_base[case_reports] > MAX_WORDS) begin
      fail($sformatf("case %s does not fit the bench's arrays", name));
      finish_run();
    end
    $display("case %s: %0d reports, %0d beats, %0d words", name, case_reports,
             beat_base[case_reports], word_base[case_reports]);
  endtask

  // ---------------------------------------------------------------------------
  // South port: every word against the model or the north traffic, in packets

  function automatic void flush_south();
    exp_head = exp_end;
    south_owner = OWNER_NONE;
    north_due = 1'b0;
    north_words.delete();
    north_cycles.delete();
  endfunction

  function automatic bit is_abort(word_t word);
    return word[72] && word[66:64] == KIND_ABORT && word[68:67] == 2'b00 &&
           word[71:69] == block_carrier && word[63:0] == 64'd0;
  endfunction

  function automatic void take_block_word(word_t word);
    word_t expected;
    int offset;
    if (exp_head >= exp_end) begin
      fail($sformatf("unexpected south word %s", word_text(word)));
      return;
    end
    while (exp_report + 1 < case_reports && exp_head >= word_base[exp_report + 1])
      exp_report++;
    offset = exp_head - word_base[exp_report];
    expected = case_words[exp_head][72:0];
    if (word !== expected)
      fail($sformatf("case %s report %0d word %0d: got %s, expected %s", case_name, exp_report,
                     offset, word_text(word), word_text(expected)));
    if (offset == 0)
      first_word_cycle[exp_report] = cycle;
    if (exp_head == word_base[exp_report + 1] - 1) begin
      last_word_cycle[exp_report] = cycle;
      reports_since_reset++;
      // a north word already waiting must go before anything else
      north_due = north_words.size() > 0 && north_cycles[0] < cycle;
    end
    exp_head++;
  endfunction

  function automatic void take_north_word(word_t word);
    if (north_words.size() == 0 || word !== north_words[0]) begin
      if (is_abort(word) && abort_allowed && north_words.size() == 0) begin
        aborts_seen++;
        abort_cycle = cycle;
        return;
      end
      fail($sformatf("south word %s does not continue the open north packet (next north word %s)",
                     word_text(word), north_words.size() > 0 ? word_text(north_words[0]) : "none"));
      return;
    end
    if (check_north_latency) begin
      north_latency_checked++;
      if (cycle - north_cycles[0] != 2)
        fail($sformatf("north word %s took %0d cycles to the south port, expected 2",
                       word_text(word), cycle - north_cycles[0]));
    end
    void'(north_words.pop_front());
    void'(north_cycles.pop_front());
  endfunction

  always @(posedge core_clk) begin
    word_t word;
    word = {south_last, south_tag, south_data};
    if (core_reset_acted && !core_in_reset && core_rst_n === 1'b1) begin
      if (prev_south_held && (south_valid !== 1'b1 || word !== prev_south_word))
        fail($sformatf("south word changed or withdrawn before it was taken: %s became %s (valid %b)",
                       word_text(prev_south_word), word_text(word), south_valid));
      if (south_valid === 1'b1 && $isunknown(word))
        fail($sformatf("unknown bits in a valid south word: %s", word_text(word)));
      if (south_valid === 1'b1 && south_ready === 1'b1) begin
        if (south_owner == OWNER_NONE) begin
          if (north_words.size() > 0 && word === north_words[0])
            south_owner = OWNER_NORTH;
          else
            south_owner = OWNER_BLOCK;
          if (north_due && south_owner != OWNER_NORTH)
            fail($sformatf("a waiting north word was passed over after the block's packet by %s",
                           word_text(word)));
        end
        north_due = 1'b0;
        if (south_owner == OWNER_NORTH)
          take_north_word(word);
        else
          take_block_word(word);
        if (south_last === 1'b1)
          south_owner = OWNER_NONE;
      end
    end
    prev_south_held = core_rst_n === 1'b1 && south_valid === 1'b1 && south_ready !== 1'b1;
    prev_south_word = word;
  end

  always @(posedge core_clk) begin
    if (south_hold_low)
      south_ready <= 1'b0;
    else if (south_gap_percent == 0)
      south_ready <= 1'b1;
    else
      south_ready <= !chance(south_random, south_gap_percent);
  end

  task automatic wait_words(input int limit, input string what);
    int waited;
    waited = 0;
    while (exp_head < exp_end && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (exp_head < exp_end)
      fail($sformatf("%s: %0d of %0d words of case %s arrived within %0d cycles", what,
                     exp_head, exp_end, case_name, limit));
  endtask

  // ---------------------------------------------------------------------------
  // North port

  always @(posedge core_clk) begin
    if (north_valid === 1'b1 && north_ready === 1'b1 && core_reset_acted && !core_in_reset) begin
      north_words.push_back({north_last, north_tag, north_data});
      north_cycles.push_back(cycle);
      last_north_cycle = cycle;
    end
  end

  // North words carry tag bit 4, which the block never sets in its own words.
  task automatic offer_north_word(input bit last);
    north_valid = 1'b1;
    north_data = {next_random(north_random), next_random(north_random)};
    north_tag = {3'(next_random(north_random)), 2'b10, 3'(next_random(north_random) % 3)};
    north_last = last;
  endtask

  task automatic send_north_word(input bit last);
    bit taken;
    while (chance(north_random, north_gap_percent)) begin
      north_valid = 1'b0;
      core_wait(1);
    end
    offer_north_word(last);
    do begin
      @(posedge core_clk);
      taken = north_ready === 1'b1;
      #0.1;
    end while (!taken);
    north_valid = 1'b0;
  endtask

  task automatic send_north_packet(input int length);
    for (int i = 0; i < length; i++)
      send_north_word(i == length - 1);
  endtask

  // ---------------------------------------------------------------------------
  // Channel estimates

  always @(posedge core_clk) begin
    if (ce_valid === 1'b1 && ce_ready === 1'b1 && core_reset_acted && !core_in_reset) begin
      beats_accepted++;
      last_accept_cycle = cycle;
      if (stall_run >= RELEASE_STALL)
        releases.push_back(cycle);
      stall_run = 0;
    end else if (ce_valid === 1'b1) begin
      stall_run++;
    end else begin
      stall_run = 0;
    end
  end

  // The beat is withdrawn as soon as it is taken: a caller that has no next
  // beat ready must not offer this one twice.
  task automatic send_beat(input logic [127:0] data, input bit first, input bit last, output bit taken);
    while (chance(ce_random, ce_gap_percent)) begin
      ce_valid = 1'b0;
      core_wait(1);
    end
    ce_valid = 1'b1;
    ce_data = data;
    ce_first = first;
    ce_last = last;
    do begin
      @(posedge core_clk);
      taken = ce_ready === 1'b1;
      #0.1;
    end while (!taken && !feed_stop);
    ce_valid = 1'b0;
  endtask

  // A beat offered while the port must stay closed
  task automatic expect_port_closed(input int cycles, input string message);
    ce_valid = 1'b1;
    ce_data = {4{32'h12345678}};
    ce_first = 1'b1;
    ce_last = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (ce_ready === 1'b1)
        fail(message);
      #0.1;
    end
    ce_valid = 1'b0;
    ce_first = 1'b0;
  endtask

  // The enable bit cleared in mid-report holds the beat off until it is set again.
  task automatic send_beat_paused(input logic [127:0] data, input bit first, input bit last, output bit taken);
    cfg_write_reg(REG_CTRL, 32'h0);
    ce_valid = 1'b1;
    ce_data = data;
    ce_first = first;
    ce_last = last;
    taken = 1'b0;
    for (int i = 0; i < 64 && !taken; i++) begin
      @(posedge core_clk);
      taken = ce_ready === 1'b1;
      #0.1;
    end
    ce_valid = 1'b0;
    if (taken) begin
      fail("a beat was taken while the enable bit was clear in mid-report");
      cfg_write_reg(REG_CTRL, 32'h1);
    end else begin
      side_done = 1'b0;
      fork
        begin
          cfg_write_reg(REG_CTRL, 32'h1);
          side_done = 1'b1;
        end
      join_none
      send_beat(data, first, last, taken);
      while (!side_done)
        core_wait(1);
    end
  endtask

  // The enable bit cleared between reports makes the stager wait for
  // ce_first again, dropping beats without an error.
  task automatic drop_beats_between_reports();
    bit taken;
    cfg_write_reg(REG_CTRL, 32'h0);
    cfg_write_reg(REG_CTRL, 32'h1);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS waiting for ce_first after the enable bit toggled");
    for (int b = 0; b < 6; b++) begin
      send_beat(~case_beats[b], 1'b0, b == 5, taken);
      if (!taken)
        fail("a beat before ce_first was not taken");
    end
  endtask

  task automatic feed_case();
    bit taken;
    int index;
    for (int r = 0; r < case_reports && !feed_stop; r++) begin
      int beats;
      beats = 4 * report_vectors(r);
      while (!settings_ready[r] && !feed_stop)
        core_wait(1);
      if (r == gap_report && !feed_stop)
        drop_beats_between_reports();
      for (int s = 0; s < report_subbands(r) && !feed_stop; s++) begin
        for (int b = 0; b < beats && !feed_stop; b++) begin
          bit first;
          bit last;
          int fault;
          index = beat_base[r] + s * beats + b;
          first = s == 0 && b == 0;
          last = b == beats - 1;
          fault = 0;
          for (int f = 0; f < 4; f++)
            if (fault_beat[f] == index)
              fault = f + 1;
          case (fault)
            1: last = 1'b1;
            2: last = 1'b0;
            3: first = 1'b1;
            4: first = 1'b0;
            default: ;
          endcase
          if (index == pause_beat)
            send_beat_paused(case_beats[index], first, last, taken);
          else
            send_beat(case_beats[index], first, last, taken);
          if (!taken)
            break;
          beats_taken[r]++;
          if (s == 0 && b == 0) begin
            first_taken[r] = 1'b1;
            first_beat_cycle[r] = last_accept_cycle;
          end
          if (b == 0 && s < 32)
            subband_cycle[s] = last_accept_cycle;
          last_beat_cycle[r] = last_accept_cycle;
          if (fault != 0) begin
            fault_sent++;
            while (fault_checked < fault_sent && !feed_stop)
              core_wait(1);
          end
        end
      end
    end

    // Probe reports after the case, with the last report's settings, keep the
    // stager offered beats so that its stalls show when the input buffers free up.
    index = 0;
    probing = probe_on;
    while (probe_on && !feed_stop) begin
      int beats;
      beats = 4 * report_vectors(case_reports - 1);
      for (int b = 0; b < beats * report_subbands(case_reports - 1) && probe_on && !feed_stop; b++) begin
        send_beat(case_beats[index % beat_base[case_reports]], b == 0, b % beats == beats - 1, taken);
        index++;
      end
    end
    ce_valid = 1'b0;
    ce_first = 1'b0;
    ce_last = 1'b0;
    probing = 1'b0;
    feed_done = 1'b1;
  endtask

  task automatic write_settings(input int r);
    if (shadow_subbands != report_subbands(r))
      cfg_write_reg(REG_SUBBANDS, report_subbands(r));
    if (shadow_vectors != report_vectors(r))
      cfg_write_reg(REG_VECTORS, report_vectors(r));
    if (shadow_columns != report_columns(r))
      cfg_write_reg(REG_COLUMNS, report_columns(r));
    if (shadow_iters != report_iters(r))
      cfg_write_reg(REG_ITERS, report_iters(r));
    if (shadow_tolerance != report_tolerance(r))
      cfg_write_reg(REG_TOLERANCE, report_tolerance(r));
    if (shadow_carrier != report_carrier(r))
      cfg_write_reg(REG_CARRIER, report_carrier(r));
    if (report_cold(r))
      cfg_write_reg(REG_CTRL, 32'h3);
    else if (!shadow_enable)
      cfg_write_reg(REG_CTRL, 32'h1);
    block_carrier = 3'(report_carrier(r));
  endtask

  task automatic program_report(input int r);
    write_settings(r);
    settings_ready[r] = 1'b1;
  endtask

  // Settings of report r written while report r-1 is still in the phase that
  // write_point names. A write that misses the phase fails the run, because
  // the case would then test nothing.
  task automatic program_report_late(input int r);
    int previous;
    int total;
    longint start;
    string phase;
    string detail;
    previous = r - 1;
    total = beat_base[r] - beat_base[previous];
    case (write_point[r])
      WRITE_IN_RECEPTION: begin
        phase = "reception";
        while (beats_taken[previous] <= 4 * report_vectors(previous) && !feed_stop)
          core_wait(1);
      end
      WRITE_IN_ITERATIONS: begin
        phase = "iterations";
        while (beats_taken[previous] < total && !feed_stop)
          core_wait(1);
        core_wait(ITERATION_DELAY);
      end
      default: begin
        // the sink stalls, so the output outlasts the writes
        phase = "output";
        while (first_word_cycle[previous] < 0 && !feed_stop)
          core_wait(1);
        south_hold_low = 1'b1;
      end
    endcase
    if (feed_stop)
      return;

    start = cycle;
    write_settings(r);
    expect_reg(REG_CTRL, report_cold(r) ? 32'h3 : 32'h1, 32'hffffffff,
               $sformatf("CTRL after the settings of report %0d", r));
    case (write_point[r])
      WRITE_IN_RECEPTION: begin
        detail = $sformatf("%0d of its %0d beats taken", beats_taken[previous], total);
        if (beats_taken[previous] >= total)
          fail($sformatf("report %0d took its last beat before the settings of report %0d were written",
                         previous, r));
      end
      WRITE_IN_ITERATIONS: begin
        detail = $sformatf("last beat at cycle %0d", last_beat_cycle[previous]);
        if (first_word_cycle[previous] >= 0)
          fail($sformatf("report %0d started its output before the settings of report %0d were written",
                         previous, r));
      end
      default: begin
        detail = $sformatf("first word at cycle %0d", first_word_cycle[previous]);
        if (last_word_cycle[previous] >= 0)
          fail($sformatf("report %0d ended before the settings of report %0d were written", previous, r));
        south_hold_low = 1'b0;
      end
    endcase
    $display("settings of report %0d written in cycles %0d to %0d, in the %s of report %0d (%s)",
             r, start, cycle, phase, previous, detail);
    settings_ready[r] = 1'b1;
  endtask

  // Settings of report r+1 are written once report r has taken its own.
  task automatic program_later_reports();
    for (int r = 1; r < case_reports && !feed_stop; r++) begin
      while (!first_taken[r - 1] && !feed_stop)
        core_wait(1);
      if (!feed_stop && write_point[r] == WRITE_AFTER_FIRST)
        program_report(r);
      else if (!feed_stop)
        program_report_late(r);
    end
    writer_done = 1'b1;
  endtask

  // Every case starts from a core reset, as the reference model does.
  task automatic start_case(input string name);
    if (case_since_reset) begin
      pulse_core_reset(10);
      wait_core_out_of_reset();
    end
    case_since_reset = 1'b1;
    load_case(name);
    for (int r = 0; r < MAX_REPORTS; r++) begin
      first_taken[r] = 1'b0;
      settings_ready[r] = 1'b0;
      first_word_cycle[r] = -1;
      last_word_cycle[r] = -1;
      beats_taken[r] = 0;
    end
    feed_stop = 1'b0;
    exp_report = 0;
    exp_head = 0;
    exp_end = word_base[case_reports];
    program_report(0);
    feed_done = 1'b0;
    writer_done = 1'b0;
    fork
      feed_case();
      program_later_reports();
    join_none
  endtask

  // Both case processes see feed_stop before it falls again, so neither can
  // write stale settings into the next case.
  task automatic stop_feed();
    feed_stop = 1'b1;
    while (!feed_done || !writer_done)
      core_wait(1);
    feed_stop = 1'b0;
  endtask

  task automatic finish_case(input int limit);
    wait_words(limit, "report words");
    while (!feed_done || !writer_done)
      core_wait(1);
    core_wait(40);
    expect_reg(REG_REPORTS, reports_since_reset, 32'hffffffff, "REPORTS after the case");
    expect_reg(REG_STATUS, 32'h1, 32'hffffffff, "STATUS idle after the case");
  endtask

  task automatic run_case(input string name, input int limit);
    start_case(name);
    finish_case(limit);
  endtask

  // ---------------------------------------------------------------------------
  // Throughput figures
  //
  // Phase 2 of a report starts when its last covariance build ends, which at
  // the ports is when that build hands its input buffer back and the probe
  // beats offered after the report leave a stall of the stager. Phase 2 is taken
  // from the last such release (a stall of at least 32 cycles) after the
  // report's last beat to its header at the south port, so it includes the
  // formatter's first read. With tolerance 0 every subband runs to the
  // iteration limit, so S times the limit iterations were run.

  function automatic longint phase2_start(int r);
    longint start;
    start = -1;
    foreach (releases[i])
      if (releases[i] > last_beat_cycle[r] && releases[i] < first_word_cycle[r])
        start = releases[i];
    return start;
  endfunction

  task automatic report_figures(input int r, input string iteration_figure, input bit report_figure);
    longint start;
    longint phase2;
    int iterations;
    if (first_word_cycle[r] < 0 || last_word_cycle[r] < 0) begin
      fail("no figures, the report did not arrive");
      return;
    end
    if (report_tolerance(r) != 0) begin
      fail("no figures, the case has a tolerance and its iteration count is not seen at the ports");
      return;
    end
    start = phase2_start(r);
    if (start < 0) begin
      fail("no figures, no input buffer came free between the last beat and the report");
      return;
    end
    iterations = report_subbands(r) * report_iters(r);
    phase2 = first_word_cycle[r] - start;
    $display("phase 2 of report %0d: cycles %0d to %0d, %0d subband iterations", r, start,
             first_word_cycle[r], iterations);
    if (report_subbands(r) >= 3)
      $display("covariance build: %0d cycles a subband",
               subband_cycle[report_subbands(r) - 1] - subband_cycle[report_subbands(r) - 2]);
    $display("FIGURE %s %0d", iteration_figure, (phase2 + iterations / 2) / iterations);
    if (report_figure)
      $display("FIGURE report_cycles %0d", last_word_cycle[r] - last_beat_cycle[r]);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Sustained workload: the throughput figures and the activity for power
  task automatic test_workload();
    probe_on = 1'b1;
    start_case("workload");
    wait_words(200000, "workload");
    probe_on = 1'b0;
    report_figures(case_reports - 1, "iteration_cycles", 1'b1);
  endtask

  task automatic test_lone();
    probe_on = 1'b1;
    start_case("lone");
    wait_words(40000, "lone");
    probe_on = 1'b0;
    report_figures(0, "lone_iteration_cycles", 1'b0);
  endtask

  // Random gaps on ce_valid and south_ready
  task automatic test_stall();
    ce_gap_percent = 30;
    south_gap_percent = 40;
    run_case("small", 200000);
    ce_gap_percent = 10;
    south_gap_percent = 70;
    run_case("twin", 200000);
    ce_gap_percent = 50;
    south_gap_percent = 20;
    run_case("kchange", 200000);
  endtask

  // Core reset alone: in mid-subband, around register accesses, and during a report's output
  task automatic test_core_reset();
    logic [31:0] value;
    bit taken;

    // in mid-subband, with an error bit set just before
    fault_beat[0] = 1;
    fork
      begin
        while (fault_sent < 1)
          core_wait(1);
        expect_reg(REG_ERRORS, 32'h1, 32'hffffffff, "ERRORS after an early ce_last");
        fault_checked = 1;
      end
    join_none
    start_case("twin");
    while (beats_accepted < 4 * report_vectors(0) + 5)
      core_wait(1);
    fork
      stop_feed();
    join_none
    pulse_core_reset(20);
    fault_beat[0] = -1;
    fault_sent = 0;
    fault_checked = 0;

    // an access on both ports in the first cycle after the reset ends
    side_done = 1'b0;
    fork
      begin
        cfg_read_reg(REG_CARRIER, value);
        if (value !== 32'd0)
          fail($sformatf("CARRIER reads 0x%08h in the first access after a core reset", value));
        side_done = 1'b1;
      end
    join_none
    core_wait(1);
    expect_port_closed(100, "ce_ready is high after a core reset, before the enable bit is set");
    while (!side_done)
      core_wait(1);
    expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS after a core reset");
    expect_reg(REG_REPORTS, 32'h0, 32'hffffffff, "REPORTS after a core reset");
    expect_reg(REG_SUBBANDS, 32'h1, 32'hffffffff, "SUBBANDS after a core reset");
    expect_reg(REG_CTRL, 32'h0, 32'hffffffff, "CTRL after a core reset");
    expect_reg(REG_STATUS, 32'h5, 32'hffffffff, "STATUS after a core reset");

    // a write in the first cycle after a reset ends is kept
    pulse_core_reset(8);
    cfg_write_reg(REG_CARRIER, 32'h6);
    expect_reg(REG_CARRIER, 32'h6, 32'hffffffff, "CARRIER written in the first access after a core reset");

    // a read acknowledged just before a reset completes with its data
    cfg_write_reg(REG_CARRIER, 32'h5);
    cfg_claim();
    cfg_raise(1'b0, REG_CARRIER, 32'h0);
    cfg_wait_ack(value);
    #0.2;
    assert_core_reset();
    repeat (6) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b1 || cfg_rdata !== 32'h5)
        fail($sformatf("acknowledged read not held through a core reset: ack %b data 0x%08h",
                       cfg_ack, cfg_rdata));
    end
    #0.2;
    release_core_reset();
    repeat (4) @(posedge cfg_clk);
    if (cfg_ack !== 1'b1 || cfg_rdata !== 32'h5)
      fail($sformatf("acknowledged read lost after a core reset: ack %b data 0x%08h", cfg_ack, cfg_rdata));
    cfg_drop();
    cfg_busy = 1'b0;
    expect_reg(REG_CARRIER, 32'h0, 32'hffffffff, "CARRIER after the reset under a read");

    // a write raised during a reset is answered after it
    core_wait(1);
    #0.2;
    assert_core_reset();
    core_wait(3);
    cfg_claim();
    cfg_raise(1'b1, REG_CARRIER, 32'h3);
    repeat (8) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b0)
        fail("a request raised during a core reset was answered before the reset ended");
    end
    #0.3;
    release_core_reset();
    cfg_wait_ack(value);
    cfg_drop();
    cfg_busy = 1'b0;
    shadow_carrier = 3;
    expect_reg(REG_CARRIER, 32'h3, 32'hffffffff, "CARRIER written during a core reset");

    // and so is a read
    core_wait(1);
    #0.2;
    assert_core_reset();
    core_wait(3);
    fork
      begin
        core_wait(30);
        #0.2;
        release_core_reset();
      end
    join_none
    cfg_read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h when read during a core reset", value));
    while (core_rst_n !== 1'b1)
      core_wait(1);

    // beats before ce_first are dropped, without FIRST_MISS
    cfg_write_reg(REG_CTRL, 32'h1);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS waiting for ce_first after enable");
    for (int b = 0; b < 9; b++) begin
      send_beat(~case_beats[b], 1'b0, 1'b0, taken);
      if (!taken)
        fail("a beat before ce_first was not taken");
    end
    start_case("twin");
    finish_case(100000);
    expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS after dropped beats");

    // during a report's output while the next report comes in
    start_case("small");
    while (exp_head < word_base[1] + 10)
      core_wait(1);
    fork
      stop_feed();
    join_none
    pulse_core_reset(12);
    wait_core_out_of_reset();

    // in the iterations, found as in the throughput figures, then a clean case
    probe_on = 1'b1;
    start_case("lone");
    while (!(probing && releases.size() > 0 && releases[releases.size() - 1] > last_beat_cycle[0]))
      core_wait(1);
    core_wait(600);
    if (exp_head != 0)
      fail("the lone report came out before a reset could cut its iterations");
    probe_on = 1'b0;
    fork
      stop_feed();
    join_none
    pulse_core_reset(12);
    wait_core_out_of_reset();
    run_case("small", 200000);
  endtask

  // Register port reset alone, in mid-access, while the core runs a case
  task automatic test_cfg_reset();
    logic [31:0] value;
    start_case("twin");
    while (!first_taken[case_reports - 1])
      core_wait(1);
    repeat (20) @(posedge cfg_clk);

    // before the acknowledge, with the host dropping its request at the reset
    cfg_claim();
    cfg_raise(1'b0, REG_ID, 32'h0);
    @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    cfg_busy = 1'b0;
    cfg_read_reg(REG_CARRIER, value);
    if (value !== report_carrier(case_reports - 1))
      fail($sformatf("CARRIER reads 0x%08h in the first access after a register port reset", value));

    // after the acknowledge, in a write of an unchanged value
    cfg_claim();
    cfg_raise(1'b1, REG_CARRIER, report_carrier(case_reports - 1));
    cfg_wait_ack(value);
    #0.3;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    cfg_busy = 1'b0;
    cfg_read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h in the first access after a register port reset", value));
    expect_reg(REG_SUBBANDS, report_subbands(case_reports - 1), 32'hffffffff,
               "SUBBANDS kept through a register port reset");
    finish_case(100000);
  endtask

  task automatic check_field(input logic [11:0] address, input logic [31:0] written,
                             input logic [31:0] expected, input string name);
    cfg_write_reg(address, written);
    expect_reg(address, expected, 32'hffffffff, $sformatf("%s after writing 0x%08h", name, written));
  endtask

  task automatic test_regs();
    int pulses;
    logic [11:0] unmapped [0:11];

    // reset values
    expect_reg(REG_ID, ID_VALUE, 32'hffffffff, "ID");
    expect_reg(REG_CTRL, 32'h0, 32'hffffffff, "CTRL reset value");
    expect_reg(REG_CARRIER, 32'h0, 32'hffffffff, "CARRIER reset value");
    expect_reg(REG_SUBBANDS, 32'h1, 32'hffffffff, "SUBBANDS reset value");
    expect_reg(REG_VECTORS, 32'h1, 32'hffffffff, "VECTORS reset value");
    expect_reg(REG_COLUMNS, 32'h1, 32'hffffffff, "COLUMNS reset value");
    expect_reg(REG_ITERS, 32'h1, 32'hffffffff, "ITERS reset value");
    expect_reg(REG_TOLERANCE, 32'h0, 32'hffffffff, "TOLERANCE reset value");
    expect_reg(REG_STATUS, 32'h5, 32'hffffffff, "STATUS reset value");
    expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS reset value");
    expect_reg(REG_REPORTS, 32'h0, 32'hffffffff, "REPORTS reset value");

    // settings are clamped to their ranges, taking the whole written word
    for (int v = 0; v < 8; v++)
      check_field(REG_CARRIER, v, v, "CARRIER");
    check_field(REG_CARRIER, 8, 7, "CARRIER");
    check_field(REG_CARRIER, 32'h80000002, 7, "CARRIER");
    check_field(REG_SUBBANDS, 0, 1, "SUBBANDS");
    check_field(REG_SUBBANDS, 18, 18, "SUBBANDS");
    check_field(REG_SUBBANDS, 19, 18, "SUBBANDS");
    check_field(REG_SUBBANDS, 32'h20, 18, "SUBBANDS");
    check_field(REG_SUBBANDS, 32'hffffffff, 18, "SUBBANDS");
    check_field(REG_SUBBANDS, 7, 7, "SUBBANDS");
    check_field(REG_VECTORS, 0, 1, "VECTORS");
    check_field(REG_VECTORS, 64, 64, "VECTORS");
    check_field(REG_VECTORS, 65, 64, "VECTORS");
    check_field(REG_VECTORS, 32'h1000, 64, "VECTORS");
    check_field(REG_VECTORS, 37, 37, "VECTORS");
    check_field(REG_COLUMNS, 0, 1, "COLUMNS");
    check_field(REG_COLUMNS, 5, 4, "COLUMNS");
    check_field(REG_COLUMNS, 32'h102, 4, "COLUMNS");
    check_field(REG_COLUMNS, 3, 3, "COLUMNS");
    check_field(REG_ITERS, 0, 1, "ITERS");
    check_field(REG_ITERS, 9, 4, "ITERS");
    check_field(REG_ITERS, 4, 4, "ITERS");
    check_field(REG_ITERS, 2, 2, "ITERS");
    for (int v = 0; v < 16; v += 5)
      check_field(REG_TOLERANCE, v, v, "TOLERANCE");
    check_field(REG_TOLERANCE, 16, 15, "TOLERANCE");
    check_field(REG_TOLERANCE, 9, 9, "TOLERANCE");
    check_field(REG_CARRIER, 4, 4, "CARRIER");

    // read-only registers ignore writes
    cfg_write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, 32'hffffffff, "ID after a write");
    cfg_write_reg(REG_REPORTS, 32'h5a);
    expect_reg(REG_REPORTS, 32'h0, 32'hffffffff, "REPORTS after a write");
    cfg_write_reg(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h5, 32'hffffffff, "STATUS after a write");
    cfg_write_reg(REG_ERRORS, 32'hf);
    expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS after clearing nothing");

    // unmapped addresses, unaligned ones included, read 0 and take no write
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h024;
    unmapped[2] = 12'h028;
    unmapped[3] = 12'h02C;
    unmapped[4] = 12'h03C;
    unmapped[5] = 12'h040;
    unmapped[6] = 12'h808;
    unmapped[7] = 12'hFFC;
    unmapped[8] = 12'h009;
    unmapped[9] = 12'h012;
    unmapped[10] = 12'h005;
    unmapped[11] = 12'h418;
    foreach (unmapped[i]) begin
      cfg_write_reg(unmapped[i], 32'hffffffff);
      expect_reg(unmapped[i], 32'h0, 32'hffffffff, $sformatf("unmapped address 0x%03h", unmapped[i]));
    end
    expect_reg(REG_CTRL, 32'h0, 32'hffffffff, "CTRL after unmapped writes");
    expect_reg(REG_CARRIER, 32'h4, 32'hffffffff, "CARRIER after unmapped writes");
    expect_reg(REG_SUBBANDS, 32'h7, 32'hffffffff, "SUBBANDS after unmapped writes");
    expect_reg(REG_VECTORS, 32'd37, 32'hffffffff, "VECTORS after unmapped writes");
    expect_reg(REG_COLUMNS, 32'h3, 32'hffffffff, "COLUMNS after unmapped writes");
    expect_reg(REG_ITERS, 32'h2, 32'hffffffff, "ITERS after unmapped writes");
    expect_reg(REG_TOLERANCE, 32'h9, 32'hffffffff, "TOLERANCE after unmapped writes");

    // a request dropped before its acknowledge is still carried out, with a one-cycle acknowledge
    cfg_claim();
    cfg_early_drop = 1'b1;
    pulses = cfg_ack_pulses;
    cfg_raise(1'b1, REG_CARRIER, 32'h6);
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b0;
    repeat (20) @(posedge cfg_clk);
    if (cfg_ack_pulses != pulses + 1 || cfg_ack !== 1'b0)
      fail($sformatf("%0d acknowledge pulses for a request dropped early", cfg_ack_pulses - pulses));
    cfg_early_drop = 1'b0;
    cfg_busy = 1'b0;
    shadow_carrier = 6;
    expect_reg(REG_CARRIER, 32'h6, 32'hffffffff, "CARRIER written by a request dropped early");

    // the stager takes nothing while the enable bit is clear
    expect_port_closed(60, "a beat was taken while the enable bit was clear");

    // CTRL fields, and a cold start pending until a report takes it
    cfg_write_reg(REG_CTRL, 32'hfffffff0);
    expect_reg(REG_CTRL, 32'h0, 32'hffffffff, "CTRL after writing other bits");
    cfg_write_reg(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h3, 32'hffffffff, "CTRL with a pending cold start");
    cfg_write_reg(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h3, 32'hffffffff, "CTRL pending cold start after writing 0 to it");
    expect_reg(REG_STATUS, 32'h5, 32'hffffffff, "STATUS enabled and waiting for ce_first");
    start_case("small");
    while (!first_taken[0])
      core_wait(1);
    expect_reg(REG_CTRL, 32'h1, 32'hffffffff, "CTRL after the report took the cold start");
    expect_reg(REG_STATUS, 32'h2, 32'h6, "STATUS busy and not waiting while a report runs");
    finish_case(200000);

    // clearing the enable bit closes the port again
    cfg_write_reg(REG_CTRL, 32'h0);
    core_wait(2);
    expect_port_closed(60, "a beat was taken after the enable bit was cleared");
    expect_reg(REG_STATUS, 32'h5, 32'hffffffff, "STATUS after the enable bit was cleared");

    test_late_settings();
  endtask

  // Settings written while a report runs, in its iterations, its output and
  // its reception, each time S, N, K, the iteration limit and a cold start. The
  // running report keeps what it latched with ce_first and the next report
  // takes the new values, so both match the model. Each warm report after
  // a cold one shows that the cold start was used up.
  task automatic test_late_settings();
    write_point[2] = WRITE_IN_ITERATIONS;
    write_point[4] = WRITE_IN_OUTPUT;
    write_point[6] = WRITE_IN_RECEPTION;
    run_case("latching", 200000);
    for (int r = 0; r < MAX_REPORTS; r++)
      write_point[r] = WRITE_AFTER_FIRST;
  endtask

  // ce_* protocol errors and the enable bit in mid-traffic. Framing follows
  // the beat count, so the reports still match the model.
  task automatic test_protocol();
    load_case("small");
    fault_beat[0] = 1;
    fault_beat[1] = 4 * report_vectors(0) - 1;
    fault_beat[2] = 4 * report_vectors(0) + 2;
    fault_beat[3] = beat_base[1];
    pause_beat = beat_base[2] + 4 * report_vectors(2) + 1;
    gap_report = 4;
    fork
      begin
        for (int f = 0; f < 4; f++) begin
          while (fault_sent <= f)
            core_wait(1);
          case (f)
            0: begin
              expect_reg(REG_ERRORS, 32'h1, 32'hffffffff, "ERRORS after ce_last early");
              cfg_write_reg(REG_ERRORS, 32'h1);
              expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS after clearing LAST_EARLY");
            end
            1: begin
              expect_reg(REG_ERRORS, 32'h2, 32'hffffffff, "ERRORS after ce_last missing");
              cfg_write_reg(REG_ERRORS, 32'h1);
              expect_reg(REG_ERRORS, 32'h2, 32'hffffffff, "ERRORS after clearing another bit");
              cfg_write_reg(REG_ERRORS, 32'h2);
              expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS after clearing LAST_MISS");
            end
            2: begin
              expect_reg(REG_ERRORS, 32'h4, 32'hffffffff, "ERRORS after ce_first in mid-report");
              cfg_write_reg(REG_ERRORS, 32'h0);
              expect_reg(REG_ERRORS, 32'h4, 32'hffffffff, "ERRORS after writing 0");
            end
            3: begin
              expect_reg(REG_ERRORS, 32'hc, 32'hffffffff, "ERRORS after ce_first missing");
              cfg_write_reg(REG_ERRORS, 32'hc);
              expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS after clearing both");
            end
          endcase
          fault_checked = f + 1;
        end
      end
    join_none
    run_case("small", 200000);
    expect_reg(REG_ERRORS, 32'h0, 32'hffffffff, "ERRORS after a pause and dropped beats");
    for (int f = 0; f < 4; f++)
      fault_beat[f] = -1;
    pause_beat = -1;
    gap_report = -1;
    if (fault_checked != 4)
      fail("not every protocol error was checked");
  endtask

  // Report chain: north traffic alone, back-pressure, the time-out, and insertion
  task automatic test_chain();
    longint hold_until;
    longint report_delay;
    int held;

    cfg_write_reg(REG_CARRIER, 32'h2);
    block_carrier = 3'd2;

    // pass-through latency with nothing to insert
    check_north_latency = 1'b1;
    north_gap_percent = 30;
    for (int p = 0; p < 30; p++)
      send_north_packet(1 + next_random(test_random) % 12);
    core_wait(10);
    check_north_latency = 1'b0;
    if (north_latency_checked == 0 || north_words.size() != 0)
      fail($sformatf("north traffic: %0d words timed, %0d still missing", north_latency_checked,
                     north_words.size()));

    // back-pressure from the south
    south_gap_percent = 60;
    for (int p = 0; p < 30; p++)
      send_north_packet(1 + next_random(test_random) % 12);
    core_wait(100);
    south_gap_percent = 0;
    if (north_words.size() != 0)
      fail($sformatf("north traffic under back-pressure: %0d words missing", north_words.size()));

    // a stalled sink: three words held at most, and no time-out while north_ready is low
    north_gap_percent = 0;
    south_hold_low = 1'b1;
    core_wait(4);
    for (int i = 0; i < 3; i++)
      send_north_word(1'b0);
    repeat (1200) begin
      @(posedge core_clk);
      if (north_ready !== 1'b0)
        fail("north_ready is high with three words held under a stalled sink");
      #0.1;
    end
    offer_north_word(1'b0);
    core_wait(50);
    held = north_words.size();
    if (held != 3)
      fail($sformatf("%0d north words taken under a stalled sink, expected 3", held));
    south_hold_low = 1'b0;
    do begin
      @(posedge core_clk);
      held = north_ready === 1'b1;
      #0.1;
    end while (!held);
    north_valid = 1'b0;
    send_north_word(1'b1);
    core_wait(20);
    if (aborts_seen != 0 || north_words.size() != 0)
      fail("a stalled sink cut the north packet");

    // a north packet that stops in mid-flight is closed by an abort word
    abort_allowed = 1'b1;
    for (int i = 0; i < 3; i++)
      send_north_word(1'b0);
    core_wait(100);
    expect_reg(REG_STATUS, 32'h0, 32'h1, "STATUS chain busy with an open north packet");
    core_wait(ABORT_DELAY);
    if (aborts_seen != 1)
      fail($sformatf("%0d abort words after a north packet stopped for %0d cycles", aborts_seen,
                     ABORT_DELAY + 100));
    else if (abort_cycle - last_north_cycle != ABORT_DELAY)
      fail($sformatf("abort word %0d cycles after the last north word, expected %0d",
                     abort_cycle - last_north_cycle, ABORT_DELAY));
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS chain idle after the abort");
    abort_allowed = 1'b0;

    // the report alone, to learn when it is ready
    run_case("twin", 100000);
    report_delay = first_word_cycle[case_reports - 1] - last_beat_cycle[case_reports - 1];

    // again, with a slow north packet open across that moment
    start_case("twin");
    while (!feed_done)
      core_wait(1);
    hold_until = last_beat_cycle[case_reports - 1] + report_delay + 300;
    while (cycle < hold_until) begin
      send_north_word(1'b0);
      core_wait(100 + next_random(north_random) % 200);
    end
    send_north_word(1'b1);

    // mixed traffic with back-pressure while the report goes out
    south_gap_percent = 30;
    north_gap_percent = 40;
    while (exp_head < exp_end)
      send_north_packet(1 + next_random(test_random) % 20);
    finish_case(100000);
    core_wait(100);
    if (north_words.size() != 0)
      fail($sformatf("%0d north words never reached the south port", north_words.size()));
  endtask

  // The cases with a purpose of their own, each from a core reset
  task automatic test_cases();
    int group;
    if (!$value$plusargs("group=%d", group))
      group = 1;
    if (group == 1) begin
      run_case("uneven", 100000);
      run_case("degenerate", 100000);
      run_case("kchange", 100000);
      run_case("crosspol", 100000);
      run_case("pivots", 100000);
    end else if (group == 2) begin
      run_case("saturation", 200000);
      south_gap_percent = 50;
      run_case("twin", 100000);

      // a sink stalled in the first report: the next report's iterations
      // must wait until its vectors have been read
      south_gap_percent = 0;
      stall_sink_in_case("twin", 5, 8000);
    end else if (group == 3) begin
      run_case("floor", 100000);
      run_case("rank", 100000);
      run_case("widest", 100000);
    end else begin
      fail($sformatf("unknown group %0d", group));
    end
  endtask

  // The sink holds south_ready low for a while once a case has sent some words
  task automatic stall_sink_in_case(input string name, input int words, input int cycles);
    start_case(name);
    while (exp_head < words)
      core_wait(1);
    south_hold_low = 1'b1;
    core_wait(cycles);
    south_hold_low = 1'b0;
    finish_case(100000);
  endtask

  // A north packet is kept open across the end of a case's iterations, with a
  // word every few hundred cycles so that it never times out. The reports
  // wait for it, and STATUS must show them busy all the while.
  task automatic hold_north_packet(input string name, input int hold);
    longint hold_until;
    logic [31:0] status;
    start_case(name);
    send_north_word(1'b0);
    while (!feed_done) begin
      core_wait(100 + next_random(north_random) % 200);
      send_north_word(1'b0);
    end
    hold_until = cycle + hold;
    while (cycle < hold_until) begin
      core_wait(20 + next_random(north_random) % 200);
      cfg_read_reg(REG_STATUS, status);
      if (status !== 32'h2)
        fail($sformatf("STATUS reads 0x%08h while case %s waits behind a north packet", status, name));
      if (exp_head != 0)
        fail($sformatf("case %s sent a word inside a north packet", name));
      send_north_word(1'b0);
    end
    send_north_word(1'b1);
    finish_case(100000);
    if (north_words.size() != 0)
      fail($sformatf("%0d north words never reached the south port", north_words.size()));
  endtask

  // Reports that have ended but not yet gone out
  task automatic test_handoff();
    // a lone report, finished long before the chain is free
    hold_north_packet("crosspol", 5000);

    // the second report is built while the first waits, and its iterations
    // must not start before the formatter has read the first
    hold_north_packet("twin", 5000);

    // five short reports behind a sink stalled from the first word on
    stall_sink_in_case("relay", 1, 6000);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  bit test_started = 1'b0;

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    ce_valid = 1'b0;
    ce_data = '0;
    ce_first = 1'b0;
    ce_last = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    north_valid = 1'b0;
    north_data = '0;
    north_tag = '0;
    north_last = 1'b0;
    south_ready = 1'b0;

    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_acted = 1'b0;
    core_in_reset = 1'b0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_reset_acted = 1'b0;
    cfg_in_reset = 1'b0;
    case_since_reset = 1'b0;
    cfg_busy = 1'b0;
    cfg_early_drop = 1'b0;
    cfg_ack_pulses = 0;
    prev_cfg_ack = 1'b0;
    prev_cfg_req = 1'b0;
    reset_shadow();

    case_reports = 0;
    exp_head = 0;
    exp_end = 0;
    exp_report = 0;
    south_owner = OWNER_NONE;
    north_due = 1'b0;
    abort_allowed = 1'b0;
    aborts_seen = 0;
    abort_cycle = 0;
    check_north_latency = 1'b0;
    north_latency_checked = 0;
    last_north_cycle = 0;
    south_gap_percent = 0;
    south_hold_low = 1'b0;
    block_carrier = 3'd0;
    prev_south_word = '0;
    prev_south_held = 1'b0;

    ce_gap_percent = 0;
    north_gap_percent = 0;
    feed_stop = 1'b0;
    feed_done = 1'b1;
    writer_done = 1'b1;
    probe_on = 1'b0;
    probing = 1'b0;
    beats_accepted = 0;
    side_done = 1'b0;
    last_accept_cycle = 0;
    stall_run = 0;
    fault_sent = 0;
    fault_checked = 0;
    for (int f = 0; f < 4; f++)
      fault_beat[f] = -1;
    pause_beat = -1;
    gap_report = -1;
    for (int r = 0; r < MAX_REPORTS; r++)
      write_point[r] = WRITE_AFTER_FIRST;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ce_random = 32'h9e3779b9 ^ seed;
    south_random = 32'h7f4a7c15 ^ (seed << 8);
    north_random = 32'h94d049bb ^ (seed << 16);
    test_random = 32'h2545f491 ^ (seed << 4);
    $display("test %s, seed %0d, core_clk %.3f ns", test_name, seed, core_period);

    // power-on reset of both domains
    repeat (8) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    release_core_reset();
    wait_core_out_of_reset();
    repeat (4) @(posedge cfg_clk);
    core_wait(1);

    if (!(test_name inside {"workload", "lone", "stall", "core_reset", "cfg_reset", "regs", "protocol", "chain", "cases", "handoff"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1'b1;
  end

  // Each test runs in an initial block of its own, started once the resets
  // above are done, so that the simulator builds each test as a process of
  // its own rather than one process that holds every test.
  task automatic end_test();
    core_wait(20);
    finish_run();
  endtask

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lone") begin
      test_lone();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stall") begin
      test_stall();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "regs") begin
      test_regs();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "protocol") begin
      test_protocol();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "chain") begin
      test_chain();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      end_test();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "handoff") begin
      test_handoff();
      end_test();
    end
  end


endmodule
