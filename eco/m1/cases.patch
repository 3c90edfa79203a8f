diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -114,7 +114,8 @@ Case              Lines   Records  Drops  STATUS  Bits set
 ``workload``      16,482  491      0      0x40    ``in_field``
 ``fields``        2,512   339      0      0x40    ``in_field``
 ``burst``         603     157      51     0x60    ``drop``, ``in_field``
-``ready_random``  1,636   411      891    0x60    ``drop``, ``in_field``
+``ready_random``  1,636   411      891    0xE0    ``drop``, ``in_field``,
+                                                  ``fifo_full``
 ``geometry_a``    12,752  152      0      0x40    ``in_field``
 ``geometry_b``    2,861   283      0      0x56    ``short_row``, ``long_turn``,
                                                   ``field_overrun``, ``in_field``
@@ -161,7 +162,8 @@ threshold, so most windows give records. ``evt_ready`` runs through a
 random pattern at 50 %, long stalls (40 cycles low, 6 high), single-cycle
 accepts (one cycle in four) and blocks of 23 cycles with ready high. The FIFO fills,
 the stall flag admits records with more than nine ahead (380 of them) and
-records are dropped.
+records are dropped. The FIFO first holds 16 records at line 732, and 404
+lines in all, which sets ``fifo_full``.
 
 3.5 geometry_a
 --------------
