--- a/rtl/sched.sv
+++ b/rtl/sched.sv
@@ -385,7 +385,21 @@
   assign p0f_completion = p0f_step == 2'd3;
   assign p0f_kind = slot_kind[p0f_slot];
 
-  assign p0f_grant_raw = p0f_request && !(p0f_completion && fwd_completion_q);
+  // Capture-write grant
+
+  // A queue head that has been refused for two cycles takes its bank ahead
+  // of forward pass 0, which keeps its step and asks again in the next
+  // cycle. Any other head is written when pass 0 leaves its bank alone.
+  logic [1:0] capture_wait [2];
+  logic [1:0] capture_urgent;
+
+  always_comb begin
+    for (int bank = 0; bank < 2; bank++) begin
+      capture_urgent[bank] = cap_head_valid[bank] && capture_wait[bank][1];
+    end
+  end
+
+  assign p0f_grant_raw = p0f_request && !(p0f_completion && fwd_completion_q) && !capture_urgent[p0f_bank];
 
   // Grant buffer
   // A netlist change of the pass-0 grant needs one net that every reader takes, so the grant is
@@ -395,15 +409,23 @@
     .Y(p0f_grant)
   );
 
-  // Capture-write grant. A queue head is written whenever forward pass 0
-  // leaves its bank alone this cycle.
-
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
       cap_write_grant[bank] = cap_head_valid[bank] && !(p0f_grant && (p0f_bank == bank[0]));
     end
   end
 
+  // refused cycles of the present head, saturating at 3
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 2; bank++) begin
+      if (!reset_n || cap_write_grant[bank]) begin
+        capture_wait[bank] <= 2'd0;
+      end else if (cap_head_valid[bank] && (capture_wait[bank] != 2'd3)) begin
+        capture_wait[bank] <= capture_wait[bank] + 2'd1;
+      end
+    end
+  end
+
   // Inverse pass-0 request
 
   logic       p0i_started;
@@ -1354,6 +1376,8 @@
   // Checks
 
   logic [12:0] granted_twice;
+  logic [1:0]  urgent_refused;
+  logic        p0f_lost_to_capture;
   logic        fwd_barrier_ok;
   logic        inv_barrier_ok;
   logic        fwd_result_ok;
@@ -1373,6 +1397,12 @@
     end
     granted_twice[REF] = (int'(copy_write_valid) + int'(ref_read_reserved) + int'(est_grant && est_accumulate)) > 1;
 
+    // capture heads that waited two cycles and the pass-0 reads they refuse
+    for (int bank = 0; bank < 2; bank++) begin
+      urgent_refused[bank] = capture_urgent[bank] && !cap_write_grant[bank];
+    end
+    p0f_lost_to_capture = p0f_request && !p0f_grant && capture_urgent[p0f_bank];
+
     // no middle-pass read while the previous pass of its slot still writes back
     fwd_barrier_ok = 1'b1;
     fwd_result_ok = 1'b1;
@@ -1409,6 +1439,9 @@
       ref_reservations_never_meet: assert (!(copy_write_valid && ref_read_reserved));
       pass_barrier: assert (fwd_barrier_ok && inv_barrier_ok && fwd_result_ok && inv_result_ok);
       est_word_pairs: assert ((sram_ce[EST0] == sram_ce[EST1]) && (sram_we[EST0] == sram_we[EST1]) && (sram_addr[EST0] == sram_addr[EST1]));
+      capture_urgent_written: assert (urgent_refused == '0);
+      p0f_read_retried: assert (!($past(reset_n) && $past(p0f_lost_to_capture))
+                                || (p0f_request && (p0f_block == $past(p0f_block)) && (p0f_unit == $past(p0f_unit)) && (p0f_step == $past(p0f_step))));
     end
   end
 
