deliberate test bug: LOOKUP_COUNT counts from the hit copy, so equiv against this synthesis must fail
--- a/rtl/tcam_counters.sv	2026-12-27 06:28:50.103702753 +0000
+++ b/rtl/tcam_counters.sv	2026-12-27 06:28:50.114767835 +0000
@@ -66,7 +66,7 @@
     end else if (lookup_load) begin
       lookup_count <= lookup_merged;
     end else begin
-      lookup_count <= lookup_count + 32'(lookup_copy);
+      lookup_count <= lookup_count + 32'(hit_copy);
     end
   end
 
