// Factor stage of the Gram-Schmidt unit.
// The narrowed Gram entries land in a register file that then holds, in place,
// the Cholesky pivots and sums, the factor U and the column-scaled inverse W. A
// fixed program of 33 issues drives one complex multiply-accumulate: Cholesky
// sums, W sums and the scalings by y1 * 2^h, with the four inverse square roots
// in their own pipeline. The program is the same for every K, since columns at or
// beyond K come in as zero and fall out as degenerate. A column is degenerate when
// its pivot is at most the largest diagonal / 2^19, so column 0's flag waits for
// the last diagonal.

module evd_gs_factor (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     gn_valid,
  input  logic [3:0]               gn_index,
  input  logic signed [23:0]       gn_re,
  input  logic signed [23:0]       gn_im,
  input  logic [2:0]               gn_sg_half,
  input  logic                     gn_slot,
  input  logic [2:0]               gn_cols,
  output logic                     take_enable,
  output logic                     q_start,
  output logic                     q_slot,
  output logic [2:0]               sg_half,
  output logic [5:0][47:0]         w_pair,
  output logic [3:0][19:0]         y1,
  output logic [3:0][3:0]          h,
  input  logic                     q_finished,
  output logic [127:0]             lambda,
  output logic [3:0]               degen
);

  // register file: pivots and factor diagonal, upper factor entries, inverse entries
  localparam logic [3:0] U00 = 4'd0;
  localparam logic [3:0] U11 = 4'd1;
  localparam logic [3:0] U22 = 4'd2;
  localparam logic [3:0] U33 = 4'd3;
  localparam logic [3:0] U01 = 4'd4;
  localparam logic [3:0] U02 = 4'd5;
  localparam logic [3:0] U03 = 4'd6;
  localparam logic [3:0] U12 = 4'd7;
  localparam logic [3:0] U13 = 4'd8;
  localparam logic [3:0] U23 = 4'd9;
  localparam logic [3:0] W01 = 4'd10;
  localparam logic [3:0] W02 = 4'd11;
  localparam logic [3:0] W03 = 4'd12;
  localparam logic [3:0] W12 = 4'd13;
  localparam logic [3:0] W13 = 4'd14;
  localparam logic [3:0] W23 = 4'd15;
  localparam logic [3:0] NONE = 4'd0;

  localparam logic [5:0] Q_START_STEP = 6'd56;
  localparam logic [5:0] LAST_STEP = 6'd60;
  localparam int FLOOR_SHIFT = 19;

  // SCALE: dest = rne(dest * y1[column] * 2^h[column], 19), negated for W
  // CHOLESKY: dest = rne(dest * 2^22 - sum of conj(a) * b, 22)
  // INVERSE: dest = rne(U(dest) * 2^16 + sum of a * b, 22), an inverse entry before its scaling
  typedef enum logic [1:0] {
    OP_NONE,
    OP_SCALE,
    OP_CHOLESKY,
    OP_INVERSE
  } op_t;

  typedef struct packed {
    op_t        op;
    logic       first;
    logic       last;
    logic [3:0] a;
    logic [3:0] b;
    logic [3:0] dest;
    logic [1:0] column;
  } instruction_t;

  // the part of an instruction that travels with its issue
  typedef struct packed {
    op_t        op;
    logic       first;
    logic       last;
    logic [3:0] dest;
    logic [1:0] column;
  } issue_t;

  // control
  logic       busy;
  logic       running;
  logic [5:0] step;
  issue_t       issue;
  instruction_t next_instruction;
  logic       issue_valid;
  logic       sum_valid;
  logic       post_valid;

  // register file
  logic signed [24:0] value_re [16];
  logic signed [24:0] value_im [16];
  logic               write_enable [16];
  logic [3:0]         write_index;
  logic signed [24:0] write_re;
  logic signed [24:0] write_im;
  logic [3:0]         degenerate;
  logic [2:0]         cols;

  // issue
  logic               a_bypass;
  logic               b_bypass;
  logic               y1_bypass;
  logic signed [24:0] a_next_re;
  logic signed [24:0] a_next_im;
  logic signed [23:0] b_next_re;
  logic signed [23:0] b_next_im;
  logic signed [24:0] a_re;
  logic signed [24:0] a_im;
  logic signed [23:0] b_re;
  logic signed [23:0] b_im;
  logic signed [12:0] b_re_low;
  logic signed [12:0] b_im_low;
  logic signed [11:0] b_re_high;
  logic signed [11:0] b_im_high;
  logic signed [49:0] init_re;
  logic signed [49:0] init_im;
  logic [3:0]         column_h;

  // partial products
  logic signed [37:0] rr_low;
  logic signed [36:0] rr_high;
  logic signed [37:0] ii_low;
  logic signed [36:0] ii_high;
  logic signed [37:0] ri_low;
  logic signed [36:0] ri_high;
  logic signed [37:0] ir_low;
  logic signed [36:0] ir_high;
  logic signed [49:0] sum_init_re;
  logic signed [49:0] sum_init_im;
  op_t                sum_op;
  logic               sum_first;
  logic               sum_last;
  logic               sum_negate;
  logic               sum_conjugate;
  logic [3:0]         sum_dest;
  logic [1:0]         sum_column;

  // accumulate
  logic signed [49:0] base_re;
  logic signed [49:0] base_im;
  logic [49:0]        mask_rr;
  logic [49:0]        mask_ii;
  logic [49:0]        mask_ri;
  logic [49:0]        mask_ir;
  logic [49:0]        carry_re;
  logic [49:0]        carry_im;
  logic signed [49:0] acc_re;
  logic signed [49:0] acc_im;
  op_t                post_op;
  logic               post_last;
  logic [3:0]         post_dest;
  logic [1:0]         post_column;

  // post
  logic [3:0]         post_h;
  logic signed [24:0] post_re;
  logic signed [24:0] post_im;
  logic               post_write;
  logic               post_pivot;
  logic signed [23:0] largest;
  logic [4:0]         pivot_floor;
  logic               floor_ready;
  logic               pivot_degenerate;

  // inverse square root
  logic        root_start;
  logic [22:0] root_d;
  logic [1:0]  root_column;
  logic        root_degenerate;
  logic        root_valid;
  logic [19:0] root_y1;
  logic [3:0]  root_h;
  logic [1:0]  root_y1_column;
  logic        root_masked;
  logic [19:0] root_y1_kept;
  logic [3:0]  root_h_kept;

  logic operand_clk;
  logic partial_clk;
  logic sum_clk;

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      step <= '0;
      take_enable <= 1'b1;
      q_start <= 1'b0;
      issue <= '{OP_NONE, 1'b0, 1'b0, NONE, 2'd0};
    end else begin
      if (gn_valid && gn_index == 4'd0) begin
        busy <= 1'b1;
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 6'd1;
        if (step == LAST_STEP) begin
          running <= 1'b0;
        end
      end
      if (q_finished) begin
        busy <= 1'b0;
      end
      take_enable <= !busy && !gn_valid;
      q_start <= running && step == Q_START_STEP;
      issue <= '{next_instruction.op, next_instruction.first, next_instruction.last, next_instruction.dest, next_instruction.column};
    end
  end

  always_ff @(posedge clk) begin
    if (gn_valid && gn_index == 4'd0) begin
      sg_half <= gn_sg_half;
      q_slot <= gn_slot;
      cols <= gn_cols;
    end
  end

  // the program, at most one issue a step, from a list schedule of the K = 4 case
  function automatic instruction_t issue_at(input logic [5:0] at);
    case (at)
      6'd9:   return '{OP_SCALE,    1'b1, 1'b1, U01,  NONE, U01, 2'd0};
      6'd10:  return '{OP_SCALE,    1'b1, 1'b1, U02,  NONE, U02, 2'd0};
      6'd11:  return '{OP_SCALE,    1'b1, 1'b1, U03,  NONE, U03, 2'd0};
      6'd12:  return '{OP_CHOLESKY, 1'b1, 1'b1, U01,  U01,  U11, 2'd1};
      6'd13:  return '{OP_CHOLESKY, 1'b1, 1'b1, U01,  U02,  U12, 2'd0};
      6'd14:  return '{OP_CHOLESKY, 1'b1, 1'b1, U01,  U03,  U13, 2'd0};
      6'd15:  return '{OP_INVERSE,  1'b1, 1'b1, NONE, NONE, W01, 2'd0};
      6'd16:  return '{OP_SCALE,    1'b1, 1'b1, U00,  NONE, U00, 2'd0};
      6'd18:  return '{OP_SCALE,    1'b1, 1'b1, W01,  NONE, W01, 2'd0};
      6'd24:  return '{OP_SCALE,    1'b1, 1'b1, U12,  NONE, U12, 2'd1};
      6'd25:  return '{OP_SCALE,    1'b1, 1'b1, U13,  NONE, U13, 2'd1};
      6'd26:  return '{OP_CHOLESKY, 1'b1, 1'b0, U02,  U02,  U22, 2'd2};
      6'd27:  return '{OP_CHOLESKY, 1'b0, 1'b1, U12,  U12,  U22, 2'd2};
      6'd28:  return '{OP_CHOLESKY, 1'b1, 1'b0, U02,  U03,  U23, 2'd0};
      6'd29:  return '{OP_CHOLESKY, 1'b0, 1'b1, U12,  U13,  U23, 2'd0};
      6'd30:  return '{OP_INVERSE,  1'b1, 1'b1, NONE, NONE, W12, 2'd0};
      6'd31:  return '{OP_SCALE,    1'b1, 1'b1, U11,  NONE, U11, 2'd1};
      6'd33:  return '{OP_SCALE,    1'b1, 1'b1, W12,  NONE, W12, 2'd1};
      6'd36:  return '{OP_INVERSE,  1'b1, 1'b1, U01,  W12,  W02, 2'd0};
      6'd39:  return '{OP_SCALE,    1'b1, 1'b1, U23,  NONE, U23, 2'd2};
      6'd40:  return '{OP_CHOLESKY, 1'b1, 1'b0, U03,  U03,  U33, 2'd3};
      6'd41:  return '{OP_CHOLESKY, 1'b0, 1'b0, U13,  U13,  U33, 2'd3};
      6'd42:  return '{OP_CHOLESKY, 1'b0, 1'b1, U23,  U23,  U33, 2'd3};
      6'd43:  return '{OP_INVERSE,  1'b1, 1'b1, NONE, NONE, W23, 2'd0};
      6'd44:  return '{OP_SCALE,    1'b1, 1'b1, W02,  NONE, W02, 2'd0};
      6'd45:  return '{OP_SCALE,    1'b1, 1'b1, U22,  NONE, U22, 2'd2};
      6'd46:  return '{OP_SCALE,    1'b1, 1'b1, W23,  NONE, W23, 2'd2};
      6'd49:  return '{OP_INVERSE,  1'b1, 1'b1, U12,  W23,  W13, 2'd0};
      6'd52:  return '{OP_SCALE,    1'b1, 1'b1, W13,  NONE, W13, 2'd1};
      6'd54:  return '{OP_INVERSE,  1'b1, 1'b0, U02,  W23,  W03, 2'd0};
      6'd55:  return '{OP_INVERSE,  1'b0, 1'b1, U01,  W13,  W03, 2'd0};
      6'd56:  return '{OP_SCALE,    1'b1, 1'b1, U33,  NONE, U33, 2'd3};
      6'd58:  return '{OP_SCALE,    1'b1, 1'b1, W03,  NONE, W03, 2'd0};
      default: return '{OP_NONE, 1'b0, 1'b0, NONE, NONE, NONE, 2'd0};
    endcase
  endfunction

  assign issue_valid = issue.op != OP_NONE;

  // The instruction and its operands are fetched a step ahead, so that the
  // register file mux stays off the multiplier inputs. A result written in
  // that step is taken from the write port instead.
  assign next_instruction = running && step != LAST_STEP ? issue_at(step + 6'd1) : '{OP_NONE, 1'b0, 1'b0, NONE, NONE, NONE, 2'd0};
  assign a_bypass = (gn_valid || post_write) && write_index == next_instruction.a;
  assign b_bypass = (gn_valid || post_write) && write_index == next_instruction.b;
  assign y1_bypass = root_valid && root_y1_column == next_instruction.column;

  // operand A, conjugated in the Cholesky sums
  always_comb begin
    a_next_re = a_bypass ? write_re : value_re[next_instruction.a];
    a_next_im = a_bypass ? write_im : value_im[next_instruction.a];
    if (next_instruction.a < U01) begin
      a_next_im = '0;
    end
  end

  // operand B: y1 for a scaling, else a factor or inverse entry (NONE reads as zero)
  always_comb begin
    b_next_re = '0;
    b_next_im = '0;
    if (next_instruction.op == OP_SCALE) begin
      b_next_re = 24'(y1_bypass ? root_y1_kept : y1[next_instruction.column]);
    end else if (next_instruction.b >= U01) begin
      b_next_re = b_bypass ? write_re[23:0] : value_re[next_instruction.b][23:0];
      b_next_im = b_bypass ? write_im[23:0] : value_im[next_instruction.b][23:0];
    end
  end

  evd_clock_gate u_gate_operand (
    .clk     (clk),
    .enable  (next_instruction.op != OP_NONE),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_re <= a_next_re;
    a_im <= a_next_im;
    b_re <= b_next_re;
    b_im <= b_next_im;
  end

  assign b_re_low = $signed({1'b0, b_re[11:0]});
  assign b_im_low = $signed({1'b0, b_im[11:0]});
  assign b_re_high = b_re[23:12];
  assign b_im_high = b_im[23:12];

  // starting value of the sum, with the rounding bias of its result
  assign column_h = h[issue.column];

  always_comb begin
    case (issue.op)
      OP_CHOLESKY: begin
        init_re = (50'(value_re[issue.dest]) <<< 22) + 50'sd2097152;
        init_im = (50'(value_im[issue.dest]) <<< 22) + 50'sd2097152;
      end
      OP_INVERSE: begin
        init_re = (50'(value_re[issue.dest - 4'd6]) <<< 16) + 50'sd2097152;
        init_im = (50'(value_im[issue.dest - 4'd6]) <<< 16) + 50'sd2097152;
      end
      default: begin
        init_re = 50'sd1 <<< (5'd18 - 5'(column_h));
        init_im = 50'sd1 <<< (5'd18 - 5'(column_h));
      end
    endcase
  end

  // partial products
  evd_clock_gate u_gate_partial (
    .clk     (clk),
    .enable  (issue_valid),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    rr_low <= a_re * b_re_low;
    rr_high <= a_re * b_re_high;
    ii_low <= a_im * b_im_low;
    ii_high <= a_im * b_im_high;
    ri_low <= a_re * b_im_low;
    ri_high <= a_re * b_im_high;
    ir_low <= a_im * b_re_low;
    ir_high <= a_im * b_re_high;
    sum_init_re <= init_re;
    sum_init_im <= init_im;
    sum_op <= issue.op;
    sum_first <= issue.first;
    sum_last <= issue.last;
    sum_negate <= issue.op == OP_CHOLESKY || (issue.op == OP_SCALE && issue.dest >= W01);
    sum_conjugate <= issue.op == OP_CHOLESKY;
    sum_dest <= issue.dest;
    sum_column <= issue.column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      sum_valid <= issue_valid;
      post_valid <= sum_valid;
    end
  end

  // accumulate: base +/- (rr -/+ ii), base +/- (ri +/- ir), each negation as
  // an inverted term plus a carry, so the sum stays one carry-save tree
  always_comb begin
    base_re = sum_first ? sum_init_re : acc_re;
    base_im = sum_first ? sum_init_im : acc_im;
    mask_rr = {50{sum_negate}};
    mask_ii = {50{sum_negate == sum_conjugate}};
    mask_ri = {50{sum_negate}};
    mask_ir = {50{sum_negate != sum_conjugate}};
    carry_re = {47'd0, mask_rr[0], 1'b0} + {47'd0, mask_ii[0], 1'b0};
    carry_im = {47'd0, mask_ri[0], 1'b0} + {47'd0, mask_ir[0], 1'b0};
  end

  evd_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (sum_valid),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    acc_re <= base_re + (50'(rr_low) ^ mask_rr) + ((50'(rr_high) <<< 12) ^ mask_rr) + (50'(ii_low) ^ mask_ii) + ((50'(ii_high) <<< 12) ^ mask_ii) + carry_re;
    acc_im <= base_im + (50'(ri_low) ^ mask_ri) + ((50'(ri_high) <<< 12) ^ mask_ri) + (50'(ir_low) ^ mask_ir) + ((50'(ir_high) <<< 12) ^ mask_ir) + carry_im;
    post_op <= sum_op;
    post_last <= sum_last;
    post_dest <= sum_dest;
    post_column <= sum_column;
  end

  // post: round the finished sum and write it back
  assign post_h = h[post_column];

  always_comb begin
    if (post_op == OP_SCALE) begin
      post_re = scale_result(acc_re, post_h);
      post_im = scale_result(acc_im, post_h);
    end else begin
      post_re = sum_result(acc_re);
      post_im = sum_result(acc_im);
    end
  end

  assign post_write = post_valid && post_last;
  assign post_pivot = post_write && post_op == OP_CHOLESKY && post_dest < U01;
  assign pivot_degenerate = post_re <= $signed({20'd0, pivot_floor});

  // largest normalized diagonal of the subband, diagonals first in the hand-off
  always_ff @(posedge clk) begin
    if (gn_valid && gn_index < U01) begin
      largest <= gn_index == U00 || gn_re > largest ? gn_re : largest;
    end
  end

  assign pivot_floor = 5'(largest >>> FLOOR_SHIFT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_ready <= 1'b0;
    end else begin
      floor_ready <= gn_valid && gn_index == U33;
    end
  end

  // writes: the Gram hand-off, then the program's results
  always_comb begin
    if (gn_valid) begin
      write_index = gn_index;
      write_re = 25'(gn_re);
      write_im = 25'(gn_im);
    end else begin
      write_index = post_dest;
      write_re = post_re;
      write_im = post_im;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_value
    logic value_clk;

    assign write_enable[r] = (gn_valid || post_write) && write_index == 4'(r);

    evd_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable[r]),
      .test_en (scan_en),
      .gclk    (value_clk)
    );

    if (r < 4) begin : g_real
      logic signed [24:0] stored_re;

      always_ff @(posedge value_clk) begin
        stored_re <= write_re;
      end

      assign value_re[r] = stored_re;
      assign value_im[r] = '0;
    end else begin : g_complex
      logic signed [24:0] stored_re;
      logic signed [24:0] stored_im;

      always_ff @(posedge value_clk) begin
        stored_re <= write_re;
        stored_im <= write_im;
      end

      assign value_re[r] = stored_re;
      assign value_im[r] = stored_im;
    end
  end

  // Degenerate columns and the inverse square roots. Column 0's pivot is its
  // diagonal, whose root starts at the hand-off, before the floor is known:
  // its flag is set once every diagonal is in, and its root is dropped then.
  always_ff @(posedge clk) begin
    if (floor_ready) begin
      degenerate[0] <= (value_re[U00] <= $signed({20'd0, pivot_floor}));
    end
    if (post_pivot) begin
      degenerate[post_dest[1:0]] <= pivot_degenerate;
    end
  end

  always_comb begin
    if (gn_valid) begin
      root_start = gn_index == U00;
      root_d = gn_re[22:0];
      root_column = 2'd0;
      root_degenerate = gn_re == '0;
    end else begin
      root_start = post_pivot;
      root_d = post_re[22:0];
      root_column = post_dest[1:0];
      root_degenerate = pivot_degenerate;
    end
  end

  evd_gs_isqrt u_isqrt (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (root_start),
    .d          (root_d),
    .column     (root_column),
    .degenerate (root_degenerate),
    .valid      (root_valid),
    .y1         (root_y1),
    .h          (root_h),
    .y1_column  (root_y1_column)
  );

  assign root_masked = root_y1_column == 2'd0 && degenerate[0];
  assign root_y1_kept = root_masked ? '0 : root_y1;
  assign root_h_kept = root_masked ? '0 : root_h;

  always_ff @(posedge clk) begin
    if (root_valid) begin
      y1[root_y1_column] <= root_y1_kept;
      h[root_y1_column] <= root_h_kept;
    end
  end

  // to the second pass and the results
  always_comb begin
    for (int n = 0; n < 6; n++) begin
      w_pair[n] = {value_im[n + 10][23:0], value_re[n + 10][23:0]};
    end
    for (int k = 0; k < 4; k++) begin
      lambda[32*k +: 32] = 32'(value_re[k]) << sg_half;
      degen[k] = degenerate[k] && 3'(k) < cols;
    end
  end

  // rne(x, 22) with the bias already in x, kept to 25 bits
  function automatic logic signed [24:0] sum_result(input logic signed [49:0] x);
    logic signed [27:0] q;
    q = x[49:22];
    if (x[21:0] == '0) begin
      q[0] = 1'b0;
    end
    if (q > 28'sd16777215) begin
      return 25'sd16777215;
    end else if (q < -28'sd16777216) begin
      return -25'sd16777216;
    end
    return q[24:0];
  endfunction

  // rne(x, 19 - h) with the bias already in x, saturated to 24 bits
  function automatic logic signed [24:0] scale_result(input logic signed [49:0] x, input logic [3:0] shift_h);
    logic [4:0]         shift;
    logic signed [49:0] q;
    logic [49:0]        low_mask;
    shift = 5'd19 - 5'(shift_h);
    q = x >>> shift;
    low_mask = (50'd1 << shift) - 50'd1;
    if ((x & low_mask) == '0) begin
      q[0] = 1'b0;
    end
    if (q > 50'sd8388607) begin
      return 25'sd8388607;
    end else if (q < -50'sd8388608) begin
      return -25'sd8388608;
    end
    return q[24:0];
  endfunction

endmodule
