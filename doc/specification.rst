=====================================
Egress Plane Deskewer Specification
=====================================

1 Design
========

The egress plane deskewer sits in the fabric interface of an OC-768 line card, one instance
for each STS-384 half. Each 96-byte TDM cell arrives from the switch fabric as four 32-byte
slices, one on each switch plane. Planes 0, 1 and 2 carry data slices 0, 1 and 2 (bytes 0 to
31, 32 to 63 and 64 to 95), and plane 3 carries the parity slice, the XOR of the three data
slices over all 72 bits of every word. The deskewer aligns the four slices of each cell by
frame tag, rebuilds one failed data slice from the other three, and sends one recombined cell
every four cycles to the time-slot interchange, with no backpressure.

The design is four instances of one hardened plane partition, ``dsk_plane``, and a top level,
``dsk_top``. Each partition aligns the four lanes of its plane, checks the slice parity, stores
slices in a deskew buffer of three two-port SRAMs and keeps a table of descriptors in flip-flops.
The top holds the alignment controller, which releases a cell once every live plane holds its
tag, the merge, which reads all planes in lockstep and rebuilds a failed slice, and the
registers with their APB3 bridge.

All logic runs on the core clock ``clk`` at 138.24 MHz (7.233 ns) except the APB3 bridge,
which runs on ``pclk`` at 50 MHz, asynchronous to the core. The process is IHP SG13G2 with its
standard cells and SRAM macros. The port, register and lane formats are given in the interface
specification (Egress Plane Deskewer Interface).

The main sizes are listed below. ENTRIES is a constant of the package ``dsk_pkg``. It was set
to 64 from the first synthesis, as the nearest to the planned partition size (run record
Descriptor Entries from the First Synthesis).

=====================  ========  ===============================================
Quantity               Value     Note
=====================  ========  ===============================================
Descriptor entries     64        ENTRIES, accepted range 32 to 64
Deskew slots           64        four 72-bit words each, 256 SRAM words
Skew window            56        WINDOW = ENTRIES - 8, in slice times
Lead level             57        LEAD_LEVEL = ENTRIES - 7, valid descriptors
Tag width              12 bits   arithmetic modulo 4096
Latency                13        cycles, lanes and planes aligned
Latency, worst lanes   15        cycles, one lane early and one late
Cell rate              4         cycles per cell at full rate
=====================  ========  ===============================================

Tags are compared modulo 4096 within half the tag space. Tag *a* is newer than tag *b* when
(*a* - *b*) mod 4096 lies in 1 to 2047, and older when *b* is newer than *a*.

2 Function
==========

2.1 Slices and words
--------------------

A slice is four 72-bit words on four consecutive cycles. Each plane word is assembled from
four 20-bit lanes. Word 0 carries the alignment marker on every lane. The 12-bit frame tag
arrives on the tag channel, four bits in each of words 0, 1 and 2, and word 3 carries the tag
parity and the upstream error flag. Slices of one plane are separated by any number of idle
words, so a plane delivers at most one slice every four cycles.

2.2 Lane aligner
----------------

Each lane of a plane lies within one cycle of lane 0, early or late. The aligner registers
every lane at the pin and keeps the two previous words of each lane in a two-entry FIFO of
clock-gated registers. It therefore sees each lane at three ages (t0, t1 and t2). Whenever
lane 0's marker is at t1, the other lanes are measured: a marker at t0 means the lane is one
cycle late, at t1 aligned, and at t2 one cycle early. A lane with no marker, or with more
than one, fails the measurement.

The aligned word is read from each lane at the age that matches its offset, taken against
the latest lane. With aligned lanes every lane is read at t0 and aligned word 0 leaves the
aligner at edge 2 (section 3). With one lane early and another late the aligned word leaves
two cycles later.

The aligner starts unlocked. A slice is good when every lane has its marker on word 0, no lane
has a marker on words 1 to 3, and the tag parity is correct. A slice measured with the current
offsets is judged under them and counts when it is good. A failed measurement clears the count
of good slices. A successful measurement that differs from the current offsets loads the new
offsets and counts as the first good slice under them, because it found every lane's marker
where the new offsets expect it. The slice it was made on is not judged, since its words were
read across the change. Two consecutive good slices with unchanged offsets lock the aligner, so
a plane whose offsets differ from their reset value locks on the same slice as a plane with
aligned lanes, and its lag against the other planes stays that of its lanes (section 2.7). The
two qualifying slices are not stored, and the tag of the second one is kept as the last tag
(section 2.4).

No measurement is made on the edge that locks the aligner. With a late lane, lane 0's marker is
one cycle old when it is read, so that edge would otherwise measure the slice right behind the
second good slice, and a marker error there would clear the lock just earned. While unlocked,
every marker on the aligned lane 0 starts a slice, also during words 1 to 3 of the slice before
it. New offsets can move lane 0 by one cycle and so drop a word of the slice framed across the
change, and the next marker then restarts the framing at once.

Once locked, the offsets are frozen. A marker on lane 0 starts a slice, and words 1 to 3
follow on the next three cycles. A lane-0 marker during words 1 to 3 does not start a slice
and is a marker error of the current one. A slice has a marker error when some lane lacks its
marker on word 0 or carries one on words 1 to 3. Markers on lanes 1 to 3 outside a slice are
ignored. Two consecutive slices with marker errors are a loss of lock. The aligner then
flushes the descriptor table and starts again unlocked. The slice right behind the one that
loses the lock counts toward the relock when it is good. With a late lane it is not measured,
because its lane-0 marker is read on the edge that loses the lock, and it is judged under the
current offsets. One lane is never relocked alone,
because a lane that slipped by a whole slice would pass every other check.

