// Covariance store. During the build, the finished sums of a 4x4 block arrive
// from the lanes, are narrowed to 2x32 bits into a block buffer, and are then
// written one entry a cycle into the five banks, two entries a word. An entry
// whose partner lies in another block waits in a per-row register, and the
// largest diagonal entry gives the subband exponent. In the iterations every
// read returns one entry, conjugated below the diagonal and scaled to 2x16.
// With three lanes the entry before it is held as well, for a step that spreads
// over two cycles.

module evd_covstore
  import evd_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   block_valid,
  input  logic [1:0]             block_row,
  input  logic [1:0]             block_col,
  input  logic [4:0]             block_subband,
  input  logic                   block_last,
  output logic                   block_done,
  output logic                   subband_built,

  input  logic [LANES-1:0]       result_valid,
  input  logic [2:0]             result_sel,
  input  logic [LANES-1:0][39:0] result_re,
  input  logic [LANES-1:0][39:0] result_im,

  input  logic                   read,
  input  logic [4:0]             read_subband,
  input  logic [3:0]             read_row,
  input  logic [3:0]             read_col,
  output logic [31:0]            scaled_entry,
  output logic [31:0]            held_entry,

  input  logic [4:0]             exponent_subband,
  output logic [4:0]             exponent,

  output logic                   build_sat,
  output logic [4:0]             build_sat_subband,
  output logic                   scale_sat,
  output logic [4:0]             scale_sat_subband,

  output logic [4:0]             bank_ce,
  output logic                   bank_we,
  output logic [7:0]             bank_addr,
  output logic [127:0]           bank_wdata,
  input  logic [4:0][127:0]      bank_rdata
);

  // narrow(x, 6, 32)
  function automatic logic [32:0] narrow_sum(input logic signed [39:0] value);
    logic signed [33:0] shifted;
    logic               round_up;
    logic signed [34:0] rounded;
    logic               saturate;
    logic [31:0]        result;
    shifted = value[39:6];
    round_up = value[5] && (value[4:0] != '0 || value[6]);
    rounded = 35'(shifted) + 35'(round_up);
    saturate = rounded > 35'sd2147483647 || rounded < -35'sd2147483648;
    if (rounded > 35'sd2147483647) begin
      result = 32'h7fff_ffff;
    end else if (rounded < -35'sd2147483648) begin
      result = 32'h8000_0000;
    end else begin
      result = rounded[31:0];
    end
    return {saturate, result};
  endfunction

  // current block
  logic       block_busy;
  logic [1:0] current_row;
  logic [1:0] current_col;
  logic [4:0] current_subband;
  logic       current_last;
  logic       current_diag;
  logic [2:0] arrivals;
  logic [2:0] result_cycles;
  logic       results_in;

  assign current_diag = current_row == current_col;
  assign result_cycles = current_diag ? 3'((10 + LANES - 1) / LANES) : 3'((16 + LANES - 1) / LANES);

  // narrowing of the finished sums
  logic [LANES-1:0][31:0] narrow_re;
  logic [LANES-1:0][31:0] narrow_im;
  logic [LANES-1:0]       narrow_sat;

  for (genvar l = 0; l < LANES; l++) begin : g_narrow
    logic [32:0] packed_re;
    logic [32:0] packed_im;
    assign packed_re = narrow_sum(result_re[l]);
    assign packed_im = narrow_sum(result_im[l]);
    assign narrow_re[l] = packed_re[31:0];
    assign narrow_im[l] = packed_im[31:0];
    assign narrow_sat[l] = result_valid[l] && (packed_re[32] || packed_im[32]);
  end

  logic taking;

  assign taking = block_busy && !results_in && result_valid[0];

  // block buffer, entry e from lane e mod LANES
  logic [31:0] entry_re [16];
  logic [31:0] entry_im [16];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    localparam int LANE = e % LANES;
    localparam int SEL = e / LANES;
    logic entry_clk;

    evd_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (taking && result_valid[LANE] && result_sel == 3'(SEL)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] value_re;
    logic [31:0] value_im;

    always_ff @(posedge entry_clk) begin
      value_re <= narrow_re[LANE];
      value_im <= narrow_im[LANE];
    end

    assign entry_re[e] = value_re;
    assign entry_im[e] = value_im;
  end

  // writer position: rows 3 down to 0, so the carried diagonal entries of
  // block (3,3) are in place before the row above needs them
  logic       walking;
  logic [1:0] walk_row;
  logic [1:0] walk_col;
  logic       walk_end;

  assign walk_end = walk_row == 2'd0 && walk_col == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      results_in <= 1'b0;
      arrivals <= '0;
      walking <= 1'b0;
      walk_row <= '0;
      walk_col <= '0;
      block_done <= 1'b0;
    end else begin
      block_done <= 1'b0;
      if (block_valid) begin
        block_busy <= 1'b1;
        results_in <= 1'b0;
        arrivals <= '0;
      end
      if (taking) begin
        arrivals <= arrivals + 3'd1;
        if (arrivals + 3'd1 == result_cycles) begin
          results_in <= 1'b1;
          walking <= 1'b1;
          walk_row <= 2'd3;
          walk_col <= current_diag ? 2'd3 : 2'd0;
        end
      end
      if (walking) begin
        if (walk_end) begin
          walking <= 1'b0;
          block_busy <= 1'b0;
          block_done <= 1'b1;
        end else if (walk_col == 2'd3) begin
          walk_row <= walk_row - 2'd1;
          walk_col <= current_diag ? walk_row - 2'd1 : 2'd0;
        end else begin
          walk_col <= walk_col + 2'd1;
        end
      end
    end
  end

  logic block_clk;

  evd_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (block_valid),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    current_row <= block_row;
    current_col <= block_col;
    current_subband <= block_subband;
    current_last <= block_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_sat <= 1'b0;
    end else begin
      build_sat <= taking && narrow_sat != '0;
    end
  end

  assign build_sat_subband = current_subband;

  // writer, stage 1: entry and triangle index
  logic [3:0]  walk_index;
  logic [3:0]  row_index;
  logic [3:0]  col_index;
  logic [7:0]  triangle;
  logic [10:0] subband_base;

  always_comb begin
    if (current_diag) begin
      case (walk_row)
        2'd0: walk_index = 4'd0 + 4'(walk_col);
        2'd1: walk_index = 4'd3 + 4'(walk_col);
        2'd2: walk_index = 4'd5 + 4'(walk_col);
        default: walk_index = 4'd6 + 4'(walk_col);
      endcase
    end else begin
      walk_index = {walk_row, walk_col};
    end
  end

  assign row_index = {current_row, walk_row};
  assign col_index = {current_col, walk_col};
  assign triangle = row_start(row_index) + 8'(col_index - row_index);
  assign subband_base = 11'(current_subband) * 11'd68;

  logic        step_valid;
  logic        step_clk;
  logic [31:0] step_re;
  logic [31:0] step_im;
  logic [7:0]  step_triangle;
  logic [10:0] step_base;
  logic [1:0]  step_row;
  logic        step_diagonal;
  logic        step_carry_out;
  logic        step_final;
  logic [4:0]  step_subband;

  evd_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (walking),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_re <= entry_re[walk_index];
    step_im <= entry_im[walk_index];
    step_triangle <= triangle;
    step_base <= subband_base;
    step_row <= walk_row;
    step_diagonal <= current_diag && walk_row == walk_col;
    step_carry_out <= current_col == 2'd3 && walk_col == 2'd3;
    step_final <= walk_end && current_last;
    step_subband <= current_subband;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= walking;
    end
  end

  // writer, stage 2: pairing. An even entry waits for its odd partner in its
  // row's pending register. An odd diagonal entry pairs with the end of the
  // row above, which comes in the row block's last block.
  logic [63:0] pending [4];
  logic [63:0] carry [4];
  logic [63:0] step_entry;
  logic        step_odd;
  logic         pair_write;
  logic [127:0] pair_data;
  logic [10:0] pair_word;

  assign step_entry = {step_im, step_re};
  assign step_odd = step_triangle[0];
  assign pair_word = step_base + 11'(step_triangle[7:1]);

  always_comb begin
    pair_write = 1'b0;
    pair_data = {step_entry, pending[step_row]};
    if (step_valid) begin
      if (step_odd) begin
        pair_write = !step_diagonal;
      end else if (step_carry_out) begin
        pair_write = 1'b1;
        pair_data = {carry[step_row + 2'd1], step_entry};
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic        pending_clk;
    logic [63:0] pending_entry;

    evd_clock_gate u_pending_gate (
      .clk     (clk),
      .enable  (step_valid && !step_odd && step_row == 2'(r)),
      .test_en (scan_en),
      .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_entry <= step_entry;
    end

    assign pending[r] = pending_entry;
  end

  // Only rows 2 and 3 of a row block start at an odd index.
  assign carry[0] = '0;
  assign carry[1] = '0;

  for (genvar r = 2; r < 4; r++) begin : g_carry
    logic        carry_clk;
    logic [63:0] carry_entry;

    evd_clock_gate u_carry_gate (
      .clk     (clk),
      .enable  (step_valid && step_odd && step_diagonal && step_row == 2'(r)),
      .test_en (scan_en),
      .gclk    (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry_entry <= step_entry;
    end

    assign carry[r] = carry_entry;
  end

  // largest diagonal entry and the exponent
  logic [30:0] diagonal_max;
  logic [4:0]  exponents [MAX_SUBBANDS];
  logic        final_step;
  logic [4:0]  final_subband;
  logic [4:0]  diagonal_bits;
  logic [4:0]  subband_exponent;

  always_comb begin
    diagonal_bits = '0;
    for (int b = 0; b < 31; b++) begin
      if (diagonal_max[b]) begin
        diagonal_bits = 5'(b + 1);
      end
    end
  end

  assign subband_exponent = diagonal_bits > 5'd15 ? diagonal_bits - 5'd15 : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal_max <= '0;
      final_step <= 1'b0;
      subband_built <= 1'b0;
    end else begin
      final_step <= step_valid && step_final;
      subband_built <= final_step;
      if (final_step) begin
        diagonal_max <= '0;
      end else if (step_valid && step_diagonal && !step_re[31] && step_re[30:0] > diagonal_max) begin
        diagonal_max <= step_re[30:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    final_subband <= step_subband;
  end

  logic exponent_clk;

  evd_clock_gate u_exponent_gate (
    .clk     (clk),
    .enable  (final_step),
    .test_en (scan_en),
    .gclk    (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    exponents[final_subband] <= subband_exponent;
  end

  assign exponent = exponents[exponent_subband];

  // read, stage 1: word address of the upper-triangle entry
  logic [3:0]  upper_row;
  logic [3:0]  upper_col;
  logic [7:0]  read_triangle;
  logic [10:0] read_word;

  assign upper_row = read_row <= read_col ? read_row : read_col;
  assign upper_col = read_row <= read_col ? read_col : read_row;
  assign read_triangle = row_start(upper_row) + 8'(upper_col - upper_row);
  assign read_word = 11'(read_subband) * 11'd68 + 11'(read_triangle[7:1]);

  // bank port, shared by the writer and the reads
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= '0;
      bank_we <= pair_write;
      if (pair_write) begin
        bank_ce[pair_word[10:8]] <= 1'b1;
      end else if (read) begin
        bank_ce[read_word[10:8]] <= 1'b1;
      end
    end
  end

  evd_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (pair_write || read),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_addr <= pair_write ? pair_word[7:0] : read_word[7:0];
    bank_wdata <= pair_data;
  end

  // read, stages 2 and 3: the macro read, then bank and half select
  logic         read_1;
  logic         read_2;
  logic         read_3;
  logic         read_4;
  logic [2:0]   bank_1;
  logic         half_1;
  logic         conj_1;
  logic [4:0]   shift_1;
  logic [4:0]   subband_1;
  logic [2:0]   bank_2;
  logic         half_2;
  logic         conj_2;
  logic [4:0]   shift_2;
  logic [4:0]   subband_2;
  logic         conj_3;
  logic [4:0]   shift_3;
  logic [4:0]   subband_3;
  logic [31:0]  word_re;
  logic [31:0]  word_im;
  logic         read_clk_1;
  logic         read_clk_2;
  logic         read_clk_3;
  logic [127:0] bank_word;

  evd_clock_gate u_read_gate_1 (
    .clk     (clk),
    .enable  (read),
    .test_en (scan_en),
    .gclk    (read_clk_1)
  );

  always_ff @(posedge read_clk_1) begin
    bank_1 <= read_word[10:8];
    half_1 <= read_triangle[0];
    conj_1 <= read_row > read_col;
    shift_1 <= exponents[read_subband];
    subband_1 <= read_subband;
  end

  evd_clock_gate u_read_gate_2 (
    .clk     (clk),
    .enable  (read_1),
    .test_en (scan_en),
    .gclk    (read_clk_2)
  );

  always_ff @(posedge read_clk_2) begin
    bank_2 <= bank_1;
    half_2 <= half_1;
    conj_2 <= conj_1;
    shift_2 <= shift_1;
    subband_2 <= subband_1;
  end

  always_comb begin
    bank_word = bank_rdata[0];
    for (int b = 1; b < 5; b++) begin
      if (bank_2 == 3'(b)) begin
        bank_word = bank_rdata[b];
      end
    end
  end

  evd_clock_gate u_read_gate_3 (
    .clk     (clk),
    .enable  (read_2),
    .test_en (scan_en),
    .gclk    (read_clk_3)
  );

  always_ff @(posedge read_clk_3) begin
    word_re <= half_2 ? bank_word[95:64] : bank_word[31:0];
    word_im <= half_2 ? bank_word[127:96] : bank_word[63:32];
    conj_3 <= conj_2;
    shift_3 <= shift_2;
    subband_3 <= subband_2;
  end

  // read, stage 4: shift by the exponent, keep the rounding bits
  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;
  logic [31:0]        below_re;
  logic [31:0]        below_im;
  logic [31:0]        below_mask;

  assign shifted_re = $signed(word_re) >>> shift_3;
  assign shifted_im = $signed(word_im) >>> shift_3;
  assign below_mask = ~(32'hffff_ffff << shift_3);
  assign below_re = word_re & below_mask;
  assign below_im = word_im & below_mask;

  logic        conj_4;
  logic [4:0]  subband_4;
  logic        read_clk_4;
  logic [15:0] low_re;
  logic [15:0] low_im;
  logic        fits_re;
  logic        fits_im;
  logic        sign_re;
  logic        sign_im;
  logic        up_re;
  logic        up_im;

  // Half of the dropped range decides the rounding: above it rounds up,
  // exactly half rounds to the even neighbour.
  function automatic logic round_up(input logic [31:0] below, input logic [4:0] shift, input logic lsb);
    logic [31:0] half;
    half = shift == 5'd0 ? 32'd0 : 32'd1 << (shift - 5'd1);
    return shift != 5'd0 && (below > half || (below == half && lsb));
  endfunction

  evd_clock_gate u_read_gate_4 (
    .clk     (clk),
    .enable  (read_3),
    .test_en (scan_en),
    .gclk    (read_clk_4)
  );

  always_ff @(posedge read_clk_4) begin
    low_re <= shifted_re[15:0];
    low_im <= shifted_im[15:0];
    fits_re <= shifted_re[31:15] == '0 || shifted_re[31:15] == '1;
    fits_im <= shifted_im[31:15] == '0 || shifted_im[31:15] == '1;
    sign_re <= shifted_re[31];
    sign_im <= shifted_im[31];
    up_re <= round_up(below_re, shift_3, shifted_re[0]);
    up_im <= round_up(below_im, shift_3, shifted_im[0]);
    conj_4 <= conj_3;
    subband_4 <= subband_3;
  end

  // read, stage 5: round, saturate, conjugate
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;
  logic        sat_re;
  logic        sat_im;

  always_comb begin
    sat_re = 1'b0;
    if (!fits_re) begin
      scaled_re = sign_re ? 16'h8000 : 16'h7fff;
      sat_re = 1'b1;
    end else if (low_re == 16'h7fff && up_re) begin
      scaled_re = 16'h7fff;
      sat_re = 1'b1;
    end else begin
      scaled_re = low_re + 16'(up_re);
    end
  end

  // Below the diagonal the imaginary part is negated after rounding:
  // -(y + up) = ~y + !up, and -(-2^15) saturates to 2^15 - 1.
  always_comb begin
    sat_im = 1'b0;
    if (!fits_im) begin
      sat_im = 1'b1;
      if (conj_4) begin
        scaled_im = sign_im ? 16'h7fff : 16'h8001;
      end else begin
        scaled_im = sign_im ? 16'h8000 : 16'h7fff;
      end
    end else if (low_im == 16'h7fff && up_im) begin
      sat_im = 1'b1;
      scaled_im = conj_4 ? 16'h8001 : 16'h7fff;
    end else if (conj_4) begin
      if (low_im == 16'h8000 && !up_im) begin
        scaled_im = 16'h7fff;
      end else begin
        scaled_im = ~low_im + 16'(!up_im);
      end
    end else begin
      scaled_im = low_im + 16'(up_im);
    end
  end

  logic read_clk_5;

  evd_clock_gate u_read_gate_5 (
    .clk     (clk),
    .enable  (read_4),
    .test_en (scan_en),
    .gclk    (read_clk_5)
  );

  always_ff @(posedge read_clk_5) begin
    scaled_entry <= {scaled_im, scaled_re};
    scale_sat_subband <= subband_4;
  end

  if (LANES < 4) begin : g_held
    always_ff @(posedge read_clk_5) begin
      held_entry <= scaled_entry;
    end
  end else begin : g_no_held
    assign held_entry = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      read_4 <= 1'b0;
      scale_sat <= 1'b0;
    end else begin
      read_1 <= read;
      read_2 <= read_1;
      read_3 <= read_2;
      read_4 <= read_3;
      scale_sat <= read_4 && (sat_re || sat_im);
    end
  end

endmodule
