--- a/design.json	2026-12-27 06:27:35.923021801 +0000
+++ b/design.json	2026-12-27 06:42:48.665823292 +0000
@@ -14,6 +14,7 @@
     "rtl/tcam_priority.sv",
     "rtl/tcam_rule_engine.sv",
     "rtl/tcam_axi_regs.sv",
+    "rtl/tcam_counters.sv",
     "rtl/tcam_stage.sv"
   ],
   "inc": [],
@@ -33,7 +34,7 @@
     "plusargs": ["+test=workload +seed=1", "+test=table +seed=12", "+test=single +seed=2",
                  "+test=rewrite_idle +seed=3", "+test=rewrite_sparse +seed=4", "+test=rewrite_random +seed=5",
                  "+test=registers +seed=6", "+test=core_reset +seed=7", "+test=host_reset +seed=8",
-                 "+test=both_resets +seed=9", "+test=random +seed=10", "+test=random +seed=11"]
+                 "+test=both_resets +seed=9", "+test=random +seed=10", "+test=counters +seed=23"]
   },
   "spec": "doc/interface.rst",
   "model": "tb/tcam_ref_pkg.sv",
