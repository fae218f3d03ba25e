diff -ru a/rtl/tsu_core_link.sv b/rtl/tsu_core_link.sv
--- a/rtl/tsu_core_link.sv
+++ b/rtl/tsu_core_link.sv
@@ -5,7 +5,7 @@
 
   // ring side of the crossings
   input  logic         cfg_req,
-  input  logic [149:0] cfg_data,
+  input  logic [150:0] cfg_data,
   output logic         cfg_ack,
   input  logic         clear_req,
   output logic         clear_ack,
@@ -27,7 +27,7 @@
   output logic [12:0]  scissor_xmax,
   output logic [12:0]  scissor_ymin,
   output logic [12:0]  scissor_ymax,
-  output logic [1:0]   cull_mode,
+  output logic [2:0]   cull_mode,
   output logic [31:0]  offset_scale,
   output logic [31:0]  offset_bias,
   output logic [31:0]  offset_clamp
@@ -90,7 +90,7 @@
     scissor_xmax <= cfg_data[25:13];
     scissor_ymin <= cfg_data[38:26];
     scissor_ymax <= cfg_data[51:39];
-    cull_mode    <= cfg_data[53:52];
+    cull_mode    <= {cfg_data[150], cfg_data[53:52]};
     offset_scale <= cfg_data[85:54];
     offset_bias  <= cfg_data[117:86];
     offset_clamp <= cfg_data[149:118];
diff -ru a/rtl/tsu_cull.sv b/rtl/tsu_cull.sv
--- a/rtl/tsu_cull.sv
+++ b/rtl/tsu_cull.sv
@@ -6,7 +6,7 @@
   input  logic        nonfinite_z,
   input  logic [43:0] area,
   input  logic        empty,
-  input  logic [1:0]  cull_mode,
+  input  logic [2:0]  cull_mode,
   output logic        survive,
   output logic [2:0]  outcome,
   output logic        outcome_nonfinite_z
@@ -23,7 +23,8 @@
   logic [2:0] outcome_next;
 
   assign zero_area   = area == 44'd0;
-  assign back_facing = area[43];
+  // bit 2 of the cull mode makes area2 < 0 the front face
+  assign back_facing = area[43] ^ cull_mode[2];
 
   always_comb begin
     if (dropped)
diff -ru a/rtl/tsu_ring.sv b/rtl/tsu_ring.sv
--- a/rtl/tsu_ring.sv
+++ b/rtl/tsu_ring.sv
@@ -23,7 +23,7 @@
 
   // crossings, ring side
   output logic         cfg_req,
-  output logic [149:0] cfg_data,
+  output logic [150:0] cfg_data,
   output logic         clear_req,
   output logic         snap_req,
 
diff -ru a/rtl/tsu_ring_regs.sv b/rtl/tsu_ring_regs.sv
--- a/rtl/tsu_ring_regs.sv
+++ b/rtl/tsu_ring_regs.sv
@@ -12,7 +12,7 @@
 
   // ring side of the crossings
   output logic         cfg_req,
-  output logic [149:0] cfg_data,
+  output logic [150:0] cfg_data,
   output logic         clear_req,
   output logic         snap_req,
 
@@ -26,10 +26,10 @@
 
   localparam logic [31:0] IDENTITY = 32'h5453_0001;
 
