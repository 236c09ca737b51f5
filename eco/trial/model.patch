diff --git a/model/prs_model.py b/model/prs_model.py
index 0cd177d..62e4285 100644
--- a/model/prs_model.py
+++ b/model/prs_model.py
@@ -14,6 +14,7 @@ NOISE_BINS = 64
 SYMBOLS_MAX = 12
 BIN_MAX = (1 << 32) - 1
 COUNT_MAX = (1 << 16) - 1
+FACTOR_MAX = 255
 GOLD_ADVANCE = 1600
 
 # BEAT KINDS
@@ -254,7 +255,9 @@ def detect(window, noise_word, factor):
     window = [int(value) for value in window]
     total = sum(window[(2 * noise_word + i) % WINDOW_BINS] for i in range(NOISE_BINS))
     noise = total // NOISE_BINS
-    threshold = noise * factor // 16
+
+    # A factor of 0 counts as the largest factor
+    threshold = noise * (factor or FACTOR_MAX) // 16
     above = [w for w in range(WINDOW_BINS) if window[w] > threshold]
     peak_value = max(window)
     return Detection(noise=noise,
