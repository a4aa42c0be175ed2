// Second pass of the Gram-Schmidt unit: Q = Yn W, scaled by y1 * 2^h per column.
// Each Y row is read from the scratch as two words, one cycle apart, and three
// complex multipliers form its six products with W, three on each word. The
// four column sums are rounded to t, and four real multipliers scale two columns
// a cycle into Q1.15. A row leaves every second cycle, so the pass is 32 reads
// plus the pipeline, with the last row and the end signalled together.

module evd_gs_qpass (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               slot,
  input  logic [2:0]         sg_half,
  input  logic [5:0][47:0]   w_pair,
  input  logic [3:0][19:0]   y1,
  input  logic [3:0][3:0]    h,
  output logic               scr_ren,
  output logic [5:0]         scr_raddr,
  input  logic [63:0]        scr_rdata,
  output logic               v_valid,
  output logic               v_slot,
  output logic [3:0]         v_row,
  output logic [127:0]       v_data,
  output logic               finished
);

  localparam int LAST_TICK = 39;

  // control
  logic       active;
  logic [5:0] tick;
  logic [4:0] read_count;
  logic       odd;
  logic       capture_first;
  logic       capture_second;
  logic       multiply_enable;
  logic       round_first;
  logic       round_second;
  logic       round_last;
  logic       scale_enable;
  logic       scaled_enable;
  logic       hold_enable;
  logic       row_out;

  // rows from the scratch
  logic [63:0] word_first;
  logic [63:0] word_second;
  logic [31:0] y0_delay;

  // W entries, {im, re}
  logic signed [23:0] w_re [6];
  logic signed [23:0] w_im [6];

  // products with W, the Y * 2^16 terms and the rounding bias added in
  logic signed [15:0] a_re [3];
  logic signed [15:0] a_im [3];
  logic signed [23:0] b_re [3];
  logic signed [23:0] b_im [3];
  logic signed [42:0] addend_re [3];
  logic signed [42:0] addend_im [3];
  logic signed [42:0] product_re [3];
  logic signed [42:0] product_im [3];

  // column sums and t
  logic [3:0]         r;
  logic signed [42:0] bias;
  logic signed [42:0] sum2_re;
  logic signed [42:0] sum2_im;
  logic signed [42:0] sum3_re;
  logic signed [42:0] sum3_im;
  logic signed [23:0] t0_re;
  logic signed [23:0] t0_im;
  logic signed [23:0] t1_re;
  logic signed [23:0] t1_im;
  logic signed [23:0] t2_re;
  logic signed [23:0] t2_im;
  logic signed [23:0] t3_re;
  logic signed [23:0] t3_im;

  // scaling, two columns a cycle
  logic [1:0]         pair_column [2];
  logic signed [23:0] scale_t [4];
  logic [19:0]        scale_y1 [2];
  logic signed [34:0] scale_low [4];
  logic signed [34:0] scale_high [4];
  logic [3:0]         scale_h [2];
  logic signed [44:0] scaled [4];
  logic [3:0]         scaled_h [2];
  logic [15:0]        q_value [4];
  logic [63:0]        q_first;

  logic first_clk;
  logic second_clk;
  logic round_first_clk;
  logic round_second_clk;
  logic round_last_clk;
  logic scale_clk;
  logic scaled_clk;
  logic hold_clk;
  logic out_clk;

  // sequencing, tick 0 is the first read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tick <= '0;
      scr_ren <= 1'b0;
      read_count <= '0;
      v_valid <= 1'b0;
      v_slot <= 1'b0;
      v_row <= '0;
      finished <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        tick <= '0;
        scr_ren <= 1'b1;
        read_count <= '0;
        v_slot <= slot;
      end else if (active) begin
        tick <= tick + 6'd1;
        if (tick == 6'(LAST_TICK)) begin
          active <= 1'b0;
        end
      end
      if (scr_ren) begin
        read_count <= read_count + 5'd1;
        if (read_count == 5'd31) begin
          scr_ren <= 1'b0;
        end
      end
      if (row_out) begin
        v_row <= 4'((tick - 6'd9) >> 1);
      end
      v_valid <= row_out;
      finished <= active && tick == 6'(LAST_TICK);
    end
  end

  assign scr_raddr = {v_slot, read_count};

  // Row i is read at ticks 2i and 2i + 1 and leaves at tick 2i + 9.
  assign odd = tick[0];
  assign capture_first = active && odd && tick <= 6'd31;
  assign capture_second = active && !odd && tick >= 6'd2 && tick <= 6'd32;
  assign multiply_enable = active && tick >= 6'd2 && tick <= 6'd33;
  assign round_first = active && !odd && tick >= 6'd4 && tick <= 6'd34;
  assign round_second = active && odd && tick >= 6'd5 && tick <= 6'd35;
  assign round_last = active && !odd && tick >= 6'd6 && tick <= 6'd36;
  assign scale_enable = active && tick >= 6'd6 && tick <= 6'd37;
  assign scaled_enable = active && tick >= 6'd7 && tick <= 6'd38;
  assign hold_enable = active && !odd && tick >= 6'd8 && tick <= 6'd38;
  assign row_out = active && odd && tick >= 6'd9;

  // scratch words: columns 0 and 1, then 2 and 3
  evd_clock_gate u_gate_first (.clk(clk), .enable(capture_first), .test_en(scan_en), .gclk(first_clk));
  evd_clock_gate u_gate_second (.clk(clk), .enable(capture_second), .test_en(scan_en), .gclk(second_clk));

  always_ff @(posedge first_clk) begin
    word_first <= scr_rdata;
  end

  // Y0 is kept two more cycles for t0
  always_ff @(posedge second_clk) begin
    word_second <= scr_rdata;
    y0_delay <= word_first[31:0];
  end

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      w_re[n] = w_pair[n][23:0];
      w_im[n] = w_pair[n][47:24];
    end
  end

  // first word: Y0 W01, Y0 W02, Y1 W12; second word: Y0 W03, Y1 W13, Y2 W23
  always_comb begin
    if (!odd) begin
      a_re[0] = word_first[15:0];
      a_im[0] = word_first[31:16];
      b_re[0] = w_re[0];
      b_im[0] = w_im[0];
      a_re[1] = word_first[15:0];
      a_im[1] = word_first[31:16];
      b_re[1] = w_re[1];
      b_im[1] = w_im[1];
      a_re[2] = word_first[47:32];
      a_im[2] = word_first[63:48];
      b_re[2] = w_re[3];
      b_im[2] = w_im[3];
    end else begin
      a_re[0] = word_first[15:0];
      a_im[0] = word_first[31:16];
      b_re[0] = w_re[2];
      b_im[0] = w_im[2];
      a_re[1] = word_first[47:32];
      a_im[1] = word_first[63:48];
      b_re[1] = w_re[4];
      b_im[1] = w_im[4];
      a_re[2] = word_second[15:0];
      a_im[2] = word_second[31:16];
      b_re[2] = w_re[5];
      b_im[2] = w_im[5];
    end
  end

  // t = rne(S, 16) with S = Yn * 2^16 + sum Yn W, taken as rne(Y * 2^16 + sum Y W, r)
  assign r = 4'd5 + 4'(sg_half);
  assign bias = 43'sd1 <<< (r - 4'd1);

  // Each column sum gets its Y * 2^16 term and the bias once, in the combine
  // cycle of one of its products: Y1 and Y2 with the first word's products
  // (odd ticks), Y3 with the second word's (even ticks).
  always_comb begin
    addend_re[0] = odd ? (43'($signed(word_first[47:32])) <<< 16) + bias : (43'($signed(word_second[47:32])) <<< 16) + bias;
    addend_im[0] = odd ? (43'($signed(word_first[63:48])) <<< 16) + bias : (43'($signed(word_second[63:48])) <<< 16) + bias;
    addend_re[1] = odd ? (43'($signed(word_second[15:0])) <<< 16) + bias : 43'sd0;
    addend_im[1] = odd ? (43'($signed(word_second[31:16])) <<< 16) + bias : 43'sd0;
    addend_re[2] = 43'sd0;
    addend_im[2] = 43'sd0;
  end

  for (genvar m = 0; m < 3; m++) begin : g_product
    evd_gs_cmul #(
      .A_WIDTH   (16),
      .B_WIDTH   (24),
      .B_LOW     (12),
      .CONJUGATE (1'b0),
      .SUM_WIDTH (43)
    ) u_multiplier (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (multiply_enable),
      .a_re      (a_re[m]),
      .a_im      (a_im[m]),
      .b_re      (b_re[m]),
      .b_im      (b_im[m]),
      .addend_re (addend_re[m]),
      .addend_im (addend_im[m]),
      .p_re      (product_re[m]),
      .p_im      (product_im[m])
    );
  end

  // t0 needs no rounding, t1 is one product, t2 and t3 take one more sum
  evd_clock_gate u_gate_round_first (.clk(clk), .enable(round_first), .test_en(scan_en), .gclk(round_first_clk));
  evd_clock_gate u_gate_round_second (.clk(clk), .enable(round_second), .test_en(scan_en), .gclk(round_second_clk));
  evd_clock_gate u_gate_round_last (.clk(clk), .enable(round_last), .test_en(scan_en), .gclk(round_last_clk));

  always_ff @(posedge round_first_clk) begin
    t0_re <= column_t0($signed(y0_delay[15:0]), sg_half);
    t0_im <= column_t0($signed(y0_delay[31:16]), sg_half);
    t1_re <= column_t(product_re[0], r);
    t1_im <= column_t(product_im[0], r);
    sum2_re <= product_re[1] + product_re[2];
    sum2_im <= product_im[1] + product_im[2];
  end

  always_ff @(posedge round_second_clk) begin
    t2_re <= column_t(sum2_re, r);
    t2_im <= column_t(sum2_im, r);
    sum3_re <= product_re[0] + product_re[1] + product_re[2];
    sum3_im <= product_im[0] + product_im[1] + product_im[2];
  end

  always_ff @(posedge round_last_clk) begin
    t3_re <= column_t(sum3_re, r);
    t3_im <= column_t(sum3_im, r);
  end

  // columns 0 and 1 on even ticks, 2 and 3 on odd ticks
  assign pair_column[0] = odd ? 2'd2 : 2'd0;
  assign pair_column[1] = odd ? 2'd3 : 2'd1;

  always_comb begin
    scale_t[0] = odd ? t2_re : t0_re;
    scale_t[1] = odd ? t2_im : t0_im;
    scale_t[2] = odd ? t3_re : t1_re;
    scale_t[3] = odd ? t3_im : t1_im;
    for (int p = 0; p < 2; p++) begin
      scale_y1[p] = y1[pair_column[p]];
    end
  end

  evd_clock_gate u_gate_scale (.clk(clk), .enable(scale_enable), .test_en(scan_en), .gclk(scale_clk));

  always_ff @(posedge scale_clk) begin
    for (int n = 0; n < 4; n++) begin
      scale_low[n] <= scale_t[n] * $signed({1'b0, scale_y1[n/2][9:0]});
      scale_high[n] <= scale_t[n] * $signed({1'b0, scale_y1[n/2][19:10]});
    end
    for (int p = 0; p < 2; p++) begin
      scale_h[p] <= h[pair_column[p]];
    end
  end

  evd_clock_gate u_gate_scaled (.clk(clk), .enable(scaled_enable), .test_en(scan_en), .gclk(scaled_clk));

  always_ff @(posedge scaled_clk) begin
    for (int n = 0; n < 4; n++) begin
      scaled[n] <= 45'(scale_low[n]) + (45'(scale_high[n]) <<< 10) + (45'sd1 <<< (5'd25 - 5'(scale_h[n/2])));
    end
    scaled_h <= scale_h;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      q_value[n] = column_q(scaled[n], scaled_h[n/2]);
    end
  end

  // columns 0 and 1 wait a cycle for 2 and 3
  evd_clock_gate u_gate_hold (.clk(clk), .enable(hold_enable), .test_en(scan_en), .gclk(hold_clk));

  always_ff @(posedge hold_clk) begin
    q_first <= {q_value[3], q_value[2], q_value[1], q_value[0]};
  end

  // output row, {im, re} per column
  evd_clock_gate u_gate_out (.clk(clk), .enable(row_out), .test_en(scan_en), .gclk(out_clk));

  always_ff @(posedge out_clk) begin
    v_data <= {q_value[3], q_value[2], q_value[1], q_value[0], q_first};
  end

  // rne(Y * 2^16, r) = Y * 2^(11 - sg/2), kept to 24 bits
  function automatic logic signed [23:0] column_t0(input logic signed [15:0] y, input logic [2:0] half);
    logic signed [26:0] q;
    q = 27'(y) <<< (4'd11 - 4'(half));
    if (q > 27'sd8388607) begin
      return 24'sd8388607;
    end else if (q < -27'sd8388608) begin
      return -24'sd8388608;
    end
    return q[23:0];
  endfunction

  // rne(x, r) kept to 24 bits; a larger t saturates Q whatever y1
  function automatic logic signed [23:0] column_t(input logic signed [42:0] x, input logic [3:0] shift);
    logic signed [42:0] q;
    logic [42:0]        low_mask;
    q = x >>> shift;
    low_mask = (43'd1 << shift) - 43'd1;
    if ((x & low_mask) == '0) begin
      q[0] = 1'b0;
    end
    if (q > 43'sd8388607) begin
      return 24'sd8388607;
    end else if (q < -43'sd8388608) begin
      return -24'sd8388608;
    end
    return q[23:0];
  endfunction

  // narrow(x, 26 - h, 16) with the bias already in x
  function automatic logic [15:0] column_q(input logic signed [44:0] x, input logic [3:0] shift_h);
    logic [4:0]         shift;
    logic signed [44:0] q;
    logic [44:0]        low_mask;
    shift = 5'd26 - 5'(shift_h);
    q = x >>> shift;
    low_mask = (45'd1 << shift) - 45'd1;
    if ((x & low_mask) == '0) begin
      q[0] = 1'b0;
    end
    if (q > 45'sd32767) begin
      return 16'h7fff;
    end else if (q < -45'sd32768) begin
      return 16'h8000;
    end
    return q[15:0];
  endfunction

endmodule
