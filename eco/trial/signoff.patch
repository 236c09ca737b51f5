--- a/signoff/centaury_prs.toml
+++ b/signoff/centaury_prs.toml
@@ -2,18 +2,19 @@
 design = "design.json"
 
 [files]
-synth = "build/flow/synth/centaury_prs.v"
-def = "build/flow/final/centaury_prs.def"
-gds = "build/flow/final/centaury_prs.gds"
+synth = "build/eco_trial/synth/centaury_prs.v"
+def = "build/eco_trial/eco/final/centaury_prs.def"
+gds = "build/eco_trial/eco/final/centaury_prs.gds"
 
-# RELEASE 2.0
-# The 1.6 GHz grade, laid out anew in release 1.3's outline with its pins in the same places and
-# order, so that it takes 1.3's place in the modem's floorplan. The start holds 1.3's die, core
-# and pins, extracted by flow/outline_pins.py and checked against the sum of 1.3's extract.
+# TRIAL ECO
+# The trial change on the spares of the routed layout in build/flow/final, in metal alone.
+# The change may use M1 to M4 and the vias V1 to V3. Every cell, the clock tree and every layer
+# above stay as they were.
 [frozen]
-start = "build/flow/frozen/outline_pins.def"
-keep = ["ports", "pins", "pin_order", "outline"]
-reason = "release 2.0 replaces release 1.3 in place, in the same outline and with the same pins"
+start = "build/flow/final/centaury_prs.def"
+keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
+layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
+reason = "a metal-only change on the spares of the routed layout, with the clock tree and every layer above M4 held"
 
 # MODES
 [[mode]]
