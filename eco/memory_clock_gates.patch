# Release 1.3: each memory clock pin gated by its own access enable
--- a/rtl/evd.sv
+++ b/rtl/evd.sv
@@ -137,21 +137,23 @@
   logic [1:0][127:0] inbuf_rdata;
 
   evd_sram_256x128 u_inbuf0 (
-    .clk   (core_clk),
-    .ce    (inbuf_ce[0]),
-    .we    (inbuf_we[0]),
-    .addr  (inbuf_addr[0]),
-    .wdata (inbuf_wdata[0]),
-    .rdata (inbuf_rdata[0])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (inbuf_ce[0]),
+    .we      (inbuf_we[0]),
+    .addr    (inbuf_addr[0]),
+    .wdata   (inbuf_wdata[0]),
+    .rdata   (inbuf_rdata[0])
   );
 
   evd_sram_256x128 u_inbuf1 (
-    .clk   (core_clk),
-    .ce    (inbuf_ce[1]),
-    .we    (inbuf_we[1]),
-    .addr  (inbuf_addr[1]),
-    .wdata (inbuf_wdata[1]),
-    .rdata (inbuf_rdata[1])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (inbuf_ce[1]),
+    .we      (inbuf_we[1]),
+    .addr    (inbuf_addr[1]),
+    .wdata   (inbuf_wdata[1]),
+    .rdata   (inbuf_rdata[1])
   );
 
   // stager
@@ -251,48 +253,53 @@
   logic [4:0][127:0] covbank_rdata;
 
   evd_sram_256x128 u_covbank0 (
-    .clk   (core_clk),
-    .ce    (covbank_ce[0]),
-    .we    (covbank_we),
-    .addr  (covbank_addr),
-    .wdata (covbank_wdata),
-    .rdata (covbank_rdata[0])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (covbank_ce[0]),
+    .we      (covbank_we),
+    .addr    (covbank_addr),
+    .wdata   (covbank_wdata),
+    .rdata   (covbank_rdata[0])
   );
 
   evd_sram_256x128 u_covbank1 (
-    .clk   (core_clk),
-    .ce    (covbank_ce[1]),
-    .we    (covbank_we),
-    .addr  (covbank_addr),
-    .wdata (covbank_wdata),
-    .rdata (covbank_rdata[1])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (covbank_ce[1]),
+    .we      (covbank_we),
+    .addr    (covbank_addr),
+    .wdata   (covbank_wdata),
+    .rdata   (covbank_rdata[1])
   );
 
   evd_sram_256x128 u_covbank2 (
-    .clk   (core_clk),
-    .ce    (covbank_ce[2]),
-    .we    (covbank_we),
-    .addr  (covbank_addr),
-    .wdata (covbank_wdata),
-    .rdata (covbank_rdata[2])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (covbank_ce[2]),
+    .we      (covbank_we),
+    .addr    (covbank_addr),
+    .wdata   (covbank_wdata),
+    .rdata   (covbank_rdata[2])
   );
 
   evd_sram_256x128 u_covbank3 (
-    .clk   (core_clk),
-    .ce    (covbank_ce[3]),
-    .we    (covbank_we),
-    .addr  (covbank_addr),
-    .wdata (covbank_wdata),
-    .rdata (covbank_rdata[3])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (covbank_ce[3]),
+    .we      (covbank_we),
+    .addr    (covbank_addr),
+    .wdata   (covbank_wdata),
+    .rdata   (covbank_rdata[3])
   );
 
   evd_sram_256x128 u_covbank4 (
-    .clk   (core_clk),
-    .ce    (covbank_ce[4]),
-    .we    (covbank_we),
-    .addr  (covbank_addr),
-    .wdata (covbank_wdata),
-    .rdata (covbank_rdata[4])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (covbank_ce[4]),
+    .we      (covbank_we),
+    .addr    (covbank_addr),
+    .wdata   (covbank_wdata),
+    .rdata   (covbank_rdata[4])
   );
 
   // covariance store
@@ -358,21 +365,23 @@
   logic [1:0][127:0] eigbank_rdata;
 
   evd_sram_256x128 u_eigbank0 (
-    .clk   (core_clk),
-    .ce    (eigbank_ce[0]),
-    .we    (eigbank_we[0]),
-    .addr  (eigbank_addr[0]),
-    .wdata (eigbank_wdata[0]),
-    .rdata (eigbank_rdata[0])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (eigbank_ce[0]),
+    .we      (eigbank_we[0]),
+    .addr    (eigbank_addr[0]),
+    .wdata   (eigbank_wdata[0]),
+    .rdata   (eigbank_rdata[0])
   );
 
   evd_sram_256x128 u_eigbank1 (
-    .clk   (core_clk),
-    .ce    (eigbank_ce[1]),
-    .we    (eigbank_we[1]),
-    .addr  (eigbank_addr[1]),
-    .wdata (eigbank_wdata[1]),
-    .rdata (eigbank_rdata[1])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (eigbank_ce[1]),
+    .we      (eigbank_we[1]),
+    .addr    (eigbank_addr[1]),
+    .wdata   (eigbank_wdata[1]),
+    .rdata   (eigbank_rdata[1])
   );
 
   // eigenvector store
@@ -431,13 +440,14 @@
   logic [63:0] scratch_wdata;
 
   evd_sram_64x64_2p u_scratch (
-    .clk   (core_clk),
-    .ren   (scratch_ren),
-    .raddr (scratch_raddr),
-    .rdata (scratch_rdata),
-    .wen   (scratch_wen),
-    .waddr (scratch_waddr),
-    .wdata (scratch_wdata)
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ren     (scratch_ren),
+    .raddr   (scratch_raddr),
+    .rdata   (scratch_rdata),
+    .wen     (scratch_wen),
+    .waddr   (scratch_waddr),
+    .wdata   (scratch_wdata)
   );
 
   // Gram-Schmidt unit
--- a/rtl/evd_sram_256x128.sv
+++ b/rtl/evd_sram_256x128.sv
@@ -2,6 +2,7 @@
 
 module evd_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -9,8 +10,19 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_macro (
+  // The macro acts only with ce high and holds its output otherwise, so
+  // its clock runs only in the cycles that it is enabled.
+  logic macro_clk;
+
+  evd_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (ce),
+    .test_en (scan_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/evd_sram_64x64_2p.sv
+++ b/rtl/evd_sram_64x64_2p.sv
@@ -2,6 +2,7 @@
 
 module evd_sram_64x64_2p (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [63:0] rdata,
@@ -10,12 +11,30 @@
   input  logic [63:0] wdata
 );
 
+  // Each port's clock runs only in the cycles that its enable is high
+  logic read_clk;
+  logic write_clk;
+
+  evd_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (ren),
+    .test_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  evd_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (wen),
+    .test_en (scan_en),
+    .gclk    (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