2.3 Slice parity checker
------------------------

The checker tests the odd parity of every byte of every word, the marker positions, and the
odd parity of the 12 tag bits. A marker error, a wrong tag parity or a set upstream error flag
fails the whole slice, because the framing or the tag of every word is then in doubt, and sets
the descriptor's error flag. A byte parity error fails only the word that holds it. The eight
byte results of each word are written with that word into the word status field of the parity
SRAM (section 4) and never reach the error flag. ``alarm`` pulses for one cycle for every slice
framed while locked that has an error of either kind, in the cycle after word 3 is checked.

``alarm`` is also held high while the plane repeats its frame tag (section 2.10).

2.4 Descriptor table
--------------------

The table holds ENTRIES descriptors in flip-flops, each with a valid bit, the tag, the slot
and an error flag. The tag, slot and error fields of each entry sit behind one clock gate.
Descriptors are allocated in arrival order at the write position, and slots in arrival order
at the slot pointer. Age runs from the write position (the oldest position) round to the
entry before it (the newest). "First at or after the write position" below means the lowest
index at or above the write position that has the property, or else the lowest index overall.

The table is updated as follows.

- On word 0 of a slice, if the entry at the write position is still valid it is evicted, and
  ``drop`` pulses one cycle later. This happens before the new slice's first word is written
  into its slot, so no descriptor can point at a slot that is being rewritten.
- When word 2 completes the tag, the entry at the write position receives the valid bit, the
  received tag, the slot and the marker errors found so far. The write position and the slot
  pointer advance.
- When word 3 has been checked, the newest entry is finalized. Its error flag is set by a marker
  error anywhere in the slice, a wrong tag parity or the upstream error flag, and byte parity
  errors leave it clear (section 2.3). If the tag is in doubt, because the tag parity failed or
  the slice has a marker error, the received tag is replaced by the last tag plus one, and the
  error flag stays set. The final tag becomes the last tag. The entry being finalized is exempt
  from pruning in that cycle.
- In every cycle in which ``lkp_vld`` is high, every valid entry whose tag is older than
  ``lkp_tag`` is invalidated (pruning).
- ``flush``, and a loss of lock, invalidate every entry, including one that would be written in
  the same cycle. A flush takes priority over every other update. A loss of lock invalidates the
  table on the edge that checks word 3 of the second slice with a marker error (edge 6 of
  section 3).
- A good read frees the matched entry and every older one (section 2.5).

The tag lookup compares the registered ``lkp_tag`` with every valid entry whose tag is known and
encodes the oldest match, first at or after the write position, in one cycle from the input
register to the result register. The result register holds ``lkp_hit`` and the matched index,
slot and error flag. ``lead`` is registered high while at least LEAD_LEVEL entries are valid.
``head_vld`` is high while any valid entry has a known tag, and ``head_tag`` is the tag of the
oldest such entry.

An entry's tag is known from its write at word 2, except in the cycle in which word 3 is checked
when the tag is in doubt. The entry then stays out of the lookup and the head until the
finalization replaces its tag on the next edge. A tag in doubt therefore never hits and never
reaches the controller's decisions (rules 2b and 3c of section 2.6), and the cell is found with
its final tag one edge later (section 3). A lane that slips by one cycle while the aligner is
locked is read a word early or late, and about half of such slips keep the tag parity, so the
marker error is what marks the tag as wrong.

Pruning keeps the occupancy true to the skew after an acquisition, so that descriptors left
from before it cannot raise ``lead`` early. It also empties the table of an excluded plane as
the expected tag moves on.

2.5 Read control
----------------

When ``rd_req`` is captured, the read is good if the result register shows a hit and the
matched entry is still valid in that cycle and is not evicted on the edge that ends it. The
last condition matters at 64 entries, where the oldest entry's slot is the one that the next
slice rewrites. On the next edge the read address of word 0 is
registered and, for a good read, the matched entry and every older one are freed. Words 1, 2
and 3 follow on the next three cycles. The read data register sits at the SRAM outputs and
drives ``rd_data`` with no logic between. ``rd_vld`` is high for the four words.

``rd_err`` marks each word on its own. For word *w* it is high when the slice flag is set or
when any of the eight word status bits read with word *w* is set. The slice flag is the matched
error flag, or 1 when the read was not good, and it is held for the four words. ``rd_err`` of
word *w* is registered on the same edge as ``rd_data`` of word *w*. The only logic between the
parity SRAM output and that register is the OR of the status bits, enabled while a read is in
progress, and of the slice flag, because the SRAM's clock to data out leaves little of the cycle
(section 4). A byte parity error marks its own word alone, and the other words of its slice are
read as good. A read that finds no valid match, for example after a loss of lock between the hit
and ``rd_req``, still returns four words, all marked failed, so the merge rebuilds that slice.

2.6 Alignment controller
------------------------

The controller holds the expected tag, sends it to every plane as ``lkp_tag`` with
``lkp_vld``, and issues ``rd_req`` to every live plane in the same cycle once all live planes
hit. Excluded planes receive the lookup but no ``rd_req``. The partitions' lookup outputs
enter the release logic with no register at the top.

