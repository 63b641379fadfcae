Spare islands in the partition
==============================

Release 1.1 adds spare cell islands to release 1.0's ECO partition
(``make spare-plane``, ``flow/tcl/spare_place.tcl``). This record gives the
runs that decided how the stage places, clocks, stitches and routes them,
and the timing of the result against release 1.0. Every run was made at
eight threads on the ECO partition rebuilt in this session, whose ECO top
came out byte for byte the signed-off one (sha256 13b74ecf45ed74f4...).

1 Islands
---------

A square grid of 130 um gave 46 islands of 19 cells, 13,271 um2 or 5.2% of
the standard-cell area, with the largest distance from a logic cell to an
island at 95.7 um. Logic covers nearly the whole partition, so the count
follows from the covering radius. A hexagonal grid with a radius of 90 um
(156 x 135 um), islands of 16 cells with one flop, and an island for each
cell still beyond the radius gave 48 islands, 40 of them on the grid:

::

    [INFO FLW-1101] 13764 logic cells, 48 islands, 40 on the 156 x 135 um grid and 8 for logic beyond 90 um
    [INFO FLW-1111] Spare area 10282 um2, 3.95% of 260268 um2 of logic; island spread up to 64.7 um
    [INFO FLW-1112] Largest distance from a logic cell to an island 91.4 um (u_table.g_entry\[56\].entry_tag\[5\]$_DFF_P_), bound 100.0 um

With the three SRAMs (250,056 um2) the spare area is 2.0% of the cell area.
``runs/dsk_plane_spare.png`` (``make pictures-spare``, partition part) shows
the islands of the recorded run in red.

2 Routing with held wires
-------------------------

The first route read the edited block from its DEF in a session of its own,
turned every other net's wires into special wires and routed the 359 new
and changed nets alone. The router left 155 violations on Metal2 after ten
iterations, spacing faults and shorts at the spare cells' pins, because it
places its pin access vias without regard to the held wires. Freeing the
727 signed-off nets whose Metal1 or Metal2 wires crossed a spare cell left
165 (84 between a freed and a held net, 47 shorts between a new and a held
net). The stage now routes the edit as an ECO on the whole database, as the
repeated frame tag change was routed; the router then reached 0 violations
in five iterations, and sign-off's frozen check counts what it moved.

3 Clock taps
------------

The spare flops' clocks decided the timing. Each run below was checked
with ``signoff run --only frozen,parasitics,slack,clocks,electrical,routing,antenna,placement``.

==========================  ===============  ===============  ===============
Figure                      nearest leaf     far trunk taps   chosen
==========================  ===============  ===============  ===============
tap rule                    nearest tree     arrival nearest  one tap a net,
                            net with room,   the mean, up to  within 300 um
                            sg13g2_buf_2     800 um           (600 where
                                                              none), cell
                                                              by arrival
global route                passed           GRT-0232         passed
worst port skew, slow       0.557 ns         0.612 ns         0.454 ns
                            (spare flop)     (signed-off      (signed-off
                                             flop)            flop)
hold, fast                  -0.185 ns        -0.004 ns        +0.0145 ns
                            (spare to spare)
==========================  ===============  ===============  ===============

The first rule hung some spare flops 0.56 ns after the mean, and a chain
link from an early island to a late one missed hold by 0.185 ns. Taps up to
800 um away congested the global route (GRT-0232). Seven taps on one trunk
net moved signed-off flops' clocks by up to 0.6 ns. The stage now measures
the register tree's arrivals on the start's extraction in a session of its
own (``flow/tcl/clock_arrivals.tcl``), because with timing loaded in the
stage's own session the incremental global route also stopped with
GRT-0232, and it takes each tree net once, at the cell (straight, two
buffers, two delay cells) that brings the flops nearest the mean. A chain
link into a flop clocked more than 0.1 ns after the one before it goes
through a ``sg13g2_dlygate4sd3_1`` (five links), after such a link missed
hold by 8.5 ps.

4 Against release 1.0
---------------------

The chain's last flop in each chain is a lookup register, so the spare chain
now leaves it through a ``sg13g2_buf_1`` beside it; hung on its output net
directly, the chain's wire had slowed the lookup result. From sign-off's
reports of the slow corner, release 1.0's ECO partition against the
partition with spares:

