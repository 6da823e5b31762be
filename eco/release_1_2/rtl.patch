--- a/rtl/lmc_regs.v
+++ b/rtl/lmc_regs.v
@@ -48,7 +48,7 @@
   localparam [9:0] ADDR_LAT_MAX  = 10'h006;
   localparam [9:0] ADDR_BLOCKS   = 10'h007;
 
-  localparam [31:0] ID_VALUE = 32'h544C_4D01;
+  localparam [31:0] ID_VALUE = 32'h544C_4D02;
   localparam [1:0]  OKAY     = 2'b00;
   localparam [1:0]  SLVERR   = 2'b10;
 
@@ -215,7 +215,7 @@
       ADDR_ID:       read_value = ID_VALUE;
       ADDR_CTRL:     read_value = {31'd0, ctrl_drain};
       ADDR_SCRATCH:  read_value = scratch;
-      ADDR_STATUS:   read_value = {28'd0, status};
+      ADDR_STATUS:   read_value = {27'd0, |errors, status};
       ADDR_ERRORS:   read_value = {29'd0, errors};
       ADDR_SB_COUNT: read_value = sb_status;
       ADDR_LAT_MAX:  read_value = {28'd0, lat_max};
--- a/rtl/lmc_tap.v
+++ b/rtl/lmc_tap.v
@@ -34,7 +34,7 @@
   localparam [3:0] IR_SCAN_MODE   = 4'b0100;
   localparam [3:0] IR_CAPTURE     = 4'b0101;
 
-  localparam [31:0] IDCODE_VALUE = 32'h17A4_C001;
+  localparam [31:0] IDCODE_VALUE = 32'h27A4_C001;
 
   // CONTROLLER
   reg [3:0] state;