A change of ``lkp_tag``, ``lkp_vld`` or a live plane's ``flush`` at edge *t* reaches the
partitions' input registers at *t* + 1, the hit and the table at *t* + 2, and ``lead`` and
``head_tag`` at *t* + 3. The controller therefore uses the plane outputs only from edge *t* + 4
on. A spacing counter counts the edges since the last such change, and every decision waits
until it reaches four. Because each release changes ``lkp_tag``, releases are at least four
cycles apart, and the loop of three cycles from release to hit keeps its cycle in hand.

In each cycle the first of the following rules that applies is taken.

1. A resync request from the registers flushes every live plane, drops ``lkp_vld`` and starts
   an acquisition.
2. During an acquisition (``lkp_vld`` low):

   a. With no live plane, the controller waits.
   b. When every live plane has a valid head, the expected tag becomes the newest live head tag
      plus one and ``lkp_vld`` rises. If a plane has joined (rule 4) since the last release or
      take of a new expected tag (rules 2b and 3c), a current expected tag that is newer than
      that is kept instead, because such a plane missed the releases before it and can still
      hold tags that were sent. A resync does not end this. The skipped-cell counter adds the
      distance from a current expected tag, which is zero when the tag is kept.
   c. Otherwise, if a live plane asserts ``lead``, the live planes without a valid head are
      excluded and the acquisition goes on with the rest. If the planes without a head
      outnumber those with one, the planes with a head are excluded instead, because a plane
      that leads the others by more than the window fills its table while they are still
      empty. A tie excludes the planes without a head.

3. While aligned (``lkp_vld`` high), with no live plane ``lkp_vld`` drops and the controller
   waits as in an acquisition. Otherwise:

   a. When every live plane hits, the cell is released and the expected tag advances.
   b. Otherwise, when some live plane misses and some live plane asserts ``lead``, the planes
      that miss are excluded. If they outnumber the planes that hit, the planes that hit are
      excluded instead and an acquisition starts.
   c. Otherwise, when some live plane misses and every live plane has a valid head newer
      than the expected tag, the expected tag has been lost everywhere. The expected tag becomes the newest live head tag
      plus one at once, and the skipped cells are counted as in an acquisition. ``lkp_vld``
      stays high, because dropping it for the four edges of a full acquisition would put every
      later release four edges behind until an idle slice.

4. A register write of 1 to an excluded plane's live bit starts a rejoin. The plane's
   ``flush`` pulses, so that descriptors from before its exclusion cannot match after a tag
   wrap. From the fourth edge after the flush, while aligned, the plane becomes live as soon as
   it has a valid head equal to or older than the expected tag and its ``lead`` is low. A plane
   that joined with a full table would have its oldest slot under the next slice's write on
   every release. Releases then wait for it under
   the normal window rule. The rejoin is checked in every aligned cycle beside rules 3a to 3c and
   never holds up a release. With no live plane, a rejoining plane becomes live four edges
   after its flush, its ``flush`` pulses again, and an acquisition starts, which never moves a
   current expected tag back (rule 2b). The second flush
   discards descriptors that piled up while nothing pruned the table, because an acquisition
   from a full table would leave a backlog of ENTRIES - 1 cells that never drains at full rate.
   A register write of 0 to a live bit excludes that plane at once, and to a rejoining plane
   it cancels the rejoin.

The expected tag is current until 4,095 cycles in which no live plane holds a descriptor have
passed since the last release or take, and it is not current after reset. A plane
delivers at most one slice in four cycles, so the tags move on by at most 1,024 in that time,
and the compare of two tags modulo 4,096 stays unambiguous for any lag within the window. While
a live plane holds descriptors, its heads fix the tags that the next acquisition compares, and
a decision follows within LEAD_LEVEL of its slices, so those cycles do not count. After a longer
time the tags may have wrapped, so the acquisition takes the newest head plus one and counts no
skipped cells.

Acquiring at the newest head plus one places the lookup for the next cell before its
descriptor is written, so with aligned planes at full rate every release falls on edge 7 of
its slice (section 3). An exclusion is hitless. The backlog built up while waiting is
released with the excluded slice rebuilt and drains through idle slices, or a resync skips it
at once.

2.7 Skew window
---------------

The window is measured by descriptor occupancy and not by the time since a lookup started,
because a lookup for a tag starts only after the previous release. Lag is counted between the
latest lanes' word 0 of two planes. A plane lagging by exactly WINDOW slice times stays live.
The leading plane then holds its slices from the expected tag up to WINDOW newer ones, which
is LEAD_LEVEL descriptors, and the lagging plane hits on the same decision edge at which
``lead`` is first seen. A plane lagging by any more is missing at that edge and is excluded.

The window also protects the slots. A slot is rewritten 64 slices after its last write, and
the fastest live plane runs at most WINDOW slices ahead, so in normal operation no slot is
rewritten while its descriptor is live or its read is in progress. At 64 entries, where the
table holds as many descriptors as there are slots, a plane left alone with a backlog of
ENTRIES - 1 (after a lost slice and an exclusion at the window edge) reads its oldest slot while
the next slice rewrites it. Each word is then read one cycle before it is rewritten, which is
safe word by word. A read captured on the edge that evicts its entry is flagged with ``rd_err``
and does not access the SRAM, and eviction at word 0 is the fallback.

