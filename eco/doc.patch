--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -310,6 +310,35 @@
 reorder depth of a reordered fragment is the highest received offset in the
 window minus d, and each bundle keeps its maximum.
 
+Discard beyond the window. With ``CONTROL.discard_beyond`` set, a fragment
+of a synchronized bundle with 64 <= d < half range is discarded instead of
+sliding the window. E, the window and the mark stay as they were, LOSSES
+counts one, and the fragment is counted in neither FRAGMENTS nor BYTES and
+sets no reorder depth. The fragments after it are classed against the window
+that it left. Every other case of the table, the sweep and restarts work the
+same with the bit set or clear, and the bit does not change the verdict link:
+a discarded fragment gets its verdict from the rules like any other.
+
+For example, take E = 1000 with 1003 received:
+
+==========  ========================================  ========================================
+fragment    discard_beyond set                        discard_beyond clear
+==========  ========================================  ========================================
+1070        discarded: LOSSES + 1, E stays 1000       in-order: slide, LOSSES + 6, E = 1007
+1063        in-order                                  reordered (1070 received)
+1000        reordered, E = 1001                       late
+==========  ========================================  ========================================
+
+With the bit set the window moves only by received numbers and by the
+sweep, so a sender that jumps ahead by more than 63 numbers has every later
+fragment discarded until software restarts the bundle (``BUNDLE_COMMAND``).
+The first fragment of an unsynchronized bundle is never discarded, so the
+bundle then starts again at that fragment.
+
+A fragment whose closing flag is sampled after the response to a write of
+CONTROL is handled with the new setting. One that closes while the write is
+in progress is handled with either setting, never with a mix of the two.
+
 The sweep. Every ``SWEEP_INTERVAL`` cycles the sweep visits the next bundle
 in order 0, 1, ... 63, 0, ... in a tracker cycle with no closed frame. At each
 visit it records the highest received number in the window (the mark). At
@@ -355,9 +384,11 @@
 ==========  ================================================================
 counter     counts
 ==========  ================================================================
-FRAGMENTS   fragments of each class (in-order, reordered, duplicate, late)
+FRAGMENTS   fragments of each class (in-order, reordered, duplicate, late),
+            discarded ones aside
 BYTES       the lengths of those fragments, by class
-LOSSES      numbers passed over by a window slide
+LOSSES      numbers passed over by a window slide, and fragments discarded
+            beyond the window
 TIMEOUTS    numbers timed out by the sweep
 FCS         frames with an FCS error or an abort on a mapped channel
 FORMAT      frames with a format error or not MP, on a mapped channel
@@ -394,7 +425,9 @@
 0x0000   ID                  RO    0x4B4D4C01   identification
 0x0004   CONFIG              RO    (build)      [4:0] rules, [15:8] bundles - 1 (63),
                                                 [23:16] channels - 1 (255)
-0x0008   CONTROL             RW    0            [0] inject: rules act. [31:1] reserved
+0x0008   CONTROL             RW    0            [0] inject: rules act. [1] discard_beyond:
+                                                fragments beyond the window are discarded
+                                                (see Reorder tracker). [31:2] reserved
 0x000C   STATUS              RO                 [0] init_done, [10:1] hold-queue occupancy
                                                 (0 to 512), [15:11] verdict-queue occupancy
 0x0010   IRQ_STATUS          W1C   0            [0] verdict_overflow, [1] hold_overflow
