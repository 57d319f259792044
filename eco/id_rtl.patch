--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -38,7 +38,11 @@
   localparam logic [11:0] ADDR_ERROR_POS = 12'h00C;
   localparam logic [11:0] ADDR_COUNT = 12'h010;
   localparam logic [11:0] ADDR_ID = 12'h014;
-  localparam logic [31:0] BLOCK_ID = 32'h5742_0100;
+  // ID FIELDS
+  localparam logic [15:0] ID_IDENTIFIER = 16'h5742;
+  localparam logic [7:0] ID_LANES = 8'd2;  // lane count less one
+  localparam logic [7:0] ID_METAL_REVISION = 8'd1;
+  localparam logic [31:0] BLOCK_ID = {ID_IDENTIFIER, ID_LANES, ID_METAL_REVISION};
 
   logic        rst;
   logic        access;