A rejoin waits for idle slices while the rejoining plane's ``lead`` stays high. This happens
with a backlog of about LEAD_LEVEL cells on the live planes, for example after an exclusion at
the window edge. A rejoining plane that is early by exactly WINDOW slices holds WINDOW
descriptors with ``lead`` low between a release and its next slice, so it joins there at full
rate.

Once faults stop, at full rate a release comes within 59 slices (LEAD_LEVEL + 2), for planes
within the window after a single fault. A lost slice holds releases until another live plane
asserts ``lead``. That plane holds the expected tag and the slices after it, so ``lead`` is
asserted at most LEAD_LEVEL - 1 slices after the expected tag arrived there, one slice after
the last release, and the release follows at the next decision. After a flush every live plane
shows a head within one slice, and the newest head plus one reaches a plane that lags by WINDOW
slices WINDOW + 1 slices later. This bound is derived from the rules and is checked only at the
scaled sizes of section 10.1.

2.8 Merge
---------

The merge registers the four read buses and the release record, which carries the tag and the
live mask at the release. It judges every word of a cell on its own. A slice word is good when
its plane was live at the release and ``rd_vld`` is high and ``rd_err`` is low in that word,
and it fails otherwise. The outcome for one word is given below.

========================================  =====================================  ===========
Failed slices in the word                 Data slices sent in the word           cell_err
========================================  =====================================  ===========
none, or the parity slice alone           as read                                0
one data slice                            that slice rebuilt as the XOR of the   0
                                          other two data words and the parity
                                          word, over all 72 bits
two or more                               good slices as read, failed ones as    1
                                          zeros
========================================  =====================================  ===========

``cell_err`` therefore marks single words and can change within a cell. No flag for the whole
cell is given, because word 3's ``rd_err`` enters the merge input register two edges after word
0 has left the output register. Waiting for it would add three cycles and take the latency
beyond the required 16 (section 3). A data slice failed by one byte error is rebuilt in that
word only, so byte errors on two planes in different words leave no word with ``cell_err``.
ERROR_COUNT counts a cell once when any of its words has ``cell_err``, and REBUILD_COUNT counts
a cell once when a data slice was rebuilt in any of its words. A cell can count in both.

The rebuild is two levels of XOR and a select, about 1.2 ns at the slow corner, so it shares
its cycle with the output register. Odd byte parity survives the rebuild, because the XOR of
three bytes of odd parity has odd parity.

2.9 Registers
-------------

The registers, counters and alarms lie in the core domain and are reached from the APB3 bridge
in the pclk domain through a four-phase request and acknowledge handshake. The map is given in
the interface specification.

2.10 Repeated frame tag
-----------------------

Each partition flags a plane whose source repeats its previous frame tag. The check keeps a
comparison tag, which every slice with correct tag parity loads with its received tag, whether
the aligner is locked or not. Such a slice without a marker error keeps its received tag as the
descriptor's. A
slice judged while the aligner is locked is a repeat when its tag parity is correct and its tag
equals the comparison tag left by the slices before it. The count of repeats changes as listed
below.

=============================================  ==============================================
Slice or event                                 Count
=============================================  ==============================================
repeat                                         plus one, held at eight
slice judged while locked with correct tag     cleared
parity and a different tag
slice whose tag parity fails                   unchanged
slice judged while unlocked                    not counted, with the count at zero
slice that loses the lock                      cleared, and the slice is not counted
core reset                                     cleared
``flush``                                      unchanged
=============================================  ==============================================

Byte parity errors, marker errors and the upstream error flag do not change the count. A slice
whose tag parity fails is passed over rather than taken as a new tag, so that a damaged tag
channel cannot hide a source whose tag has stopped. The check compares received tags, so a
descriptor tag replaced by the last tag plus one (section 2.4) is never used here. The two slices that lock the aligner load the
comparison tag, so the first slice judged after the lock can already be a repeat. A flush, from
a resync or a rejoin, leaves the count alone, because the count describes the source and not the
table. The comparison tag has no reset.

Seven repeats in a row raise nothing, and the eighth raises the flag. On the edge at which the
pulse of a failed slice would start, the check registers the slice's received tag, whether its tag
parity is correct, the lock and a loss of lock, and it updates the count one edge later, so that
the whole check runs one cycle behind the slice. ``alarm`` follows the count one cycle behind. It
rises one cycle after the count reaches eight, two edges after the pulse of a failed eighth repeat
would start, stays high while the count stays there, and falls one cycle after the count is
cleared. A failed slice during a run does not show on ``alarm``, which is already high. A plane
that falls silent keeps its count and its ``alarm`` until a slice with a new tag arrives, the lock
is lost or the core is reset. The check changes nothing in the handling of the slices themselves,
whose descriptors are written and pruned as in section 2.4.

The registers tell a held ``alarm`` from the pulse of a failed slice, because such pulses are never
in consecutive cycles. The plane's tag repeat bit in STATUS is set two edges after ``alarm`` rises
and cleared one edge after it falls. The plane's slice alarm bit in ALARM is set again in every
cycle while ``alarm`` is high, so a write of 1 clears it only once the run has ended, and an
unmasked bit keeps ``irq`` high for the whole run.

3 Pipeline and Latency
======================

The latency budget counts clock edges from word 0 on the earliest lane of the latest plane at
the top's pins (edge 0), with lanes and planes aligned. The edges are listed below.

