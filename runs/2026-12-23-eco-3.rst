ECO closure at both levels
==========================

runs/2026-12-23-eco-2.rst left the ECO partition 0.296 ns short of setup at
the repeat count's input, and the ECO top 2.68 ps over the clock slew limit
at the typical corner. This record gives the change to the RTL patch that
removes the first miss, the two ECO partition runs that followed it, and
the top's move from a rebuild to an ECO on the signed-off top. Every run
was made at eight threads on the signed-off databases of commit 0f398b1.

1 Repeat check one cycle behind the slice
-----------------------------------------

The descriptor tag reaches the new logic at 5.4 ns, and the compare and the
count followed it in the same cycle. The RTL patch now registers the
received tag (12 flops), whether its tag parity is correct, the lock and
the loss of lock on the edge at which a failed slice's pulse would start,
and compares and counts one edge later. The check's behaviour is the old
one delayed by one cycle, so the specification patch moves only the timing
sentence of its section 2.10: ``alarm`` now rises two edges after the pulse
of a failed eighth repeat would start. The bench patch was left as it was,
because its checks read the registers and not the cycle of ``alarm``, and
both benches passed on the patched copy (16 of 16 and 15 of 15 items).

The new logic has 31 flops in place of 16. The edit's first run stopped in
legalization (DPL-0017): its square held three times the new cells' area in
free sites, but most gaps between cells are narrower than a scan flop. The
edit now counts only gaps at least as wide as the widest new cell. The next
run left eight cells off the rows (DPL-0004), because the larger square
reached over the data SRAM and the blockage east of it. A macro or hard
blockage above or below the anchor now bounds the square.

2 ECO partition
---------------

========================  ==================  ==================  ==================
Figure                    eco-2 (7942352)     run A (a64ec5f)     run B (aafdab1)
========================  ==================  ==================  ==================
new flops                 16                  31                  31
cells added by the edit   122                 122                 126
changed, % of cells       0.92                0.95                0.97
signed-off cells moved    0                   0                   0
setup, sign-off           -0.296 ns           -0.000238 ns        +0.00169 ns
worst setup endpoint      repeat_count[3]     head_tag[2] output  head_tag[2] output
hold, sign-off            +0.052 ns           +0.052 ns           +0.052 ns
sign-off verdict          FAIL (slack)        FAIL (slack)        PASS, 30 checks
========================  ==================  ==================  ==================

Run A met setup inside the partition, but the lookup result output, which the
signed-off partition meets by 2 ps, missed its budget by 0.24 ps. Port
budgets count from the mean clock arrival at the partition's registers.
From sign-off's reports of the slow corner:

=============================  ==============  ==============  ==============
Point                          signed off      run A           run B
=============================  ==============  ==============  ==============
registers                      1,962           1,993           1,993
mean clock arrival             1.57734 ns      1.57557 ns      1.57781 ns
mean arrival of the new flops  -               1.4175 ns       1.5507 ns
reference register             entry_tag[9]    entry_tag[1]    entry_tag[11]
=============================  ==============  ==============  ==============

In run A the new flops hung on the register tree's leaves, 0.16 ns before
the mean that the gated table entries set, and moved the mean 1.8 ps
earlier. In run B the edit hangs them, eight at most, on four sg13g2_buf_8
clock buffers of their own (``eco_clock_1`` to ``eco_clock_4``), each fed
from the leaf that the group's first flop had taken; the new flops then sit
27 ps before the mean and the mean is back within 0.5 ps of the signed-off
one. The frozen table excepts the buffers by name.

Run B was recorded by ``signoff run signoff/dsk_plane_eco.toml --record``
on commit 787bca8 (SIGNOFF PASS, 30 checks), and ``signoff run --release``
on commit 91f107e passed with 31 checks. ``make eco-plane`` on the
committed scripts, run again after that, gave a database whose 94,786
instances all keep their master and place and whose nets all keep their
wire length, and views equal to the signed-off ones byte for byte. Both
chains shift (981 and 1,012 flops, ``make eco-plane-scan``).

3 ECO top
---------

The ECO top was built anew from the patched RTL. On the present ECO views
its placement missed setup by 1.060 ns (the signed-off top's placement by
0.013 ns), the tree stage's repair left -1.127 ns on the lookup tag
registers, and global routing overflowed after the repair at -0.579 ns
(GRT-0116). The present ECO views differ from the signed-off partition's by
at most 50 ps on any output's table, and the same flow had met timing on the
ECO views of eco-2. Placing against
the signed-off partition's views gave -0.441 ns after placement, and that
run was not taken further.

