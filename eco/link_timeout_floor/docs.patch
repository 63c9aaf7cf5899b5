diff --git a/doc/interface.rst b/doc/interface.rst
index a82731f..959d2d9 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -233,7 +233,7 @@ dropped because of them.
      - 128
    * - ``0x1001``
      - ``LINK_TIMEOUT``, cycles of ``valid`` low after which a link leaves
-       the arrival mark (at least 16)
+       the arrival mark, at least 16 (a value below 16 is stored as 16)
      - 7:0
      - 32
    * - ``0x1002``
@@ -257,6 +257,19 @@ dropped because of them.
      - 15:0
      -
 
+A written ``LINK_TIMEOUT`` below 16 is stored as 16, since a working link's
+``valid`` is never low for more than 15 cycles, and a shorter timeout would
+take a live link off the arrival mark in an ordinary gap between its time
+words. Values of 16 to 255 are stored as written. This holds from release
+1.2; release 1.1 stores every value as written, so a value below 16 there
+makes a live link time out in such a gap (top counter 3) and extends its next
+time from the arrival mark plus ``SKEW``. Every link compares its count of
+cycles with ``valid`` low against the new value from the cycle after the
+data word leaves link 0's FIFO. A write does not restart the count, so a
+link that has already been silent for the new value or longer leaves the
+mark then. The count stops at 255, so with a value of 255 a silent link
+leaves the mark once and stays off it until its next time word or hit tail.
+
 Top registers return to their reset values on a core reset. The straw table
 must be loaded once after power-up before hits are sent. A straw's time offset
 may not exceed ``SKEW`` less the largest time difference between the links.
diff --git a/doc/specification.rst b/doc/specification.rst
index 9380229..e547607 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -66,8 +66,11 @@ at most ``2 x SKEW + 560`` ticks ahead of the mark that a partition holds.
 
 A silent link leaves the mark after ``LINK_TIMEOUT`` cycles (32 by default,
 556 ticks), so the other three keep the mark moving, and it rejoins on its
-next word. Windows whose seeds fall within the timeout can miss hits of the
-other links, because the mark stood still while they were logged. If every
+next word. From release 1.2 a written value below 16 is stored as 16, one
+more than the longest gap of a working link, so no working link leaves the
+mark. Release 1.1 stores such a value as written. Windows whose seeds fall
+within the timeout can miss hits of the other links, because the mark stood
+still while they were logged. If every
 link is silent, the mark holds, and held results wait until a link is live
 again.
 
