Release 1.2: the top closed
===========================

This record continues runs/2026-12-24-release-2.rst, where release 1.2's
partition passed its recorded sign-off and its top missed the lookup result
path. The partition was not laid out again: its views were written once more
from the same repaired database by ``make plane-views``, and its GDS is the
one that its recorded run judged. The top was laid out a third time with the
committed flow at eight threads (commit d68eac6).


1 Cause
-------

Run 2's top held the merge's and the controller's registers in a placement
region under the cell output row, and the registers and bridge in a second
region at the east end. Flat synthesis names only the registers after their
unit, so the regions' groups held only registers. The final database of the
one-round top showed that a region keeps every other cell out, in global and
in detailed placement alike: of the 649 cells inside the merge region, 638
were its own registers and 11 were antenna diodes, and no gate stood inside.
The controller's gates were placed around the region's edges. The worst path
ran from ``u_plane3/head_tag`` through a compare at x = 1,660 um, west of the
region, to gates at x = 2,340 um, east of it, and back to ``lkp_tag`` at
x = 1,712 um: about 1.1 mm of wire that the logic does not need. On it an
``xnor2_1`` and an ``o21ai_1``, for which the kit has no larger size, drove
0.10 and 0.13 pF, and the setup repair could not buffer them (RSZ-0075).


2 Trials at placement
---------------------

Four copies of the top flow, each in a scratch folder of its own at four
threads, ran to placement on commit e586923's sources with one change each.
All four set a 0.6 ns max transition after synthesis.

=====  ===================================================  =======================
Copy   Regions                                              Result
=====  ===================================================  =======================
A      each unit's gates added to its region's group by     global placement stopped
       the units of their neighbours (2,731 cells in the    (RSZ-2008 at the scan
       merge region, 1,336 in the register region, 7 of     enable's input buffer)
       3,124 gates in neither), kept to the end
B      as A, regions removed after global placement         as A
C      no regions                                           placed setup +0.262 ns,
                                                            TNS 0
D      as B, without the max transition                     as A
=====  ===================================================  =======================

With the gates in the groups, the resizer inside timing-driven global
placement stopped at the regions' edges whether or not the slope limit was
set. Copy C was taken. The committed flow (commit d68eac6) places the top's
units with no region, sets the 0.6 ns max transition in the top's synthesis
hook so that the later stages' design repairs buffer the long nets of
single-size gates, and runs ``flow/tcl/clock_slew.tcl`` after the repair on
extracted wires. Sign-off reads only the committed constraints, which hold no
max transition of their own.

Before the run, the clock slew stage was tried on run 2's one-round database
in a scratch folder. It found the one register clock pin over 140 ps at the
typical corner (``u_rst_plane0/released``, 183.8 ps), buffered it halfway
along its net and routed it without moving any other cell.


3 Run 3
-------

``make repair-top`` on commit d68eac6, eight threads. Setup at the slow
corner, hold at the fast corner.

==============================  ==================  ==================
Figure                          run 2 (3f2b85c)     run 3 (d68eac6)
==============================  ==================  ==================
placed setup                    -1.655 ns           +0.262 ns
standard cells, placed          6,538               6,591
after the clock tree's repair   -1.949 ns           +0.122 ns
after global route's repair     +0.064 ns           +0.202 ns
global route overflow           0                   0
detailed route violations       0                   0
extracted, before repair        -0.244 / +0.092 ns  +0.431 / +0.086 ns
repair round 1                  -0.082 / +0.090 ns  no change, clean
==============================  ==================  ==================

The placed worst path of run 3 is the scan enable's input budget to
``u_regs.skip_count[19]``. The repair on extracted wires found nothing to
mend, so its first round added, resized and moved no cell and it stopped
there; its second round, where run 2 stopped in the resizer (RSZ-0074), was
not needed. The clock slew stage read 146.1 ps at ``u_rst_plane0/released``
on the flow's own extraction and added one ``sg13g2_buf_8``.

A sign-off run of the ``slack`` and ``clocks`` groups alone (``--only``, not
recorded) on the final database gave::

    setup/func/slow_1p08V_125C: 0.43137 ns, scan_en to u_plane2/scan_en
    hold/func/fast_1p32V_m40C: 0.0863 ns, u_plane1/rd_data[32] to u_merge.in_data[1][32]$_DFF_P_/D
    slew/func/typ_1p20V_25C: 88.858 ps (at most 150), u_rst_plane0/released$_DFF_PN0_/CLK; 0 of 956 pins over

On the same extraction, OpenSTA with the committed constraints reads +0.76
ns at the worst ``lkp_tag`` bit (``u_ctrl.lkp_tag[2]``), against -0.082 ns in
run 2. ``make scanshift-top`` passed on the final database (chains of 996 and
997 flops from the partitions, 887 and 69 of the top's own, 0 wrong bits),
and ``make fpcheck-final`` passed for both levels.

The top picture ``runs/dsk_top_final.png`` and the partition picture
``runs/dsk_plane_final.png`` are from ``make pictures-final`` on these
databases. The logic stands in the strip from about x = 1,600 to 2,800 um,
with the registers at the east end.


4 Sign-off and own checks
-------------------------

``make signoff-top`` (recorded) started on commit 33b7e50 with the final
database above. After four hours it had passed 27 groups (lock, size, design,
structure, equiv, crossings, antenna, grid, placement, routing, rtl,
parasitics, electrical, slack, corners, power, clocks, constrained,
exceptions, sdc, bench, macros, coverage, ir, gatesim, lvs, mutants) and one
of the DRC decks was still running, so it had no verdict when this record was
committed. ``make flat-timing`` on the partition's recorded run and the top's
parasitics from that run passed: func setup +0.185 ns at the slow corner and
hold +0.051 ns at the fast corner, shift setup +1.386 ns and hold +0.067 ns.
``make lookup-check``, ``make xcheck`` and ``make handshake-sim`` passed again.
``make ir-sum-check`` and ``make handoff`` read the finished top run and were
not run.

CI (``.ci/run``) passed from a clean clone of commit 33b7e50 in 24 min 10 s.
