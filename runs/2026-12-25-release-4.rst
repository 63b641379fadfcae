Release 1.2: the join state through a kept take, and the top's fourth layout
=============================================================================

This record continues runs/2026-12-25-release-3.rst. Release 1.2's top
had been laid out a third time, and its recorded sign-off run was still in
DRC when that session ended, so it gave no verdict. Before it was run again,
a fault was found in the controller's repair of release 1.0's lone rejoin,
and the top was laid out once more on the mended RTL. The partition is not
changed, and its views and GDS are those of the earlier runs.


1 Cause
-------

Rule 2b keeps a current expected tag when a plane has joined since the last
release or take of a new expected tag. In ``dsk_align_ctrl`` the join flag
was cleared by every take, the one that kept the tag included::

    joined <= (joined & ~take & ~release_cell) | (|join_alone) | (|join_run);

A plane that joined alone, with its heads behind the expected tag E, was
acquired with E kept, and the flag dropped on that edge. A resync before the
next release flushed the plane, and the acquisition at its next head T took
T + 1. The cells from T + 1 to E - 1, which the other planes had released
before, left a second time. The flag now clears only on a release or on a
take with ``keep_tag`` low.

The new case ``test_resync_kept`` of the ``acquire`` run builds this six
times (lags of 32 to 52 slices, each plane, resync phases of 0 to 15
cycles), and fails if the plane is already within two tags of E at the
resync, so that no case passes without reaching the fault.

==============================  ==========================  ====================
Run                             old flag                    new flag (bb076e2)
==============================  ==========================  ====================
``+test=resync_kept``           205 errors, first: cell     0 errors, 10,072
                                tag 08d out of order after  cycles
                                tag 0a1
``+test=acquire``               207 errors, all in the new  0 errors, 17,169
                                case                        cycles (was 7,092)
==============================  ==========================  ====================

Both protocol models now keep the flag through a kept take. The message
model allows one resync beyond its fault limit while a kept take stands.
With its planes at most LEAD_LEVEL + 1 slices behind the source, its cover
statement for an acquisition that follows a kept one was hit 736 times, but
a copy with the old flag also passed with the same 3,133,092 states. In the
trace of a probe run the rejoin, the kept take and the resync used the
joined plane's lag up, and its next head plus one equalled the expected tag.
With lags up to LEAD_LEVEL + 3 the copy with the old flag fails in 40 s::

    invariant "expected tag never behind a released cell" failed

with a start skew of 5 slices on one plane, and the model with the new flag
passes: 9,649,231 states in 156 s at four threads, the cover hit 27,834
times. The model keeps that lag, and ``make model-bad`` applies the old flag
to a copy and must see that failure. The pipeline model has no resync and
gave the same 6,443,136 states as before.


2 Run 4
-------

``make repair-top`` on the sources of commit bb076e2 (the committed top flow
of d68eac6), eight threads. The partition's stages and views were found
unchanged and not rerun. Setup at the slow corner, hold at the fast corner.

==============================  ==================  ==================
Figure                          run 3 (d68eac6)     run 4 (bb076e2)
==============================  ==================  ==================
placed setup                    +0.262 ns           +0.455 ns
standard cells, placed          6,591               6,648
after the clock tree's repair   +0.122 ns           +0.082 ns
after global route's repair     +0.202 ns           +0.120 ns
global route overflow           0                   0
detailed route violations       0                   0
extracted, before repair        +0.431 / +0.086 ns  +0.225 / +0.053 ns
repair round 1                  no change           1 cell resized
clock slew stage                1 buffer            no pin over 140 ps
==============================  ==================  ==================

The worst setup path after the tree and after extraction is the scan
enable's input budget into ``u_plane1/scan_en``. The clock slew stage read a
worst register clock pin of 100.7 ps at the typical corner on the flow's own
extraction and added nothing.

