diff --git a/rtl/dsl_bank.sv b/rtl/dsl_bank.sv
index 0943ccd..287ae79 100644
--- a/rtl/dsl_bank.sv
+++ b/rtl/dsl_bank.sv
@@ -19,7 +19,9 @@ module dsl_bank #(
   input  logic         cell_clear,
   input  logic [5:0]   cell_address,
   output logic [375:0] read_data,
-  output logic         read_select
+  output logic         read_select,
+
+  output logic         clamped
 );
 
   localparam int CHANNELS = 16;
@@ -293,6 +295,7 @@ module dsl_bank #(
   // --------------------------------------------------------------------------
 
   logic [WORD_BITS-1:0] sum_word;
+  logic [CHANNELS-1:0]  channel_overflow;
 
   // Synthesis keeps every overflow as a net of its own, the tap for a later
   // change in the metal layers.
@@ -306,6 +309,7 @@ module dsl_bank #(
     assign product = slot_products[channel*16 +: 16];
     assign wide_sum = {base_sum[SUM_BITS-1], base_sum} + {{(SUM_BITS - 15){product[15]}}, product};
     assign overflow = wide_sum[SUM_BITS] ^ wide_sum[SUM_BITS-1];
+    assign channel_overflow[channel] = overflow;
 
     // Saturate toward the sign of the true sum
     assign sum_word[channel*SUM_BITS +: SUM_BITS] = overflow ? {wide_sum[SUM_BITS], {(SUM_BITS - 1){~wide_sum[SUM_BITS]}}}
@@ -328,6 +332,31 @@ module dsl_bank #(
     write_address <= slot_address;
   end
 
+  // --------------------------------------------------------------------------
+  // Clamp detect
+  // --------------------------------------------------------------------------
+
+  // Four overflow nets a flop and the weight carry on its own, the structure
+  // that the metal-only change builds from spare cells beside the add stage.
+  // The second stage holds the inverse, and neither stage has a reset.
+  localparam int CLAMP_GROUPS = CHANNELS / 4;
+
+  logic [CLAMP_GROUPS:0] clamp_hit;
+  logic                  clamp_none;
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < CLAMP_GROUPS; group++) begin
+      clamp_hit[group] <= write_enable & |channel_overflow[4*group +: 4];
+    end
+    clamp_hit[CLAMP_GROUPS] <= write_enable & weight_overflow;
+  end
+
+  always_ff @(posedge clk) begin
+    clamp_none <= ~|clamp_hit;
+  end
+
+  assign clamped = ~clamp_none;
+
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
diff --git a/rtl/dsl_csr.sv b/rtl/dsl_csr.sv
index 0439d62..c35966c 100644
--- a/rtl/dsl_csr.sv
+++ b/rtl/dsl_csr.sv
@@ -17,6 +17,7 @@ module dsl_csr (
   // Status inputs
   input  logic        banks_ready,
   input  logic        readout_busy,
+  input  logic [7:0]  bank_clamped,
 
   // Ray-table access
   output logic        ray_req,
@@ -48,6 +49,8 @@ module dsl_csr (
   logic [31:0] tile_origin;
   logic [31:0] cam_origin [4];
   logic [7:0]  revision;
+  logic        saturated;
+  logic        saturated_clear;
 
   // Request from the clk_reg side
   dsl_sync u_request_sync (
@@ -120,8 +123,22 @@ module dsl_csr (
     end
   end
 
+  // Saturation flag
+  // A clamp in the cycle of a clear wins, so no clamp is ever lost.
+  assign saturated_clear = finish & access_write & (access_addr == 12'h001) & access_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= (saturated & ~saturated_clear) | (|bank_clamped);
+    end
+  end
+
   // Revision field of ID
-  dsl_revision u_revision (
+  dsl_revision #(
+    .VALUE (8'h02)
+  ) u_revision (
     .revision (revision)
   );
 
@@ -129,7 +146,7 @@ module dsl_csr (
   always_comb begin
     case (access_addr)
       12'h000 : read_value = {ID_PREFIX, revision};
-      12'h001 : read_value = {30'd0, readout_busy, banks_ready};
+      12'h001 : read_value = {29'd0, saturated, readout_busy, banks_ready};
       12'h002 : read_value = {28'd0, cell_pitch};
       12'h003 : read_value = tile_origin;
       12'h004 : read_value = cam_origin[0];
diff --git a/rtl/dsl_xbar.sv b/rtl/dsl_xbar.sv
index 3767276..35db868 100644
--- a/rtl/dsl_xbar.sv
+++ b/rtl/dsl_xbar.sv
@@ -25,7 +25,8 @@ module dsl_xbar #(
   output logic [375:0]         west_word,
   output logic                 east_valid,
   output logic [375:0]         east_word,
-  output logic                 tile_mark
+  output logic                 tile_mark,
+  output logic [7:0]           bank_clamped
 );
 
   localparam int BANKS = 8;
@@ -93,7 +94,8 @@ module dsl_xbar #(
       .cell_clear      (cell_clear[bank]),
       .cell_address    (cell_address),
       .read_data       (read_data[bank*WORD_BITS +: WORD_BITS]),
-      .read_select     (read_select[bank])
+      .read_select     (read_select[bank]),
+      .clamped         (bank_clamped[bank])
     );
 
     always_ff @(posedge clk) begin
diff --git a/rtl/stayla_dsl.sv b/rtl/stayla_dsl.sv
index 66c120d..dbd886f 100644
--- a/rtl/stayla_dsl.sv
+++ b/rtl/stayla_dsl.sv
@@ -88,6 +88,7 @@ module stayla_dsl #(
 
   logic        banks_ready;
   logic        readout_busy;
+  logic [7:0]  bank_clamped;
 
   dsl_reg_port u_reg_port (
     .clk        (clk_reg),
@@ -117,6 +118,7 @@ module stayla_dsl #(
     .core_rdata   (core_rdata),
     .banks_ready  (banks_ready),
     .readout_busy (readout_busy),
+    .bank_clamped (bank_clamped),
     .ray_req      (ray_req),
     .ray_write    (ray_write),
     .ray_column   (ray_column),
@@ -304,7 +306,8 @@ module stayla_dsl #(
     .west_word     (west_word),
     .east_valid    (east_valid),
     .east_word     (east_word),
-    .tile_mark     (tile_mark)
+    .tile_mark     (tile_mark),
+    .bank_clamped  (bank_clamped)
   );
 
   dsl_readout u_readout (
