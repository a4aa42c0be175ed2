// Register port front end on cfg_clk: takes one host access at a time and
// passes it to the core side over a four-phase request and acknowledge. The
// address, data and direction are held in flops for as long as the request is
// up, so only the request and acknowledge need synchronizers.

module evd_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_hold,
  output logic        write_hold,
  output logic [11:0] addr_hold,
  output logic [31:0] wdata_hold,
  input  logic        ack_core,
  input  logic [31:0] rdata_core
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_DROP
  } state_t;

  state_t state;
  logic   ack_sync;

  evd_sync #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_core),
    .q   (ack_sync)
  );

  // A new request waits for the acknowledge of the last one to fall. After a
  // reset that cut a request, this also covers its late acknowledge, since the
  // domain reset lasts at least two cycles and the core drops its acknowledge
  // within three of its own cycles of the request falling.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      req_hold <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req && !ack_sync) begin
            req_hold <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            req_hold <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= rdata_core;
            state <= WAIT_DROP;
          end
        end
        default: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access held toward the core
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && cfg_req) begin
      write_hold <= cfg_write;
      addr_hold <= cfg_addr;
      wdata_hold <= cfg_wdata;
    end
  end

endmodule
