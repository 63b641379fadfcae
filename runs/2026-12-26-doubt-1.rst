Release 1.2: marker errors as tags in doubt, and the lock after an offset load
==============================================================================

Two faults of release 1.2's RTL on commit 118cbe1 were mended on commit b1d2eea,
and both levels were laid out again from synthesis. Every run used eight
threads for the flow and six jobs for sign-off, in a build folder that kept
the stages whose inputs had not changed.


1 Faults and fixes
------------------

A lane that slips by one cycle while its plane is locked is read a word early
or late, and about half of such slips leave the tag parity correct. The
checker replaced the received tag only on a tag parity failure, and the table
hid the newest entry from the lookup and the head only then, so the wrong tag
of a slice with a marker error was known from its write at word 2. After a
resync it became the newest head, and the acquisition skipped up to 2,047
cells. With one live plane rule 3c took it while aligned. The checker now
puts the tag in doubt on a marker error as on a tag parity failure
(``tag_doubt``), the tag is replaced by the last tag plus one, and the entry
is hidden in the cycle that checks word 3. The repeat check keeps comparing
the received tag (``received_tag``), as before.

After a core reset every aligner starts with zero offsets. A plane whose lane
offsets differ loaded them from the measurement of its first slice, cleared
its count, and judged that slice under the old offsets, so it locked one
slice later than a plane with aligned lanes. A plane lagging by 221 to 224
cycles then had no head when the leading planes asserted ``lead``, and rule
2c excluded it although its lag lay within the window. A measurement that
loads new offsets now counts as the first good slice under them, and the
slice that it was made on is not judged (``unjudged``), so every plane locks
on its second slice.

Specification sections 2.2, 2.4, 2.10, 3 and 10 and both protocol models
(the message model's rule ``slice tag in doubt``, the pipeline model's
comments) state the new rules. The pipeline model already hid every slice
whose tag was in doubt, with the received tag equal to the expected one or
the next.


2 Bench
-------

Two directed cases were added, written from the specification and the fault
cases, and run on the RTL of commit 118cbe1 before the fix:

==========================  ====================================================
Case (run)                  Result on the RTL of 118cbe1
==========================  ====================================================
``marker_slip``             FAIL: "resync with lane 1 of plane 3 slipped: no cell
(``acquire``)               for 263 cycles after cell tag c1f", "SKIP_COUNT rose
                            by 481 over the resync with lane 1 of plane 3
                            slipped, expected at most 7"; with one live plane
                            "SKIP_COUNT rose by 511", and alone with a lane 3
                            slip "cell tag 8b1 was never sent"
``reset_lag``               FAIL: "LIVE with plane 0 222 cycles behind with lane
(``window``)                2 offset 1 (008) reads 0000000e, expected 0000000f",
                            and LIVE 0xD, 0xB and 0x7 for planes 1 to 3 at 221 and
                            224 cycles with a late or early lane; the control at
                            228 cycles with aligned lanes is excluded, as it must
==========================  ====================================================

``marker_slip`` allows a skip of at most 7 cells, because the slipped plane
loses the lock on two slices, loads new offsets on one and locks on the next.
On the fixed RTL the acquisition skipped 3 cells, and plane 3, which lost
its slices to the relock, was excluded when planes 0 to 2 reached
``lead``. Latency is not checked after the slips or in the lag cases.

On commit b1d2eea the bench failed where its cases held the old rules:

====================================  ====================  ====================
Case                                  Old expectation       New expectation
====================================  ====================  ====================
``acquire``, lane 1 moved late or     first cell            first cell
early at the second slice             ``first + 5``         ``first + 4``
``lock_loss``, one marker error at    13 cycles             14 from the failed
full rate                                                   slice to the next
                                                            idle word
``lock_loss``, two marker errors on   stall from            stall from
the parity plane                      ``bad + 2``           ``bad + 1``
``relock_slip``, first cell after     ``first + 7`` or      ``first + 7``
the loss of lock                      ``first + 8``
====================================  ====================  ====================

