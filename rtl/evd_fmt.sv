// Report formatter. A sequencer walks the report one word a step, reading the
// eigenvector banks two cycles ahead of a four-word queue toward the chain.
// Later result words and the second half of a row come from a copy of the last
// word read, which leaves read slots free for the subband information words.
// A step runs only when the queue is sure to have room for its word.

module evd_fmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [4:0]   subbands,
  input  logic [2:0]   cols,
  input  logic [2:0]   carrier,
  input  logic [7:0]   seq,
  output logic         busy,
  output logic         rd_en,
  output logic         rd_bank,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         ins_valid,
  output logic [63:0]  ins_data,
  output logic [7:0]   ins_tag,
  output logic         ins_last,
  input  logic         ins_ready,
  output logic         sent
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    STEP_HEADER,
    STEP_INFO,
    STEP_RESULT,
    STEP_ROW
  } step_t;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_RESULT = 2'd1;
  localparam logic [1:0] KIND_VECTOR = 2'd2;

  // report settings, taken at start and used once the report is accepted
  logic        pending;
  logic        reading;
  logic        accept;
  logic [4:0]  pending_subbands;
  logic [2:0]  pending_cols;
  logic [2:0]  pending_carrier;
  logic [7:0]  pending_seq;
  logic        pending_two_halves;
  logic [4:0]  report_subbands;
  logic [2:0]  report_cols;
  logic [2:0]  report_carrier;
  logic [7:0]  report_seq;
  logic [15:0] report_length;
  logic        two_halves;
  logic [5:0]  words_per_subband;

  // sequencer
  logic        run;
  step_t       step;
  logic [4:0]  subband;
  logic [1:0]  column;
  logic [3:0]  row;
  logic        half;
  logic [4:0]  subband_next;
  logic        last_subband;
  logic        last_column;
  logic        step_word;
  logic        advance;

  // step outputs
  logic        want_read;
  logic        want_info;
  logic        read_bank;
  logic [7:0]  read_addr;
  logic [1:0]  word_kind;
  logic        word_last;
  logic        word_mask;
  logic        final_read;

  // read pipeline: the request stage drives the banks, the return stage meets the data
  logic        request_word;
  logic        request_read;
  logic        request_info;
  logic        request_final;
  logic [1:0]  request_kind;
  logic [1:0]  request_column;
  logic        request_half;
  logic        request_last;
  logic        request_mask;
  logic [4:0]  request_subband;
  logic        return_word;
  logic        return_read;
  logic        return_info;
  logic        return_final;
  logic [1:0]  return_kind;
  logic [1:0]  return_column;
  logic        return_half;
  logic        return_last;
  logic        return_mask;
  logic [4:0]  return_subband;

  // held parts of earlier reads
  logic [95:0] held_upper;
  logic [4:0]  info_exponent;
  logic [3:0]  info_degenerate;
  logic        info_saturated;

  // word assembly
  logic [31:0] eigenvalue;
  logic [63:0] result_word;
  logic [63:0] vector_word;
  logic [63:0] header_word;
  logic [63:0] word_data;

  // output queue
  logic [63:0] queue_data [DEPTH];
  logic [1:0]  queue_kind [DEPTH];
  logic        queue_last [DEPTH];
  logic [2:0]  queue_carrier [DEPTH];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  queue_count;
  logic [2:0]  credit_count;
  logic        pop;

  // A start that arrives while the previous report is still being walked is
  // held with its settings until the walk and the read pipeline are empty.
  always_ff @(posedge clk) begin
    if (start) begin
      pending_subbands <= subbands;
      pending_cols <= cols;
      pending_carrier <= carrier;
      pending_seq <= seq;
    end
  end

  assign accept = pending && !run && !request_word && !return_word;
  assign pending_two_halves = pending_cols[2] || (pending_cols[1] && pending_cols[0]);
  assign words_per_subband = {3'b000, pending_cols} + (pending_two_halves ? 6'd32 : 6'd16);

  always_ff @(posedge clk) begin
    if (accept) begin
      report_subbands <= pending_subbands;
      report_cols <= pending_cols;
      report_carrier <= pending_carrier;
      report_seq <= pending_seq;
      report_length <= 16'd1 + pending_subbands * words_per_subband;
    end
  end

  assign two_halves = report_cols[2] || (report_cols[1] && report_cols[0]);

  // sequencer conditions
  assign subband_next = subband + 5'd1;
  assign last_subband = (subband_next == report_subbands);
  assign last_column = (column == 2'(report_cols - 3'd1));
  assign step_word = (step != STEP_INFO);
  assign advance = run && (!step_word || (credit_count != 3'(DEPTH)));

  // what the current step reads and makes
  always_comb begin
    want_read = 1'b0;
    want_info = 1'b0;
    read_bank = subband[0];
    read_addr = {4'b1001, subband[4:1]};
    word_kind = KIND_VECTOR;
    word_last = 1'b0;
    word_mask = 1'b0;
    final_read = 1'b0;
    case (step)
      STEP_HEADER: begin
        want_read = 1'b1;
        want_info = 1'b1;
        read_bank = 1'b0;
        read_addr = 8'd160;
        word_kind = KIND_HEADER;
      end
      STEP_INFO: begin
        want_read = 1'b1;
        want_info = 1'b1;
        read_addr = {4'b1010, subband[4:1]};
      end
      STEP_RESULT: begin
        word_kind = KIND_RESULT;
        if (column == 2'd0) begin
          want_read = 1'b1;
        end else if (last_column && !last_subband) begin
          // next subband's information rides on the free read slot
          want_read = 1'b1;
          want_info = 1'b1;
          read_bank = subband_next[0];
          read_addr = {4'b1010, subband_next[4:1]};
        end
      end
      default: begin
        want_read = !half;
        read_addr = {subband[4:1], row};
        word_last = last_subband && (row == 4'd15) && (half || !two_halves);
        word_mask = half ? (report_cols == 3'd3) : (report_cols == 3'd1);
        final_read = last_subband && (row == 4'd15) && !half;
      end
    endcase
  end

  // sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      step <= STEP_HEADER;
      subband <= '0;
      column <= '0;
      row <= '0;
      half <= 1'b0;
    end else if (accept) begin
      run <= 1'b1;
      step <= STEP_HEADER;
      subband <= '0;
      column <= '0;
      row <= '0;
      half <= 1'b0;
    end else if (advance) begin
      case (step)
        STEP_HEADER: begin
          step <= STEP_RESULT;
        end
        STEP_INFO: begin
          step <= STEP_RESULT;
        end
        STEP_RESULT: begin
          if (last_column) begin
            step <= STEP_ROW;
            column <= '0;
          end else begin
            column <= column + 2'd1;
          end
        end
        default: begin
          if (!half && two_halves) begin
            half <= 1'b1;
          end else begin
            half <= 1'b0;
            row <= row + 4'd1;
            if (row == 4'd15) begin
              if (last_subband) begin
                run <= 1'b0;
              end else begin
                subband <= subband_next;
                step <= (report_cols == 3'd1) ? STEP_INFO : STEP_RESULT;
              end
            end
          end
        end
      endcase
    end
  end

  // request stage, registered toward the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_word <= 1'b0;
      request_read <= 1'b0;
      request_info <= 1'b0;
      request_final <= 1'b0;
    end else begin
      request_word <= advance && step_word;
      request_read <= advance && want_read;
      request_info <= advance && want_info;
      request_final <= advance && final_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_bank <= 1'b0;
      rd_addr <= '0;
    end else if (advance) begin
      rd_bank <= read_bank;
      rd_addr <= read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      request_kind <= word_kind;
      request_column <= column;
      request_half <= half;
      request_last <= word_last;
      request_mask <= word_mask;
      request_subband <= subband;
    end
  end

  assign rd_en = request_read;

  // return stage, aligned with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_word <= 1'b0;
      return_read <= 1'b0;
      return_info <= 1'b0;
      return_final <= 1'b0;
    end else begin
      return_word <= request_word;
      return_read <= request_read;
      return_info <= request_info;
      return_final <= request_final;
    end
  end

  always_ff @(posedge clk) begin
    return_kind <= request_kind;
    return_column <= request_column;
    return_half <= request_half;
    return_last <= request_last;
    return_mask <= request_mask;
    return_subband <= request_subband;
  end

  always_ff @(posedge clk) begin
    if (return_read && !return_info) begin
      held_upper <= rd_data[127:32];
    end
    if (return_info) begin
      info_exponent <= rd_data[4:0];
      info_degenerate <= rd_data[8:5];
      info_saturated <= rd_data[9];
    end
  end

  // word assembly
  always_comb begin
    case (return_column)
      2'd0: eigenvalue = rd_data[31:0];
      2'd1: eigenvalue = held_upper[31:0];
      2'd2: eigenvalue = held_upper[63:32];
      default: eigenvalue = held_upper[95:64];
    endcase
  end

  assign result_word = {11'd0, return_subband, 6'd0, return_column, 1'b0, info_saturated, info_degenerate[return_column], info_exponent, eigenvalue};
  assign header_word = {32'd0, report_seq, report_cols, report_subbands, report_length};

  always_comb begin
    if (return_half) begin
      vector_word = held_upper[95:32];
    end else begin
      vector_word = rd_data[63:0];
    end
    if (return_mask) begin
      vector_word[63:32] = 32'd0;
    end
  end

  always_comb begin
    case (return_kind)
      KIND_HEADER: word_data = header_word;
      KIND_RESULT: word_data = result_word;
      default: word_data = vector_word;
    endcase
  end

  // output queue
  assign pop = ins_valid && ins_ready;

  always_ff @(posedge clk) begin
    if (return_word) begin
      queue_data[write_slot] <= word_data;
      queue_kind[write_slot] <= return_kind;
      queue_last[write_slot] <= return_last;
      queue_carrier[write_slot] <= report_carrier;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_count <= '0;
      credit_count <= '0;
      pending <= 1'b0;
      reading <= 1'b0;
      sent <= 1'b0;
    end else begin
      if (return_word) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      queue_count <= queue_count + {2'b00, return_word} - {2'b00, pop};
      credit_count <= credit_count + {2'b00, advance && step_word} - {2'b00, pop};

      if (start) begin
        pending <= 1'b1;
      end else if (accept) begin
        pending <= 1'b0;
      end

      if (accept) begin
        reading <= 1'b1;
      end else if (return_final) begin
        reading <= 1'b0;
      end

      sent <= pop && ins_last;
    end
  end

  assign busy = pending || reading;

  assign ins_valid = (queue_count != 3'd0);
  assign ins_data = queue_data[read_slot];
  assign ins_tag = {queue_carrier[read_slot], 3'b000, queue_kind[read_slot]};
  assign ins_last = queue_last[read_slot];

endmodule