====  =======================================  =========
Edge  Stage                                    Level
====  =======================================  =========
1     lane input register                      partition
2     aligned word 0 out of the lane aligner   partition
3     SRAM write register, eviction            partition
4     word 2 out of the aligner, tag complete  partition
5     descriptor written                       partition
6     lookup hit registered, word 3 finalized  partition
7     release registered                       top
8     ``rd_req`` captured                      partition
9     read address registered, entries freed   partition
10    SRAM read of word 0                      partition
11    read data registered                     partition
12    merge input register                     top
13    rebuild and cell output register         top
====  =======================================  =========

Word 0 is therefore at the output pins 13 cycles after it arrived. With one lane early and
another late, the earliest lane leads the latest by two cycles and the count is 15, within the
required 16. The spare cycle is kept, and no register is placed on the read buses, which take
about 1 ns over their longest run. Every plane has the same number of stages, so the merge
reads all four in lockstep.

The write of word 3 is sampled by the SRAM at edge 7 and its read at edge 13, so a read never
meets a write of the same address. After a tag in doubt (a tag parity failure or a marker
error) the finalized tag is found one edge later than a normal hit. That release then falls one edge late, and at full rate the
following releases stay one edge late until an idle slice, which leaves the worst case at 16.

4 Memories
==========

Each partition holds the three SRAMs below, twelve in all. Both ports of each macro are clocked
by ``clk``.

===================  ===============================  ===============  ===============================
Instance             Macro                            Size (um)        Contents
===================  ===============================  ===============  ===============================
data low             RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  word bits [31:0]
data high            RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  word bits [63:32]
parity and status    RM_IHPSG13_2P_256x16_c2_bm_bist  419.95 x 136.97  byte parity [7:0], status [15:8]
===================  ===============================  ===============  ===============================

The address is the slot and the word index. The word status holds the byte parity results of its
word, bit 8 + 2*l* + *b* for byte *b* of lane *l*, and a bit is 1 for a byte in error. Port A
only writes and port B only reads. The BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY``
are tied to 1, the bit masks are all ones, and the memory enables are held low while ``scan_en``
is high. At the slow corner clock to data out is 5.25 to 5.40 ns, or about 5.6 ns with 5%
derate, which leaves 7.233 - 0.22 - 5.6 = 1.4 ns before setup. The read data register therefore
sits at the data pins, and only the OR of the word status lies before the ``rd_err`` register
(section 2.5). At the slow corner the write data needs about 1.05 ns of hold, the address about
0.9 ns and the enables about 0.4 ns, so delay cells are expected on about 100 SRAM input pins of
each partition, in the pin channels.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The clocks are listed below by mode.

=======  =========  =========  =========================
Clock    func       shift      Domain
=======  =========  =========  =========================
clk      7.233 ns   40 ns      everything but the bridge
pclk     20 ns      40 ns      APB3 bridge and ``irq``
=======  =========  =========  =========================

Setup uncertainty is 0.22 ns and hold uncertainty 50 ps in every mode. ``clk`` and ``pclk``
are asynchronous. Their only crossings are the register handshake (request, acknowledge and
the fields held with them), the core-in-reset status into the pclk domain and ``irq``. Every
synchronizer has two stages.

5.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer on
``clk``. A distribution register, reset by the synchronized core reset, drives each
partition's ``rst_n``, so all four partitions leave reset on the same edge and time the release
against ``clk`` through their input budget. ``presetn`` is synchronized in the same way on
``pclk``. No port accepts a transfer while the logic behind it is in reset.

A core reset alone clears the datapath, the descriptor tables, the controller and every
register. Traffic restarts with an acquisition. While the core is in reset the bridge answers
every access at once with ``pslverr``. An access whose request was waiting when the core reset
asserted is answered with ``pslverr`` and is not carried out. The core recognises it in the
cycle after core-in-reset falls, by a request that is high while its acknowledge is low, and
acknowledges it with the error bit set. The core reset clears neither the acknowledge nor the
read data and error bit held with it, and these fields are loaded only on the edge at which the
acknowledge rises. An access acknowledged before the reset therefore completes with what it was
given, whatever the reset's length, and the held fields never change while the bridge can take
them. Only a request that the core sees rise on the very edge at which the reset asserts can still be
acknowledged without the error bit. A write is then lost to the reset, and a read can return
the register's old value, its reset value or a mix of the two.

An APB reset alone clears only the bridge. Traffic goes on and every register keeps its value.
``irq`` has no reset there and keeps following the alarms.
The held address, write data and write flag of the bridge have no reset and are loaded only
when a request starts, so a reset that lands while the core samples them cannot corrupt a
register. An access that arrives before the bridge is out of reset, or while the previous
acknowledge is still high, waits with ``pready`` low.

Each side's edge detector follows the other side's synchronized level while its own domain is
in reset, so leaving reset never creates or repeats an access.

5.3 Modes
---------

There are two modes, ``func`` and ``shift``. In ``shift`` ``test_mode`` and ``scan_en`` are held
high by case analysis and both clocks run at 25 MHz. In ``test_mode`` the reset wrappers drive
the core and pclk resets and the partitions' ``rst_n`` straight from the ``rst_n`` and ``presetn``
pins, after the last synchronizer and distribution register, so that shifting never resets a
flip-flop. Clock gates are the sg13g2_slgcp_1 cell behind a wrapper, with the test enable
driven by ``scan_en``. The descriptor entries and the lane FIFO entries are gated.

