# Revision B of rxfft: descriptor bit 63 becomes continue. Apply with patch -p1 at the root.
# The rtl/ sections are written by eco/make_patch.py from a patched copy, and the
# sections for other folders are kept as they stand.
diff --git a/rtl/ramp/phase_ramp.v b/rtl/ramp/phase_ramp.v
index ad3fa66..2078dd9 100644
--- a/rtl/ramp/phase_ramp.v
+++ b/rtl/ramp/phase_ramp.v
@@ -116,7 +116,7 @@ module phase_ramp (
 
   // PLAN FOR THE NEXT STEP
   reg        plan_start;
-  reg        reload;                    // next bin loads phi
+  reg        load_phi;                  // next bin loads phi
   reg        plan_step;
   reg        plan_drop;
   reg        plan_end;
@@ -236,7 +236,7 @@ module phase_ramp (
       segment_count <= 4'd0;
       next_valid <= 1'b0;
       plan_start <= 1'b0;
-      reload <= 1'b0;
+      load_phi <= 1'b0;
       plan_step <= 1'b0;
       plan_drop <= 1'b0;
       plan_end <= 1'b0;
@@ -261,7 +261,8 @@ module phase_ramp (
         segment_count <= segment_count + 4'd1;
       next_valid <= next_valid_d;
       plan_start <= plan_start_d;
-      reload <= plan_start_d;
+      // Continue keeps the running phase once a segment of the symbol has been sent.
+      load_phi <= plan_start_d & !(next_reserved_d & walking_d);
       plan_step <= plan_step_d;
       plan_drop <= plan_drop_d;
       plan_end <= plan_end_d;
@@ -289,7 +290,7 @@ module phase_ramp (
       bin_plus <= bin_plus_d;
       bin_plus2 <= bin_plus2_d;
       current_end <= current_end_d;
-      if (reload)
+      if (load_phi)
         phase <= {next_phi, 4'd0};
       else if (plan_step | plan_start)
         phase <= phase + delta;
@@ -568,22 +569,18 @@ module phase_ramp (
   // they leave in the cycle in which the output moves again.
   reg pop_pending;
   reg done_pending;
-  reg rsvd_pending;
   reg error_pending;
   reg done_event;
-  reg rsvd_event;
   reg error_event;
 
   always @(posedge ramp_clk) begin
     if (!core_rst_n) begin
       pop_pending <= 1'b0;
       done_pending <= 1'b0;
-      rsvd_pending <= 1'b0;
       error_pending <= 1'b0;
     end else if (run) begin
       pop_pending <= refill;
       done_pending <= end3;
-      rsvd_pending <= consume & next_reserved;
       error_pending <= plan_drop;
     end
   end
@@ -591,18 +588,17 @@ module phase_ramp (
   always @(posedge ramp_clk) begin
     if (!core_rst_n) begin
       done_event <= 1'b0;
-      rsvd_event <= 1'b0;
       error_event <= 1'b0;
     end else begin
       done_event <= advance & (run ? end3 : done_pending);
-      rsvd_event <= advance & (run ? consume & next_reserved : rsvd_pending);
       error_event <= advance & (run ? plan_drop : error_pending);
     end
   end
 
   assign queue_pop = advance & (run ? refill : pop_pending);
   assign unload_done = done_event;
-  assign rsvd_seen = rsvd_event;
+  // Bit 63 is no longer reserved, so nothing sets RSVD_SEEN.
+  assign rsvd_seen = 1'b0;
   assign desc_error = error_event;
 
   // IDLE AND GATE ENABLE
@@ -610,7 +606,7 @@ module phase_ramp (
   wire active = in_symbol | (flush != 3'd0) | pipeline_busy | m_axis_tvalid | done_event;
 
   assign ramp_idle = !active;
-  assign gate_enable = !core_rst_n | active | popped | rsvd_event | error_event
+  assign gate_enable = !core_rst_n | active | popped | error_event
                      | queue_valid | head_valid | unload_ready | ready_seen
                      | table_hit | table_access | table_read_done;
 
