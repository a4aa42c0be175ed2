// Scheduler. It owns the lanes and runs the three phases of each report. The
// build streams a subband's vectors through the lanes one 4x4 block at a time,
// reading the next vector's two beat words while the lanes work on the current
// one. The iterations keep two subbands in two slots, so the lanes compute the
// product of one slot while the Gram-Schmidt unit finishes the other, and each
// finished subband frees its slot for the next. The report then goes to the
// formatter, together with the settings it was built with. On three lanes a
// product with four columns runs three steps in every four cycles.

module evd_sched
  import evd_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             buffer_full,
  input  buffer_info_t [1:0]     buffer_info,
  output logic [1:0]             buffer_release,
  output logic                   build_read,
  output logic                   build_read_buffer,
  output logic [7:0]             build_read_addr,
  input  logic [1:0][127:0]      inbuf_rdata,
  input  logic                   receiving,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_last,
  output logic                   lane_conj,
  output logic                   lane_product,
  output logic [LANES-1:0]       lane_held,
  output logic [LANES-1:0][2:0]  lane_acc_sel,
  output logic [LANES-1:0][1:0]  lane_a_sel,
  output logic [LANES-1:0][1:0]  lane_b_sel,
  output logic [127:0]           lane_a_word,
  output logic [127:0]           lane_b_word,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][2:0]  result_sel,
  input  logic [LANES-1:0][39:0] result_re,
  input  logic [LANES-1:0][39:0] result_im,

  output logic                   block_valid,
  output logic [1:0]             block_row,
  output logic [1:0]             block_col,
  output logic [4:0]             block_subband,
  output logic                   block_last,
  input  logic                   block_done,
  input  logic                   subband_built,
  output logic                   cov_read,
  output logic [4:0]             cov_read_subband,
  output logic [3:0]             cov_read_row,
  output logic [3:0]             cov_read_col,
  output logic [4:0]             exponent_subband,
  input  logic [4:0]             exponent,
  input  logic                   build_sat,
  input  logic [4:0]             build_sat_subband,
  input  logic                   scale_sat,
  input  logic [4:0]             scale_sat_subband,

  output logic                   eig_request,
  output logic                   eig_write,
  output logic                   eig_bank,
  output logic [7:0]             eig_addr,
  output logic [127:0]           eig_wdata,
  output logic [3:0]             eig_start_cols,
  output logic [3:0]             eig_zero_cols,
  input  logic [127:0]           vector_row,
  output logic [1:0][4:0]        slot_subband,
  input  logic                   v_valid,
  input  logic                   v_slot,

  output logic                   gram_start,
  output logic                   gram_slot,
  output logic [2:0]             gram_cols,
  input  logic                   gram_ready,
  output logic                   y_valid,
  output logic [127:0]           y_data,
  output logic                   scratch_wen,
  output logic [5:0]             scratch_waddr,
  output logic [63:0]            scratch_wdata,
  input  logic                   gs_done,
  input  logic                   gs_done_slot,
  input  logic [127:0]           gs_done_lambda,
  input  logic [3:0]             gs_done_degen,

  output logic                   fmt_start,
  output logic [4:0]             fmt_subbands,
  output logic [2:0]             fmt_cols,
  output logic [2:0]             fmt_carrier,
  output logic [7:0]             fmt_seq,
  input  logic                   fmt_busy,
  input  logic                   report_sent,
  output logic                   busy
);

  localparam int OFF_OPS = (16 + LANES - 1) / LANES;
  localparam int DIAG_OPS = (10 + LANES - 1) / LANES;
  localparam int LAST_PAIR = 9;

  // blocks of the build, row block by row block
  function automatic logic [1:0] pair_row(input logic [3:0] pair);
    if (pair < 4'd4) begin
      return 2'd0;
    end else if (pair < 4'd7) begin
      return 2'd1;
    end else if (pair < 4'd9) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] pair_col(input logic [3:0] pair);
    case (pair)
      4'd0: return 2'd0;
      4'd1: return 2'd1;
      4'd2: return 2'd2;
      4'd3: return 2'd3;
      4'd4: return 2'd1;
      4'd5: return 2'd2;
      4'd6: return 2'd3;
      4'd7: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // row and column of entry e of a diagonal block
  function automatic logic [3:0] diagonal_entry(input logic [4:0] entry);
    case (entry)
      5'd0: return {2'd0, 2'd0};
      5'd1: return {2'd0, 2'd1};
      5'd2: return {2'd0, 2'd2};
      5'd3: return {2'd0, 2'd3};
      5'd4: return {2'd1, 2'd1};
      5'd5: return {2'd1, 2'd2};
      5'd6: return {2'd1, 2'd3};
      5'd7: return {2'd2, 2'd2};
      5'd8: return {2'd2, 2'd3};
      default: return {2'd3, 2'd3};
    endcase
  endfunction

  // phases
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_BUILD,
    PHASE_WAIT,
    PHASE_ITERATE
  } phase_t;

  phase_t     phase;
  settings_t  report;
  logic [4:0] issued_subbands;
  logic [4:0] built_subbands;
  logic [4:0] ended_subbands;
  logic       iterations_over;

  // ---------------------------------------------------------------------------
  // covariance build

  logic       build_active;
  logic       build_buffer;
  logic [4:0] build_subband;
  logic       prologue;
  logic [3:0] pair;
  logic [5:0] vector;
  logic [2:0] op;
  logic       drain_pending;
  logic       build_start;

  buffer_info_t next_info;

  assign next_info = buffer_info[build_buffer];
  assign build_start = !build_active && buffer_full[build_buffer]
                       && (phase == PHASE_IDLE || (phase == PHASE_BUILD && issued_subbands != report.subbands));

  // the vector after the current one
  logic       current_diag;
  logic       last_vector;
  logic       has_next;
  logic [3:0] next_pair;
  logic [5:0] next_vector;
  logic       next_diag;
  logic [2:0] real_ops;
  logic [2:0] vector_ops;
  logic       final_op;
  logic       stall_build;
  logic       build_issue;

  assign current_diag = pair_row(pair) == pair_col(pair);
  assign last_vector = vector == 6'(report.vectors - 7'd1);
  assign has_next = prologue || !(pair == 4'(LAST_PAIR) && last_vector);
  assign next_pair = prologue ? 4'd0 : (last_vector ? pair + 4'd1 : pair);
  assign next_vector = (prologue || last_vector) ? 6'd0 : vector + 6'd1;
  assign next_diag = pair_row(next_pair) == pair_col(next_pair);
  assign real_ops = prologue ? 3'd0 : (current_diag ? 3'(DIAG_OPS) : 3'(OFF_OPS));

  // Two reads need three cycles, one for the staged b word, so a short
  // diagonal vector in front of an off-diagonal one is padded.
  always_comb begin
    vector_ops = real_ops;
    if (has_next && !next_diag && vector_ops < 3'd3) begin
      vector_ops = 3'd3;
    end else if (has_next && vector_ops < 3'd2) begin
      vector_ops = 3'd2;
    end
  end

  assign final_op = op == vector_ops - 3'd1;
  assign stall_build = op == 3'd0 && !prologue && last_vector && drain_pending;
  assign build_issue = build_active && !stall_build;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      build_buffer <= 1'b0;
      prologue <= 1'b0;
      pair <= '0;
      vector <= '0;
      op <= '0;
    end else begin
      if (build_start) begin
        build_active <= 1'b1;
        prologue <= 1'b1;
        pair <= '0;
        vector <= '0;
        op <= '0;
      end else if (build_issue) begin
        if (!final_op) begin
          op <= op + 3'd1;
        end else if (!has_next) begin
          build_active <= 1'b0;
          build_buffer <= !build_buffer;
        end else begin
          op <= '0;
          prologue <= 1'b0;
          pair <= next_pair;
          vector <= next_vector;
        end
      end
    end
  end

  logic subband_clk;

  evd_clock_gate u_subband_gate (
    .clk     (clk),
    .enable  (build_start),
    .test_en (scan_en),
    .gclk    (subband_clk)
  );

  always_ff @(posedge subband_clk) begin
    build_subband <= next_info.subband;
  end

  // lane operations of the build
  logic [LANES-1:0]      build_valid;
  logic [LANES-1:0][1:0] build_a_sel;
  logic [LANES-1:0][1:0] build_b_sel;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] entry;
      logic [3:0] place;
      entry = 5'(op * LANES + l);
      place = current_diag ? diagonal_entry(entry) : entry[3:0];
      build_valid[l] = op < real_ops && entry < (current_diag ? 5'd10 : 5'd16);
      build_a_sel[l] = place[3:2];
      build_b_sel[l] = place[1:0];
    end
  end

  // reads of the next vector: the b word three cycles before its end, the
  // a word two cycles before
  logic       read_b_now;
  logic       read_a_now;
  logic       load_staged;
  logic       load_operands;
  logic       operands_off;

  assign read_b_now = build_issue && has_next && !next_diag && op == vector_ops - 3'd3;
  assign read_a_now = build_issue && has_next && op == vector_ops - 3'd2;

  // read data arrive one cycle after the read
  logic read_b_1;
  logic read_a_1;
  logic next_off_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_read <= 1'b0;
      read_b_1 <= 1'b0;
      read_a_1 <= 1'b0;
      load_staged <= 1'b0;
      load_operands <= 1'b0;
    end else begin
      build_read <= read_b_now || read_a_now;
      read_b_1 <= read_b_now;
      read_a_1 <= read_a_now;
      load_staged <= read_b_1;
      load_operands <= read_a_1;
    end
  end

  always_ff @(posedge clk) begin
    build_read_buffer <= build_buffer;
    build_read_addr <= {next_vector, read_b_now ? pair_col(next_pair) : pair_row(next_pair)};
    next_off_1 <= !next_diag;
    operands_off <= next_off_1;
  end

  // Block results drain one entry a cycle, so the last vector of a block
  // waits until the previous block has left the covariance store.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      drain_pending <= 1'b0;
      buffer_release <= '0;
    end else begin
      block_valid <= build_issue && !prologue && last_vector && op == 3'd0;
      buffer_release <= '0;
      if (build_issue && !prologue && last_vector && op == 3'd0) begin
        drain_pending <= 1'b1;
        if (pair == 4'(LAST_PAIR)) begin
          buffer_release[build_buffer] <= 1'b1;
        end
      end else if (block_done) begin
        drain_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    block_row <= pair_row(pair);
    block_col <= pair_col(pair);
    block_subband <= build_subband;
    block_last <= pair == 4'(LAST_PAIR);
  end

  // ---------------------------------------------------------------------------
  // report phases

  logic [MAX_SUBBANDS-1:0]      vectors_valid;
  logic [MAX_SUBBANDS-1:0][3:0] degenerate;
  logic [MAX_SUBBANDS-1:0]      saturated;
  logic [2:0]                   previous_cols;
  logic                         report_cold;
  logic [4:0]                   next_subband;
  logic [1:0]                   formatter_hold;
  logic                         formatter_free;
  logic                         reporting;
  logic                         iterate_start;
  logic                         iterate_end;
  logic                         finishing;
  logic [4:0]                   pending_subband;
  logic                         product_sat;

  assign formatter_free = formatter_hold == '0 && !fmt_busy;
  assign iterate_start = phase == PHASE_WAIT && formatter_free;

  logic report_clk;

  evd_clock_gate u_report_gate (
    .clk     (clk),
    .enable  (build_start && phase == PHASE_IDLE),
    .test_en (scan_en),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report <= next_info.settings;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      issued_subbands <= '0;
      built_subbands <= '0;
    end else begin
      if (build_start) begin
        issued_subbands <= phase == PHASE_IDLE ? 5'd1 : issued_subbands + 5'd1;
      end
      if (build_start && phase == PHASE_IDLE) begin
        phase <= PHASE_BUILD;
        built_subbands <= '0;
      end else if (subband_built) begin
        built_subbands <= built_subbands + 5'd1;
      end
      if (phase == PHASE_BUILD && built_subbands == report.subbands) begin
        phase <= PHASE_WAIT;
      end
      if (iterate_start) begin
        phase <= PHASE_ITERATE;
      end
      if (iterate_end) begin
        phase <= PHASE_IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // iteration slots

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_READY,
    SLOT_PRODUCT,
    SLOT_ORTHO
  } slot_state_t;

  slot_state_t [1:0]       slot_state;
  logic [1:0][2:0]         slot_iteration;
  logic [1:0]              slot_cold;
  logic [1:0][3:0][31:0]   slot_previous;

  logic       fill;
  logic       fill_slot;

  assign fill = phase == PHASE_ITERATE && next_subband != report.subbands
                && (slot_state[0] == SLOT_FREE || slot_state[1] == SLOT_FREE);
  assign fill_slot = slot_state[0] != SLOT_FREE;

  // product issue, with counters that wrap to zero at the end of each product
  logic       product_active;
  logic       product_slot;
  logic [3:0] product_row;
  logic [3:0] product_col;
  logic       gram_started;
  logic       last_slot;
  logic       product_start;
  logic       start_slot;
  logic       issue_slot;
  logic [4:0] product_subband;
  logic       bank_taken;
  logic       stall_product;
  logic       product_issue;
  logic       product_fetch;
  logic       product_end;
  logic [1:0] pending_products;
  logic [1:0] pending_slot;
  logic       row_held;

  // With more columns than lanes (K = 4 on three lanes), the four operations
  // of a step (i, j) are spread so that three steps take four cycles. Beats 0
  // to 2 of every four read a step and beat 3 reads none. Lane l keeps column
  // l, and on beat b the column 3 operation of the held step goes to lane
  // b - 1, so column 3 of a row ends as three partial sums, one in each lane.
  logic       spread;
  logic [1:0] product_beat;
  logic       steps_done;
  logic       step_due;

  assign spread = LANES < 4 && report.cols > 3'(LANES);
  assign step_due = !spread || (product_beat != 2'd3 && !steps_done);

  always_comb begin
    start_slot = last_slot;
    if (slot_state[!last_slot] == SLOT_READY) begin
      start_slot = !last_slot;
    end
  end

  assign product_start = phase == PHASE_ITERATE && !product_active && !finishing
                         && (slot_state[0] == SLOT_READY || slot_state[1] == SLOT_READY);
  assign issue_slot = product_active ? product_slot : start_slot;
  assign product_subband = slot_subband[issue_slot];

  // A row write of the Gram-Schmidt unit wins the bank port, so a read of
  // that bank waits a cycle.
  assign bank_taken = v_valid && slot_subband[v_slot][0] == product_subband[0];

  // A finished row waits in the collector until the Gram accumulation of its
  // product has been started, and the last step of the next row waits for
  // that row to leave.
  assign stall_product = (step_due && bank_taken) || finishing
                         || (step_due && product_row != 4'd0 && product_col == 4'd15 && row_held);
  assign product_issue = (product_active || product_start) && !stall_product;
  assign product_fetch = product_issue && step_due;
  assign product_end = spread ? product_issue && steps_done
                              : product_fetch && product_row == 4'd15 && product_col == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_slot <= 1'b0;
      product_row <= '0;
      product_col <= '0;
      gram_started <= 1'b0;
      last_slot <= 1'b1;
      gram_start <= 1'b0;
    end else begin
      gram_start <= 1'b0;
      if (product_start) begin
        product_active <= 1'b1;
        product_slot <= start_slot;
        last_slot <= start_slot;
        gram_started <= 1'b0;
      end
      if (product_fetch) begin
        product_col <= product_col + 4'd1;
        if (product_col == 4'd15) begin
          product_row <= product_row + 4'd1;
        end
      end
      if (product_end) begin
        product_active <= 1'b0;
      end
      if (product_active && !gram_started && gram_ready && pending_products == 2'd1) begin
        gram_started <= 1'b1;
        gram_start <= 1'b1;
      end
    end
  end

  // The last step is read on beat 0, and the next beat ends the product.
  if (LANES < 4) begin : g_beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product_beat <= '0;
        steps_done <= 1'b0;
      end else if (product_end) begin
        product_beat <= '0;
        steps_done <= 1'b0;
      end else if (product_issue && spread) begin
        product_beat <= product_beat + 2'd1;
        if (product_fetch && product_row == 4'd15 && product_col == 4'd15) begin
          steps_done <= 1'b1;
        end
      end
    end
  end else begin : g_no_beat
    assign product_beat = '0;
    assign steps_done = 1'b0;
  end

  assign gram_slot = product_slot;
  assign gram_cols = report.cols;

  // The unit's done outputs are registered first, then convergence is
  // decided in one cycle.
  logic         done_1;
  logic         done_slot_1;
  logic [127:0] lambda_1;
  logic [3:0]   degenerate_1;
  logic         done_clk;
  logic [3:0]   converged;
  logic         all_converged;
  logic [2:0]   iteration_count;
  logic         subband_end;
  logic [4:0]   done_subband;

  evd_clock_gate u_done_gate (
    .clk     (clk),
    .enable  (gs_done),
    .test_en (scan_en),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_slot_1 <= gs_done_slot;
    lambda_1 <= gs_done_lambda;
    degenerate_1 <= gs_done_degen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_1 <= 1'b0;
    end else begin
      done_1 <= gs_done;
    end
  end

  assign done_subband = slot_subband[done_slot_1];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [31:0] latest;
      logic [31:0] earlier;
      logic [31:0] change;
      logic [31:0] bound;
      latest = lambda_1[32*k +: 32];
      earlier = slot_previous[done_slot_1][k];
      change = latest >= earlier ? latest - earlier : earlier - latest;
      bound = latest >> report.tolerance;
      converged[k] = degenerate_1[k] || 3'(k) >= report.cols
                     || (report.tolerance != '0 && change < bound);
    end
  end

  assign all_converged = converged == 4'hf;
  assign iteration_count = slot_iteration[done_slot_1] + 3'd1;
  assign subband_end = all_converged || iteration_count == report.iters;

  // The eigenvalues of a finished subband wait here for their bank write,
  // which row writes of the other slot can hold up past its own done.
  logic         final_clk;
  logic [127:0] final_lambda;

  evd_clock_gate u_final_gate (
    .clk     (clk),
    .enable  (done_1 && subband_end),
    .test_en (scan_en),
    .gclk    (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_lambda <= lambda_1;
  end

  // result words of a finished subband, two writes
  logic       finish_slot;
  logic       finish_step;
  logic [4:0] finish_subband;
  logic       finish_blocked;
  logic       finish_issue;

  assign finish_subband = slot_subband[finish_slot];
  assign finish_blocked = v_valid && slot_subband[v_slot][0] == finish_subband[0];
  assign finish_issue = finishing && !finish_blocked;
  assign exponent_subband = finish_subband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finish_slot <= 1'b0;
      finish_step <= 1'b0;
    end else begin
      if (done_1 && subband_end) begin
        finishing <= 1'b1;
        finish_slot <= done_slot_1;
        finish_step <= 1'b0;
      end else if (finish_issue) begin
        finish_step <= 1'b1;
        if (finish_step) begin
          finishing <= 1'b0;
        end
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
      slot_iteration <= '0;
      slot_cold <= '0;
      slot_subband <= '0;
      next_subband <= '0;
      ended_subbands <= '0;
      vectors_valid <= '0;
      degenerate <= '0;
      previous_cols <= '0;
      report_cold <= 1'b0;
    end else begin
      if (iterate_start) begin
        next_subband <= '0;
        ended_subbands <= '0;
        previous_cols <= report.cols;
        report_cold <= report.cold || report.cols != previous_cols;
        if (report.cold || report.cols != previous_cols) begin
          vectors_valid <= '0;
        end
      end

      if (fill) begin
        slot_state[fill_slot] <= SLOT_READY;
        slot_subband[fill_slot] <= next_subband;
        slot_iteration[fill_slot] <= '0;
        slot_cold[fill_slot] <= report_cold || !vectors_valid[next_subband];
        next_subband <= next_subband + 5'd1;
      end

      if (product_start) begin
        slot_state[start_slot] <= SLOT_PRODUCT;
      end

      if (product_end) begin
        slot_state[issue_slot] <= SLOT_ORTHO;
      end

      if (done_1) begin
        slot_iteration[done_slot_1] <= iteration_count;
        slot_cold[done_slot_1] <= 1'b0;
        degenerate[done_subband] <= degenerate_1;
        if (!subband_end) begin
          slot_state[done_slot_1] <= SLOT_READY;
        end
      end

      if (finish_issue && finish_step) begin
        slot_state[finish_slot] <= SLOT_FREE;
        vectors_valid[finish_subband] <= 1'b1;
        ended_subbands <= ended_subbands + 5'd1;
      end
    end
  end

  // Lprev of each slot starts at zero with every subband.
  for (genvar z = 0; z < 2; z++) begin : g_previous
    logic             previous_clk;
    logic             take_lambda;
    logic [3:0][31:0] previous;

    assign take_lambda = done_1 && done_slot_1 == 1'(z);

    evd_clock_gate u_previous_gate (
      .clk     (clk),
      .enable  ((fill && fill_slot == 1'(z)) || take_lambda),
      .test_en (scan_en),
      .gclk    (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous <= take_lambda ? lambda_1 : '0;
    end

    assign slot_previous[z] = previous;
  end

  // Bank requests go straight to the port registers of the two stores:
  // result words first, then product reads.
  logic [3:0] start_cols;

  assign start_cols = slot_cold[issue_slot] ? 4'hf : degenerate[product_subband];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eig_zero_cols[k] = 3'(k) >= report.cols;
    end
  end

  assign eig_request = finish_issue || product_fetch;
  assign eig_write = finish_issue;
  assign eig_bank = finish_issue ? finish_subband[0] : product_subband[0];
  assign eig_start_cols = start_cols;
  assign cov_read = product_fetch;
  assign cov_read_subband = product_subband;
  assign cov_read_row = product_row;
  assign cov_read_col = product_col;

  always_comb begin
    if (finish_issue) begin
      eig_addr = finish_step ? 8'd160 + 8'(finish_subband[4:1]) : 8'd144 + 8'(finish_subband[4:1]);
    end else begin
      eig_addr = {product_subband[4:1], product_col};
    end
  end

  assign eig_wdata = finish_step ? 128'({saturated[finish_subband], degenerate[finish_subband], exponent})
                                 : final_lambda;

  // the end of the iterations and the hand-off to the formatter
  assign iterations_over = ended_subbands == report.subbands;
  assign iterate_end = phase == PHASE_ITERATE && iterations_over && !finishing;

  logic format_clk;

  evd_clock_gate u_format_gate (
    .clk     (clk),
    .enable  (iterate_end),
    .test_en (scan_en),
    .gclk    (format_clk)
  );

  always_ff @(posedge format_clk) begin
    fmt_subbands <= report.subbands;
    fmt_cols <= report.cols;
    fmt_carrier <= report.carrier;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmt_start <= 1'b0;
      fmt_seq <= '0;
      formatter_hold <= '0;
      reporting <= 1'b0;
    end else begin
      fmt_start <= iterate_end;
      if (fmt_start) begin
        fmt_seq <= fmt_seq + 8'd1;
      end
      if (iterate_end) begin
        formatter_hold <= 2'd3;
      end else if (formatter_hold != '0) begin
        formatter_hold <= formatter_hold - 2'd1;
      end
      if (iterate_end) begin
        reporting <= 1'b1;
      end else if (report_sent) begin
        reporting <= 1'b0;
      end
    end
  end

  // saturation flags, cleared when a subband's build starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      for (int s = 0; s < MAX_SUBBANDS; s++) begin
        if (build_start && next_info.subband == 5'(s)) begin
          saturated[s] <= 1'b0;
        end else if ((build_sat && build_sat_subband == 5'(s))
                     || (scale_sat && scale_sat_subband == 5'(s))
                     || (product_sat && pending_subband == 5'(s))) begin
          saturated[s] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // lane controls and operands

  // The product's lane controls follow its requests by five cycles, the
  // time the covariance entry and the vector row take to arrive.
  logic [3:0]      delay_valid;
  logic [3:0]      delay_fetch;
  logic [3:0][1:0] delay_beat;
  logic [3:0]      delay_first;
  logic [3:0]      delay_last;
  logic [3:0]      delay_open;
  logic [3:0]      delay_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], product_issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[2:0], product_col == 4'd0};
    delay_last <= {delay_last[2:0], product_col == 4'd15};
  end

  // Each step read is held for the beats after it, with its vector row and
  // the place of its column in the row. A lane's share of column 3 opens at
  // its first column (0 to 2) and closes at its last (13 to 15).
  logic         held_first;
  logic         held_last;
  logic         held_open;
  logic         held_close;
  logic [127:0] held_row;

  if (LANES < 4) begin : g_held_step
    logic held_clk;

    always_ff @(posedge clk) begin
      delay_fetch <= {delay_fetch[2:0], product_fetch};
      delay_beat <= {delay_beat[2:0], product_beat};
      delay_open <= {delay_open[2:0], product_col < 4'd3};
      delay_close <= {delay_close[2:0], product_col > 4'd12};
    end

    evd_clock_gate u_held_gate (
      .clk     (clk),
      .enable  (delay_valid[3] && delay_fetch[3]),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_first <= delay_first[3];
      held_last <= delay_last[3];
      held_open <= delay_open[3];
      held_close <= delay_close[3];
      held_row <= vector_row;
    end
  end else begin : g_single_step
    assign delay_fetch = delay_valid;
    assign delay_beat = '0;
    assign delay_open = '0;
    assign delay_close = '0;
    assign held_first = 1'b0;
    assign held_last = 1'b0;
    assign held_open = 1'b0;
    assign held_close = 1'b0;
    assign held_row = '0;
  end

  // Lanes below the beat work on the held step, and the last of them takes
  // its column 3.
  logic [LANES-1:0] from_held;
  logic [LANES-1:0] held_col3;
  logic [3:0]       held_slots;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      from_held[l] = spread && l < int'(delay_beat[3]);
      held_col3[l] = spread && l + 1 == int'(delay_beat[3]);
    end
    for (int k = 0; k < 3; k++) begin
      held_slots[k] = spread && k + 1 < int'(delay_beat[3]);
    end
    held_slots[3] = spread && delay_beat[3] != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (phase == PHASE_ITERATE) begin
          lane_valid[l] <= delay_valid[3] && 3'(l) < report.cols && l < 4
                           && (from_held[l] || delay_fetch[3]);
        end else begin
          lane_valid[l] <= build_issue && build_valid[l];
        end
      end
    end
  end

  logic control_clk;

  evd_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (build_issue || delay_valid[3]),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  // Lanes that run in step share one set of sum controls.
  localparam int CONTROLS = LANES < 4 ? LANES : 1;

  logic [CONTROLS-1:0]      control_first;
  logic [CONTROLS-1:0]      control_last;
  logic [CONTROLS-1:0][2:0] control_acc_sel;

  always_ff @(posedge control_clk) begin
    if (phase == PHASE_ITERATE) begin
      lane_conj <= 1'b0;
      lane_product <= 1'b1;
      for (int l = 0; l < CONTROLS; l++) begin
        if (held_col3[l]) begin
          control_first[l] <= held_open;
          control_last[l] <= held_close;
          control_acc_sel[l] <= 3'd1;
        end else if (from_held[l]) begin
          control_first[l] <= held_first;
          control_last[l] <= held_last;
          control_acc_sel[l] <= 3'd0;
        end else begin
          control_first[l] <= delay_first[3];
          control_last[l] <= delay_last[3];
          control_acc_sel[l] <= 3'd0;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        lane_a_sel[l] <= 2'd0;
        lane_b_sel[l] <= held_col3[l] ? 2'd3 : 2'(l);
      end
    end else begin
      lane_conj <= 1'b1;
      lane_product <= 1'b0;
      for (int l = 0; l < CONTROLS; l++) begin
        control_first[l] <= vector == 6'd0;
        control_last[l] <= last_vector;
        control_acc_sel[l] <= op;
      end
      lane_a_sel <= build_a_sel;
      lane_b_sel <= build_b_sel;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_control
    assign lane_first[l] = control_first[l % CONTROLS];
    assign lane_last[l] = control_last[l % CONTROLS];
    assign lane_acc_sel[l] = control_acc_sel[l % CONTROLS];
  end

  // The held entry is only needed while a newer one arrives. On a beat
  // without a read the covariance store still shows the held step's entry.
  if (LANES < 4) begin : g_lane_held
    always_ff @(posedge control_clk) begin
      for (int l = 0; l < LANES; l++) begin
        lane_held[l] <= phase == PHASE_ITERATE && from_held[l] && delay_fetch[3];
      end
    end
  end else begin : g_no_lane_held
    assign lane_held = '0;
  end

  // operand words: beat words in the build, the vector row in the product
  logic [127:0] read_word;
  logic [127:0] staged_b;
  logic         staged_clk;
  logic         a_clk;
  logic         b_clk;

  assign read_word = inbuf_rdata[build_read_buffer];

  evd_clock_gate u_staged_gate (
    .clk     (clk),
    .enable  (load_staged),
    .test_en (scan_en),
    .gclk    (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_b <= read_word;
  end

  evd_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (load_operands),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    lane_a_word <= read_word;
  end

  evd_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (load_operands || delay_valid[3]),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (load_operands) begin
      lane_b_word <= operands_off ? staged_b : read_word;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lane_b_word[32*k +: 32] <= held_slots[k] ? held_row[32*k +: 32] : vector_row[32*k +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // product rows: narrow to Q3.13, hand to the Gram-Schmidt unit and the scratch

  // narrow(x, 17, 16)
  function automatic logic [16:0] narrow_product(input logic [39:0] value);
    logic signed [22:0] shifted;
    logic               round_up;
    logic signed [23:0] rounded;
    logic               saturate;
    logic [15:0]        result;
    shifted = value[39:17];
    round_up = value[16] && (value[15:0] != '0 || value[17]);
    rounded = 24'(shifted) + 24'(round_up);
    saturate = rounded > 24'sd32767 || rounded < -24'sd32768;
    if (rounded > 24'sd32767) begin
      result = 16'h7fff;
    end else if (rounded < -24'sd32768) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
    return {saturate, result};
  endfunction

  logic       collecting;
  logic       row_group_in;
  logic       row_complete;
  logic       deliver;
  logic [3:0] out_row;
  logic       out_slot;
  logic [3:0] column_sat;
  logic [3:0][31:0] y_column;
  logic        total_valid;
  logic [39:0] total_re;
  logic [39:0] total_im;

  assign collecting = pending_products != 2'd0;
  assign out_slot = pending_slot[0];
  assign pending_subband = slot_subband[out_slot];
  assign row_group_in = collecting && result_valid[0];
  assign row_complete = spread ? total_valid : row_group_in;

  // Column 3 of a spread product: the three partial sums of a row arrive on
  // different cycles and are added in two registered steps, so the row is
  // complete one cycle after the last of them.
  if (LANES < 4) begin : g_partials
    logic [LANES-1:0] take;
    logic             partial_in;
    logic [39:0]      partial_re;
    logic [39:0]      partial_im;
    logic [1:0]       partial_count;
    logic [39:0]      first_re;
    logic [39:0]      first_im;
    logic [39:0]      pair_re;
    logic [39:0]      pair_im;
    logic             first_clk;
    logic             pair_clk;
    logic             total_clk;

    // A product uses accumulators 0 and 1 alone, so bit 0 of a lane's select
    // marks its share of column 3. The wide mux is kept clear of the collector
    // state to shorten the path into the adders.
    always_comb begin
      partial_re = '0;
      partial_im = '0;
      for (int l = 0; l < LANES; l++) begin
        take[l] = result_valid[l] && result_sel[l][0];
        partial_re = partial_re | (result_re[l] & {40{take[l]}});
        partial_im = partial_im | (result_im[l] & {40{take[l]}});
      end
    end

    assign partial_in = collecting && take != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partial_count <= '0;
        total_valid <= 1'b0;
      end else begin
        total_valid <= partial_in && partial_count == 2'd2;
        if (partial_in) begin
          partial_count <= partial_count == 2'd2 ? 2'd0 : partial_count + 2'd1;
        end
      end
    end

    evd_clock_gate u_first_gate (
      .clk     (clk),
      .enable  (partial_in && partial_count == 2'd0),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_re <= partial_re;
      first_im <= partial_im;
    end

    evd_clock_gate u_pair_gate (
      .clk     (clk),
      .enable  (partial_in && partial_count == 2'd1),
      .test_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_re <= first_re + partial_re;
      pair_im <= first_im + partial_im;
    end

    evd_clock_gate u_total_gate (
      .clk     (clk),
      .enable  (partial_in && partial_count == 2'd2),
      .test_en (scan_en),
      .gclk    (total_clk)
    );

    always_ff @(posedge total_clk) begin
      total_re <= pair_re + partial_re;
      total_im <= pair_im + partial_im;
    end
  end else begin : g_no_partials
    assign total_valid = 1'b0;
    assign total_re = '0;
    assign total_im = '0;
  end

  // Column k comes from lane k, except column 3 on three lanes, which comes
  // from the partial sums. Lanes that run in step finish together, so lane 0
  // times them all.
  for (genvar k = 0; k < 4; k++) begin : g_column
    logic [39:0] source_re;
    logic [39:0] source_im;
    logic [16:0] narrow_re;
    logic [16:0] narrow_im;
    logic        column_clk;
    logic        load;

    if (k < LANES) begin : g_lane
      assign source_re = result_re[k];
      assign source_im = result_im[k];
      if (LANES < 4) begin : g_own
        assign load = spread ? collecting && result_valid[k] && !result_sel[k][0] : row_group_in;
      end else begin : g_step
        assign load = row_group_in;
      end
    end else begin : g_total
      assign source_re = total_re;
      assign source_im = total_im;
      assign load = spread ? total_valid : row_group_in;
    end

    assign narrow_re = narrow_product(source_re);
    assign narrow_im = narrow_product(source_im);

    evd_clock_gate u_column_gate (
      .clk     (clk),
      .enable  (load),
      .test_en (scan_en),
      .gclk    (column_clk)
    );

    logic [31:0] column;

    always_ff @(posedge column_clk) begin
      if (3'(k) < report.cols) begin
        column <= {narrow_im[15:0], narrow_re[15:0]};
      end else begin
        column <= '0;
      end
    end

    assign y_column[k] = column;

    assign column_sat[k] = load && 3'(k) < report.cols && (narrow_re[16] || narrow_im[16]);
  end

  assign y_data = y_column;
  assign deliver = row_held && (pending_products == 2'd2 || gram_started);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      row_held <= 1'b0;
      product_sat <= 1'b0;
      out_row <= '0;
      pending_products <= '0;
      pending_slot <= '0;
      scratch_wen <= 1'b0;
    end else begin
      y_valid <= deliver;
      if (row_complete) begin
        row_held <= 1'b1;
      end else if (deliver) begin
        row_held <= 1'b0;
      end
      product_sat <= column_sat != '0;
      if (y_valid) begin
        out_row <= out_row + 4'd1;
      end
      if (product_start && !(y_valid && out_row == 4'd15)) begin
        pending_products <= pending_products + 2'd1;
        pending_slot[pending_products[0]] <= start_slot;
      end else if (!product_start && y_valid && out_row == 4'd15) begin
        pending_products <= pending_products - 2'd1;
        pending_slot[0] <= pending_slot[1];
      end else if (product_start) begin
        pending_slot[0] <= pending_products == 2'd2 ? pending_slot[1] : start_slot;
        pending_slot[1] <= start_slot;
      end
      scratch_wen <= y_valid || (scratch_wen && !scratch_waddr[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      scratch_waddr <= {out_slot, out_row, 1'b0};
      scratch_wdata <= y_column[1:0];
    end else begin
      scratch_waddr <= {scratch_waddr[5:1], 1'b1};
      scratch_wdata <= y_column[3:2];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= receiving || buffer_full != '0 || phase != PHASE_IDLE || build_active || reporting;
    end
  end

endmodule
