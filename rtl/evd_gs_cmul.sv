// Two-stage complex multiplier, partial products then combine with an addend

module evd_gs_cmul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int B_LOW = 8,
  parameter bit CONJUGATE = 1'b0,
  parameter int SUM_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             enable,
  input  logic signed [A_WIDTH-1:0]        a_re,
  input  logic signed [A_WIDTH-1:0]        a_im,
  input  logic signed [B_WIDTH-1:0]        b_re,
  input  logic signed [B_WIDTH-1:0]        b_im,
  input  logic signed [SUM_WIDTH-1:0]      addend_re,
  input  logic signed [SUM_WIDTH-1:0]      addend_im,
  output logic signed [SUM_WIDTH-1:0]      p_re,
  output logic signed [SUM_WIDTH-1:0]      p_im
);

  localparam int LOW_WIDTH = A_WIDTH + B_LOW + 1;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - B_LOW;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH + 1;

  logic combine_enable;
  logic partial_clk;
  logic product_clk;

  logic signed [B_LOW:0]           b_re_low;
  logic signed [B_LOW:0]           b_im_low;
  logic signed [B_WIDTH-B_LOW-1:0] b_re_high;
  logic signed [B_WIDTH-B_LOW-1:0] b_im_high;

  logic signed [LOW_WIDTH-1:0]  rr_low;
  logic signed [HIGH_WIDTH-1:0] rr_high;
  logic signed [LOW_WIDTH-1:0]  ii_low;
  logic signed [HIGH_WIDTH-1:0] ii_high;
  logic signed [LOW_WIDTH-1:0]  ri_low;
  logic signed [HIGH_WIDTH-1:0] ri_high;
  logic signed [LOW_WIDTH-1:0]  ir_low;
  logic signed [HIGH_WIDTH-1:0] ir_high;

  logic signed [P_WIDTH-1:0] product_rr;
  logic signed [P_WIDTH-1:0] product_ii;
  logic signed [P_WIDTH-1:0] product_ri;
  logic signed [P_WIDTH-1:0] product_ir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_enable <= 1'b0;
    end else begin
      combine_enable <= enable;
    end
  end

  evd_clock_gate u_gate_partial (
    .clk     (clk),
    .enable  (enable),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  evd_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (combine_enable),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  // split B so that each partial product stays a short tree
  assign b_re_low = $signed({1'b0, b_re[B_LOW-1:0]});
  assign b_im_low = $signed({1'b0, b_im[B_LOW-1:0]});
  assign b_re_high = b_re[B_WIDTH-1:B_LOW];
  assign b_im_high = b_im[B_WIDTH-1:B_LOW];

  always_ff @(posedge partial_clk) begin
    rr_low <= a_re * b_re_low;
    rr_high <= a_re * b_re_high;
    ii_low <= a_im * b_im_low;
    ii_high <= a_im * b_im_high;
    ri_low <= a_re * b_im_low;
    ri_high <= a_re * b_im_high;
    ir_low <= a_im * b_re_low;
    ir_high <= a_im * b_re_high;
  end

  // combine
  always_comb begin
    product_rr = P_WIDTH'(rr_low) + (P_WIDTH'(rr_high) <<< B_LOW);
    product_ii = P_WIDTH'(ii_low) + (P_WIDTH'(ii_high) <<< B_LOW);
    product_ri = P_WIDTH'(ri_low) + (P_WIDTH'(ri_high) <<< B_LOW);
    product_ir = P_WIDTH'(ir_low) + (P_WIDTH'(ir_high) <<< B_LOW);
  end

  // the addend is taken in the combine cycle
  always_ff @(posedge product_clk) begin
    if (CONJUGATE) begin
      p_re <= SUM_WIDTH'(product_rr) + SUM_WIDTH'(product_ii) + addend_re;
      p_im <= SUM_WIDTH'(product_ri) - SUM_WIDTH'(product_ir) + addend_im;
    end else begin
      p_re <= SUM_WIDTH'(product_rr) - SUM_WIDTH'(product_ii) + addend_re;
      p_im <= SUM_WIDTH'(product_ri) + SUM_WIDTH'(product_ir) + addend_im;
    end
  end

endmodule
