--- a/rtl/mcr_tap.sv
+++ b/rtl/mcr_tap.sv
@@ -28,7 +28,7 @@
   localparam logic [3:0] IR_STAT_READ  = 4'b1011;
   localparam logic [3:0] IR_CAPTURE    = 4'b0101;
 
-  localparam logic [31:0] IDCODE = 32'h1A3C5001;
+  localparam logic [31:0] IDCODE = 32'h2A3C5001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -55,7 +55,7 @@
   localparam int        MARCH_CYCLES  = 5120;
   localparam int        MAX_ERRORS    = 20;
   localparam int        SETTLE_CYCLES = 2000;
-  localparam bit [31:0] IDCODE        = 32'h1A3C_5001;
+  localparam bit [31:0] IDCODE        = 32'h2A3C_5001;
 
   // TAP instructions
   localparam bit [3:0] IR_IDCODE     = 4'b0001;
