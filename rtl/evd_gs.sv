// Gram-Schmidt unit: Gram accumulator, factor stage and second pass over the scratch.
// The accumulator folds the rows of one slot's product while the factor stage
// and the second pass finish the other slot. From row 15 of a product to done
// takes 102 cycles at any K.

module evd_gs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gram_start,
  input  logic         gram_slot,
  input  logic [2:0]   gram_cols,
  output logic         gram_ready,
  input  logic         y_valid,
  input  logic [127:0] y_data,
  output logic         scr_ren,
  output logic [5:0]   scr_raddr,
  input  logic [63:0]  scr_rdata,
  output logic         v_valid,
  output logic         v_slot,
  output logic [3:0]   v_row,
  output logic [127:0] v_data,
  output logic         done,
  output logic         done_slot,
  output logic [127:0] done_lambda,
  output logic [3:0]   done_degen
);

  logic               take_enable;
  logic               gn_valid;
  logic [3:0]         gn_index;
  logic signed [23:0] gn_re;
  logic signed [23:0] gn_im;
  logic [2:0]         gn_sg_half;
  logic               gn_slot;
  logic [2:0]         gn_cols;

  logic               q_start;
  logic               q_slot;
  logic [2:0]         sg_half;
  logic [5:0][47:0]   w_pair;
  logic [3:0][19:0]   y1;
  logic [3:0][3:0]    h;

  evd_gs_gram u_gram (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gram_start  (gram_start),
    .gram_slot   (gram_slot),
    .gram_cols   (gram_cols),
    .gram_ready  (gram_ready),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .take_enable (take_enable),
    .gn_valid    (gn_valid),
    .gn_index    (gn_index),
    .gn_re       (gn_re),
    .gn_im       (gn_im),
    .gn_sg_half  (gn_sg_half),
    .gn_slot     (gn_slot),
    .gn_cols     (gn_cols)
  );

  evd_gs_factor u_factor (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gn_valid    (gn_valid),
    .gn_index    (gn_index),
    .gn_re       (gn_re),
    .gn_im       (gn_im),
    .gn_sg_half  (gn_sg_half),
    .gn_slot     (gn_slot),
    .gn_cols     (gn_cols),
    .take_enable (take_enable),
    .q_start     (q_start),
    .q_slot      (q_slot),
    .sg_half     (sg_half),
    .w_pair      (w_pair),
    .y1          (y1),
    .h           (h),
    .q_finished  (done),
    .lambda      (done_lambda),
    .degen       (done_degen)
  );

  evd_gs_qpass u_qpass (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (q_start),
    .slot      (q_slot),
    .sg_half   (sg_half),
    .w_pair    (w_pair),
    .y1        (y1),
    .h         (h),
    .scr_ren   (scr_ren),
    .scr_raddr (scr_raddr),
    .scr_rdata (scr_rdata),
    .v_valid   (v_valid),
    .v_slot    (v_slot),
    .v_row     (v_row),
    .v_data    (v_data),
    .finished  (done)
  );

  assign done_slot = v_slot;

endmodule
