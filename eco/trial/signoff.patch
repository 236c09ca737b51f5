--- a/signoff/centaury_prs.toml
+++ b/signoff/centaury_prs.toml
@@ -3,8 +3,17 @@
 
 [files]
 synth = "build/flow/synth/centaury_prs.v"
-def = "build/flow/final/centaury_prs.def"
-gds = "build/flow/final/centaury_prs.gds"
+def = "build/metal_eco/final/centaury_prs.def"
+gds = "build/metal_eco/final/centaury_prs.gds"
+
+# TRIAL ECO
+# The trial change carried onto the spares of the released layout in build/base, in metal alone.
+# The ECO may change M1 to M4 and the vias V1 to V3; everything above stays as released.
+[frozen]
+start = "build/base/centaury_prs.def"
+keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
+layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
+reason = "a metal-only change on the spares, with the clock tree and every layer above M4 held"
 
 # MODES
 [[mode]]
