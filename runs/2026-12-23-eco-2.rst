ECO repair with the signed-off cells in place
=============================================

The ECO of runs/2026-12-22-eco-1.rst passed every sign-off check of the
partition but two: 40 signed-off cells had moved (frozen placement), and
``head_tag[2]`` missed its output budget by 0.022 ns. This record finds the
cause of both, and gives the repair stage and the edit that were written
against them, and the miss that they leave. Every attempt ran
``make eco-plane`` at eight threads on the signed-off partition of commit
0f398b1, beside the release runs of the frozen design.

1 Cause
-------

The partition's own repair script, which the ECO used, unlocks every cell
within 20 um of a new or resized cell before legalizing. That moved the 40
cells. It also explains the output miss, which is not the shift of the mean
register clock that eco-1 named. The head_tag[2] path of the signed-off and
the ECO databases, timed with the sign-off SPEF of each:

=========================  ==============  ==============
Point                      Signed off      ECO (eco-1)
=========================  ==============  ==============
flop Q, load               0.344 ns, 9 fF  0.362 ns, 12 fF
``hold6468`` (delay cell)  0.690 ns        0.733 ns
``output104``              buf_1, 0.210    buf_8, 0.170
arrival at the port        2.718 ns        2.738 ns
required (mean clock)      2.708 ns        2.706 ns
=========================  ==============  ==============

With its 0.10 ns setup margin the repair reached the lookup result outputs,
which had 2 ps, and sized ``output104`` up from buf_1 to buf_8. The larger
cell pushed the delay cell 1.44 um east, which rerouted the flop's output
net, and its input loads the delay cell. The path lost 20 ps and the mean
clock 2 ps.

2 Fix
-----

``flow/tcl/eco_repair.tcl`` replaces the partition's repair script in the
ECO stage, and leaves that script, a hashed input of the signed-off
partition, as it is. It repairs in rounds on fresh extraction as that script
does, with these differences:

- Every signed-off cell is locked while the new cells are legalized, and a
  round stops if one of them moved.
- A signed-off cell may be sized up only where the larger cell fits in the
  free sites beside it. A resize that does not fit is undone, the cell is
  marked dont_touch, and the setup repair runs again, up to three times a
  round.
- Signed-off nets that the change left as they were are dont_touch during
  the repair, and pin swaps are left out (a swap on such a net stopped the
  run, ODB-0372).

``flow/tcl/eco_plane.tcl`` also gives each signed-off net that the new logic
reads a tap: the net is traced back through the flow's buffers (not the
corridor buffers across the SRAM stack) to the gate that forms it, and a new
buf_4 beside that gate drives the new loads. 17 nets were tapped, among
them the twelve bits of the descriptor tag.

3 Attempts
----------

Setup at the slow corner after each round of the repair, as the repair
stage extracts it; round 0 is before the repair.

========  ==========================================  ======  ======  ======  ======
Attempt   Edit and repair                             0       1       2       3
========  ==========================================  ======  ======  ======  ======
E         cells locked, resizes that fit              -1.537  -0.622  -0.401  -0.520
F         as E, buffering allowed                     -1.537  -0.622  -0.401  stopped
G         as F, taps on 9 nets over 100 um away       -0.940  -0.504  -0.345  stopped
H         as F, taps on every net read (17)           -0.653  -0.301  RSZ-0074
I         as H, no buffering                          -0.674  -0.346  -0.093  RSZ-0074
J         as I, untouched nets dont_touch             -0.674  -0.343  -0.274  -0.296
========  ==========================================  ======  ======  ======  ======

F never inserted a buffer, and its buffering stopped H's second round in
the resizer's tree builder (RSZ-0074, a global route that reached 1 of a
net's 8 pins). Attempt I stopped the same way in its third round on an untouched
three-pin net, which J then kept out of the repair. J's fourth round
stopped in repair_design on a tap net (RSZ-0074 again), so the stage runs
three rounds. An attempt with the ECO area sized for twice the new cells'
area in place of three times stopped in legalization (DPL-0017, a new flop
that found no site). A last attempt, K, drew each new cell only toward the
other new cells before legalization, to shorten the new nets. It read
-2.201 ns before the repair and -1.100 ns at the repair's own estimate
after the first round's resizes, so it was stopped and left out.

The remaining miss is the repeat count's input. The path from the aligner's
word register reaches the descriptor tag at 5.4 ns and then runs through
13 new gates. The deepest of them are ``sg13g2_nand3_1`` cells, of which
the library has no larger size, on nets of 27 to 41 fF within the ECO
area. In eco-1 the repair closed it by sizing up signed-off drivers and
moving their neighbours, which the frozen placement now forbids. In each
round of J the repair's own timing read the path closed, and the next
extraction read it 0.3 ns short.

