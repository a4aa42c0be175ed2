// Input stager. Channel-estimate beats are registered at the port, counted into
// vectors and subbands, and written to the two input buffers in turn, one
// subband each. A full buffer is handed to the build with its subband index and
// the report settings, and comes back when the build has read it. Framing
// follows the beat count alone, and ce_first and ce_last are only checked.

module evd_stager
  import evd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ce_valid,
  output logic               ce_ready,
  input  logic [127:0]       ce_data,
  input  logic               ce_first,
  input  logic               ce_last,

  input  logic               enable,
  input  logic [2:0]         carrier,
  input  logic [4:0]         subbands,
  input  logic [6:0]         vectors,
  input  logic [2:0]         cols,
  input  logic [2:0]         iters,
  input  logic [3:0]         tolerance,
  input  logic               cold_pending,
  output logic               cold_taken,
  output logic [3:0]         error_set,
  output logic               wait_first,
  output logic               receiving,

  output logic [1:0]         buffer_full,
  output buffer_info_t [1:0] buffer_info,
  input  logic [1:0]         buffer_release,
  input  logic               build_read,
  input  logic               build_read_buffer,
  input  logic [7:0]         build_read_addr,

  output logic [1:0]         inbuf_ce,
  output logic [1:0]         inbuf_we,
  output logic [1:0][7:0]    inbuf_addr,
  output logic [1:0][127:0]  inbuf_wdata
);

  // port registers
  logic         beat_clk;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;

  evd_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (ce_ready),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= ce_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= ce_valid;
      beat_ready <= ce_ready;
      beat_first <= ce_first;
      beat_last <= ce_last;
    end
  end

  // framing state
  logic       dropping;
  logic       report_open;
  logic       current;
  logic [7:0] beat_count;
  logic [4:0] subband;
  settings_t  settings;
  settings_t  live_settings;
  settings_t  frame_settings;

  assign live_settings.subbands = subbands;
  assign live_settings.vectors = vectors;
  assign live_settings.cols = cols;
  assign live_settings.iters = iters;
  assign live_settings.tolerance = tolerance;
  assign live_settings.carrier = carrier;
  assign live_settings.cold = cold_pending;

  // A report's first beat counts with the settings it latches.
  assign frame_settings = report_open ? settings : live_settings;

  logic       accepted;
  logic       take;
  logic       report_start;
  logic [7:0] last_beat;
  logic       subband_end;
  logic       report_end;

  assign accepted = beat_valid && beat_ready;
  assign take = accepted && (!dropping || beat_first);
  assign report_start = take && (dropping || !report_open);
  assign last_beat = {frame_settings.vectors[5:0] - 6'd1, 2'b11};
  assign subband_end = take && beat_count == last_beat;
  assign report_end = subband_end && subband == frame_settings.subbands - 5'd1;

  // buffer writes
  logic [1:0] write_buffer;
  logic [1:0] read_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign write_buffer[b] = take && current == 1'(b);
    assign read_buffer[b] = build_read && build_read_buffer == 1'(b);
    assign inbuf_ce[b] = write_buffer[b] || read_buffer[b];
    assign inbuf_we[b] = write_buffer[b];
    assign inbuf_addr[b] = write_buffer[b] ? beat_count : build_read_addr;
    assign inbuf_wdata[b] = beat_data;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      report_open <= 1'b0;
      current <= 1'b0;
      beat_count <= '0;
      subband <= '0;
    end else begin
      if (take) begin
        dropping <= 1'b0;
        report_open <= !report_end;
        beat_count <= subband_end ? 8'd0 : beat_count + 8'd1;
        if (report_end) begin
          subband <= '0;
        end else if (subband_end) begin
          subband <= subband + 5'd1;
        end
        if (report_start) begin
          subband <= '0;
        end
        if (subband_end) begin
          current <= !current;
        end
      end

      // A disabled stager waits for a new report once the current one is in.
      if (!enable && !report_open && !take) begin
        dropping <= 1'b1;
      end
    end
  end

  // report settings
  logic settings_clk;

  evd_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (report_start),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings <= live_settings;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cold_taken <= 1'b0;
    end else begin
      cold_taken <= report_start && cold_pending;
    end
  end

  // hand-off to the build
  logic info_clk;

  evd_clock_gate u_info_gate (
    .clk     (clk),
    .enable  (subband_end),
    .test_en (scan_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk) begin
    buffer_info[current].settings <= frame_settings;
    buffer_info[current].subband <= report_start ? 5'd0 : subband;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (subband_end && current == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (buffer_release[b]) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // framing errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
    end else begin
      error_set[0] <= take && beat_last && !subband_end;
      error_set[1] <= subband_end && !beat_last;
      error_set[2] <= take && beat_first && !report_start;
      error_set[3] <= report_start && !beat_first;
    end
  end

  // Ready looks one beat ahead, because a beat may be on its way in the cycle
  // we decide. If that beat closes the subband, the next one needs the other
  // buffer free as well.
  logic       current_next;
  logic [7:0] count_next;
  logic [1:0] full_next;
  logic       open_next;
  logic       dropping_next;
  logic       may_close;

  assign current_next = subband_end ? !current : current;
  assign count_next = subband_end ? 8'd0 : (take ? beat_count + 8'd1 : beat_count);
  assign open_next = take ? !report_end : report_open;
  assign dropping_next = take ? 1'b0 : (dropping || (!enable && !report_open));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (subband_end && current == 1'(b)) begin
        full_next[b] = 1'b1;
      end else if (buffer_release[b]) begin
        full_next[b] = 1'b0;
      end else begin
        full_next[b] = buffer_full[b];
      end
    end
  end

  assign may_close = ce_ready && open_next && !dropping_next && count_next == {frame_settings.vectors[5:0] - 6'd1, 2'b11};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_ready <= 1'b0;
    end else begin
      ce_ready <= enable && !full_next[current_next] && !(may_close && full_next[!current_next]);
    end
  end

  assign wait_first = dropping;
  assign receiving = report_open && !dropping;

endmodule
