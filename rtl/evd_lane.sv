// Complex multiply-accumulate lane. Each operation multiplies a sample of the
// a operand by a sample of the b operand (conjugated for the covariance build)
// and adds the product into one of the lane's 40-bit accumulators. In a
// product the a operand is the covariance entry of the current step, or of the
// held step before it. The four real products are split at bit 8 of their
// second factor, so each multiplier spans two stages: partial products, then
// the final add with the complex combine. The accumulate is the only loop, and
// the last operation of a sum copies the finished value to the output register.

module evd_lane #(
  parameter int ACCUMULATORS = 4,
  parameter bit SELECT_OUTPUT = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_conj,
  input  logic               in_product,
  input  logic               in_held,
  input  logic [2:0]         in_acc_sel,
  input  logic [1:0]         in_a_sel,
  input  logic [1:0]         in_b_sel,
  input  logic [127:0]       a_word,
  input  logic [127:0]       b_word,
  input  logic [31:0]        product_a,
  input  logic [31:0]        product_held,

  output logic               out_valid,
  output logic [2:0]         out_sel,
  output logic signed [39:0] out_re,
  output logic signed [39:0] out_im
);

  // operand select
  logic [31:0] a_sample;
  logic [31:0] b_sample;

  always_comb begin
    if (!in_product) begin
      a_sample = a_word[32*in_a_sel +: 32];
    end else if (in_held) begin
      a_sample = product_held;
    end else begin
      a_sample = product_a;
    end
  end

  assign b_sample = b_word[32*in_b_sel +: 32];

  // stage 1: operands
  logic        operand_clk;
  logic        valid_1;
  logic        first_1;
  logic        last_1;
  logic        conj_1;
  logic [2:0]  sel_1;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  evd_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_re <= a_sample[15:0];
    a_im <= a_sample[31:16];
    b_re <= b_sample[15:0];
    b_im <= b_sample[31:16];
    first_1 <= in_first;
    last_1 <= in_last;
    conj_1 <= in_conj;
    sel_1 <= in_acc_sel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  // stage 2: partial products, low byte unsigned and high byte signed
  logic        partial_clk;
  logic        valid_2;
  logic        first_2;
  logic        last_2;
  logic        conj_2;
  logic [2:0]  sel_2;
  logic signed [24:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ir_low;
  logic signed [23:0] ir_high;
  logic signed [24:0] ri_low;
  logic signed [23:0] ri_high;

  evd_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (valid_1),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    rr_low <= a_re * $signed({1'b0, b_re[7:0]});
    rr_high <= a_re * $signed(b_re[15:8]);
    ii_low <= a_im * $signed({1'b0, b_im[7:0]});
    ii_high <= a_im * $signed(b_im[15:8]);
    ir_low <= a_im * $signed({1'b0, b_re[7:0]});
    ir_high <= a_im * $signed(b_re[15:8]);
    ri_low <= a_re * $signed({1'b0, b_im[7:0]});
    ri_high <= a_re * $signed(b_im[15:8]);
    first_2 <= first_1;
    last_2 <= last_1;
    conj_2 <= conj_1;
    sel_2 <= sel_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  // stage 3: final add and complex combine
  logic signed [32:0] rr;
  logic signed [32:0] ii;
  logic signed [32:0] ir;
  logic signed [32:0] ri;

  assign rr = 33'(rr_low) + (33'(rr_high) <<< 8);
  assign ii = 33'(ii_low) + (33'(ii_high) <<< 8);
  assign ir = 33'(ir_low) + (33'(ir_high) <<< 8);
  assign ri = 33'(ri_low) + (33'(ri_high) <<< 8);

  logic        combine_clk;
  logic        valid_3;
  logic        last_3;
  logic [2:0]  sel_3;
  logic [ACCUMULATORS-1:0] select_3;
  logic [ACCUMULATORS-1:0] add_3;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  evd_clock_gate u_combine_gate (
    .clk     (clk),
    .enable  (valid_2),
    .test_en (scan_en),
    .gclk    (combine_clk)
  );

  // a * conj(b) flips the sign of the two cross terms that hold b_im
  always_ff @(posedge combine_clk) begin
    if (conj_2) begin
      product_re <= rr + ii;
      product_im <= ir - ri;
    end else begin
      product_re <= rr - ii;
      product_im <= ir + ri;
    end
    last_3 <= last_2;
    sel_3 <= sel_2;
    for (int m = 0; m < ACCUMULATORS; m++) begin
      select_3[m] <= sel_2 == 3'(m);
      add_3[m] <= sel_2 == 3'(m) && !first_2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  // stage 4: accumulate, with the accumulator picked by one-hot selects
  logic signed [39:0] acc_re [ACCUMULATORS];
  logic signed [39:0] acc_im [ACCUMULATORS];
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  always_comb begin
    base_re = '0;
    base_im = '0;
    for (int m = 0; m < ACCUMULATORS; m++) begin
      base_re = base_re | (acc_re[m] & {40{add_3[m]}});
      base_im = base_im | (acc_im[m] & {40{add_3[m]}});
    end
  end

  assign sum_re = base_re + 40'(product_re);
  assign sum_im = base_im + 40'(product_im);

  for (genvar m = 0; m < ACCUMULATORS; m++) begin : g_acc
    logic acc_clk;

    evd_clock_gate u_acc_gate (
      .clk     (clk),
      .enable  (valid_3 && select_3[m]),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    logic signed [39:0] value_re;
    logic signed [39:0] value_im;

    always_ff @(posedge acc_clk) begin
      value_re <= sum_re;
      value_im <= sum_im;
    end

    assign acc_re[m] = value_re;
    assign acc_im[m] = value_im;
  end

  // finished sums
  logic result_clk;

  evd_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (valid_3 && last_3),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_re <= sum_re;
    out_im <= sum_im;
  end

  // Where all lanes run in step, only one of them tells which accumulator
  // finished.
  if (SELECT_OUTPUT) begin : g_select
    always_ff @(posedge result_clk) begin
      out_sel <= sel_3;
    end
  end else begin : g_no_select
    assign out_sel = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3 && last_3;
    end
  end

endmodule
