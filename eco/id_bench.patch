--- a/tb/waterbuck_mcp_tb.sv
+++ b/tb/waterbuck_mcp_tb.sv
@@ -9,7 +9,6 @@
   localparam logic [11:0] ADDR_ERROR_POS = 12'h00C;
   localparam logic [11:0] ADDR_COUNT     = 12'h010;
   localparam logic [11:0] ADDR_ID        = 12'h014;
-  localparam logic [31:0] ID_VALUE       = 32'h5742_0100;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_BUSY   = 2'b01;
@@ -52,6 +51,10 @@
   localparam int  LANES              = 2;
 `endif
 
+  // ID FIELDS
+  localparam int  METAL_REVISION     = 1;
+  localparam logic [31:0] ID_VALUE   = {16'h5742, 8'(LANES - 1), 8'(METAL_REVISION)};
+
   // RECEIVER MODES
   localparam int READY_HIGH        = 0;
   localparam int READY_RANDOM      = 1;
@@ -1730,6 +1733,9 @@
     ahb_access_now(1'b0, ADDR_ID, 3'd2, HTRANS_NONSEQ, 32'h0, value, response);
     if (response != 0 || value !== ID_VALUE)
       report_error($sformatf("ID in the first cycle after hresetn: %h response %0d", value, response));
+    if (value[31:16] !== 16'h5742 || int'(value[15:8]) + 1 != LANES || int'(value[7:0]) != METAL_REVISION)
+      report_error($sformatf("ID fields: identifier %h, %0d lanes, metal revision %0d", value[31:16],
+                             int'(value[15:8]) + 1, value[7:0]));
     ahb_access_now(1'b0, ADDR_CTRL, 3'd2, HTRANS_NONSEQ, 32'h0, value, response);
     if (response != 0 || value !== 32'h0)
       report_error($sformatf("CTRL after reset: %h response %0d", value, response));
