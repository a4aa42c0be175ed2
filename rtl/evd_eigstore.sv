// Eigenvector store. Each bank port is registered, and the Gram-Schmidt row
// writes win it over the scheduler, which never asks for a bank that a row
// write takes in the same cycle. Rows read for a product pass the cold-start
// substitution and a broadcast register on their way to the lanes. Formatter
// reads go straight to the macros, since they never meet the iterations.

module evd_eigstore
  import evd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic              write,
  input  logic              bank,
  input  logic [7:0]        addr,
  input  logic [127:0]      wdata,
  input  logic [3:0]        start_cols,
  input  logic [3:0]        zero_cols,
  output logic [127:0]      vector_row,

  input  logic [1:0][4:0]   slot_subband,
  input  logic              v_valid,
  input  logic              v_slot,
  input  logic [3:0]        v_row,
  input  logic [127:0]      v_data,

  input  logic              fmt_rd_en,
  input  logic              fmt_rd_bank,
  input  logic [7:0]        fmt_rd_addr,
  output logic [127:0]      fmt_rd_data,

  output logic [1:0]        bank_ce,
  output logic [1:0]        bank_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][127:0] bank_wdata,
  input  logic [1:0][127:0] bank_rdata
);

  // Row writes from the Gram-Schmidt unit go to the bank of their slot's
  // subband, at word 16q + row.
  logic [4:0] row_subband;
  logic       row_bank;
  logic [7:0] row_addr;

  assign row_subband = slot_subband[v_slot];
  assign row_bank = row_subband[0];
  assign row_addr = {row_subband[4:1], v_row};

  // bank ports
  logic [1:0]        port_ce;
  logic [1:0]        port_we;
  logic [1:0][7:0]   port_addr;
  logic [1:0][127:0] port_wdata;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic take_row;
    logic take_request;
    logic port_clk;

    assign take_row = v_valid && row_bank == 1'(b);
    assign take_request = request && bank == 1'(b) && !take_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ce[b] <= 1'b0;
        port_we[b] <= 1'b0;
      end else begin
        port_ce[b] <= take_row || take_request;
        port_we[b] <= take_row || (take_request && write);
      end
    end

    evd_clock_gate u_port_gate (
      .clk     (clk),
      .enable  (take_row || take_request),
      .test_en (scan_en),
      .gclk    (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_addr[b] <= take_row ? row_addr : addr;
      port_wdata[b] <= take_row ? v_data : wdata;
    end

    // formatter reads bypass the port registers
    assign bank_ce[b] = port_ce[b] || (fmt_rd_en && fmt_rd_bank == 1'(b));
    assign bank_we[b] = port_we[b];
    assign bank_addr[b] = (fmt_rd_en && fmt_rd_bank == 1'(b)) ? fmt_rd_addr : port_addr[b];
    assign bank_wdata[b] = port_wdata[b];
  end

  // formatter read data
  logic fmt_bank_1;

  always_ff @(posedge clk) begin
    fmt_bank_1 <= fmt_rd_bank;
  end

  assign fmt_rd_data = bank_rdata[fmt_bank_1];

  // product reads, aligned with the covariance read pipeline
  logic       read_0;
  logic       read_1;
  logic       read_2;
  logic       read_bank_0;
  logic       read_bank_1;
  logic [3:0] read_row_0;
  logic [3:0] read_row_1;
  logic [3:0] start_0;
  logic [3:0] start_1;
  logic [3:0] zero_0;
  logic [3:0] zero_1;
  logic       read_clk_0;
  logic       read_clk_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_0 <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_0 <= request && !write;
      read_1 <= read_0;
      read_2 <= read_1;
    end
  end

  evd_clock_gate u_read_gate_0 (
    .clk     (clk),
    .enable  (request && !write),
    .test_en (scan_en),
    .gclk    (read_clk_0)
  );

  always_ff @(posedge read_clk_0) begin
    read_bank_0 <= bank;
    read_row_0 <= addr[3:0];
    start_0 <= start_cols;
    zero_0 <= zero_cols;
  end

  evd_clock_gate u_read_gate_1 (
    .clk     (clk),
    .enable  (read_0),
    .test_en (scan_en),
    .gclk    (read_clk_1)
  );

  always_ff @(posedge read_clk_1) begin
    read_bank_1 <= read_bank_0;
    read_row_1 <= read_row_0;
    start_1 <= start_0;
    zero_1 <= zero_0;
  end

  // cold-start substitution
  logic [127:0] stored_row;
  logic [127:0] start_vector;
  logic [127:0] substituted;

  assign stored_row = bank_rdata[read_bank_1];
  assign start_vector = start_row(read_row_1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (zero_1[k]) begin
        substituted[32*k +: 32] = '0;
      end else if (start_1[k]) begin
        substituted[32*k +: 32] = start_vector[32*k +: 32];
      end else begin
        substituted[32*k +: 32] = stored_row[32*k +: 32];
      end
    end
  end

  logic [127:0] read_row;
  logic         substitute_clk;
  logic         broadcast_clk;

  evd_clock_gate u_substitute_gate (
    .clk     (clk),
    .enable  (read_1),
    .test_en (scan_en),
    .gclk    (substitute_clk)
  );

  always_ff @(posedge substitute_clk) begin
    read_row <= substituted;
  end

  evd_clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (read_2),
    .test_en (scan_en),
    .gclk    (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    vector_row <= read_row;
  end

endmodule
