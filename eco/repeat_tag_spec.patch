# -----------------------------------------------------------------------------
# repeat_tag_spec.patch
# Specification and interface of the repeated frame tag check
# -----------------------------------------------------------------------------

diff --git a/doc/interface.rst b/doc/interface.rst
index 8f36772..a882081 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -117,7 +117,7 @@ lead           out    1     centre    at least LEAD_LEVEL valid descriptors
 rd_data        out    72    corridor  read word, format of section 2
 rd_vld         out    1     corridor  high for the four words of a read
 rd_err         out    1     corridor  this word or its slice failed, or nothing was found
-alarm          out    1     corridor  one-cycle pulse for each slice with an error
+alarm          out    1     corridor  pulse for each slice with an error, held for a repeated tag
 drop           out    1     corridor  one-cycle pulse for each evicted descriptor
 test_mode      in     1     corridor  no load in the partition
 scan_en        in     1     corridor  shift enable, clock-gate test enable
@@ -147,7 +147,8 @@ Offset   Name           Access  Reset        Fields
 0x000    ID             RO      0x44534B01   identification
 0x004    CTRL           WO      0            [0] RESYNC, write 1 to request a resync, reads 0
 0x008    LIVE           RW      0x0000000F   [3:0] live mask, [7:4] rejoin pending (RO)
-0x00C    STATUS         RO      0x00100000   [11:0] expected tag, [16] aligned, [20] acquiring
+0x00C    STATUS         RO      0x00100000   [11:0] expected tag, [16] aligned, [20] acquiring,
+                                             [27:24] tag repeat, one bit per plane
 0x010    ALARM          RW1C    0            [3:0] slice alarm, [7:4] drop, [11:8] excluded by the
                                              controller, one bit per plane, [12] cell error,
                                              [13] cells skipped
@@ -166,6 +167,10 @@ bit is set whose IRQ_MASK bit is set. It is computed in the core domain and pass
 synchronizer to ``pclk``. The counters are 32 bits, wrap, and are cleared only by the core
 reset.
 
+A STATUS tag repeat bit is high while its plane repeats its frame tag. The plane's slice alarm bit
+in ALARM is then set again in every cycle, so it cannot be cleared until the run ends (Egress
+Plane Deskewer Specification, section 2.10).
+
 6 APB3 Access
 =============
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 33dfe4d..92fe001 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -98,6 +98,8 @@ byte results of each word are written with that word into the word status field
 SRAM (section 4) and never reach the error flag. ``alarm`` pulses for one cycle for every slice
 framed while locked that has an error of either kind, in the cycle after word 3 is checked.
 
+``alarm`` is also held high while the plane repeats its frame tag (section 2.10).
+
 2.4 Descriptor table
 --------------------
 
@@ -285,6 +287,54 @@ The registers, counters and alarms lie in the core domain and are reached from t
 in the pclk domain through a four-phase request and acknowledge handshake. The map is given in
 the interface specification.
 
+2.10 Repeated frame tag
+-----------------------
+
+Each partition flags a plane whose source repeats its previous frame tag. The check keeps a
+comparison tag, which every slice with correct tag parity loads with its received tag, whether
+the aligner is locked or not. For such a slice the received tag is also the descriptor's. A
+slice judged while the aligner is locked is a repeat when its tag parity is correct and its tag
+equals the comparison tag left by the slices before it. The count of repeats changes as listed
+below.
+
+=============================================  ==============================================
+Slice or event                                 Count
+=============================================  ==============================================
+repeat                                         plus one, held at eight
+slice judged while locked with correct tag     cleared
+parity and a different tag
+slice whose tag parity fails                   unchanged
+slice judged while unlocked                    not counted, with the count at zero
+slice that loses the lock                      cleared, and the slice is not counted
+core reset                                     cleared
+``flush``                                      unchanged
+=============================================  ==============================================
+
+Byte parity errors, marker errors and the upstream error flag do not change the count. A slice
+whose tag parity fails is passed over rather than taken as a new tag, so that a damaged tag
+channel cannot hide a source whose tag has stopped. Its descriptor tag, the last tag plus one
+(section 2.4), is therefore not used here. The two slices that lock the aligner load the
+comparison tag, so the first slice judged after the lock can already be a repeat. A flush, from
+a resync or a rejoin, leaves the count alone, because the count describes the source and not the
+table. The comparison tag has no reset.
+
+Seven repeats in a row raise nothing, and the eighth raises the flag. On the edge at which the
+pulse of a failed slice would start, the check registers the slice's received tag, whether its tag
+parity is correct, the lock and a loss of lock, and it updates the count one edge later, so that
+the whole check runs one cycle behind the slice. ``alarm`` follows the count one cycle behind. It
+rises one cycle after the count reaches eight, two edges after the pulse of a failed eighth repeat
+would start, stays high while the count stays there, and falls one cycle after the count is
+cleared. A failed slice during a run does not show on ``alarm``, which is already high. A plane
+that falls silent keeps its count and its ``alarm`` until a slice with a new tag arrives, the lock
+is lost or the core is reset. The check changes nothing in the handling of the slices themselves,
+whose descriptors are written and pruned as in section 2.4.
+
+The registers tell a held ``alarm`` from the pulse of a failed slice, because such pulses are never
+in consecutive cycles. The plane's tag repeat bit in STATUS is set two edges after ``alarm`` rises
+and cleared one edge after it falls. The plane's slice alarm bit in ALARM is set again in every
+cycle while ``alarm`` is high, so a write of 1 clears it only once the run has ended, and an
+unmasked bit keeps ``irq`` high for the whole run.
+
 3 Pipeline and Latency
 ======================
 
