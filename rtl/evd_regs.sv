// Configuration and status registers in the core domain. A request from the
// register port front end is seen through a synchronizer, served in one cycle
// and acknowledged, and the acknowledge is dropped when the request falls. The
// acknowledge and read data are kept through a core reset so that an access
// already answered completes with the data it read.

module evd_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_hold,
  input  logic        write_hold,
  input  logic [11:0] addr_hold,
  input  logic [31:0] wdata_hold,
  output logic        ack_core,
  output logic [31:0] rdata_core,
  output logic        enable,
  output logic [2:0]  carrier,
  output logic [4:0]  subbands,
  output logic [6:0]  vectors,
  output logic [2:0]  cols,
  output logic [2:0]  iters,
  output logic [3:0]  tolerance,
  output logic        cold_pending,
  input  logic        cold_taken,
  input  logic        chain_idle,
  input  logic        busy,
  input  logic        wait_first,
  input  logic [3:0]  err_set,
  input  logic        report_sent
);

  localparam logic [31:0] ID_VALUE = 32'h4556_4431;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_CARRIER   = 12'h008;
  localparam logic [11:0] ADDR_SUBBANDS  = 12'h010;
  localparam logic [11:0] ADDR_VECTORS   = 12'h014;
  localparam logic [11:0] ADDR_COLUMNS   = 12'h018;
  localparam logic [11:0] ADDR_ITERS     = 12'h01C;
  localparam logic [11:0] ADDR_TOLERANCE = 12'h020;
  localparam logic [11:0] ADDR_STATUS    = 12'h030;
  localparam logic [11:0] ADDR_ERRORS    = 12'h034;
  localparam logic [11:0] ADDR_REPORTS   = 12'h038;

  logic        req_sync;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic [3:0]  errors;
  logic [7:0]  reports;
  logic [31:0] value;

  evd_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_hold),
    .q   (req_sync)
  );

  // An access is served once per request and never while the domain is in
  // reset, so a request raised during a reset waits for it to end.
  assign access = rst_n && req_sync && !ack_core;
  assign write = access && write_hold;
  assign value = wdata_hold;

  // Not reset: an acknowledge given before a core reset stays up, with its
  // read data, until the request falls.
  always_ff @(posedge clk) begin
    if (access) begin
      ack_core <= 1'b1;
    end else if (!req_sync) begin
      ack_core <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !write_hold) begin
      rdata_core <= read_value;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (addr_hold)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {30'd0, cold_pending, enable};
      ADDR_CARRIER:   read_value = {29'd0, carrier};
      ADDR_SUBBANDS:  read_value = {27'd0, subbands};
      ADDR_VECTORS:   read_value = {25'd0, vectors};
      ADDR_COLUMNS:   read_value = {29'd0, cols};
      ADDR_ITERS:     read_value = {29'd0, iters};
      ADDR_TOLERANCE: read_value = {28'd0, tolerance};
      ADDR_STATUS:    read_value = {29'd0, wait_first, busy, chain_idle};
      ADDR_ERRORS:    read_value = {28'd0, errors};
      ADDR_REPORTS:   read_value = {24'd0, reports};
      default:        read_value = '0;
    endcase
  end

  // Settings. A written value outside a field's range, taken as an unsigned
  // 32-bit number, is stored as the nearest end of the range.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      carrier <= 3'd0;
      subbands <= 5'd1;
      vectors <= 7'd1;
      cols <= 3'd1;
      iters <= 3'd1;
      tolerance <= 4'd0;
    end else if (write) begin
      case (addr_hold)
        ADDR_CTRL: begin
          enable <= value[0];
        end
        ADDR_CARRIER: begin
          carrier <= (value > 32'd7) ? 3'd7 : value[2:0];
        end
        ADDR_SUBBANDS: begin
          if (value == 32'd0) begin
            subbands <= 5'd1;
          end else if (value > 32'd18) begin
            subbands <= 5'd18;
          end else begin
            subbands <= value[4:0];
          end
        end
        ADDR_VECTORS: begin
          if (value == 32'd0) begin
            vectors <= 7'd1;
          end else if (value > 32'd64) begin
            vectors <= 7'd64;
          end else begin
            vectors <= value[6:0];
          end
        end
        ADDR_COLUMNS: begin
          if (value == 32'd0) begin
            cols <= 3'd1;
          end else if (value > 32'd4) begin
            cols <= 3'd4;
          end else begin
            cols <= value[2:0];
          end
        end
        ADDR_ITERS: begin
          if (value == 32'd0) begin
            iters <= 3'd1;
          end else if (value > 32'd4) begin
            iters <= 3'd4;
          end else begin
            iters <= value[2:0];
          end
        end
        ADDR_TOLERANCE: begin
          tolerance <= (value > 32'd15) ? 4'd15 : value[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // A cold start written in the same cycle as the stager takes the previous
  // one stays pending, because it is a new command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cold_pending <= 1'b0;
    end else if (write && addr_hold == ADDR_CTRL && value[1]) begin
      cold_pending <= 1'b1;
    end else if (cold_taken) begin
      cold_pending <= 1'b0;
    end
  end

  // An error event in the same cycle as a write that clears it is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (write && addr_hold == ADDR_ERRORS) begin
      errors <= (errors & ~value[3:0]) | err_set;
    end else begin
      errors <= errors | err_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reports <= '0;
    end else if (report_sent) begin
      reports <= reports + 8'd1;
    end
  end

endmodule
