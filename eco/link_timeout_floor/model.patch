diff --git a/model/ete_model.py b/model/ete_model.py
index 04c82c7..6a41f91 100644
--- a/model/ete_model.py
+++ b/model/ete_model.py
@@ -26,6 +26,7 @@ STATUS_MARGIN = 32
 RESET_EDGES = 2
 DEFAULT_WIDEN = 1000
 DEFAULT_TIMEOUT = 32
+TIMEOUT_FLOOR = 16
 DEFAULT_SKEW = 128
 
 KIND_HIT = 0
@@ -672,7 +673,6 @@ class Top:
 
     def reset_core(self, cycle, length):
         self.skew = DEFAULT_SKEW
-        self.timeout = DEFAULT_TIMEOUT
         self.deal_low = [max(0, 16 * p - 1) for p in range(4)]
         self.deal_high = [min(63, 16 * p + 16) for p in range(4)]
         self.address = 0
@@ -686,6 +686,7 @@ class Top:
         self.link0_item = None
         self.last_dealt = [None] * 4
         release = cycle + length
+        self.timeouts = [(release, release, DEFAULT_TIMEOUT)]
         # the core domain leaves reset at the second rising edge after core_rst_n rises
         self.awake = release + RESET_EDGES
         self.parts = [Partition(p, self.timing, MARK_WORD_LAG, release) for p in range(4)]
@@ -728,11 +729,35 @@ class Top:
             self.mark = value
             self.deal(cycle, KIND_MARK, value & MASK18, {'abs': value})
 
+    # The cycle in which the count of a link that is silent after last_valid reaches the LINK_TIMEOUT in
+    # force. Each value is compared from the cycle in which its data word leaves link 0's FIFO, taken at
+    # the earliest or the latest such cycle, and a write does not restart the count.
+    def timeout_due(self, last_valid, late):
+        for number, (early, latest, value) in enumerate(self.timeouts):
+            start = latest if late else early
+            end = math.inf
+            if number + 1 < len(self.timeouts):
+                end = self.timeouts[number + 1][1 if late else 0]
+            due = max(last_valid + value, start)
+            if due < end:
+                return due
+        return math.inf
+
     # a link leaves once valid has been low for LINK_TIMEOUT cycles in a row
     def process_timeouts(self, cycle):
         while True:
-            due = [(link.last_valid + self.timeout, k) for k, link in enumerate(self.links)
-                   if link.live and link.last_valid + self.timeout < cycle]
+            due = []
+            for k, link in enumerate(self.links):
+                if not link.live:
+                    continue
+                early = self.timeout_due(link.last_valid, False)
+                late = self.timeout_due(link.last_valid, True)
+                if min(early, late) >= cycle:
+                    continue
+                if early != late:
+                    raise CaseError('link %d times out in cycle %d or %d, as the LINK_TIMEOUT write may leave '
+                                    'link 0\'s FIFO late' % (k, early, late))
+                due.append((early, k))
             if not due:
                 return
             when, k = min(due)
@@ -972,7 +997,14 @@ class Top:
         elif address == 0x1000:
             self.skew = value & 0x1FF
         elif address == 0x1001:
-            self.timeout = value & 0xFF
+            # a hit, table write or partition word ahead of the data word can hold it in the FIFO
+            leave = cycle + FIFO_PASS
+            latest = leave
+            if self.link0_item is not None and cycle - self.link0_item <= WAIT_LOOKBACK:
+                latest += FIFO_WAIT
+            if self.taken is not None:
+                latest = max(latest, self.taken[1] + 1)
+            self.timeouts.append((leave, latest, max(TIMEOUT_FLOOR, value & 0xFF)))
         elif address == 0x1002:
             self.status_request(cycle, [0, 1, 2, 3, 4])
             self.deal(cycle, KIND_CONFIG, 0xFF << 24)
