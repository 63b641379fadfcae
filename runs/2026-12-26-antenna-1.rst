Release 1.2: antenna cells at the SRAM pins
===========================================

Release 1.2's partition broke the kit's antenna rule on the GDS while the
router's check and sign-off's ``antenna`` and ``drc`` checks passed. A net to
the parity SRAM's ``B_BIST_ADDR[2]`` (a tie net, ``_08132__55``) reached a
cumulative ratio of 227 on Metal3 against the technology LEF's 200, measured
with the metal and gates inside the SRAM and with a driver or diode counted
only from the metal that joins it. The kit's ``antenna.drc`` counts a diode
or driver that any metal up to TopMetal2 joins, and then holds the gate to
20,000 (Ant.e), so it passes such a net.

This record covers the own check of that measure, the partition laid out
again with antenna cells at its SRAM pins, and the top laid out again on the
new partition. Every run used eight threads for the flow and six jobs for
sign-off, on a build folder that started empty.


1 The check
-----------

``scripts/antenna_check`` (``make antenna-check``, a step of ``make
signoff``) derives a strict copy of the kit's deck at run time, in the
folder of its report, and runs it with KLayout in deep mode on four
threads. On each layer, a contacted diffusion (a diode's or a driver's)
joined through that layer and those below it sets the layer's share of the
ratio to zero, and every gate is held to Ant.b (200). Each marked gate shape
is listed with the lowest layer that marks it and its highest cumulative
ratio. A metal ratio of at most 220 stands and is listed; a higher one, or a
marker of another rule, fails the check. Each of the three substitutions
must change exactly one line of the kit's deck, or the check fails.

``make antenna-check-bad`` (in CI) writes a GDS of two gates from
``tests/cases/antenna_bad.py``: one with a Metal1 wire 246 times its area
and no diode, and one with a Metal2 wire 461 times its area whose diode only
Metal3 joins. The check refused both (246.5 from Metal1, 462.2 from Metal2).
The kit's deck as it is refused only the first.


2 The fault on the former layout
--------------------------------

The partition was rebuilt from the committed files through its clock tree
(``make repair-plane``, which ran on to the new layout of section 3). From
that clock tree database, a copy in a folder of its own was routed with the
global-route script of commit b42590a, without the new antenna cells
(``finish`` of the flow, no repair stage). The check on that routed GDS
(204 s)::

    ANTENNA_CHECK FAIL Ant.b from Metal2, ratio 226.1, cell dsk_plane gate ((188.82,86.64;...))
    ANTENNA_CHECK FAIL Ant.b from Metal2, ratio 226.1, cell dsk_plane gate ((188.82,88.24;...))
    ANTENNA_CHECK stands (at most 220) Ant.b from Metal3, ratio 205.8, ... (328.73,321.07;...)
    ...
    ANTENNA_CHECK FAIL 6_final.gds dsk_plane, strict deck, 10 gate shapes and 0 other shapes marked, 2 over 220 or of another rule, 204 s

The two failing shapes lie inside the parity SRAM's outline, and the eight
that stand (202.5 to 205.8) inside the south data SRAM's, 40 to 50 um from
its pin edge.
This is the routed GDS before the repair stage, not the repaired GDS on
which the fault was first found, so the figure differs from 227.


3 The partition
---------------

``flow/dsk_plane/grt.tcl`` now puts an ``sg13g2_antennanp`` cell beside each
SRAM input and beside each gate input that an SRAM output drives, before
global routing, and detailed placement finds each a legal site, as the top
already does at the partitions' edges. Synthesis, floorplan, placement and
the clock tree have the same inputs as at commit b42590a.

==============================  ==============================================
Stage                           Result
==============================  ==============================================
antenna cells                   876 added; detailed placement moved cells by
                                1.1 um on average and 52.9 um at most
