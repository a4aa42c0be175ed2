// Report formatter: walks the report word by word, reads the eigenvector banks
// a step ahead and queues finished words for the chain. Each step makes at most
// one word and one read. The result words after the first, and the odd-column
// half of each row, come from a copy of the last word read, which frees read
// slots for the subband information words. Reads are issued only when the
// four-word queue is sure to have room, so a chain stall never loses read data.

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

  // report settings, taken at start and used from acceptance on
  logic        pending;
  logic        reading;
  logic        accept;
  logic [4:0]  next_subbands;
  logic [2:0]  next_cols;
  logic [2:0]  next_carrier;
  logic [7:0]  next_seq;
  logic        next_two_halves;
  logic [4:0]  rep_subbands;
  logic [2:0]  rep_cols;
  logic [2:0]  rep_carrier;
  logic [7:0]  rep_seq;
  logic [15:0] rep_length;
  logic        two_halves;
  logic [5:0]  words_per_subband;

  // sequencer
  logic        run;
  step_t       step;
  logic [4:0]  sub;
  logic [1:0]  column;
  logic [3:0]  row;
  logic        half;
  logic [4:0]  sub_next;
  logic        last_sub;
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

  // read pipeline, stage a drives the banks and stage b meets the data
  logic        a_word;
  logic        a_read;
  logic        a_info;
  logic        a_final;
  logic [1:0]  a_kind;
  logic [1:0]  a_column;
  logic        a_half;
  logic        a_last;
  logic        a_mask;
  logic [4:0]  a_sub;
  logic        b_word;
  logic        b_read;
  logic        b_info;
  logic        b_final;
  logic [1:0]  b_kind;
  logic [1:0]  b_column;
  logic        b_half;
  logic        b_last;
  logic        b_mask;
  logic [4:0]  b_sub;

  // held parts of earlier reads
  logic [95:0] upper;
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
      next_subbands <= subbands;
      next_cols <= cols;
      next_carrier <= carrier;
      next_seq <= seq;
    end
  end

  assign accept = pending && !run && !a_word && !b_word;
  assign next_two_halves = next_cols[2] || (next_cols[1] && next_cols[0]);
  assign words_per_subband = {3'b000, next_cols} + (next_two_halves ? 6'd32 : 6'd16);

  always_ff @(posedge clk) begin
    if (accept) begin
      rep_subbands <= next_subbands;
      rep_cols <= next_cols;
      rep_carrier <= next_carrier;
      rep_seq <= next_seq;
      rep_length <= 16'd1 + next_subbands * words_per_subband;
    end
  end

  assign two_halves = rep_cols[2] || (rep_cols[1] && rep_cols[0]);

  // sequencer conditions
  assign sub_next = sub + 5'd1;
  assign last_sub = (sub_next == rep_subbands);
  assign last_column = (column == 2'(rep_cols - 3'd1));
  assign step_word = (step != STEP_INFO);
  assign advance = run && (!step_word || (credit_count != 3'(DEPTH)));

  // what the current step reads and makes
  always_comb begin
    want_read = 1'b0;
    want_info = 1'b0;
    read_bank = sub[0];
    read_addr = {4'b1001, sub[4:1]};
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
        read_addr = {4'b1010, sub[4:1]};
      end
      STEP_RESULT: begin
        word_kind = KIND_RESULT;
        if (column == 2'd0) begin
          want_read = 1'b1;
        end else if (last_column && !last_sub) begin
          // next subband's information rides on the free read slot
          want_read = 1'b1;
          want_info = 1'b1;
          read_bank = sub_next[0];
          read_addr = {4'b1010, sub_next[4:1]};
        end
      end
      default: begin
        want_read = !half;
        read_addr = {sub[4:1], row};
        word_last = last_sub && (row == 4'd15) && (half || !two_halves);
        word_mask = half ? (rep_cols == 3'd3) : (rep_cols == 3'd1);
        final_read = last_sub && (row == 4'd15) && !half;
      end
    endcase
  end

  // sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      step <= STEP_HEADER;
      sub <= '0;
      column <= '0;
      row <= '0;
      half <= 1'b0;
    end else if (accept) begin
      run <= 1'b1;
      step <= STEP_HEADER;
      sub <= '0;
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
              if (last_sub) begin
                run <= 1'b0;
              end else begin
                sub <= sub_next;
                step <= (rep_cols == 3'd1) ? STEP_INFO : STEP_RESULT;
              end
            end
          end
        end
      endcase
    end
  end

  // stage a, registered bank request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_word <= 1'b0;
      a_read <= 1'b0;
      a_info <= 1'b0;
      a_final <= 1'b0;
    end else begin
      a_word <= advance && step_word;
      a_read <= advance && want_read;
      a_info <= advance && want_info;
      a_final <= advance && final_read;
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
      a_kind <= word_kind;
      a_column <= column;
      a_half <= half;
      a_last <= word_last;
      a_mask <= word_mask;
      a_sub <= sub;
    end
  end

  assign rd_en = a_read;

  // stage b, read data returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_word <= 1'b0;
      b_read <= 1'b0;
      b_info <= 1'b0;
      b_final <= 1'b0;
    end else begin
      b_word <= a_word;
      b_read <= a_read;
      b_info <= a_info;
      b_final <= a_final;
    end
  end

  always_ff @(posedge clk) begin
    b_kind <= a_kind;
    b_column <= a_column;
    b_half <= a_half;
    b_last <= a_last;
    b_mask <= a_mask;
    b_sub <= a_sub;
  end

  always_ff @(posedge clk) begin
    if (b_read && !b_info) begin
      upper <= rd_data[127:32];
    end
    if (b_info) begin
      info_exponent <= rd_data[4:0];
      info_degenerate <= rd_data[8:5];
      info_saturated <= rd_data[9];
    end
  end

  // word assembly
  always_comb begin
    case (b_column)
      2'd0: eigenvalue = rd_data[31:0];
      2'd1: eigenvalue = upper[31:0];
      2'd2: eigenvalue = upper[63:32];
      default: eigenvalue = upper[95:64];
    endcase
  end

  assign result_word = {11'd0, b_sub, 6'd0, b_column, 1'b0, info_saturated, info_degenerate[b_column], info_exponent, eigenvalue};
  assign header_word = {32'd0, rep_seq, rep_cols, rep_subbands, rep_length};

  always_comb begin
    if (b_half) begin
      vector_word = upper[95:32];
    end else begin
      vector_word = rd_data[63:0];
    end
    if (b_mask) begin
      vector_word[63:32] = 32'd0;
    end
  end

  always_comb begin
    case (b_kind)
      KIND_HEADER: word_data = header_word;
      KIND_RESULT: word_data = result_word;
      default: word_data = vector_word;
    endcase
  end

  // output queue
  assign pop = ins_valid && ins_ready;

  always_ff @(posedge clk) begin
    if (b_word) begin
      queue_data[write_slot] <= word_data;
      queue_kind[write_slot] <= b_kind;
      queue_last[write_slot] <= b_last;
      queue_carrier[write_slot] <= rep_carrier;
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
      if (b_word) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      queue_count <= queue_count + {2'b00, b_word} - {2'b00, pop};
      credit_count <= credit_count + {2'b00, advance && step_word} - {2'b00, pop};

      if (start) begin
        pending <= 1'b1;
      end else if (accept) begin
        pending <= 1'b0;
      end

      if (accept) begin
        reading <= 1'b1;
      end else if (b_final) begin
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