A sign-off run of the ``slack`` and ``clocks`` groups alone (``--only``, not
recorded) on the final database gave::

    setup/func/slow_1p08V_125C: 0.22379 ns, scan_en to u_plane1/scan_en
    hold/func/fast_1p32V_m40C: 0.05258 ns, u_plane1/rd_data[32] to u_merge.in_data[1][32]$_DFF_P_/D
    slew/func/typ_1p20V_25C: 100.66 ps (at most 150), u_rst_plane0/released$_DFF_PN0_/CLK; 0 of 956 pins over

On the same extraction, OpenSTA with the committed constraints reads
+1.170 ns from the partitions' lookup outputs to the worst ``lkp_tag`` bit
(``u_ctrl.lkp_tag[5]``), and +1.109 ns at the worst path into ``lkp_tag``,
``rd_req``, ``live``, ``lkp_vld`` and ``joined`` (``u_ctrl.lkp_tag[3]`` to
``u_ctrl.lkp_tag[11]``), all in one cycle with no exception.


3 Sign-off and own checks
-------------------------

``make signoff-top`` (recorded) and the partition's recorded run
(``signoff run signoff/dsk_plane.toml -j 5 --record``, in a folder of its own
so that the top's run kept reading the partition's earlier run of the same
GDS) both started on commit 8e32a90. The partition's run gave SIGNOFF
PASS with 29 checks in 28 minutes, with the same figures as its run on
2d57925 (setup +0.047 ns, hold +0.051 ns, IR drop 0.12% on VDD), so
runs/signoff.csv did not change. A ``--release`` run of the partition on
the same commit, in a folder of its own, gave SIGNOFF PASS with 30 checks in
12 minutes. It left out the kit's extra DRC rules, as a release of over
10,000 cells does, and its record check compared the figures with
runs/signoff.csv and passed. The top's run had passed 27 groups after
979 s (lock, size, design, structure, equiv, crossings, antenna, placement,
parasitics, electrical, slack, corners, routing, rtl, coverage, grid, power,
clocks, constrained, macros, bench, exceptions, sdc, gatesim, ir, lvs,
mutants). Its DRC ran the kit's main deck in tiles and the extra deck in six
parts, four at a time on one core each. By 12:15, 5 h 36 min after they
started, every part but one had ended, and their logs and marker files held
no marker. The longest of them, the rules other than latch-up and metal, took
2 h 59 min. The part with the latch-up rules LU.c and LU.c1 was still
running, so the run had no verdict when this record was committed. It ended
a few minutes later and failed (runs/2026-12-25-release-5.rst). ``make
ir-sum-check`` and ``make handoff`` need the finished run and were not run
here, and no ``--release`` run of the top was made, since its DRC runs the
same decks (the top holds fewer than 10,000 cells of its own).

The own checks on the final top and the partition's sign-off runs:

=========================  ======================================================
Check                      Result
=========================  ======================================================
``make scanshift-top``     ten chains, 0 wrong bits
``make fpcheck-final``     both levels pass
``make xcheck``            control outputs known for 200 cycles after reset
``make handshake-sim``     1,008 trials, 0 in the capture window
``make lookup-check``      +0.216 ns, 25 cells deep (partition, unchanged)
``scripts/flat_timing``    func setup +0.185 ns (slow), hold +0.027 ns (fast);
                           shift setup +1.172 ns, hold +0.027 ns
=========================  ======================================================

Flat timing read the top's recorded run and the partition's new recorded run.
Its worst setup path lies inside a partition, as before. The worst fast hold
path, +0.027 ns against +0.051 ns on run 3, runs from the ``scan_in[8]``
input budget to ``u_merge.cell_data[40]``.

CI (``.ci/run``) passed from a clean clone of commit 8e32a90 in 27 min 6 s,
and of commit 5b34807 in 27 min 52 s, both while the top's DRC ran beside
it, and of commit 4079ea7 in 28 min 40 s.