=============================  ==============  ==============
Figure                         release 1.0     with spares
=============================  ==============  ==============
flops                          1,993           2,041
mean clock arrival, slow       1.578 ns        1.609 ns
mean clock arrival, fast       0.6785 ns       0.6915 ns
``head_tag[2]`` launch clock   1.4743 ns       1.5515 ns
lookup result output delay     5.95 ns         5.85 ns
lookup result slack            +0.0017 ns      +0.0559 ns
same at 5.95 ns                +0.0017 ns      -0.0441 ns
hold, worst                    +0.052 ns       +0.0145 ns
frozen check                   -               pass
=============================  ==============  ==============

The stage did not hold the lookup result's slack. The rerouted tree nets
moved the mean clock 31 ps later and the launch clock of ``head_tag[2]``
77 ps later, so the path lost 46 ps against release 1.0. The result still
meets the cycle that release 1.1 splits anew (specification section 9.2),
with 0.056 ns at the partition. Spares inserted in the base flow after
global placement would have meant closing the frozen partition and the
repeated frame tag change again, whose lookup result had held by 2 ps, so
the stage on the routed database was kept. Taps on leaves alone, or tree
nets that do not feed the lookup registers, are the next step to hold the
tree better.

``signoff run signoff/dsk_plane_spare.toml -j 6 --record`` on the
committed scripts of commit 85a2bdf then gave SIGNOFF PASS with 30 checks
(``record`` not applicable on the configuration's first run), DRC included
(27 min for the whole run). Its figures: setup +0.0552 ns (lookup result
at 5.85 ns), hold +0.0145 ns (fast, ``rst_n`` removal), 774 cells added
(the 48 unconnected antenna diodes are set aside), 0 moved, 0 resized, 699
nets rerouted, static IR drop 0.20% (release 1.0's ECO partition 0.18%),
clock slew 129.3 ps at the typical corner.

5 Second make
-------------

With the stages of section 4 built, ``make eco-plane eco-top`` and then
``make spare-top`` were run again on the unchanged checkout. No stage was
rebuilt. Every database stage answered as below; the ECO partition's cell
count and scan shift, which are checks and not stages, ran again and
passed (981 and 1,012 flops, 0 wrong bits). ``make eco-src`` wrote the
patched copy of the sources again, because its folder differed from a
fresh copy after sign-off runs had read it; the difference was not traced.
The stages hash the copy's files by content and read none of them as
changed.

::

    make[1]: '.../dsk_plane_eco/results/ihp-sg13g2/dsk_plane/eco/7_1_eco.odb' is up to date.
    make[1]: '.../dsk_plane_eco/results/ihp-sg13g2/dsk_plane/eco/6_final.odb' is up to date.
    make[1]: '.../dsk_top_eco/results/ihp-sg13g2/dsk_top/eco/6_final.odb' is up to date.
    make[1]: '.../dsk_plane_spare/results/ihp-sg13g2/dsk_plane/spare/6_1_fill.odb' is up to date.
    make[1]: '.../dsk_plane_spare/views/dsk_plane.lef' is up to date.

After the review of the change, ``flow/tcl/spare_place.tcl`` takes its
locked legalization from one procedure and its cell state, net pins and
nearest net from ``flow/tcl/eco_logic.tcl``. ``make spare-plane`` on those
scripts gave the same database byte for byte (sha256 8b3c1b520a7be1ea...),
and the final report and GDS stage was found up to date by its hash.

6 Top
-----

``make spare-top`` on the ECO top, with the partition's views and GDS with
spares, placed 42 islands (34 on a 242 x 210 um grid) over the top's 6,441
logic cells and stopped at the first island's clock:

::

    [INFO FLW-1101] 6441 logic cells, 42 islands, 34 on the 242 x 210 um grid and 8 for logic beyond 140 um
    [ERROR FLW-1106] No clock tree net with room within 600.0 um of island 1

Island 1 lies in plane 0's lane band beside the PLL keep-out, whose logic
is lane buffers with no register near them. The top's islands need a rule
for a spare flop far from any register, which is not yet written, and the
top with spares was not built or signed off.
