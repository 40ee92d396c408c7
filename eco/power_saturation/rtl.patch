diff --git a/rtl/acq.sv b/rtl/acq.sv
index 25a2fcf..99d9002 100644
--- a/rtl/acq.sv
+++ b/rtl/acq.sv
@@ -140,6 +140,7 @@ module acq #(
   logic        search_error;
   logic [15:0] blocks_completed;
   logic        accum_saturated;
+  logic        accum_power_saturated;
   logic [15:0] block_cycles;
   logic [15:0] transform_cycles;
   logic [10:0] product_cycles;
@@ -165,6 +166,7 @@ module acq #(
     .search_error         (search_error),
     .load_refused         (load_refused),
     .saturated            (accum_saturated),
+    .power_saturated      (accum_power_saturated),
     .blocks_completed     (blocks_completed),
     .block_cycles         (block_cycles),
     .transform_cycles     (transform_cycles),
@@ -366,7 +368,8 @@ module acq #(
     .nc_valid       (nc_valid),
     .nc_lag         (nc_lag),
     .nc_value       (nc_value),
-    .saturated      (accum_saturated)
+    .saturated      (accum_saturated),
+    .power_saturated (accum_power_saturated)
   );
 
   acq_peak u_peak (
diff --git a/rtl/acq_accum.sv b/rtl/acq_accum.sv
index 707482b..3ff8a9e 100644
--- a/rtl/acq_accum.sv
+++ b/rtl/acq_accum.sv
@@ -32,7 +32,8 @@ module acq_accum (
   output logic             nc_valid,
   output logic [8:0]       nc_lag,
   output logic [23:0]      nc_value,
-  output logic             saturated
+  output logic             saturated,
+  output logic             power_saturated
 );
 
   // =========================================================================
@@ -249,11 +250,13 @@ module acq_accum (
       acc_write  <= 1'b0;
       acc_read   <= 1'b0;
       saturated  <= 1'b0;
+      power_saturated <= 1'b0;
     end else begin
       acc_enable <= stage_valid[5] || issue;
       acc_write  <= stage_valid[5];
       acc_read   <= issue;
       saturated  <= stage_valid[5] && (word_clamped || (pass_last_block && noncoherent_total[24]));
+      power_saturated <= stage_valid[5] && pass_last_block && noncoherent_total[24];
     end
   end
 
diff --git a/rtl/acq_regs.sv b/rtl/acq_regs.sv
index c286582..91cdf82 100644
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -22,6 +22,7 @@ module acq_regs (
   input  logic        search_error,
   input  logic        load_refused,
   input  logic        saturated,
+  input  logic        power_saturated,
   input  logic [15:0] blocks_completed,
   input  logic [15:0] block_cycles,
   input  logic [15:0] transform_cycles,
@@ -76,6 +77,7 @@ module acq_regs (
   localparam logic [7:0] ADDRESS_PRODUCT_CYCLES   = 8'h11;
 
   localparam logic [15:0] IDENT_CODE = 16'hAC01;
+  localparam logic [7:0]  REVISION   = 8'h01;
 
   // Configuration bank
   logic        config_signal;
@@ -97,6 +99,7 @@ module acq_regs (
   logic        status_start_refused;
   logic        status_stopped;
   logic        status_saturated;
+  logic        status_power_saturated;
   logic [8:0]  result_peak1_lag;
   logic [23:0] result_peak1_value;
   logic [8:0]  result_peak2_lag;
@@ -242,6 +245,7 @@ module acq_regs (
       status_start_refused <= 1'b0;
       status_stopped       <= 1'b0;
       status_saturated     <= 1'b0;
+      status_power_saturated <= 1'b0;
     end else begin
       status_done          <= search_done | (status_done & !start_accepted);
       status_block_error   <= search_error | (status_block_error & !clear_request);
@@ -249,6 +253,7 @@ module acq_regs (
       status_start_refused <= start_refused | (status_start_refused & !clear_request);
       status_stopped       <= search_stopped | (status_stopped & !clear_request);
       status_saturated     <= saturated | (status_saturated & !clear_request);
+      status_power_saturated <= power_saturated | (status_power_saturated & !clear_request);
     end
   end
 
@@ -312,6 +317,7 @@ module acq_regs (
         reg_read_data[4]     = status_start_refused;
         reg_read_data[5]     = status_stopped;
         reg_read_data[6]     = status_saturated;
+        reg_read_data[7]     = status_power_saturated;
         reg_read_data[31:16] = blocks_completed;
       end
       ADDRESS_PEAK1_LAG: begin
@@ -331,6 +337,7 @@ module acq_regs (
       end
       ADDRESS_IDENT: begin
         reg_read_data[1:0]   = copy_id;
+        reg_read_data[15:8]  = REVISION;
         reg_read_data[31:16] = IDENT_CODE;
       end
       ADDRESS_BLOCK_CYCLES: begin