6 Test
======

Scan is full, with every flip-flop on a chain. Each partition has two chains on its own ports,
``scan_in[1:0]`` and ``scan_out[1:0]``, which stand in its RTL with the outputs tied low until
the chains are stitched. The top passes the eight partition chains to ``scan_in[7:0]`` and
``scan_out[7:0]`` (plane *p* on bits 2*p* and 2*p* + 1), and adds chain 8 for its core-domain
flip-flops and chain 9 for the pclk domain. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. ``scan_en`` and ``test_mode`` go straight to their loads. The
partition has no load on ``test_mode``, which it keeps so that all instances share one test
interface.

7 Floorplan
===========

7.1 Partition
-------------

The partition outline is sized from its first synthesis at 54% utilization, where utilization
is standard-cell and macro area over core area at floorplan. The SRAMs block Metal1 to Metal4
and have all pins on their lower edge, so no signal crosses them from south to north. The data
SRAMs form a stack against the west edge with its foot 270 um above the south edge. The north
data SRAM (MX) faces up into the table band, which fills the 518 um between the stack and the
north edge and holds the descriptor table, the tag lookup and the read control. The south data
SRAM (N) faces down into the lane logic, and the parity SRAM (MX) stands in the south-west
corner and faces up into the same logic. The one-cycle lookup, from the ``lkp_tag`` registers
through the compare and the priority encode to ``lkp_hit`` and ``lead``, therefore lies within
the table band and crosses nothing.

A corridor 81.5 um wide runs north to south on the east side of the stack, free of cells. It
carries every net between the lane logic and the table band: the descriptor writes, the north
SRAM's write data, address and enables, the read address of the south SRAMs, and the
registered read data and word status of the south SRAMs on their way to the north pins. About
120 nets cross the stack so, each in a cycle of its own that starts at a register. Each such
net gets a buffer at the foot and one at the head of the corridor before the repairs after the
clock tree, because the global router otherwise took the straight way across an SRAM, and the
placement estimate saw that way too. Every SRAM's read data registers stand in the row beside
the outputs that they take, its write data registers in the next row beside their input pins,
and the word status register beside the parity SRAM's status outputs. The SRAM clock pins are
clocked from the register tree, because the tree builder's own macro tree clocked them up to
1.1 ns after the registers.

The north pins are in two groups on Metal2 and Metal4 in turn. The lookup, ``rd_req``,
``flush``, ``clk`` and ``rst_n`` lie within 40 um of the centre of the north edge, over the
table. The read data, the alarms and the scan pins lie over the corridor, between x = 705 and
787 um. The lane pins lie on the south edge east of the parity SRAM, and an 80 x 80 um area at
their west end, beside the slice parity checker, is kept free for a later change to its alarm.
Macros use only the N and MX orientations. The partition routes on Metal1 to Metal5.

The plan's stack, with the two data SRAMs facing each other across one channel, overflowed
global routing at every channel width tried (60, 90 and 120 um), because that channel opens
only to the east. The first routed partition then had the stack under the north edge and the
table below it, so that the lookup crossed the stack twice within its cycle and missed by
0.897 ns at sign-off.

7.2 Top
-------

The top outline is about 3340 x 1500 um. The partitions stand in one row in plane order from
west to east with 40 um channels between them. The placements are listed below.

================================  ===============  ==============================================
Object                            Lower left (um)  Note
================================  ===============  ==============================================
PLL keep-out                      0, 0             300 x 300, no cells, no wiring below TopMetal2
u_plane0                          30, 330          raised above the keep-out
u_plane1                          860, 30
u_plane2                          1690, 30
u_plane3                          2520, 30
merge and alignment controller    near x = 2050    strip above planes 1 to 3, under the cell pins
registers                         east end         beside the APB pins
================================  ===============  ==============================================

Raising plane 0 over the keep-out leaves a strip of about 345 um above planes 1 to 3 for the top
logic and the horizontal run of the read buses. The north pin windows of the four planes lie at
x = 745, 1575, 2405 and 3235 um, whose centroid of about 2020 um sets the merge. The lane pins of
plane 0 lie east of the keep-out, and its lanes run north in the 330 um band beside it. The
longest read bus, from plane 3, is about 1.5 mm. The top routes on Metal1 to TopMetal1, with
TopMetal2 for power only.

8 Power
=======

Each partition has Metal1 rails, horizontal Metal5 straps over the SRAMs that cross their
Metal4 supply pins, and vertical TopMetal1 straps that are its supply pins. The Metal1 rails
join the TopMetal1 straps directly. Metal5 straps over the rows, as first planned, run parallel
to the rails and leave them nothing to connect to, so the grid generator could not close those
channels. The top
has Metal1 rails and TopMetal1 straps in its own areas and horizontal TopMetal2 straps across
the whole die, joined to each partition's TopMetal1 pins. Only TopMetal2 crosses the keep-out.
The top is fed at TopMetal2 points on a 250 um grid that stands for the chip's bumps. The
static drop of 3% per rail is shared as 1.5% for the top and 1.5% for each partition, because
the two levels' drops add.

9 Budgets
=========

The top's port budgets are those of the requirements: 3.3 ns of input delay on the lanes,
3.6 ns of output delay on the cell output, and 10 ns on APB and ``irq``, all in ``func``. Scan
ports have 25% of the period in both modes, and every port has 25% in ``shift``. Every budget
counts from the mean clock arrival at the port registers.

