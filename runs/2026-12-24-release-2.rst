Release 1.2 laid out anew
=========================

Release 1.2 is release 1.0's design with the repeated frame tag change taken
into the sources and four faults mended (specification sections 2.2, 2.4, 2.6
and 5.2). Both levels were laid out anew from the sources with the committed
flow, at eight threads. The partition was signed off by its recorded run, and
the top was not closed. This record gives the runs of both.

1 Partition
-----------

The first run, with the head search over the entries whose tag is known,
missed setup by 0.487 ns at placement (``valid[0]`` to ``lead``, with one
``xnor2_1`` driving 83 fF in 0.85 ns) and by 0.403 ns from ``tag_shift[3]``
through the tag parity, the hidden entry and the oldest-entry search to
``head_tag[7]``. It was stopped after the clock tree. A hidden entry is the
newest, so it can be the oldest only when it is the sole valid entry. The head
search therefore runs over the valid entries as before, and only ``head_vld``
and the head's load enable see the hidden entry. The second run met timing at
every stage.

=============================  ==================  ==================
Figure                         run 1               run 2 (recorded)
=============================  ==================  ==================
placed setup, slow             -0.487 ns           +0.021 ns
standard cells, placed         12,881              12,146
global route                   not run             0 overflow
detailed route                 not run             0 violations
extracted, before repair       not run             +0.045 / +0.048 ns
after one repair round         not run             +0.045 / +0.051 ns
sign-off setup / hold          not run             +0.0468 / +0.0512 ns
lookup result output, slow     not run             +0.448 ns at 5.85 ns
=============================  ==================  ==================

``make signoff-plane`` on commit 2d57925 gave SIGNOFF PASS with 29 checks.
Some of its lines read::

    setup/func/slow_1p08V_125C: 0.046824 ns, scan_en to u_table.g_entry[0].u_gate.u_cell/SCE
    output_setup/func/slow_1p08V_125C: 0.44837 ns, u_table.lkp_hit$_DFF_PN0_/Q to lkp_hit
    hold/func/fast_1p32V_m40C: 0.051243 ns
    slew/func/typ_1p20V_25C: 97.288 ps (at most 150)
    all: 96.667 % (at least 85), 29 of 30 caught
    control: 100 % (at least 70), 20 of 20 caught

The worst setup path is the scan enable's input budget to an entry's clock
gate. The lookup result meets its 5.85 ns output budget by 0.448 ns, so the
partition's side of that interface is no longer the tight one. The lookup
itself meets its cycle by 0.216 ns at 25 cells (``make lookup-check``), against
0.396 ns at 24 cells in release 1.0. The mean register clock is 1.525 ns at the
slow corner (1.577 ns in release 1.0). The chains hold 996 and 997 flops
(``make scanshift``, 0 wrong bits).

2 Top
-----

The top was laid out twice on the partition's views, and neither met the
lookup result path from a partition's ``head_tag`` to the controller's
``lkp_tag`` registers. Run 2 routed with 0 overflow and 0 router violations.

The first run, on the first mended controller, missed it by 0.802 ns at
placement and still by 0.636 ns in the global route's repair, and was
stopped. Its path ran through the newest-head select and its increment into
the compare that decides whether an acquisition keeps the expected tag. Each
head is now compared with the expected tag less one beside the select, which
gives the same decision.

==============================  ==================  ==================
Figure                          run 1 (cc59c2b)     run 2 (3f2b85c)
==============================  ==================  ==================
placed setup, slow              -0.802 ns           -1.655 ns
after the clock tree's repair   not read            -1.949 ns
after global route's repair     -0.636 ns           +0.064 ns
extracted, before repair        not run             -0.244 / +0.092 ns
repair round 1                  not run             -0.082 / +0.090 ns
repair round 2                  not run             -0.150 / +0.090 ns
==============================  ==================  ==================

Figures are setup at the slow corner and hold at the fast corner, and every
worst setup endpoint is ``u_ctrl.lkp_tag[9]`` or another bit of it. The
placed paths of run 2 carry single stages of 1.0 to 1.6 ns, where an
``xnor2_1`` and an ``o21ai_1`` drive 0.10 and 0.13 pF across the controller's
region, and the repair after the tree and the global route took most of it
back. Release 1.0's first top placement had also read -1.106 ns and reached
+0.002 ns at global route.

The repair on extracted wires did not converge. Its second round stopped in
the resizer (RSZ-0074, "failed to build tree from global routes ... found route
to 1 pins, expected 2"). Three tries, each through a hook that the top's repair
sourced at the start of every round, did not mend it. A fresh global route
before the round stopped in the same way. Restricting later rounds to buffer
removal, sizing and pin swaps crashed in the same trees (signal 11 in
``estimateSlewsAfterBufferRemoval``). Sizing and pin swaps alone (commit
9f7109e) made the path worse, from -0.082 to -0.150 ns once routed, and the
third round stopped with RSZ-0074 in ``repair_design``. The hook was taken
out again, because it changed the resizer's moves from a global-route setting
and gained nothing, so the committed flow stops in its second round.
``make repair-top`` therefore fails, and no final top database, GDS or
sign-off run of release 1.2 exists under the committed settings.

To look further, the repair was run once more with ``REPAIR_ROUNDS=1`` on the
make command line, which ends after the first round (-0.082 ns setup, +0.090
ns hold), and its database was moved aside afterwards so that make does not
take it for the final one. On it ``make scanshift-top`` passed (chains of 996
and 997 flops from the partitions, 887 and 69 of the top's own, 0 wrong bits)
and ``make fpcheck-final`` passed for both levels. A sign-off run of its timing, clock, layout and power
groups (``--only``, without DRC, LVS and the function checks, not recorded) gave
SIGNOFF FAIL with 18 groups passed, ``levels`` among them, and two failed::

    fail setup/func/slow_1p08V_125C: -0.082172 ns (at least 0),
         u_plane3/head_tag[0] to u_ctrl.lkp_tag[9]$_DFFE_PN0P_/D; 1 of 3260 endpoints miss
    fail slew/func/typ_1p20V_25C: 183.81 ps (at most 150),
         u_rst_plane0/released$_DFF_PN0_/CLK; 1 of 956 pins over

Its hold slack is +0.090 ns at the fast corner and its static IR drop 0.14% on
VDD and 0.95% on VSS. The clock slew miss is the second open item of the top. Release 1.0 met that
limit at the top, and its ECO top buffered slow register clock pins in a stage
of its own (``flow/tcl/clock_slew.tcl``), which the base flow does not run.


3 Not run
---------

The top's sign-off and the own checks that read it (``make ir-sum-check``,
``make flat-timing``) were not run for release 1.2, and the scan shift and
floorplan check of the top ran only on the one-round database above. ``make
xcheck``, ``make handshake-sim`` and ``make lookup-check`` passed, and CI
passed from a clean clone (section 4). The two-fault pipeline model was not
run again for the final rule 2b. No ``signoff run --release`` was made.


4 CI
----

``.ci/run`` from a clean clone of commit 9f7109e, with an empty home folder,
passed in 24 min 46 s. It ran the bench, mutants and coverage of the top, the
four-state reset simulation, the handshake simulation and its bad case, the
partition through global placement and every own check's bad cases.

The partition picture of release 1.2 is ``runs/dsk_plane_final.png`` (``make pictures-final``).
