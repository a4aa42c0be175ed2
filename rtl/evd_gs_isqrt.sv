// Inverse square root of the Cholesky pivot: table seed and one Newton step.
// The pivot is normalized by an even shift, the seed and its square come from
// the table, and two split multiplies give b = rne(m * a, 22) and then
// y1 = rne(y0 * (3 * 2^16 - b), 17). The result leaves the last stage seven
// cycles after the input register, forced to zero for a degenerate column, and
// the caller keeps it in its own register for the column.

module evd_gs_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [22:0] d,
  input  logic [1:0]  column,
  input  logic        degenerate,
  output logic        valid,
  output logic [16:0] y1,
  output logic [3:0]  h,
  output logic [1:0]  y1_column
);

  // stage valids, 0 is the input register
  logic [6:0] stage_valid;

  logic stage0_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  // input
  logic [22:0] pivot;
  logic [1:0]  column0;
  logic        degenerate0;

  // normalize
  logic [4:0]  even_shift;
  logic [22:0] m1;
  logic [3:0]  h1;
  logic [1:0]  column1;
  logic        degenerate1;

  // seed
  logic [16:0] seed;
  logic [16:0] seed_square;
  logic [22:0] m2;
  logic [16:0] y0_2;
  logic [16:0] a2;
  logic [3:0]  h2;
  logic [1:0]  column2;
  logic        degenerate2;

  // m * a, partial products
  logic [31:0] ma_low;
  logic [30:0] ma_high;
  logic [16:0] y0_3;
  logic [3:0]  h3;
  logic [1:0]  column3;
  logic        degenerate3;

  // m * a + rounding
  logic [39:0] ma4;
  logic [16:0] y0_4;
  logic [3:0]  h4;
  logic [1:0]  column4;
  logic        degenerate4;

  // y0 * b, partial products
  logic [17:0] b;
  logic [25:0] yb_low;
  logic [25:0] yb_high;
  logic [16:0] y0_5;
  logic [3:0]  h5;
  logic [1:0]  column5;
  logic        degenerate5;

  // y0 * c + rounding
  logic [33:0] z6;
  logic [3:0]  h6;
  logic [1:0]  column6;
  logic        degenerate6;

  logic [16:0] y1_rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], start};
    end
  end

  evd_clock_gate u_gate0 (.clk(clk), .enable(start), .test_en(scan_en), .gclk(stage0_clk));
  evd_clock_gate u_gate1 (.clk(clk), .enable(stage_valid[0]), .test_en(scan_en), .gclk(stage1_clk));
  evd_clock_gate u_gate2 (.clk(clk), .enable(stage_valid[1]), .test_en(scan_en), .gclk(stage2_clk));
  evd_clock_gate u_gate3 (.clk(clk), .enable(stage_valid[2]), .test_en(scan_en), .gclk(stage3_clk));
  evd_clock_gate u_gate4 (.clk(clk), .enable(stage_valid[3]), .test_en(scan_en), .gclk(stage4_clk));
  evd_clock_gate u_gate5 (.clk(clk), .enable(stage_valid[4]), .test_en(scan_en), .gclk(stage5_clk));
  evd_clock_gate u_gate6 (.clk(clk), .enable(stage_valid[5]), .test_en(scan_en), .gclk(stage6_clk));

  always_ff @(posedge stage0_clk) begin
    pivot <= d;
    column0 <= column;
    degenerate0 <= degenerate;
  end

  // even shift that brings the top bit to position 22 or 21
  always_comb begin
    even_shift = '0;
    for (int p = 0; p < 23; p++) begin
      if (pivot[p]) begin
        even_shift = 5'((22 - p) & ~1);
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    m1 <= pivot << even_shift;
    h1 <= even_shift[4:1];
    column1 <= column0;
    degenerate1 <= degenerate0;
  end

  evd_gs_isqrt_rom u_rom (
    .index       (m1[22:17]),
    .seed        (seed),
    .seed_square (seed_square)
  );

  always_ff @(posedge stage2_clk) begin
    m2 <= m1;
    y0_2 <= seed;
    a2 <= seed_square;
    h2 <= h1;
    column2 <= column1;
    degenerate2 <= degenerate1;
  end

  always_ff @(posedge stage3_clk) begin
    ma_low <= m2 * a2[8:0];
    ma_high <= m2 * a2[16:9];
    y0_3 <= y0_2;
    h3 <= h2;
    column3 <= column2;
    degenerate3 <= degenerate2;
  end

  always_ff @(posedge stage4_clk) begin
    ma4 <= 40'(ma_low) + (40'(ma_high) << 9) + 40'h20_0000;
    y0_4 <= y0_3;
    h4 <= h3;
    column4 <= column3;
    degenerate4 <= degenerate3;
  end

  // b = rne(m * a, 22), a tie rounds to even
  always_comb begin
    b = ma4[39:22];
    if (ma4[21:0] == '0) begin
      b[0] = 1'b0;
    end
  end

  always_ff @(posedge stage5_clk) begin
    yb_low <= y0_4 * b[8:0];
    yb_high <= y0_4 * b[17:9];
    y0_5 <= y0_4;
    h5 <= h4;
    column5 <= column4;
    degenerate5 <= degenerate4;
  end

  // y0 * (3 * 2^16 - b) + 2^16
  always_ff @(posedge stage6_clk) begin
    z6 <= (34'(y0_5) << 17) + (34'(y0_5) << 16) - 34'(yb_low) - (34'(yb_high) << 9) + 34'h1_0000;
    h6 <= h5;
    column6 <= column5;
    degenerate6 <= degenerate5;
  end

  always_comb begin
    y1_rounded = z6[33:17];
    if (z6[16:0] == '0) begin
      y1_rounded[0] = 1'b0;
    end
  end

  assign valid = stage_valid[6];
  assign y1 = degenerate6 ? '0 : y1_rounded;
  assign h = degenerate6 ? '0 : h6;
  assign y1_column = column6;

endmodule
