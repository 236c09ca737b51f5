diff --git a/rtl/prs_detector.sv b/rtl/prs_detector.sv
index 33c9f9b..fa64312 100644
--- a/rtl/prs_detector.sv
+++ b/rtl/prs_detector.sv
@@ -102,7 +102,9 @@ module prs_detector (
     if (ro_start) begin
       trp <= ro_trp;
       noise_word <= ro_noise_word;
-      factor <= ro_factor;
+      // A factor of 0 would put the threshold at 0, where any bin with power is taken as
+      // the first path, so it is read as the largest factor instead.
+      factor <= (ro_factor == 8'd0) ? 8'hff : ro_factor;
       profiles <= ro_profiles;
     end
   end
