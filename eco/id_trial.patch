# Release 1.6 trial ECO: ID register low byte 0x31 to 0x32
--- a/rtl/evd_regs.sv
+++ b/rtl/evd_regs.sv
@@ -29,7 +29,7 @@
   input  logic        report_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4556_4431;
+  localparam logic [31:0] ID_VALUE = 32'h4556_4432;
 
   localparam logic [11:0] ADDR_ID        = 12'h000;
   localparam logic [11:0] ADDR_CTRL      = 12'h004;