4 Result
--------

Attempt J is the stage as committed (7942352). ``make eco-plane`` wrote::

    [INFO FLW-1029] 17 signed-off nets tapped
    [INFO FLW-1023] 116 cells added: ... sg13g2_buf_4 17 ... sg13g2_sdfrbpq_1 16 ...
    [INFO FLW-1013] Inputs of 1978 registers and the output ports equal the new netlist's
    [INFO FLW-1026] 152 nets touched, wires of 36 removed, 0 old cells moved
    [INFO FLW-1030] 133 of 13670 cells added or changed (0.97%): 116 added by the ECO, 12 by repair, 0 removed, 5 resized, 0 moved
    scanshift: chain 1 length 997, 80 bits checked, 0 wrong
    SCANSHIFT PASS

``signoff run signoff/dsk_plane_eco.toml --record`` then gave 28 checks
passed. It failed slack on the repeat count, and frozen and record only
on the pending rows of eco-1, which nothing failed under any more and
which were removed::

    PASS  frozen  ports, pins, pin_order, outline, placement, logic, clock_tree: 0 changes
    PASS  goals   eco_changed_pct 0.92062 (at most 3)
    FAIL  slack   setup/func/slow_1p08V_125C: -0.29612 ns, u_aligner.word[18]$_DFF_P_/Q to
                  u_repeat.repeat_count[3]$_DFFE_PN0P_/D; 2 of 6214 endpoints miss

The ``--release`` run that followed gave 30 checks passed and slack failed.
The lookup result now holds as the signed-off partition did:

==================================  ==============  =========  =========
Figure                              Signed off      eco-1 D    eco-2 J
==================================  ==============  =========  =========
cells added, resized, moved         none            104, 28,   122, 5, 0
                                                    40
setup, worst (ns)                   +0.207          +0.097     -0.296
lookup result output budget (ns)    +0.0019         -0.0222    +0.0018
hold, fast corner (ns)              +0.052          +0.052     +0.052
frozen check                        none            fail       pass
==================================  ==============  =========  =========

``make eco-top`` built the top again on the J views (repair stage: setup
+0.109 ns, hold +0.084 ns). Its sign-off run passed every check that had
finished when the release landed (lock, design, structure, placement,
equivalence, antenna, crossings, frozen, parasitics, electrical, slack, corners, rtl,
routing, constrained, exceptions, grid, bench, coverage, sdc, macros,
gatesim, power, IR, mutants) but one::

    FAIL  clocks  slew/func/typ_1p20V_25C: 152.68 ps (at most 150), u_rst_plane0/released$_DFF_PN0_/CLK; 1 of 943 pins over

The top is built again for the change, so its clock tree is its own, and
its repair stage judges the slow and fast corners only. ``make
flat-timing-eco`` found the partition's miss in each of the four copies
(``func`` slow setup -0.2961 ns, 8 endpoints) and met everything else
(``func`` hold +0.052 ns, ``shift`` setup +1.174 ns and hold +0.052 ns).
``make scanshift-top-eco``, ``make fpcheck-eco`` (with the signed-off
floorplan as its start) and ``make lookup-check-eco`` passed.

5 Release runs of the frozen design
----------------------------------

On the build of the recorded ``make signoff`` (commit 0f398b1's inputs,
every stage up to date by its input hashes), ``make signoff-plane
signoff-top SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` gave::

    SIGNOFF PASS dsk_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 12285 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsk_top: 31 passed; not applicable: frozen, rebuilt, faults

and the frozen design's own checks, run again on those reports with
``make signoff-steps``, all passed (scan shift of both levels, reset
simulation, floorplan, lookup path, summed IR drop, flat timing).

After the sign-off runs, the routing, wire clearing and cell-state
procedures that the ECO edit and the ECO repair both used were moved into
``flow/tcl/eco_logic.tcl``. ``make eco-plane`` on that commit printed the
same 48 FLW and repair lines as attempt J, and its scan shift passed.

6 Not done
----------

The ECO top's DRC (the kit's extra rules, over three hours beside the other
runs) had not finished when the release landed, so that run has no verdict
and no row in runs/signoff.csv, ``make ir-sum-check-eco`` has no report to
read, the ECO hand-off set was built only as a trial
(``HANDOFF_MATCH=no``), and ``signoff run --release`` was not run for
``dsk_top_eco``.

The repeat count's miss needs a shallower check rather than more repair.
Registering the tag comparison ahead of the count would cut the 13 gates
in two, and would raise ``alarm`` one cycle later than the specification's
section 2.10 now says, so it needs that section changed first. The
typical-corner clock slew of the ECO top needs its repair to judge the
typical corner, or a larger buffer on that leaf, and then a new top
sign-off.