The partition has one set of budgets that holds in all four contexts. Section 9.1 derives it
from the routed top for the worst of them, with plane 0's raised lanes and plane 3's longest
read bus.

9.1 Partition budgets
---------------------

The partition has one set of budgets for its four contexts. They were first set from the placed
top with ideal clocks, and then measured again on the routed top with sign-off's extracted
parasitics and propagated clocks, each partition represented by the timing views of its
routed and repaired database (``flow/tcl/measure_budgets.tcl`` with ``MEASURE_PLANE_MEAN``, on
the signed-off top of commit 0f398b1 with the SPEF of its recorded sign-off run,
runs/2026-12-22-top-route-2.rst). All figures are in ns. Arrivals count from the clock's edge at
the top's ``clk`` port, the latest at the slow corner and the earliest at the fast corner, on
the worst path through any pin of the interface.

The partition counts its budgets from the mean clock arrival at its own registers, which lies
1.577 ns (slow) and 0.678 ns (fast) after its ``clk`` pin. In the top the ``clk`` pins of the
four instances see the clock at 0.785 to 0.922 ns (slow) and 0.305 to 0.378 ns (fast). An
input's arrival in the partition's terms is therefore its arrival at the pin less the clock
arrival at that instance's ``clk`` pin and less the partition's own mean, and an output needs
the period plus that same reference, less the latest time at which the top lets the pin change,
less the partition's 0.22 ns of setup uncertainty. This is how the clock arrival at the
``clk`` pin enters the hold budgets: the first routed pass had set every minimum to 0 on the
assumption that clock and data arrive together, while the top's tree delivers the partition's
clock later than the lane data, and flat hold missed by 0.034 ns on ``rx3_lane2[17]``.

=================================  =====  ========  ========  ======  =====================
Interface                          Dir.   Latest    Earliest  Budget  Worst context
                                          needed    seen      (ns)
=================================  =====  ========  ========  ======  =====================
``rst_n``                          in     0.139     0.339     0.00,   plane 1 late, plane 0
                                                              2.50    early
``rx_lane*``                       in     3.785     0.048     -0.10,  plane 0 late, plane 3
                                                              4.30    early
``lkp_tag``, ``lkp_vld``,          in     3.022     0.248     0.00,   plane 0 late, plane 3
``flush``, ``rd_req``                                         3.60    early
``test_mode``, ``scan_en``,        in     3.995     0.214     -0.10,  plane 1 late, plane 3
``scan_in``                                                   4.10    early
``lkp_hit``, ``head_tag``,         out    5.742               5.85    plane 2
``head_vld``, ``lead``
``rd_data``, ``rd_vld``,           out    1.858               2.50    plane 3
``rd_err``
``alarm``, ``drop``                out    2.290               3.00    plane 0
``scan_out``                       out    3.010               4.40    plane 0
=================================  =====  ========  ========  ======  =====================

For an input, "latest needed" is the latest arrival in the partition's terms, which the maximum
budget must cover, and "earliest seen" the earliest, which the minimum budget must not exceed.
For an output it is the output delay that the top needs. Each minimum lies at least 0.14 ns
below the earliest arrival seen, so each level repairs its own side of every hold path. The lanes
and the test inputs keep -0.10 ns, taken off when flat hold missed: the earliest lane now
arrives 0.048 ns after the partition's mean register clock in plane 3. The figures of the first
routed top (commit de21cc1) differed from these by at most 0.23 ns and led to the same budgets.

The read bus is registered at the merge's input, so the top spends on it only the run from the
pin to that register: 1.86 ns from plane 3, whose bus is the longest, against 2.50 ns of budget.
The partition's own side of ``rd_data`` starts at the read data registers beside the corridor
and meets 2.50 ns at sign-off. The rebuild runs from the merge's input registers to the cell output
register within the top, where it meets the period after the merge was placed at the mean of
the four read data groups and the long partition outputs were buffered at their pins.

The lookup result is the one output whose budget is shared and not simply measured. It runs from
the partition's ``head_tag``, ``lkp_hit``, ``head_vld`` and ``lead`` registers to the controller's
registers within one cycle, and the top needed 5.742 ns of it in plane 2's context (5.942 ns on
the first routed top). The output delay of 5.85 ns splits the cycle so that each level keeps
about 0.1 ns. The partition must put the result on its pins within 7.233 - 0.22 - 5.85 =
1.163 ns of its mean register clock, and the top keeps 5.85 - 5.742 = 0.108 ns on that need.
Release 1.0 was signed off at 5.95 ns, which the partition met by 0.002 ns. Flat timing across
both levels times the whole path. In ``shift`` every partition port has 25% of 40 ns.

10 Protocol Model Check
=======================

10.1 Models
-----------

