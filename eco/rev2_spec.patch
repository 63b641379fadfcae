# -----------------------------------------------------------------------------
# rev2_spec.patch
# Specification and interface of revision 2
# -----------------------------------------------------------------------------

diff --git a/doc/interface.rst b/doc/interface.rst
index a882081..4540827 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -117,7 +117,7 @@ lead           out    1     centre    at least LEAD_LEVEL valid descriptors
 rd_data        out    72    corridor  read word, format of section 2
 rd_vld         out    1     corridor  high for the four words of a read
 rd_err         out    1     corridor  this word or its slice failed, or nothing was found
-alarm          out    1     corridor  pulse for each slice with an error, held for a repeated tag
+alarm          out    1     corridor  pulse for a failed slice (see section 5), held for a repeated tag
 drop           out    1     corridor  one-cycle pulse for each evicted descriptor
 test_mode      in     1     corridor  no load in the partition
 scan_en        in     1     corridor  shift enable, clock-gate test enable
@@ -144,7 +144,7 @@ offsets read 0 and ignore writes. Fields not listed read 0.
 =======  =============  ======  ===========  ======================================================
 Offset   Name           Access  Reset        Fields
 =======  =============  ======  ===========  ======================================================
-0x000    ID             RO      0x44534B01   identification
+0x000    ID             RO      0x44534B02   identification, revision 2
 0x004    CTRL           WO      0            [0] RESYNC, write 1 to request a resync, reads 0
 0x008    LIVE           RW      0x0000000F   [3:0] live mask, [7:4] rejoin pending (RO)
 0x00C    STATUS         RO      0x00100000   [11:0] expected tag, [16] aligned, [20] acquiring,
@@ -171,6 +171,15 @@ A STATUS tag repeat bit is high while its plane repeats its frame tag. The plane
 in ALARM is then set again in every cycle, so it cannot be cleared until the run ends (Egress
 Plane Deskewer Specification, section 2.10).
 
+A drop of plane *p* sets ALARM bit 4 + *p* only in a cycle in which LIVE bit *p* reads 1. An
+excluded or rejoining plane still receives slices, and one that leads fills its table and
+evicts, which is expected while the plane is out of the merge. The slice alarm bits [3:0], the
+excluded bits [11:8] and the counters are unchanged, so a repeated frame tag on a plane that the
+controller has excluded still keeps its slice alarm bit set and an unmasked bit keeps ``irq``
+high for the whole run. A slice that fails only on its upstream error flag pulses ``alarm`` only
+when the plane's previous slice was flagged too (Egress Plane Deskewer Specification,
+section 2.11).
+
 6 APB3 Access
 =============
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 92fe001..4f363be 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -96,7 +96,9 @@ fails the whole slice, because the framing or the tag of every word is then in d
 the descriptor's error flag. A byte parity error fails only the word that holds it. The eight
 byte results of each word are written with that word into the word status field of the parity
 SRAM (section 4) and never reach the error flag. ``alarm`` pulses for one cycle for every slice
-framed while locked that has an error of either kind, in the cycle after word 3 is checked.
+framed while locked that has an error of either kind, in the cycle after word 3 is checked. A
+slice whose only error is its upstream error flag pulses ``alarm`` only when the flag persists
+(section 2.11).
 
 ``alarm`` is also held high while the plane repeats its frame tag (section 2.10).
 
@@ -335,6 +337,39 @@ and cleared one edge after it falls. The plane's slice alarm bit in ALARM is set
 cycle while ``alarm`` is high, so a write of 1 clears it only once the run has ended, and an
 unmasked bit keeps ``irq`` high for the whole run.
 
+2.11 Persistent upstream error
+------------------------------
+
+The upstream error flag reports a fault at the plane's source, and a single flagged slice is
+often a passing event there. The checker therefore keeps a record of the flag, and a slice whose
+only error is its set upstream error flag raises ``alarm`` only when the fault persists. Such a
+slice has no marker error, correct tag parity and no byte parity error. It pulses
+``alarm`` when the record is set, that is, when the previous slice framed while locked on that
+plane also had its upstream error flag set. Every other failed slice pulses ``alarm`` as in
+section 2.3, whatever the record holds, and the repeated frame tag holds ``alarm`` as in
+section 2.10. The descriptor's error flag, ``rd_err`` and the rebuild do not change, so a
+flagged slice is rebuilt whether it raised ``alarm`` or not.
+
+The record changes as listed below.
+
+=============================================  ==============================================
+Slice or event                                 Record
+=============================================  ==============================================
+slice framed while locked                      loaded with the slice's upstream error flag,
+                                               whatever its other errors
+slice framed while unlocked                    stays clear
+loss of lock                                   cleared
+core reset                                     cleared
+``flush``                                      unchanged
+=============================================  ==============================================
+
+The record is loaded on the edge that ends word 3, the edge on which the slice's ``alarm`` pulse
+starts, so each slice is judged against the record left by the slice before it. Idle cycles
+between slices leave the record alone. The record is cleared in every cycle in which the aligner
+is unlocked, so the first flagged slice after a lock never raises ``alarm`` on its flag alone. The
+slice that loses the lock loads the record like any other and pulses ``alarm`` for its marker
+error, and the record is clear one cycle later.
+
 3 Pipeline and Latency
 ======================
 
