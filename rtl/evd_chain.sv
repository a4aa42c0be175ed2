// Report chain: north words pass through a two-word skid buffer to the south
// output registers, and the block's own report is merged in between north
// packets. Every chain port lands on or leaves from a flop, so a copy adds two
// cycles and no combinational path. A north packet left open for 512 cycles is
// closed with an abort word.

module evd_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] north_data,
  input  logic [7:0]  north_tag,
  input  logic        north_last,
  input  logic        north_valid,
  output logic        north_ready,
  output logic [63:0] south_data,
  output logic [7:0]  south_tag,
  output logic        south_last,
  output logic        south_valid,
  input  logic        south_ready,
  input  logic        ins_valid,
  input  logic [63:0] ins_data,
  input  logic [7:0]  ins_tag,
  input  logic        ins_last,
  output logic        ins_ready,
  input  logic [2:0]  carrier,
  output logic        idle
);

  localparam int TIMEOUT = 512;
  localparam logic [2:0] KIND_ABORT = 3'd7;

  // north skid buffer
  logic [63:0] skid_data [2];
  logic [7:0]  skid_tag [2];
  logic        skid_last [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  skid_count;
  logic        push;
  logic        pop;
  logic [1:0]  skid_count_next;

  // arbitration state
  logic        open_in;
  logic        open_out;
  logic        inserting;
  logic        north_turn;
  logic        abort_pending;
  logic [8:0]  wait_count;
  logic        wait_cycle;
  logic        timeout;

  // south side
  logic        south_load;
  logic        skid_empty;
  logic        select_abort;
  logic        select_insert;
  logic        select_north;
  logic        select_any;
  logic        take_abort;
  logic        grant_insert;
  logic        take_insert;
  logic        take_north;
  logic        take_any;

  assign push = north_valid && north_ready;
  assign skid_empty = (skid_count == 2'd0);
  assign south_load = !south_valid || south_ready;

  // The choice of the next south word depends on registers and ins_valid
  // only. south_ready then just enables the load, which keeps the late port
  // input off the data multiplexers.

  // The abort replaces the missing end, so it goes out once the words of the
  // open packet have drained and never inside our own packet.
  assign select_abort = abort_pending && skid_empty && !inserting;

  // Our packet may start only between north packets, and north goes first
  // after our own packet if a word is waiting.
  assign grant_insert = inserting || (!open_out && !abort_pending && !(north_turn && !skid_empty));
  assign select_insert = grant_insert && ins_valid;
  assign select_north = !skid_empty && !inserting && !select_insert;
  assign select_any = select_abort || select_insert || select_north;

  assign ins_ready = rst_n && grant_insert && south_load;
  assign take_abort = select_abort && south_load;
  assign take_insert = select_insert && south_load;
  assign take_north = select_north && south_load;
  assign take_any = select_any && south_load;

  assign pop = take_north;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  // skid buffer storage
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[write_slot] <= north_data;
      skid_tag[write_slot] <= north_tag;
      skid_last[write_slot] <= north_last;
    end
  end

  // skid buffer pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      skid_count <= 2'd0;
      north_ready <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      skid_count <= skid_count_next;
      north_ready <= (skid_count_next != 2'd2) && !abort_pending && !timeout;
    end
  end

  // Packet state on the accepting side, for the time-out. The counter runs
  // only while the packet is open and we are ready, so a stalled sink never
  // makes us cut a packet.
  assign wait_cycle = open_in && north_ready && !north_valid && !abort_pending;
  assign timeout = wait_cycle && (wait_count == 9'(TIMEOUT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_in <= 1'b0;
      wait_count <= '0;
      abort_pending <= 1'b0;
    end else begin
      if (push) begin
        open_in <= !north_last;
      end else if (timeout) begin
        open_in <= 1'b0;
      end

      if (wait_cycle) begin
        wait_count <= wait_count + 9'd1;
      end else begin
        wait_count <= '0;
      end

      if (timeout) begin
        abort_pending <= 1'b1;
      end else if (take_abort) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // packet state on the merging side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_out <= 1'b0;
      inserting <= 1'b0;
      north_turn <= 1'b0;
    end else begin
      if (take_north) begin
        open_out <= !skid_last[read_slot];
      end else if (take_abort) begin
        open_out <= 1'b0;
      end

      if (take_insert) begin
        inserting <= !ins_last;
      end

      if (take_insert && ins_last) begin
        north_turn <= 1'b1;
      end else if (take_north) begin
        north_turn <= 1'b0;
      end
    end
  end

  // south output registers, loaded only with a word so that idle cycles
  // leave them still
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
    end else if (south_load) begin
      south_valid <= select_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_tag <= '0;
      south_last <= 1'b0;
    end else if (take_any) begin
      if (select_abort) begin
        south_tag <= {carrier, 2'b00, KIND_ABORT};
        south_last <= 1'b1;
      end else if (select_insert) begin
        south_tag <= ins_tag;
        south_last <= ins_last;
      end else begin
        south_tag <= skid_tag[read_slot];
        south_last <= skid_last[read_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      if (select_abort) begin
        south_data <= '0;
      end else if (select_insert) begin
        south_data <= ins_data;
      end else begin
        south_data <= skid_data[read_slot];
      end
    end
  end

  assign idle = !open_in && !open_out && !inserting && !abort_pending && skid_empty && !south_valid;

endmodule