global route                    -0.070 ns (the flow's estimate)
detailed route                  0 violations
extracted, before repair        slow setup -0.016 ns, fast hold +0.058 ns
repair, round 1                 +0.005 ns; one buffer (``fanout6528``) drove
                                9 loads against 8
repair, round 2                 +0.005 ns, hold +0.058 ns, clean
==============================  ==============================================

``make signoff-plane`` (recorded) on commit 5aa34cd gave ``SIGNOFF PASS
dsk_plane: 29 passed`` after 14 minutes, its DRC with the kit's extra rules
in 831 s without a marker. A ``--release`` run in a folder of its own gave
``SIGNOFF PASS dsk_plane: 30 passed``.

==============================  ==========================  ==========================
Figure                          recorded run on 8e32a90     recorded run on 5aa34cd
==============================  ==========================  ==========================
cell area                       256,491 um2                 261,272 um2
setup, func, slow               +0.047 ns                   +0.007 ns
hold, fast                      +0.051 ns                   +0.058 ns
lookup result, output budget    +0.448 ns                   +0.434 ns
clock slew, typical             97.3 ps                     90.1 ps
static IR drop, VDD / VSS       0.12% / 0.09%               0.12% / 0.09%
wire length                     1,105,560 um                1,116,128 um
==============================  ==========================  ==========================

The worst setup path is still the scan enable into the table's first clock
gate (``u_table.g_entry[0].u_gate.u_cell/SCE``), now at +0.007 ns. Coverage
(293 of 293 lines, 116 of 116 branches) and mutants (29 of 30, 20 of 20) did
not change.


4 The top
---------

The partition's views changed, so ``make repair-top`` rebuilt the top from
synthesis. Its global-route script added 789 antenna cells at the
partitions' edges. Before repair, the extracted top had slow setup
+0.267 ns and fast hold +0.016 ns; one repair round brought hold to
+0.056 ns, and the clock slew stage buffered one register clock pin (191.0
ps at the typical corner).

``make signoff-top`` (recorded) on commit 5aa34cd started at 15:16, after
the partition's runs, and gave ``SIGNOFF PASS dsk_top: 30 passed`` at 18:20.
Its DRC took 10,260 s with no marker in any lyrdb file; the part with the
latch-up rules ran alone this time, beside no other sign-off run. Its
``levels`` check named the partition's ``--release`` run on 5aa34cd, and its
LVS and DRC the recorded one; both are runs of the same commit on the same
GDS and views.

==============================  ==========================  ==========================
Figure                          recorded run on 3a1983e     recorded run on 5aa34cd
==============================  ==========================  ==========================
setup, func, slow               +0.224 ns                   +0.268 ns
hold, fast                      +0.053 ns                   +0.056 ns
setup, shift, slow              +2.588 ns                   +2.291 ns
clock slew, typical             100.7 ps                    105.0 ps
static IR drop, VDD / VSS       0.055% / 0.179%             0.054% / 0.185%
coverage, lines / branches      579 of 579 / 230 of 230     579 of 579 / 230 of 230
mutants, all / control          30 of 30 / 20 of 20         30 of 30 / 20 of 20
==============================  ==========================  ==========================

The worst setup path in ``func`` is the scan enable's input budget into
``u_plane2/scan_en``, and the worst hold path runs from
``u_plane1/rd_data[62]`` to ``u_merge.in_data[1][62]``. Two mutants (5 and
15) were set aside by sign-off's rule and redrawn, as on the earlier runs.
The top's ``--release`` run was not made on this commit.


5 Antenna check of both levels
------------------------------

==============================  ==============================================
GDS                             Result
==============================  ==============================================
partition, repaired (5aa34cd)   PASS, 221 s: 3 gate shapes marked, each from
                                Metal4 at 200.3, which stands
top, repaired (5aa34cd)         PASS, 576 s: the same 3 gate shapes, in the
                                partition's cell, and none of the top's
==============================  ==============================================

The first run on the partition, on commit 5aa34cd, failed without a
verdict on the layout::

    ERROR: RuntimeError: Unable to open file: .../dsk_plane/repair//build/flow/antenna/dsk_plane/antenna.lyrdb (errno=2) in ReportDatabase::save
    ANTENNA_CHECK FAIL klayout wrote no report, see build/flow/antenna/dsk_plane/antenna.log

KLayout takes a relative report path from the input's folder. Commit
a692bd7 gives it absolute paths, and the runs in the table used that
commit's script. The partition's run ended with::

    ANTENNA_CHECK stands (at most 220) Ant.b from Metal4, ratio 200.3, cell dsk_plane gate ((768.195,220.12;768.195,220.96;768.325,220.96;768.325,220.12))
    ANTENNA_CHECK stands (at most 220) Ant.b from Metal4, ratio 200.3, cell dsk_plane gate ((768.705,220.12;768.705,220.96;768.835,220.96;768.835,220.12))
    ANTENNA_CHECK stands (at most 220) Ant.b from Metal4, ratio 200.3, cell dsk_plane gate ((768.705,221.69;768.705,222.43;768.835,222.43;768.835,221.69))
    ANTENNA_CHECK PASS 6_final.gds dsk_plane, strict deck, 3 gate shapes and 0 other shapes marked, 0 over 220 or of another rule, 221 s

================================  ==================================  ==================================
Figure                            former layout (routed, no cells)    layout of 5aa34cd (repaired)
================================  ==================================  ==================================
gate shapes marked                10                                  3
inside an SRAM                    10 (2 parity, 8 south data)         0
over 220                          2, at 226.1                         0
highest ratio                     226.1                               200.3
================================  ==================================  ==================================

The three shapes are the input of ``corridor_far_816091`` (``sg13g2_buf_4``,
at 768 um east, 220 um north in the partition), driven across the corridor
by ``corridor_near_816092`` alone. No SRAM gate is marked on either level.
The figure of 200.3 is over the LEF's 200 and within the check's 220, and
it is listed as a miss (README, Status).


6 Own checks
------------

On the databases and sign-off runs of sections 3 and 4:

=============================  ====================================================
Check                          Result
=============================  ====================================================
``make scanshift``             both chains (996 and 997 flops), 0 wrong bits
``make scanshift-top``         the ten chains, 0 wrong bits
``make fpcheck-final``         PASS at both levels
``make lookup-check``          +0.347 ns, 25 cells deep, 780 of 780 pairs in one
                               period, no exception
``make xcheck``                PASS
``make handshake-sim``         1,008 trials, 0 in the capture window
``make flat-timing``           func setup +0.169 ns (slow), hold +0.013 ns
                               (fast); shift setup +1.420 ns, hold +0.013 ns;
                               65,279 cells
``make ir-sum-check``          VDD 1.50 + 0.65 = 2.15 mV (0.18%), VSS 1.06 + 2.22
                               = 3.28 mV (0.27%), limit 36 mV for each rail
``make handoff``               HANDOFF PASS, 25 files in ``build/handoff/base``
=============================  ====================================================

The lookup result path from the partitions to the controller was not read
by hand on this layout (it was +1.170 ns on the former one).

The README's figure for release 1.0's registers was made again by hand on
commit c5a8e9c: ``scripts/handshake_sim`` with ``rtl/dsk_regs.sv`` of commit
e6eb331 in place of the current one gave ``HANDSHAKE_SIM 1008 trials, 520
reads, 488 refused, 0 other outcomes, 123 in the capture window (88 setup),
382 changed after ack, 0 watchdog FAIL``.

Commit bc70439 changed only the comment of the partition's global-route
script, and commit c15fec7 moved the placing of antenna cells, which both
global-route scripts held as copies, into one procedure
(``flow/tcl/antenna_cells.tcl``). ``make repair-top`` (eight
threads) then built both levels again from global routing. It added the same
876 and 789 cells; both final databases and the partition's four views were
byte for byte those that sign-off judged, and ``strmcmp`` found the GDS
files equal, which differ only in their date records. ``strmcmp`` fails on
the partition's GDS against the copy of section 2. The signed-off GDS files
were put back in the build, and every input hash of both sign-off reports
matched the build afterwards.

CI (``.ci/run``) passed from a clean clone of commit 5aa34cd in 13 min 37 s
and of commit 22435cf in 13 min 54 s, each while the flow or sign-off ran
beside it, of commit a3a82d0 in 13 min 8 s, and of commit f5c189c in 14 min
13 s.
