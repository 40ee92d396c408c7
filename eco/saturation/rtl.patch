diff --git a/rtl/acq.sv b/rtl/acq.sv
index 47f4671..25a2fcf 100644
--- a/rtl/acq.sv
+++ b/rtl/acq.sv
@@ -139,6 +139,7 @@ module acq #(
   logic        search_stopped;
   logic        search_error;
   logic [15:0] blocks_completed;
+  logic        accum_saturated;
   logic [15:0] block_cycles;
   logic [15:0] transform_cycles;
   logic [10:0] product_cycles;
@@ -163,6 +164,7 @@ module acq #(
     .search_stopped       (search_stopped),
     .search_error         (search_error),
     .load_refused         (load_refused),
+    .saturated            (accum_saturated),
     .blocks_completed     (blocks_completed),
     .block_cycles         (block_cycles),
     .transform_cycles     (transform_cycles),
@@ -363,7 +365,8 @@ module acq #(
     .acc_read_data  (acc_read_data),
     .nc_valid       (nc_valid),
     .nc_lag         (nc_lag),
-    .nc_value       (nc_value)
+    .nc_value       (nc_value),
+    .saturated      (accum_saturated)
   );
 
   acq_peak u_peak (
diff --git a/rtl/acq_accum.sv b/rtl/acq_accum.sv
index 9998000..707482b 100644
--- a/rtl/acq_accum.sv
+++ b/rtl/acq_accum.sv
@@ -31,7 +31,8 @@ module acq_accum (
 
   output logic             nc_valid,
   output logic [8:0]       nc_lag,
-  output logic [23:0]      nc_value
+  output logic [23:0]      nc_value,
+  output logic             saturated
 );
 
   // =========================================================================
@@ -177,12 +178,14 @@ module acq_accum (
   logic [19:0] coherent_i;
   logic [19:0] coherent_q;
   logic [23:0] noncoherent_base;
+  logic        coherent_clamped;
 
   always_ff @(posedge clk) begin
     if (stage_valid[3]) begin
       coherent_i       <= next_i;
       coherent_q       <= next_q;
       noncoherent_base <= pass_first_dump ? 24'd0 : stored[63:40];
+      coherent_clamped <= (sum_i[20] != sum_i[19]) || (sum_q[20] != sum_q[19]);
     end
   end
 
@@ -206,6 +209,7 @@ module acq_accum (
   logic [22:0] square_q;
   logic [39:0] coherent_word;
   logic [23:0] noncoherent_old;
+  logic        word_clamped;
 
   always_ff @(posedge clk) begin
     if (stage_valid[4]) begin
@@ -213,6 +217,7 @@ module acq_accum (
       square_q        <= product_q[22:0];
       coherent_word   <= {coherent_q, coherent_i};
       noncoherent_old <= noncoherent_base;
+      word_clamped    <= coherent_clamped;
     end
   end
 
@@ -232,7 +237,9 @@ module acq_accum (
   // u_acc request register
   // =========================================================================
 
-  // Only the last block of a dump writes the non-coherent field.
+  // Only the last block of a dump writes the non-coherent field. saturated
+  // pulses with the write of a word whose coherent sum was clamped, or whose
+  // written non-coherent sum was.
   logic [8:0] write_lag;
   logic       write_noncoherent;
 
@@ -241,10 +248,12 @@ module acq_accum (
       acc_enable <= 1'b0;
       acc_write  <= 1'b0;
       acc_read   <= 1'b0;
+      saturated  <= 1'b0;
     end else begin
       acc_enable <= stage_valid[5] || issue;
       acc_write  <= stage_valid[5];
       acc_read   <= issue;
+      saturated  <= stage_valid[5] && (word_clamped || (pass_last_block && noncoherent_total[24]));
     end
   end
 
diff --git a/rtl/acq_regs.sv b/rtl/acq_regs.sv
index 374f62b..c286582 100644
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -21,6 +21,7 @@ module acq_regs (
   input  logic        search_stopped,
   input  logic        search_error,
   input  logic        load_refused,
+  input  logic        saturated,
   input  logic [15:0] blocks_completed,
   input  logic [15:0] block_cycles,
   input  logic [15:0] transform_cycles,
@@ -95,6 +96,7 @@ module acq_regs (
   logic        status_load_refused;
   logic        status_start_refused;
   logic        status_stopped;
+  logic        status_saturated;
   logic [8:0]  result_peak1_lag;
   logic [23:0] result_peak1_value;
   logic [8:0]  result_peak2_lag;
@@ -239,12 +241,14 @@ module acq_regs (
       status_load_refused  <= 1'b0;
       status_start_refused <= 1'b0;
       status_stopped       <= 1'b0;
+      status_saturated     <= 1'b0;
     end else begin
       status_done          <= search_done | (status_done & !start_accepted);
       status_block_error   <= search_error | (status_block_error & !clear_request);
       status_load_refused  <= load_refused | (status_load_refused & !clear_request);
       status_start_refused <= start_refused | (status_start_refused & !clear_request);
       status_stopped       <= search_stopped | (status_stopped & !clear_request);
+      status_saturated     <= saturated | (status_saturated & !clear_request);
     end
   end
 
@@ -307,6 +311,7 @@ module acq_regs (
         reg_read_data[3]     = status_load_refused;
         reg_read_data[4]     = status_start_refused;
         reg_read_data[5]     = status_stopped;
+        reg_read_data[6]     = status_saturated;
         reg_read_data[31:16] = blocks_completed;
       end
       ADDRESS_PEAK1_LAG: begin
