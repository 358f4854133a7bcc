diff --git a/rtl/axil_regs.sv b/rtl/axil_regs.sv
index 912d8f4..51744c3 100644
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -37,6 +37,7 @@ module axil_regs #(
   input  logic        gather_busy,
   input  logic        pq_empty,
   input  logic        rq_empty,
+  input  logic        force_saturated,
   input  logic [10:0] beat_count,
   input  logic [31:0] step_count,
   input  logic [63:0] step_energy
@@ -209,7 +210,7 @@ module axil_regs #(
       WORD_ENERGY_LO: read_value = energy_sum[31:0];
       WORD_ENERGY_HI: read_value = energy_high_latched;
       WORD_PARTICLE_COUNT: read_value = particle_count;
-      WORD_STATUS: read_value = {5'd0, beat_count, 11'd0, rq_empty, pq_empty, gather_busy, grid_state};
+      WORD_STATUS: read_value = {5'd0, beat_count, 10'd0, force_saturated, rq_empty, pq_empty, gather_busy, grid_state};
       WORD_LANES: read_value = 32'(LANES);
       WORD_STEP_COUNT: read_value = step_count;
       WORD_STEP_ENERGY_LO: read_value = step_energy_latched[31:0];
diff --git a/rtl/force_finish.sv b/rtl/force_finish.sv
index 78e9fe9..557e325 100644
--- a/rtl/force_finish.sv
+++ b/rtl/force_finish.sv
@@ -17,7 +17,8 @@ module force_finish (
   output logic [63:0]        energy_sum,
   output logic [31:0]        particle_count,
   output logic [63:0]        step_energy,
-  output logic [31:0]        step_count
+  output logic [31:0]        step_count,
+  output logic               saturation_seen
 );
 
   // stage of each sum: operand in cycles 0 to 3, multiply in 1 to 4, add in 2 to 5, round in 3 to 6
@@ -138,7 +139,8 @@ module force_finish (
   // An empty step comes only with the pipeline empty, so never with a record.
   empty_step_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(empty_step && out_valid));
 
-  // energy sum and count advance with the record; a clear in the same cycle wins
+  // energy sum and count advance with the record; a clear in the same cycle wins,
+  // and so it does for the sticky flag of a saturated record
   assign energy_total = energy_sum + (out_valid ? 64'(energy_value) : 64'd0);
   assign step_end = (out_valid & held_end_of_step) | empty_step;
 
@@ -148,10 +150,14 @@ module force_finish (
       particle_count <= 32'd0;
       step_energy <= 64'd0;
       step_count <= 32'd0;
+      saturation_seen <= 1'b0;
     end else begin
       if (out_valid) begin
         particle_count <= particle_count + 32'd1;
       end
+      if (out_valid && saturated) begin
+        saturation_seen <= 1'b1;
+      end
       if (step_end) begin
         energy_sum <= 64'd0;
         step_energy <= energy_total;
diff --git a/rtl/sge.sv b/rtl/sge.sv
index 84cc414..dc4a82b 100644
--- a/rtl/sge.sv
+++ b/rtl/sge.sv
@@ -147,6 +147,7 @@ module sge #(
   logic [31:0]            particle_count;
   logic [63:0]            step_energy;
   logic [31:0]            step_count;
+  logic                   force_saturated;
   logic                   result_valid;
   logic                   rq_empty;
 
@@ -389,7 +390,8 @@ module sge #(
     .energy_sum     (energy_sum),
     .particle_count (particle_count),
     .step_energy    (step_energy),
-    .step_count     (step_count)
+    .step_count     (step_count),
+    .saturation_seen (force_saturated)
   );
 
   result_queue u_result_queue (
@@ -440,6 +442,7 @@ module sge #(
     .gather_busy      (gather_busy),
     .pq_empty         (pq_empty),
     .rq_empty         (rq_empty),
+    .force_saturated  (force_saturated),
     .beat_count       (beat_count),
     .step_count       (step_count),
     .step_energy      (step_energy)