-  // clamp, bias, scale, cull mode, ymax, ymin, xmax, xmin
-  localparam logic [149:0] CONFIG_RESET = {32'd0, 32'd0, 32'd0, 2'b01, 13'h0fff, 13'h1000, 13'h0fff, 13'h1000};
+  // front-face select, clamp, bias, scale, cull mode, ymax, ymin, xmax, xmin
+  localparam logic [150:0] CONFIG_RESET = {1'b0, 32'd0, 32'd0, 32'd0, 2'b01, 13'h0fff, 13'h1000, 13'h0fff, 13'h1000};
 
-  // staging fields per register 0x04 to 0x09
+  // staging fields per register 0x04 to 0x09; bit 2 of 0x06 sits apart at bit 150
   localparam int FIELDS = 6;
   localparam int FIELD_LOW [FIELDS]  = '{0, 26, 52, 54, 86, 118};
   localparam int FIELD_HIGH [FIELDS] = '{25, 51, 53, 85, 117, 149};
@@ -39,9 +39,9 @@
   logic         snap_ack_seen;
   logic         core_rst_seen;
 
-  logic [149:0] staging;
+  logic [150:0] staging;
   logic [149:0] staging_write_value;
-  logic [149:0] committed;
+  logic [150:0] committed;
   logic [255:0] snapshot;
 
   logic         commit_write;
@@ -119,6 +119,21 @@
     end
 
     assign staging[HIGH:LOW] = value;
+
+    // the front-face select joins the transfer at its top, so that every other bit keeps its place
+    if (field == 2) begin : g_front_face
+      logic front_face;
+
+      always_ff @(posedge field_clk) begin
+        if (ring_rst) begin
+          front_face <= CONFIG_RESET[150];
+        end else begin
+          front_face <= register_write_data[2];
+        end
+      end
+
+      assign staging[150] = front_face;
+    end
   end
 
   // committed copy
@@ -248,7 +263,7 @@
       8'h01: register_read_data = {29'd0, snapshot_fresh, core_rst_seen, cfg_busy};
       8'h04: register_read_data = {3'd0, staging[25:13], 3'd0, staging[12:0]};
       8'h05: register_read_data = {3'd0, staging[51:39], 3'd0, staging[38:26]};
-      8'h06: register_read_data = {30'd0, staging[53:52]};
+      8'h06: register_read_data = {29'd0, staging[150], staging[53:52]};
       8'h07: register_read_data = staging[85:54];
       8'h08: register_read_data = staging[117:86];
       8'h09: register_read_data = staging[149:118];
diff -ru a/rtl/tsu_setup.sv b/rtl/tsu_setup.sv
--- a/rtl/tsu_setup.sv
+++ b/rtl/tsu_setup.sv
@@ -17,7 +17,7 @@
   input  logic [12:0]  scissor_xmax,
   input  logic [12:0]  scissor_ymin,
   input  logic [12:0]  scissor_ymax,
-  input  logic [1:0]   cull_mode,
+  input  logic [2:0]   cull_mode,
   input  logic [31:0]  offset_scale,
   input  logic [31:0]  offset_bias,
   input  logic [31:0]  offset_clamp,
@@ -184,7 +184,7 @@
     .live    (live),
     .data    ({38'd0, frame_hold[FRAME_AT_PACK][31:0], packed_slope_y, packed_slope_x, packed_depth,
                edge_c[2], edge_b[2], edge_a[2],
-               22'd0, nonfinite_at_pack, back_facing, box[3], box[2], box[1], box[0],
+               21'd0, back_facing ^ cull_mode[2], nonfinite_at_pack, back_facing, box[3], box[2], box[1], box[0],
                edge_c[1], edge_b[1], edge_a[1], edge_c[0], edge_b[0], edge_a[0]}),
     .stages  (result_hold)
   );
diff -ru a/rtl/utiel_tsu.sv b/rtl/utiel_tsu.sv
--- a/rtl/utiel_tsu.sv
+++ b/rtl/utiel_tsu.sv
@@ -87,13 +87,13 @@
   logic [12:0]  scissor_xmax;
   logic [12:0]  scissor_ymin;
   logic [12:0]  scissor_ymax;
-  logic [1:0]   cull_mode;
+  logic [2:0]   cull_mode;
   logic [31:0]  offset_scale;
   logic [31:0]  offset_bias;
   logic [31:0]  offset_clamp;
 
   logic         cfg_req;
-  logic [149:0] cfg_data;
+  logic [150:0] cfg_data;
   logic         cfg_ack;
   logic         clear_req;
   logic         clear_ack;