The RTL of 118cbe1 gave ``first + 8`` in ``relock_slip`` and the new RTL
``first + 7``, so that check now allows one value. In
``repeat_lock_loss`` a repeated slice with a marker error now takes the
next tag, so that cell leaves with its slices failed and the slices sent
under its tag later are dropped, as ``repeat_counts`` already states for a
tag parity failure. The case passes, but it checks no latency.

The whole bench passed at both levels in the recorded runs of section 4
(16 and 15 items). The ranges of the runs at the partition were::

    SUMMARY test=acquire cycles=19254 cells=2982 cell_err=538 latency=13..14 over 1076 cells errors=0
    SUMMARY test=lock_loss cycles=14139 cells=1707 cell_err=60 latency=13..238 over 719 cells errors=0
    SUMMARY test=window cycles=6735 cells=938 cell_err=0 latency=13..13 over 344 cells errors=0

``make model`` passed on commit b1d2eea in 2 min 47 s (message model
9,649,231 states, pipeline model 6,443,136 states).


3 Layout
--------

The RTL changed, so ``make plane-views`` redid the partition from synthesis
(25 min 55 s) and ``make repair-top`` the top (20 min 3 s). Synthesis merged
the repeat check's held tag with the tag shift register, so the partition
has 7 flops fewer (993 on each chain against 996 and 997).

==============================  ==============================================
Stage                           Result
==============================  ==============================================
partition, antenna cells        876 added at the SRAM pins
partition, extracted            slow setup +0.010 ns, fast hold +0.045 ns
partition, repair round 1       3 buffers for 1 fanout violation, 2 hold
                                buffers; setup +0.010 ns, hold +0.052 ns
top, antenna cells              792 added at the partitions' edges
top, extracted                  slow setup +0.529 ns, fast hold +0.050 ns
top, repair round 1             setup +0.529 ns, hold +0.075 ns
top, clock slew stage           no register clock pin over 140 ps at the
                                typical corner, worst 139.3 ps
==============================  ==============================================


4 Sign-off
----------

``make signoff-plane`` (recorded) on commit 8061516 gave ``SIGNOFF PASS
dsk_plane: 29 passed`` in 10 min, its DRC with the kit's extra rules without
a marker.

==============================  ==========================  ==========================
Figure                          recorded run on 5aa34cd     recorded run on 8061516
==============================  ==========================  ==========================
cell area                       261,272 um2                 262,609 um2
setup, func, slow               +0.007 ns                   +0.010 ns
hold, fast                      +0.058 ns                   +0.052 ns
lookup result, output budget    +0.434 ns                   +0.430 ns
clock slew, typical             90.1 ps                     134.6 ps
static IR drop, VDD / VSS       0.12% / 0.09%               0.18% / 0.12%
wire length                     1,116,128 um                1,116,536 um
coverage, lines / branches      293 / 116                   302 / 121
mutants, all / control          29 of 30 / 20 of 20         29 of 30 / 20 of 20
==============================  ==========================  ==========================

The worst setup path is still the scan enable into a clock gate of the
table (``u_table.g_entry[47].u_gate.u_cell/SCE``). The clock slew rose to
134.6 ps at ``u_aligner.word[43]``, within 150 ps. The IR drop's worst
point is a corridor buffer (``corridor_far_1076520``). The surviving mutant
is number 22 again, the equivalent one of design review section 4.1.

A ``--release`` run of the partition in a folder of its own, outside
``build/signoff`` so that the top's ``levels`` check could not read it while
it ran, gave ``SIGNOFF PASS dsk_plane: 30 passed`` in 8 min 35 s, its record
check comparing the figures with those that the recorded run wrote.

``make signoff-top`` (recorded) on commit 8061516 gave ``SIGNOFF PASS
dsk_top: 30 passed`` in 2 h 47 min, its DRC in 10,009 s without a marker.
Its ``levels`` check read the partition's recorded run.

