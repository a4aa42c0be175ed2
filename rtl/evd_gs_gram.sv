// Gram accumulator of the Gram-Schmidt unit.
// Each Y row is folded into ten exact 40-bit sums, one product conj(Y[a]) * Y[b]
// a cycle, diagonal pairs first. After row 15 the normalization shift sg is taken
// from the diagonal, and the ten entries are narrowed to 24 bits and handed to the
// factor stage one a cycle, in the same order. The accumulator is free again
// once the last entry has left.

module evd_gs_gram (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               gram_start,
  input  logic               gram_slot,
  input  logic [2:0]         gram_cols,
  output logic               gram_ready,
  input  logic               y_valid,
  input  logic [127:0]       y_data,
  input  logic               take_enable,
  output logic               gn_valid,
  output logic [3:0]         gn_index,
  output logic signed [23:0] gn_re,
  output logic signed [23:0] gn_im,
  output logic [2:0]         gn_sg_half,
  output logic               gn_slot,
  output logic [2:0]         gn_cols
);

  localparam int PAIRS = 10;

  // control
  logic       collecting;
  logic [3:0] row;
  logic       issuing;
  logic [3:0] pair;
  logic       issue_first;
  logic       issue_last;
  logic       combine_valid;
  logic [3:0] combine_pair;
  logic       combine_first;
  logic       combine_last;
  logic       accumulate_valid;
  logic [3:0] accumulate_pair;
  logic       accumulate_first;
  logic       accumulate_last;
  logic       shift_pending;
  logic       full;
  logic       handing;
  logic [3:0] hand_index;

  // data
  logic [127:0]       row_data;
  logic [1:0]         column_a;
  logic [1:0]         column_b;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [39:0] diagonal [4];
  logic signed [39:0] upper_re [6];
  logic signed [39:0] upper_im [6];
  logic signed [39:0] entry_re;
  logic signed [39:0] entry_im;
  logic signed [39:0] hand_re;
  logic signed [39:0] hand_im;
  logic [39:0]        diagonal_or;
  logic [5:0]         diagonal_bits;
  logic [2:0]         sg_half;
  logic [127:0]       column_mask;

  logic row_clk;
  logic hand_clk;
  logic accept_row;

  assign accept_row = collecting && y_valid;

  // row sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_ready <= 1'b1;
      collecting <= 1'b0;
      row <= '0;
      issuing <= 1'b0;
      pair <= '0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      if (gram_start && gram_ready) begin
        gram_ready <= 1'b0;
        collecting <= 1'b1;
        row <= '0;
      end else if (handing && hand_index == 4'(PAIRS - 1)) begin
        gram_ready <= 1'b1;
      end

      if (accept_row) begin
        row <= row + 4'd1;
        issuing <= 1'b1;
        pair <= '0;
        issue_first <= row == 4'd0;
        issue_last <= row == 4'd15;
        if (row == 4'd15) begin
          collecting <= 1'b0;
        end
      end else if (issuing) begin
        pair <= pair + 4'd1;
        if (pair == 4'(PAIRS - 1)) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gram_start && gram_ready) begin
      gn_slot <= gram_slot;
      gn_cols <= gram_cols;
    end
  end

  // columns at or beyond K are forced to zero
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_mask[32*c +: 32] = (3'(c) < gn_cols) ? '1 : '0;
    end
  end

  evd_clock_gate u_gate_row (
    .clk     (clk),
    .enable  (accept_row),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= y_data & column_mask;
  end

  // Column selects are registered a pair ahead, to keep the decode off the
  // multiplier inputs.
  always_ff @(posedge clk) begin
    if (accept_row) begin
      {column_a, column_b} <= pair_columns(4'd0);
    end else if (issuing) begin
      {column_a, column_b} <= pair_columns(pair + 4'd1);
    end
  end

  assign a_re = row_data[32*column_a +: 16];
  assign a_im = row_data[32*column_a+16 +: 16];
  assign b_re = row_data[32*column_b +: 16];
  assign b_im = row_data[32*column_b+16 +: 16];

  evd_gs_cmul #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .B_LOW     (8),
    .CONJUGATE (1'b1)
  ) u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (issuing),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .addend_re (33'sd0),
    .addend_im (33'sd0),
    .p_re      (product_re),
    .p_im      (product_im)
  );

  // accumulate pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      combine_valid <= issuing;
      accumulate_valid <= combine_valid;
    end
  end

  always_ff @(posedge clk) begin
    combine_pair <= pair;
    combine_first <= issue_first;
    combine_last <= issue_last;
    accumulate_pair <= combine_pair;
    accumulate_first <= combine_first;
    accumulate_last <= combine_last;
  end

  // The hand-off starts while the last row still adds into the upper entries,
  // so it has a read port of its own.
  always_comb begin
    entry_re = '0;
    entry_im = '0;
    hand_re = '0;
    hand_im = '0;
    for (int d = 0; d < 4; d++) begin
      if (accumulate_pair == 4'(d)) begin
        entry_re = diagonal[d];
      end
      if (hand_index == 4'(d)) begin
        hand_re = diagonal[d];
      end
    end
    for (int e = 0; e < 6; e++) begin
      if (accumulate_pair == 4'(e + 4)) begin
        entry_re = upper_re[e];
        entry_im = upper_im[e];
      end
      if (hand_index == 4'(e + 4)) begin
        hand_re = upper_re[e];
        hand_im = upper_im[e];
      end
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_diagonal
    logic               entry_clk;
    logic signed [39:0] stored;

    evd_clock_gate u_gate (
      .clk     (clk),
      .enable  (accumulate_valid && accumulate_pair == 4'(d)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= (accumulate_first ? 40'sd0 : entry_re) + 40'(product_re);
    end

    assign diagonal[d] = stored;
  end

  for (genvar e = 0; e < 6; e++) begin : g_upper
    logic               entry_clk;
    logic signed [39:0] stored_re;
    logic signed [39:0] stored_im;

    evd_clock_gate u_gate (
      .clk     (clk),
      .enable  (accumulate_valid && accumulate_pair == 4'(e + 4)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_re <= (accumulate_first ? 40'sd0 : entry_re) + 40'(product_re);
      stored_im <= (accumulate_first ? 40'sd0 : entry_im) + 40'(product_im);
    end

    assign upper_re[e] = stored_re;
    assign upper_im[e] = stored_im;
  end

  // normalization shift, once the diagonal of row 15 is in
  assign diagonal_or = diagonal[0] | diagonal[1] | diagonal[2] | diagonal[3];

  always_comb begin
    diagonal_bits = '0;
    for (int b = 0; b < 40; b++) begin
      if (diagonal_or[b]) begin
        diagonal_bits = 6'(b + 1);
      end
    end
  end

  always_comb begin
    if (diagonal_bits <= 6'd22) begin
      sg_half = '0;
    end else if (diagonal_bits >= 6'd35) begin
      sg_half = 3'd7;
    end else begin
      sg_half = 3'((diagonal_bits - 6'd21) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (shift_pending) begin
      gn_sg_half <= sg_half;
    end
  end

  // hand-off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
      full <= 1'b0;
      handing <= 1'b0;
      hand_index <= '0;
      gn_valid <= 1'b0;
    end else begin
      shift_pending <= accumulate_valid && accumulate_last && accumulate_pair == 4'd3;
      if (shift_pending || full) begin
        full <= !take_enable;
        handing <= take_enable;
        hand_index <= '0;
      end else if (handing) begin
        hand_index <= hand_index + 4'd1;
        if (hand_index == 4'(PAIRS - 1)) begin
          handing <= 1'b0;
        end
      end
      gn_valid <= handing;
    end
  end

  evd_clock_gate u_gate_hand (
    .clk     (clk),
    .enable  (handing),
    .test_en (scan_en),
    .gclk    (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    gn_index <= hand_index;
    gn_re <= narrow_entry(hand_re, gn_sg_half);
    gn_im <= narrow_entry(hand_im, gn_sg_half);
  end

  // pair order: diagonal, then the upper triangle by rows
  function automatic logic [3:0] pair_columns(input logic [3:0] index);
    case (index)
      4'd0: return {2'd0, 2'd0};
      4'd1: return {2'd1, 2'd1};
      4'd2: return {2'd2, 2'd2};
      4'd3: return {2'd3, 2'd3};
      4'd4: return {2'd0, 2'd1};
      4'd5: return {2'd0, 2'd2};
      4'd6: return {2'd0, 2'd3};
      4'd7: return {2'd1, 2'd2};
      4'd8: return {2'd1, 2'd3};
      default: return {2'd2, 2'd3};
    endcase
  endfunction

  // rne(value, 2 * half) saturated to 24 bits
  function automatic logic signed [23:0] narrow_entry(input logic signed [39:0] value, input logic [2:0] half);
    logic [3:0]         shift;
    logic signed [40:0] biased;
    logic signed [40:0] shifted;
    logic [40:0]        low_mask;
    shift = {half, 1'b0};
    biased = 41'(value);
    low_mask = '0;
    if (shift != 4'd0) begin
      biased = biased + (41'sd1 <<< (shift - 4'd1));
      low_mask = (41'd1 << shift) - 41'd1;
    end
    shifted = biased >>> shift;
    if (shift != 4'd0 && (biased & low_mask) == '0) begin
      shifted[0] = 1'b0;
    end
    if (shifted > 41'sd8388607) begin
      return 24'sd8388607;
    end else if (shifted < -41'sd8388608) begin
      return -24'sd8388608;
    end
    return shifted[23:0];
  endfunction

endmodule
