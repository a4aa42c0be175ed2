// Inverse square root of the Cholesky pivot: a table seed and one third-order step.
// The pivot is normalized by an even shift, and the seed y0 and its exact square come
// from a 192-entry table. The residual d = 1 - m y0^2 then gives
// y1 = y0 (1 + d/2 + 3d^2/8 + 5d^3/16), rounded to 20 bits. The result leaves the last
// stage nine cycles after the input register, forced to zero for a degenerate column,
// and the caller keeps it in its own register for the column.

module evd_gs_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [22:0] d,
  input  logic [1:0]  column,
  input  logic        degenerate,
  output logic        valid,
  output logic [19:0] y1,
  output logic [3:0]  h,
  output logic [1:0]  y1_column
);

  localparam int STAGES = 9;

  // stage valids, 0 is the input register
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_clk;

  // h, the column and the degenerate flag of each stage
  logic [3:0] h1, h2, h3, h4, h5, h6, h7, h8;
  logic [1:0] column0, column1, column2, column3, column4, column5, column6, column7, column8;
  logic       degenerate0, degenerate1, degenerate2, degenerate3, degenerate4;
  logic       degenerate5, degenerate6, degenerate7, degenerate8;

  // input
  logic [22:0] pivot;

  // normalize
  logic [4:0]  even_shift;
  logic [22:0] m1;

  // seed
  logic [11:0] seed;
  logic [22:0] seed_square;
  logic [22:0] m2;
  logic [11:0] y0_2;
  logic [22:0] a2;

  // m * a, partial products
  logic [34:0] ma_low;
  logic [33:0] ma_high;
  logic [11:0] y0_3;

  // 2^44 - m * a, with the rounding bias of the residual
  logic signed [47:0] residual4;
  logic [11:0]        y0_4;
  logic signed [24:0] d4;

  // y0 * d and d^2, partial products
  logic signed [36:0] p5;
  logic signed [37:0] dd_low;
  logic signed [37:0] dd_high;
  logic signed [24:0] d5;
  logic [11:0]        y0_5;

  // d^2 rounded
  logic signed [49:0] dd_sum;
  logic [17:0]        q_rounded;
  logic [17:0]        q6;
  logic signed [36:0] p6;
  logic signed [24:0] d6;
  logic [11:0]        y0_6;

  // third-order term
  logic signed [26:0] r;
  logic signed [37:0] s7;
  logic signed [36:0] p7;
  logic [11:0]        y0_7;

  // y0 * 2^31 + p + 2s, with the rounding bias of y1
  logic signed [37:0] s_biased;
  logic signed [29:0] s_rounded;
  logic signed [45:0] z8;
  logic [19:0]        y1_rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], start};
    end
  end

  evd_clock_gate u_gate0 (.clk(clk), .enable(start), .test_en(scan_en), .gclk(stage_clk[0]));

  for (genvar n = 1; n < STAGES; n++) begin : g_gate
    evd_clock_gate u_gate (.clk(clk), .enable(stage_valid[n-1]), .test_en(scan_en), .gclk(stage_clk[n]));
  end

  always_ff @(posedge stage_clk[0]) begin
    pivot <= d;
    column0 <= column;
    degenerate0 <= degenerate;
  end

  // even shift that brings the top bit to position 22 or 21
  always_comb begin
    even_shift = '0;
    for (int b = 0; b < 23; b++) begin
      if (pivot[b]) begin
        even_shift = 5'((22 - b) & ~1);
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    m1 <= pivot << even_shift;
    h1 <= even_shift[4:1];
    column1 <= column0;
    degenerate1 <= degenerate0;
  end

  evd_gs_isqrt_rom u_rom (
    .index       (m1[22:15]),
    .seed        (seed),
    .seed_square (seed_square)
  );

  always_ff @(posedge stage_clk[2]) begin
    m2 <= m1;
    h2 <= h1;
    column2 <= column1;
    degenerate2 <= degenerate1;
    y0_2 <= seed;
    a2 <= seed_square;
  end

  always_ff @(posedge stage_clk[3]) begin
    ma_low <= m2 * a2[11:0];
    ma_high <= m2 * a2[22:12];
    y0_3 <= y0_2;
    h3 <= h2;
    column3 <= column2;
    degenerate3 <= degenerate2;
  end

  always_ff @(posedge stage_clk[4]) begin
    residual4 <= (48'sd1 <<< 44) + 48'sd8192 - 48'(ma_low) - (48'(ma_high) <<< 12);
    y0_4 <= y0_3;
    h4 <= h3;
    column4 <= column3;
    degenerate4 <= degenerate3;
  end

  // d = rne(2^44 - m * a, 14), a tie rounds to even
  always_comb begin
    d4 = residual4[38:14];
    if (residual4[13:0] == '0) begin
      d4[0] = 1'b0;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    p5 <= d4 * $signed({1'b0, y0_4});
    dd_low <= d4 * $signed({1'b0, d4[11:0]});
    dd_high <= d4 * $signed(d4[24:12]);
    d5 <= d4;
    y0_5 <= y0_4;
    h5 <= h4;
    column5 <= column4;
    degenerate5 <= degenerate4;
  end

  // q = rne(d^2, 30)
  always_comb begin
    dd_sum = 50'(dd_low) + (50'(dd_high) <<< 12) + (50'sd1 <<< 29);
    q_rounded = dd_sum[47:30];
    if (dd_sum[29:0] == '0) begin
      q_rounded[0] = 1'b0;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    q6 <= q_rounded;
    p6 <= p5;
    d6 <= d5;
    y0_6 <= y0_5;
    h6 <= h5;
    column6 <= column5;
    degenerate6 <= degenerate5;
  end

  // r = 6d + 5q, and (p >> 16) * (r >> 10)
  assign r = 27'(d6) * 27'sd6 + 27'($signed({1'b0, q6})) * 27'sd5;

  always_ff @(posedge stage_clk[7]) begin
    s7 <= 38'(p6 >>> 16) * 38'(r >>> 10);
    p7 <= p6;
    y0_7 <= y0_6;
    h7 <= h6;
    column7 <= column6;
    degenerate7 <= degenerate6;
  end

  // s = rne(s7, 8)
  always_comb begin
    s_biased = s7 + 38'sd128;
    s_rounded = s_biased[37:8];
    if (s_biased[7:0] == '0) begin
      s_rounded[0] = 1'b0;
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    z8 <= (46'($unsigned(y0_7)) <<< 31) + 46'(p7) + (46'(s_rounded) <<< 1) + (46'sd1 <<< 22);
    h8 <= h7;
    column8 <= column7;
    degenerate8 <= degenerate7;
  end

  // y1 = rne(z, 23)
  always_comb begin
    y1_rounded = z8[42:23];
    if (z8[22:0] == '0) begin
      y1_rounded[0] = 1'b0;
    end
  end

  assign valid = stage_valid[STAGES-1];
  assign y1 = degenerate8 ? '0 : y1_rounded;
  assign h = degenerate8 ? '0 : h8;
  assign y1_column = column8;

endmodule
