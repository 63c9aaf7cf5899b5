diff --git a/model/ete_model.py b/model/ete_model.py
index 04c82c7..eb2654f 100644
--- a/model/ete_model.py
+++ b/model/ete_model.py
@@ -26,6 +26,7 @@ STATUS_MARGIN = 32
 RESET_EDGES = 2
 DEFAULT_WIDEN = 1000
 DEFAULT_TIMEOUT = 32
+TIMEOUT_FLOOR = 16
 DEFAULT_SKEW = 128
 
 KIND_HIT = 0
@@ -972,7 +973,7 @@ class Top:
         elif address == 0x1000:
             self.skew = value & 0x1FF
         elif address == 0x1001:
-            self.timeout = value & 0xFF
+            self.timeout = max(TIMEOUT_FLOOR, value & 0xFF)
         elif address == 0x1002:
             self.status_request(cycle, [0, 1, 2, 3, 4])
             self.deal(cycle, KIND_CONFIG, 0xFF << 24)