The rules of sections 2.4 to 2.7 were model-checked with two Murphi models before the RTL of the
descriptor table and the alignment controller was written, and again after the changes that
the checks called for. ``make model`` runs both with rumur, outside CI. They are kept at the
smallest sizes at which requests collide, and both hold as many entries as slots, as the design
does. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Model
     - Scope
     - Scaled sizes
   * - ``dsk_messages``
     - four planes and the controller, in slice steps: arrival, lookup, hit, release, flush,
       exclusion, rejoin, LIVE writes of one or two planes, resync, stop, lost tag, replacement
       of a tag in doubt, loss of lock, the join flag and the currency of the expected tag
     - ENTRIES 5, LEAD_LEVEL 3, WINDOW 2, lags up to 6, tags modulo 32, two faults a run and
       one more resync while a take that kept the expected tag stands
   * - ``dsk_pipeline``
     - one partition's table, lookup, read control and SRAM words, with the controller's
       release loop, spacing counter and the rejoin of that plane, cycle by cycle
     - ENTRIES 4, LEAD_LEVEL 2, WINDOW 1, tags modulo 32, one fault a run

Both check ownership (no slot is written while a descriptor holds it or a good read of it is in
progress, and no SRAM word is read in the cycle it is written), data (a read without ``rd_err``
returns the released cell), order (cells leave in tag order, each at most once, with skips only
at an acquisition, and the expected tag never falls behind a released cell) and deadlock (once
faults stop and traffic runs at full rate, a release comes within ten slices and a rejoin
completes within ten slices). The pipeline model also checks the release spacing, that a plane
lagging by at most the window is never excluded, and that no entry hits or shows as head before
its tag is final. The currency of the expected tag is scaled with the tags: 4,096 cycles are a
quarter of the tag space in slices, which is 8 slice steps in the message model and 32 cycles in
the pipeline model, and only steps or cycles in which no live plane holds a head count.

10.2 Findings
-------------

The rules failed in the cases below, M1 to M5 as first written, M6 and M7 as released in
release 1.0, and M8 as first built for release 1.2. Each fix is part of sections 2.4 to 2.7, and
each case is a directed case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - No.
     - Counterexample
     - Fix
   * - M1
     - After reset with the source idle, a plane beyond the window reached ``lead`` while the
       aligned planes had no head, and the aligned planes were excluded.
     - majority rule in the acquisition (rule 2c)
   * - M2
     - A rejoin checked only at decision edges never got a cycle at full rate, and a plane
       trailing by one cycle was always pruned before the next decision edge.
     - rejoin checked in every aligned cycle, beside the release
   * - M3
     - A plane made live when no plane was live brought in a table that filled while nothing
       pruned it, and its backlog never drained.
     - second flush on that edge
   * - M4
     - A plane early by more than the window, rejoined, joined with a full table, and at
       ENTRIES = SLOTS each release read its oldest slot in the cycles in which the next slice
       rewrote it.
     - join only while ``lead`` is low, and a read is good only if its entry is not evicted on
       the same edge (either alone closes the case at the cycle level)
   * - M5
     - A read that was not good after a tag-parity replacement used a stale address, which
       could be the slot being written.
     - port B is enabled only for a good read
   * - M6
     - A slice whose tag parity failed kept its received tag until word 3 was checked. In that
       cycle the tag could hit the lookup and reach the controller as ``head_tag``, where rule
       2b or 3c took it (``dsk_pipeline``).
     - an entry whose tag is in doubt stays out of the lookup and the head until it is
       finalized (section 2.4)
   * - M7
     - A plane beyond the window was excluded, the others released cells, and a LIVE write
       left that plane alone. Its acquisition took its newest head plus one, and cells already
       sent left again (``dsk_messages``).
     - after any rejoin, rule 2b keeps a current expected tag that is newer
   * - M8
     - A plane that joined alone was acquired with the expected tag kept, and a resync came
       before the next release. The kept take had ended the join state, so the acquisition
       after the resync took the plane's old head plus one, and cells already sent left again
       (testbench, then ``dsk_messages``).
     - only a release or a take of a new expected tag ends the join state (rule 2b)

Writing the models settled the points below, which the RTL follows. A descriptor write wins
over a free of the same entry on one edge. The in-place reacquisition of rule 3c needs a live
plane that misses. A write of 0 to the live bit of a rejoining plane cancels the rejoin. The
second check also found the rejoin limit of section 2.7, which costs redundancy until an idle
slice but never data.

10.3 Limits
-----------

The message model leaves out cycle timing, the lane aligner and its lock sequence (a loss of
lock is a flush), the merge and the cell data, the registers and APB, and byte parity errors.
A marker error enters as a tag in doubt, like a tag parity failure. The model's tags wrap at 32,
so the order check lapses after fourteen steps without a release, and progress is required only
with at most one fault. With two faults the controller can be left with only stopped planes live, and it then waits for software.
The pipeline model leaves out resync, loss of lock, lane skew within a plane, faults and reads of
the other planes (one abstract peer stands for one or three of them), and the merge. Register
writes reach only the modelled plane. Delays beyond the window are run only with a source that
never pauses. The rejoin limit of section 2.7 was shown in variants of the models, which are
not part of ``make model``.

The message model's planes may fall LEAD_LEVEL + 3 slices behind the source, because a plane
that joins alone must still hold tags that were sent after the steps of its rejoin, a kept take
and a resync. At LEAD_LEVEL + 1 the model reached an acquisition that follows a kept one but
passed with the join state ended on every take, and M8 was first found by the testbench.

With three faults the message model still finds a released cell sent again. A plane that
rejoined alone stops with a slice in flight, the source pauses for longer than the currency of
the expected tag, and the stopped link then delivers that old slice. Rule 2b is exact only for a
plane that delivers each slice within 4,096 cycles of the others. The two-fault pipeline run was
not repeated for the final rule 2b.
