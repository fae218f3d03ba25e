--- a/rtl/tsu_ring_regs.sv
+++ b/rtl/tsu_ring_regs.sv
@@ -24,10 +24,10 @@
   input  logic         core_rst
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5453_0001;
+  localparam logic [31:0] IDENTITY = 32'h5453_0002;
 
   // front-face select, clamp, bias, scale, cull mode, ymax, ymin, xmax, xmin
-  localparam logic [150:0] CONFIG_RESET = {1'b0, 32'd0, 32'd0, 32'd0, 2'b01, 13'h0fff, 13'h1000, 13'h0fff, 13'h1000};
+  localparam logic [150:0] CONFIG_RESET = {1'b0, 32'd0, 32'd0, 32'd0, 2'b00, 13'h0fff, 13'h1000, 13'h0fff, 13'h1000};
 
   // staging fields per register 0x04 to 0x09; bit 2 of 0x06 sits apart at bit 150
   localparam int FIELDS = 6;
