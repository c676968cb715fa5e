Revision B: the IDCODE version field goes from 1 to 2, and the APB ID register reads 0x53545232.
Applied with patch -p1 to a copy of the sources; the sources themselves stay release 1.1's.

--- a/rtl/str_jtag_tap.sv
+++ b/rtl/str_jtag_tap.sv
@@ -17,7 +17,7 @@
     localparam logic [3:0]  BIST_RUN     = 4'b1000;
     localparam logic [3:0]  BIST_STATUS  = 4'b1001;
     localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
-    localparam logic [31:0] IDCODE_VALUE = 32'h1535_2001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2535_2001;
 
     // STATE CODES
     localparam logic [3:0] EXIT2_DR         = 4'h0;
--- a/rtl/str_apb_regs.sv
+++ b/rtl/str_apb_regs.sv
@@ -26,7 +26,7 @@
     input  logic [15:0] slip_count
 );
 
-    localparam logic [31:0] BLOCK_ID   = 32'h5354_5231;
+    localparam logic [31:0] BLOCK_ID   = 32'h5354_5232;
     localparam logic [23:0] RATE_RESET = 24'h40_0000;
     localparam logic [23:0] RATE_LOW   = 24'h3F_C28F;
     localparam logic [23:0] RATE_HIGH  = 24'h40_3D71;