==============================  ==========================  ==========================
Figure                          recorded run on 5aa34cd     recorded run on 8061516
==============================  ==========================  ==========================
setup, func, slow               +0.268 ns                   +0.528 ns
hold, fast                      +0.056 ns                   +0.075 ns
setup, shift, slow              +2.291 ns                   +2.557 ns
clock slew, typical             105.0 ps                    139.3 ps
static IR drop, VDD / VSS       0.054% / 0.185%             0.053% / 0.244%
coverage, lines / branches      579 of 579 / 230 of 230     588 of 588 / 235 of 235
mutants, all / control          30 of 30 / 20 of 20         30 of 30 / 20 of 20
==============================  ==========================  ==========================

The worst setup path in ``func`` is the scan enable's input budget into the
scan enable pin of ``u_apb.prdata[23]``, and the worst hold path runs from
``u_plane1/rd_data[32]`` to ``u_merge.in_data[1][32]``. The clock slew rose to
139.3 ps at ``u_rst_plane0/released``, within 150 ps; the flow's clock slew
stage buffers only pins over 140 ps, and this one was 139.3 ps there too.
Two mutants (5 and 15) were set aside by sign-off's rule and redrawn, as on
the earlier runs.

A ``--release`` run of the top, started 17 minutes after the recorded one
in a folder of its own outside ``build/signoff``, gave ``SIGNOFF PASS
dsk_top: 31 passed`` in 3 h 0 min, its record check comparing the figures
with those that the recorded run wrote.


5 Own checks
------------

On the databases and sign-off runs of sections 3 and 4:

=============================  ====================================================
Check                          Result
=============================  ====================================================
``make antenna-check``         PASS, no gate marked on the partition (220 s) or the
                               top (564 s); the corridor net at 200.3 of the
                               former layout is gone
``make scanshift``             both chains (993 and 993 flops), 0 wrong bits
``make scanshift-top``         the ten chains, 0 wrong bits
``make fpcheck-final``         PASS at both levels
``make lookup-check``          +0.289 ns, 25 cells deep, 780 of 780 pairs in one
                               period, no exception
``make xcheck``                PASS, control outputs known for 200 cycles
``make handshake-sim``         1,008 trials, 0 in the capture window, 0 changed
``make flat-timing``           func: setup +0.078 ns, hold +0.0065 ns; shift:
                               setup +1.851 ns, hold +0.0065 ns (66,049 cells)
``make ir-sum-check``          VDD 2.79 mV (0.23%), VSS 4.38 mV (0.36%)
``make handoff``               HANDOFF PASS, 25 files
=============================  ====================================================

The flat hold slack fell from +0.013 ns to +0.0065 ns at the fast corner. CI
passed from a clean clone with an empty HOME on commits 8cd3de9 (16 min
11 s), 1fb45a6 (16 min 43 s) and dd6958c (16 min 12 s).


6 Runs that failed
------------------

The first ``make model`` stopped before it checked anything, because rumur
was not installed on the machine (``rumur: command not found``). After the
Debian package ``rumur`` was installed, it passed as in section 2.

The bench on commit b1d2eea, before its expectations followed the new
rules, failed in two runs::

    fail run/test=acquire: BENCH FAIL round 8: first cell after the lock of plane 0 is tag 1ce, expected 1cf
    fail run/test=lock_loss: BENCH FAIL cell tag 013: latency 14 cycles, expected 13..13

A sign-off run of the partition on that commit, made to judge the layout
before the bench was final, ended with::

    SIGNOFF FAIL dsk_plane (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

Its layout checks (DRC, LVS, timing, IR drop, antenna) passed, and the four
failures follow from the bench. A first ``--release`` run of the partition
was stopped after a few minutes, because it wrote into ``build/signoff``
while the top's recorded run could read that folder in its ``levels``
check. It was made again outside that folder (section 4).


7 Not run
---------

``make signoff`` from a clean clone was not run on this commit; it would
take about four hours. The lookup result path from the partitions to the
controller was not read by hand on this layout; the top's sign-off times it
within its setup slack.
