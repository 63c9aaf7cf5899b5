diff --git a/doc/interface.rst b/doc/interface.rst
index a82731f..29ce507 100644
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
@@ -257,6 +257,33 @@ dropped because of them.
      - 15:0
      -
 
+A link is on the arrival mark from its first time word or hit tail after a
+core reset or after a timeout. It leaves the mark, and top counter 3 counts a
+timeout, in the cycle after the one in which its count of cycles in a row with
+``valid`` low reaches ``LINK_TIMEOUT``. Any valid word, a hit head or a
+configuration word too, sets the count back to 0, but only a time word or a
+hit tail brings the link back onto the mark. The count stops at 255, and a
+link that is off the mark counts no further timeout, whatever value is
+written later. A core reset takes every link off the mark and sets every
+count to 0.
+
+Only bits 7:0 of a ``LINK_TIMEOUT`` data word are used. From release 1.2 a
+value below 16 in those bits is stored as 16, since a working link's
+``valid`` is never low for more than 15 cycles, and a shorter timeout would
+take a live link off the arrival mark in an ordinary gap between its time
+words. Values of 16 to 255 are stored as written and behave as in release
+1.1, so 16 is the shortest timeout. Release 1.1 stores every value as
+written, and a value of 0 there acts as 1. A value below 16 there makes a
+live link time out in such a gap (top counter 3) and extends its next time
+from the arrival mark plus ``SKEW``. The register cannot be read back, so a
+host that must run on both releases writes 16 or more.
+
+Every link compares its count against the new value from the cycle in which
+the data word leaves link 0's FIFO, two cycles after it arrives there. A write
+does not restart the count, so a link that has already been silent for the
+new value or longer leaves the mark in the cycle after that first compare. A
+link that is already off the mark stays off when a larger value is written.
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
 