The top's change is now an ECO on the signed-off top, made by the
partition's edit and repair scripts:

- The compare found no changed register with 2,048 random values for each
  source, because a status bit reaches its read data register only at the
  STATUS address, one of 1,024. With 16,384 (``ECO_TOP_SIM_BITS``) it found
  8 new registers and 4 changed ones, the read data registers of bits 24 to
  27.
- 78 cells were added, 35 of them taps. The taps of the four ``alarm``
  nets stand beside the partitions' pins, up to 4 mm from the area beside
  the registers, so the spread drew the new gates to the area's corner and
  the region's legalization failed (DPL-0017). The top's edit places the
  new cells without a region (``ECO_REGION=0``); 43 of them were legalized
  just outside the 80 um area. The 8 new flops hang on one clock buffer and
  join chain 8 ahead of ``u_merge.in_data[0][54]``.
- The repair, with every signed-off cell in place, read setup -0.022 ns and
  hold -0.073 ns before it, setup +0.094 ns and hold +0.088 ns after round
  1, and setup +0.131 ns after round 2. Its rounds do not stop by
  themselves, because a signed-off buffer drives 14 pins, 10 of them
  antenna diodes that sign-off sets aside, and a third round stopped in the
  resizer (RSZ-0074), so the top's repair runs two.
- ``flow/tcl/clock_slew.tcl`` then buffers, halfway along its net, any top
  register clock pin over 140 ps at the typical corner. On the earlier,
  rebuilt ECO top it took the reset release flop of plane 0 from 152.7 ps
  to under 92.4 ps. On the ECO top made on the signed-off top no pin was
  over, and the worst was 85.0 ps.

The top's frozen table now holds placement, logic and clock tree as well
as the ports, pins and outline, with the new and changed registers, the
clock buffer and the flop where the chain takes the new flops excepted by
name.

4 Own checks on the ECO databases
---------------------------------

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
``make eco-plane-scan``     PASS, chains of 981 and 1,012 flops
``make scanshift-top-eco``  PASS, the eight partition chains and the top's chains of
                            874 (was 866) and 69 flops
``make lookup-check-eco``   PASS, +0.398 ns, 24 cells, no exception
``make xcheck-eco``         PASS
``make fpcheck-eco``        PASS at both levels
==========================  ==========================================================

5 Mutants
---------

The three draws on the patched copy of commit a64ec5f are in design review
section 4.3: 30 of 30 and 20 of 20 over the whole design, 27 of 30 and 19
of 20 at the partition, 28 of 30 and 19 of 20 at the top, with each
survivor argued there.

6 Sign-off of the ECO top
-------------------------

``signoff run signoff/dsk_top_eco.toml --record`` on commit 4fdb08d gave
SIGNOFF PASS with 31 checks: setup +0.131 ns, hold +0.088 ns, clock slew
84.96 ps at the typical corner, frozen ports, pins, outline, placement,
logic and clock tree held (85 cells added, 2 resized, 0 moved, 1.19% of the
top's own 7,312 cells), coverage 100% of lines and branches, DRC with the
kit's extra rules clean in 3 h 11 min. A ``--record --only`` run of the
timing, size, power and layout checks wrote the first figures before it.

``signoff run --release`` was started beside the recorded run, so that both
would end before the landing. It passed 31 checks, DRC among them (2 h 57
min), and failed ``record``: three figures that only the full run writes
(``die_aspect``, ``eco_changed_pct``, ``timed_endpoints``) were not yet in
``runs/signoff.csv`` when it ended. It was not run again; the row stays in
``signoff/pending``.

``make ir-sum-check-eco`` on the two recorded ECO runs gave 0.31% (VDD) and
1.11% (VSS) of 1.2 V in all, and ``make handoff HANDOFF_SET=eco`` built the
ECO set (25 files) and matched it with the partition's release run and the
top's recorded run. The partition's recorded run read the GDS written before
the rebuild of section 2, which holds the same layout but not the same
bytes, so the set is compared with the partition's release run, which read
the rebuilt one.

The release run was made again after the recorded run, on commit 5274bbf,
and passed (runs/2026-12-23-release-1.rst).
