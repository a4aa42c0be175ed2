// Oyapock-EVD subband covariance and eigenvector engine

module evd
  import evd_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ce_valid,
  output logic         ce_ready,
  input  logic [127:0] ce_data,
  input  logic         ce_first,
  input  logic         ce_last,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic [63:0]  north_data,
  input  logic [7:0]   north_tag,
  input  logic         north_last,
  input  logic         north_valid,
  output logic         north_ready,

  output logic [63:0]  south_data,
  output logic [7:0]   south_tag,
  output logic         south_last,
  output logic         south_valid,
  input  logic         south_ready
);

  localparam int ACCUMULATORS = (16 + LANES - 1) / LANES;

  // The scan chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  evd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  evd_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_reset_n)
  );

  // register port
  logic        req_hold;
  logic        write_hold;
  logic [11:0] addr_hold;
  logic [31:0] wdata_hold;
  logic        ack_core;
  logic [31:0] rdata_core;

  logic        enable;
  logic [2:0]  carrier;
  logic [4:0]  subbands;
  logic [6:0]  vectors;
  logic [2:0]  cols;
  logic [2:0]  iters;
  logic [3:0]  tolerance;
  logic        cold_pending;
  logic        cold_taken;
  logic        chain_idle;
  logic        busy;
  logic        wait_first;
  logic [3:0]  error_set;
  logic        report_sent;

  evd_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_reset_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_hold   (req_hold),
    .write_hold (write_hold),
    .addr_hold  (addr_hold),
    .wdata_hold (wdata_hold),
    .ack_core   (ack_core),
    .rdata_core (rdata_core)
  );

  evd_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .req_hold     (req_hold),
    .write_hold   (write_hold),
    .addr_hold    (addr_hold),
    .wdata_hold   (wdata_hold),
    .ack_core     (ack_core),
    .rdata_core   (rdata_core),
    .enable       (enable),
    .carrier      (carrier),
    .subbands     (subbands),
    .vectors      (vectors),
    .cols         (cols),
    .iters        (iters),
    .tolerance    (tolerance),
    .cold_pending (cold_pending),
    .cold_taken   (cold_taken),
    .chain_idle   (chain_idle),
    .busy         (busy),
    .wait_first   (wait_first),
    .err_set      (error_set),
    .report_sent  (report_sent)
  );

  // input buffers
  logic [1:0]        inbuf_ce;
  logic [1:0]        inbuf_we;
  logic [1:0][7:0]   inbuf_addr;
  logic [1:0][127:0] inbuf_wdata;
  logic [1:0][127:0] inbuf_rdata;

  evd_sram_256x128 u_inbuf0 (
    .clk   (core_clk),
    .ce    (inbuf_ce[0]),
    .we    (inbuf_we[0]),
    .addr  (inbuf_addr[0]),
    .wdata (inbuf_wdata[0]),
    .rdata (inbuf_rdata[0])
  );

  evd_sram_256x128 u_inbuf1 (
    .clk   (core_clk),
    .ce    (inbuf_ce[1]),
    .we    (inbuf_we[1]),
    .addr  (inbuf_addr[1]),
    .wdata (inbuf_wdata[1]),
    .rdata (inbuf_rdata[1])
  );

  // stager
  logic [1:0]         buffer_full;
  buffer_info_t [1:0] buffer_info;
  logic [1:0]         buffer_release;
  logic         build_read;
  logic         build_read_buffer;
  logic [7:0]   build_read_addr;
  logic         receiving;

  evd_stager u_stager (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .ce_valid          (ce_valid),
    .ce_ready          (ce_ready),
    .ce_data           (ce_data),
    .ce_first          (ce_first),
    .ce_last           (ce_last),
    .enable            (enable),
    .carrier           (carrier),
    .subbands          (subbands),
    .vectors           (vectors),
    .cols              (cols),
    .iters             (iters),
    .tolerance         (tolerance),
    .cold_pending      (cold_pending),
    .cold_taken        (cold_taken),
    .error_set         (error_set),
    .wait_first        (wait_first),
    .receiving         (receiving),
    .buffer_full       (buffer_full),
    .buffer_info       (buffer_info),
    .buffer_release    (buffer_release),
    .build_read        (build_read),
    .build_read_buffer (build_read_buffer),
    .build_read_addr   (build_read_addr),
    .inbuf_ce          (inbuf_ce),
    .inbuf_we          (inbuf_we),
    .inbuf_addr        (inbuf_addr),
    .inbuf_wdata       (inbuf_wdata)
  );

  // lanes
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_last;
  logic                    lane_conj;
  logic                    lane_product;
  logic [LANES-1:0]        lane_held;
  logic [LANES-1:0][2:0]   lane_acc_sel;
  logic [LANES-1:0][1:0]   lane_a_sel;
  logic [LANES-1:0][1:0]   lane_b_sel;
  logic [127:0]            lane_a_word;
  logic [127:0]            lane_b_word;
  logic [31:0]             scaled_entry;
  logic [31:0]             held_entry;
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][2:0]   result_sel;
  logic [LANES-1:0][39:0]  result_re;
  logic [LANES-1:0][39:0]  result_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    evd_lane #(
      .ACCUMULATORS  (ACCUMULATORS),
      .SELECT_OUTPUT (l == 0 || LANES < 4)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .in_valid     (lane_valid[l]),
      .in_first     (lane_first[l]),
      .in_last      (lane_last[l]),
      .in_conj      (lane_conj),
      .in_product   (lane_product),
      .in_held      (lane_held[l]),
      .in_acc_sel   (lane_acc_sel[l]),
      .in_a_sel     (lane_a_sel[l]),
      .in_b_sel     (lane_b_sel[l]),
      .a_word       (lane_a_word),
      .b_word       (lane_b_word),
      .product_a    (scaled_entry),
      .product_held (held_entry),
      .out_valid    (result_valid[l]),
      .out_sel      (result_sel[l]),
      .out_re       (result_re[l]),
      .out_im       (result_im[l])
    );
  end

  // covariance banks
  logic [4:0]        covbank_ce;
  logic              covbank_we;
  logic [7:0]        covbank_addr;
  logic [127:0]      covbank_wdata;
  logic [4:0][127:0] covbank_rdata;

  evd_sram_256x128 u_covbank0 (
    .clk   (core_clk),
    .ce    (covbank_ce[0]),
    .we    (covbank_we),
    .addr  (covbank_addr),
    .wdata (covbank_wdata),
    .rdata (covbank_rdata[0])
  );

  evd_sram_256x128 u_covbank1 (
    .clk   (core_clk),
    .ce    (covbank_ce[1]),
    .we    (covbank_we),
    .addr  (covbank_addr),
    .wdata (covbank_wdata),
    .rdata (covbank_rdata[1])
  );

  evd_sram_256x128 u_covbank2 (
    .clk   (core_clk),
    .ce    (covbank_ce[2]),
    .we    (covbank_we),
    .addr  (covbank_addr),
    .wdata (covbank_wdata),
    .rdata (covbank_rdata[2])
  );

  evd_sram_256x128 u_covbank3 (
    .clk   (core_clk),
    .ce    (covbank_ce[3]),
    .we    (covbank_we),
    .addr  (covbank_addr),
    .wdata (covbank_wdata),
    .rdata (covbank_rdata[3])
  );

  evd_sram_256x128 u_covbank4 (
    .clk   (core_clk),
    .ce    (covbank_ce[4]),
    .we    (covbank_we),
    .addr  (covbank_addr),
    .wdata (covbank_wdata),
    .rdata (covbank_rdata[4])
  );

  // covariance store
  logic       block_valid;
  logic [1:0] block_row;
  logic [1:0] block_col;
  logic [4:0] block_subband;
  logic       block_last;
  logic       block_done;
  logic       subband_built;
  logic       cov_read;
  logic [4:0] cov_read_subband;
  logic [3:0] cov_read_row;
  logic [3:0] cov_read_col;
  logic [4:0] exponent_subband;
  logic [4:0] exponent;
  logic       build_sat;
  logic [4:0] build_sat_subband;
  logic       scale_sat;
  logic [4:0] scale_sat_subband;

  evd_covstore #(
    .LANES (LANES)
  ) u_covstore (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .block_valid       (block_valid),
    .block_row         (block_row),
    .block_col         (block_col),
    .block_subband     (block_subband),
    .block_last        (block_last),
    .block_done        (block_done),
    .subband_built     (subband_built),
    .result_valid      (result_valid),
    .result_sel        (result_sel[0]),
    .result_re         (result_re),
    .result_im         (result_im),
    .read              (cov_read),
    .read_subband      (cov_read_subband),
    .read_row          (cov_read_row),
    .read_col          (cov_read_col),
    .scaled_entry      (scaled_entry),
    .held_entry        (held_entry),
    .exponent_subband  (exponent_subband),
    .exponent          (exponent),
    .build_sat         (build_sat),
    .build_sat_subband (build_sat_subband),
    .scale_sat         (scale_sat),
    .scale_sat_subband (scale_sat_subband),
    .bank_ce           (covbank_ce),
    .bank_we           (covbank_we),
    .bank_addr         (covbank_addr),
    .bank_wdata        (covbank_wdata),
    .bank_rdata        (covbank_rdata)
  );

  // eigenvector banks
  logic [1:0]        eigbank_ce;
  logic [1:0]        eigbank_we;
  logic [1:0][7:0]   eigbank_addr;
  logic [1:0][127:0] eigbank_wdata;
  logic [1:0][127:0] eigbank_rdata;

  evd_sram_256x128 u_eigbank0 (
    .clk   (core_clk),
    .ce    (eigbank_ce[0]),
    .we    (eigbank_we[0]),
    .addr  (eigbank_addr[0]),
    .wdata (eigbank_wdata[0]),
    .rdata (eigbank_rdata[0])
  );

  evd_sram_256x128 u_eigbank1 (
    .clk   (core_clk),
    .ce    (eigbank_ce[1]),
    .we    (eigbank_we[1]),
    .addr  (eigbank_addr[1]),
    .wdata (eigbank_wdata[1]),
    .rdata (eigbank_rdata[1])
  );

  // eigenvector store
  logic         eig_request;
  logic         eig_write;
  logic         eig_bank;
  logic [7:0]   eig_addr;
  logic [127:0] eig_wdata;
  logic [3:0]   eig_start_cols;
  logic [3:0]   eig_zero_cols;
  logic [127:0] vector_row;
  logic [1:0][4:0] slot_subband;
  logic         v_valid;
  logic         v_slot;
  logic [3:0]   v_row;
  logic [127:0] v_data;
  logic         fmt_rd_en;
  logic         fmt_rd_bank;
  logic [7:0]   fmt_rd_addr;
  logic [127:0] fmt_rd_data;

  evd_eigstore u_eigstore (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .request      (eig_request),
    .write        (eig_write),
    .bank         (eig_bank),
    .addr         (eig_addr),
    .wdata        (eig_wdata),
    .start_cols   (eig_start_cols),
    .zero_cols    (eig_zero_cols),
    .vector_row   (vector_row),
    .slot_subband (slot_subband),
    .v_valid      (v_valid),
    .v_slot       (v_slot),
    .v_row        (v_row),
    .v_data       (v_data),
    .fmt_rd_en    (fmt_rd_en),
    .fmt_rd_bank  (fmt_rd_bank),
    .fmt_rd_addr  (fmt_rd_addr),
    .fmt_rd_data  (fmt_rd_data),
    .bank_ce      (eigbank_ce),
    .bank_we      (eigbank_we),
    .bank_addr    (eigbank_addr),
    .bank_wdata   (eigbank_wdata),
    .bank_rdata   (eigbank_rdata)
  );

  // product scratch
  logic        scratch_ren;
  logic [5:0]  scratch_raddr;
  logic [63:0] scratch_rdata;
  logic        scratch_wen;
  logic [5:0]  scratch_waddr;
  logic [63:0] scratch_wdata;

  evd_sram_64x64_2p u_scratch (
    .clk   (core_clk),
    .ren   (scratch_ren),
    .raddr (scratch_raddr),
    .rdata (scratch_rdata),
    .wen   (scratch_wen),
    .waddr (scratch_waddr),
    .wdata (scratch_wdata)
  );

  // Gram-Schmidt unit
  logic         gram_start;
  logic         gram_slot;
  logic [2:0]   gram_cols;
  logic         gram_ready;
  logic         y_valid;
  logic [127:0] y_data;
  logic         gs_done;
  logic         gs_done_slot;
  logic [127:0] gs_done_lambda;
  logic [3:0]   gs_done_degen;

  evd_gs u_gs (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .gram_start  (gram_start),
    .gram_slot   (gram_slot),
    .gram_cols   (gram_cols),
    .gram_ready  (gram_ready),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .scr_ren     (scratch_ren),
    .scr_raddr   (scratch_raddr),
    .scr_rdata   (scratch_rdata),
    .v_valid     (v_valid),
    .v_slot      (v_slot),
    .v_row       (v_row),
    .v_data      (v_data),
    .done        (gs_done),
    .done_slot   (gs_done_slot),
    .done_lambda (gs_done_lambda),
    .done_degen  (gs_done_degen)
  );

  // scheduler
  logic       fmt_start;
  logic [4:0] fmt_subbands;
  logic [2:0] fmt_cols;
  logic [2:0] fmt_carrier;
  logic [7:0] fmt_seq;
  logic       fmt_busy;

  evd_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .buffer_full       (buffer_full),
    .buffer_info       (buffer_info),
    .buffer_release    (buffer_release),
    .build_read        (build_read),
    .build_read_buffer (build_read_buffer),
    .build_read_addr   (build_read_addr),
    .inbuf_rdata       (inbuf_rdata),
    .receiving         (receiving),
    .lane_valid        (lane_valid),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_conj         (lane_conj),
    .lane_product      (lane_product),
    .lane_held         (lane_held),
    .lane_acc_sel      (lane_acc_sel),
    .lane_a_sel        (lane_a_sel),
    .lane_b_sel        (lane_b_sel),
    .lane_a_word       (lane_a_word),
    .lane_b_word       (lane_b_word),
    .result_valid      (result_valid),
    .result_sel        (result_sel),
    .result_re         (result_re),
    .result_im         (result_im),
    .block_valid       (block_valid),
    .block_row         (block_row),
    .block_col         (block_col),
    .block_subband     (block_subband),
    .block_last        (block_last),
    .block_done        (block_done),
    .subband_built     (subband_built),
    .cov_read          (cov_read),
    .cov_read_subband  (cov_read_subband),
    .cov_read_row      (cov_read_row),
    .cov_read_col      (cov_read_col),
    .exponent_subband  (exponent_subband),
    .exponent          (exponent),
    .build_sat         (build_sat),
    .build_sat_subband (build_sat_subband),
    .scale_sat         (scale_sat),
    .scale_sat_subband (scale_sat_subband),
    .eig_request       (eig_request),
    .eig_write         (eig_write),
    .eig_bank          (eig_bank),
    .eig_addr          (eig_addr),
    .eig_wdata         (eig_wdata),
    .eig_start_cols    (eig_start_cols),
    .eig_zero_cols     (eig_zero_cols),
    .vector_row        (vector_row),
    .slot_subband      (slot_subband),
    .v_valid           (v_valid),
    .v_slot            (v_slot),
    .gram_start        (gram_start),
    .gram_slot         (gram_slot),
    .gram_cols         (gram_cols),
    .gram_ready        (gram_ready),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .scratch_wen       (scratch_wen),
    .scratch_waddr     (scratch_waddr),
    .scratch_wdata     (scratch_wdata),
    .gs_done           (gs_done),
    .gs_done_slot      (gs_done_slot),
    .gs_done_lambda    (gs_done_lambda),
    .gs_done_degen     (gs_done_degen),
    .fmt_start         (fmt_start),
    .fmt_subbands      (fmt_subbands),
    .fmt_cols          (fmt_cols),
    .fmt_carrier       (fmt_carrier),
    .fmt_seq           (fmt_seq),
    .fmt_busy          (fmt_busy),
    .report_sent       (report_sent),
    .busy              (busy)
  );

  // report formatter and chain
  logic        ins_valid;
  logic [63:0] ins_data;
  logic [7:0]  ins_tag;
  logic        ins_last;
  logic        ins_ready;

  evd_fmt u_fmt (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .start     (fmt_start),
    .subbands  (fmt_subbands),
    .cols      (fmt_cols),
    .carrier   (fmt_carrier),
    .seq       (fmt_seq),
    .busy      (fmt_busy),
    .rd_en     (fmt_rd_en),
    .rd_bank   (fmt_rd_bank),
    .rd_addr   (fmt_rd_addr),
    .rd_data   (fmt_rd_data),
    .ins_valid (ins_valid),
    .ins_data  (ins_data),
    .ins_tag   (ins_tag),
    .ins_last  (ins_last),
    .ins_ready (ins_ready),
    .sent      (report_sent)
  );

  evd_chain u_chain (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .north_data  (north_data),
    .north_tag   (north_tag),
    .north_last  (north_last),
    .north_valid (north_valid),
    .north_ready (north_ready),
    .south_data  (south_data),
    .south_tag   (south_tag),
    .south_last  (south_last),
    .south_valid (south_valid),
    .south_ready (south_ready),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .ins_tag     (ins_tag),
    .ins_last    (ins_last),
    .ins_ready   (ins_ready),
    .carrier     (carrier),
    .idle        (chain_idle)
  );

endmodule
