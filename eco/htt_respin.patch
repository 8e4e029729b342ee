--- a/rtl/htt_peak_finder.sv
+++ b/rtl/htt_peak_finder.sv
@@ -377,8 +377,8 @@
     end
   end
 
-  // granted_profile is kept at this stage for a later change to the shadow mask
-  assign fresh = granted_cross & ~shadow;
+  // a crossing bin also goes when a neighbouring bin is in the profile
+  assign fresh = granted_cross & ~(shadow | (granted_profile << 1) | (granted_profile >> 1));
   assign found = granted_valid & ~granted_change & (fresh != 8'd0);
   assign send = found & ~ghost_valid[GHOSTS-1];
   assign ghost_lost = found & ghost_valid[GHOSTS-1];
--- a/rtl/htt_vote_gen.sv
+++ b/rtl/htt_vote_gen.sv
@@ -382,7 +382,7 @@
       vb_clear <= 1'b0;
       vb_change <= 1'b0;
     end else begin
-      vb_vote <= (hit_active & ~sweep_valid) | (test_slot & test_vote);
+      vb_vote <= (hit_active & ~sweep_valid & (hit_tot >= 8'd2)) | (test_slot & test_vote);
       vb_clear <= sweep_valid | (clear_left != '0) | (test_slot & ~test_vote);
       vb_change <= (~sweep_valid & (clear_left == CLEAR_W'(CLEAR_SLOTS))) | (test_slot & ~test_vote);
     end
