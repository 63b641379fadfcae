Plane partition clock tree and global route, first trial
========================================================

The placed plane partition (run i of the second placement record) was taken
through the clock tree and global routing at 7.233 ns, to learn what the next
stage needs. Detailed routing was not started. Trials a to f below started
from the same placed database.

1 Clock tree
------------

The tree builder makes two trees from the clock port: one for the SRAMs'
clock pins and the 72 clock gates (76 sinks, five buffers deep), and one for
the free registers (700 sinks, eight to nine buffers deep). Below each gate it
builds a branch of two or three levels. The table below gives the clock
arrival at the sinks, the mean of early and late, after the tree and its
repair (trial e, parasitics from placement).

=====================  ======  =====  ========  =========  ========
Sinks                  Corner  Count  Min (ns)  Mean (ns)  Max (ns)
=====================  ======  =====  ========  =========  ========
Free registers         slow      626     1.506      1.660     1.828
Free registers         fast      626     0.795      0.884     1.026
Gated registers        slow     1336     1.622      1.699     1.769
Gated registers        fast     1336     0.819      0.859     0.901
SRAM clock pins        slow        6     1.637      1.661     1.706
SRAM clock pins        fast        6     0.847      0.849     0.851
=====================  ======  =====  ========  =========  ========

The registers' arrivals spread by 0.32 ns at the slow corner. The clock
port's driver takes 0.32 ns of the insertion delay there. The stock skew
report reads 0.97 ns, because it takes the gates' clock pins (1.0 ns) as
sinks. Before any repair the step's report gave a setup WNS of -1.63 ns and
a TNS of -21.68 ns.

The hook flow/dsk_plane/cts.tcl ran as found in trial a. It reads the
constraints again with ``::clock_tree_built`` set, so that the port budgets
count from the built tree's mean arrival, and repairs setup, then hold. Hold
repair inserted 167 to 177 delay cells, about half of them in the pin
channel, and met the 0.05 ns margin at the fast corner, the SRAM write pins
included (-0.27 ns at placement)::

    final |  0 | 177 |  0 | +0.6% |  0.050 | 0.000 | u_aligner.lane_body[33]$_DFF_P_/D

In trials b and c the setup repair strung sixteen single buffers
(rebuffer7303 to rebuffer7318) into the table's valid logic, and the path
from u_table.match_first[62] to u_table.valid[38] ended at -0.216 ns. The
hook now repairs setup without the buffering moves, as the placement repair
does, and sizes once more after legalization, which moves repair cells by up
to 110 um. Setup then ended at -0.001 ns, with hold at +0.031 ns.

The tag lookup (u_table.lookup_tag to u_table.match_first) ends at +0.010 ns
in trial e. It pays for skew: its launch register is clocked among the
latest sinks and its capture register among the earliest, which costs the
path 0.18 ns after reconvergence pessimism::

    1.730    1.730   clock network delay (propagated)          launch
    1.456    8.689   clock network delay (propagated)          capture
                     0.010   slack (MET)

The other near misses are ``scan_en`` into scan enables and gate enables,
through a ten-buffer fanout tree. ``scan_en`` is free in the flow's
constraints so that shift paths get hold repair, and sign-off holds it by
case analysis in ``func``, so these paths are the flow's own.

2 Global route
--------------

Global routing failed with congestion (GRT-0116) in every trial. Average
usage is 34 to 38%, and the overflow lies almost wholly in tiles of zero
capacity over the SRAMs, vertical over the data low and parity SRAMs. Trial
a gave::

    Metal2           67881         38690           57.00%             0 /  2 / 406
    Metal3          109094         56176           51.49%             3 /  1 / 187
    Metal4          112062         44533           39.74%             1 /  2 / 1033
    Metal5          147308         26132           17.74%             3 /  1 / 149
    Total           436345        165531           37.94%             7 /  6 / 1775

The pin channel opens only to the east, and nothing crosses an SRAM from
south to north, since Metal1 to Metal4 are blocked over it and Metal5 runs
across. After the tree 227 nets join a pin in the channel to one outside
it, and every one of them passes the channel's mouth. The 60 um of channel
hold about 170 horizontal tracks on Metal3 and Metal5 at the adjustments of
the floorplan, and the channel's own 500 nets use some of them. The mouth's
tiles ran at 26 of 21 tracks, and the router sent 54 nets (write data from
the aligner, byte errors, the parity SRAM's shared addresses and enables)
straight over the data low SRAM, each through 15 tiles of zero capacity. The
north corridor and the north pins showed no overflow.

The nets that cross are the data SRAMs' write data (64) and read data to
the north pins (72 with status), the addresses and enables that the data
SRAMs share with the parity SRAM at the bottom of the stack, and cells that
the placer drew into the channel although they serve the north pins or the
logic below: the lookup tag's input buffers, the alarm, lead, head valid and
eviction registers, and the parity SRAM's read registers. The first three
groups alone come to about 160.

3 Fixes
-------

Two hooks were added to config.mk. Both are read only by the tree and
global-route steps (ORFS erases them in synthesis, floorplan and placement).

``PRE_CTS_TCL = flow/dsk_plane/clear_channel.tcl``
    moves a cell out of the channel, to the centroid of its pins outside,
    where that makes its nets cross the mouth fewer times. A cell joined to
    an SRAM pin in the channel stays. It moved 13 cells.

``PRE_GLOBAL_ROUTE_TCL = flow/dsk_plane/grt.tcl``
    keeps back 0.05 of Metal5 in place of 0.20. Metal5 carries no cell pins
    and was 18% used.

Trial d also moved the cells whose moves gained nothing, so that chains
could follow. It moved 354 cells and made 272 crossings out of 227. Trial f
regrouped the tie loads of the SRAM pins in the channel by position, eight
to a net, because the name-ordered groups spanned the whole pin row (84 nets
over 30 mm of track). It cut routing demand by 3% but left the overflow at
1501, so it was dropped.

The table below gives each trial. Setup is at the slow corner and hold at
the fast corner, after the tree's repair, with parasitics from placement.

=====  ===================================  ========  ========  ========  ========
Trial  Change                               Setup     Setup     Hold      Global
                                            WNS (ns)  TNS (ns)  WNS (ns)  overflow
=====  ===================================  ========  ========  ========  ========
a      hooks as found                       -0.021    -0.175    +0.050    1775
b      Metal5 0.05, 7 cells moved           -0.216    -0.669    +0.031    1546
c      crossing count rule, 13 cells        -0.216    -0.669    +0.031    1431
d      neutral moves too, 354 cells         n/a       n/a       n/a       5225
e      c, setup without buffering           -0.001    -0.001    +0.031    1509
f      e, SRAM tie loads by position        -0.001    -0.001    +0.031    1501
=====  ===================================  ========  ========  ========  ========

Trials c and e differ in overflow by no more than route noise, since the
repair left a slightly different netlist.

4 Timing at global route
------------------------

The flow's global-route step repairs only after an incremental route, which
stops on the same congestion, so no trial reached a repaired global route.
The tree's database of trial e was therefore routed again with the
congestion allowed and timed on those parasitics without repair. The table
below sets it against the tree.

===================  ==============  ==============
Figure               After the tree  Global route
===================  ==============  ==============
Setup WNS, slow      -0.001 ns       -0.959 ns
Setup TNS, slow      -0.001 ns       -57.327 ns
Hold WNS, fast       +0.031 ns       -0.280 ns
Hold TNS, fast       0.000 ns        -2.672 ns
Tag lookup, slow     +0.010 ns       -0.918 ns
Slew violations      3               39
===================  ==============  ==============

The worst setup path runs from u_table.valid[24] to u_table.head_tag[7]. An
sg13g2_a22oi_1 drives 0.092 pF at 1.2 ns of slew there, and the lookup has an
sg13g2_o21ai_1 on 0.058 pF at 0.57 ns, both long routed wires that the
repair at global route would buffer. The slew violations are mostly on SRAM
address and enable pins (B_ADDR[7] at 0.95 ns against 0.60), whose nets go
round the stack. The hold miss is the data high SRAM's write data. The SRAMs'
clock pins arrive at 0.88 to 1.12 ns at the fast corner, against 0.85 ns
from placement, because the clock's route into the channel is longer than
estimated, while the write registers stay at 0.82 ns::

    0.820    0.820   clock network delay (propagated)     write_word[63]
    1.176    1.176   clock network delay (propagated)     A_CLK
                    -0.280   slack (VIOLATED)

5 Next run
----------

The channel, not the tree, decides the next stage. The next placement should
keep cells that do not serve the data SRAMs out of the pin channel (a
region or blockage in the floorplan, in place of clear_channel.tcl), and the
crossings must fall below the mouth's capacity. Either the channel grows to
about 80 um, which gives some 50 more tracks, or the nets that need not pass
the mouth are taken off it, chiefly by giving the parity SRAM its own copies
of the address and enable registers below the stack. Global route then has
to reach its repair, and the SRAM write pins need their hold repaired again
on routed parasitics.

At the tree, the tag lookup would gain up to 0.18 ns from a later clock on
the match_first registers or an earlier one on lookup_tag, and the
``scan_en`` tree could be held by case analysis in the repair hook alone.

6 Open
------

- No global route passed, so no repaired figure at global route exists, and
  the timing in section 4 comes from a route with 1,400 to 1,500 overflows.
- Detailed routing, antenna repair and sign-off were not run.
- The port-group slacks (lookup result to the north pins) were not
  reported after the tree.
- clear_channel.tcl moves placed cells after placement, so its cells were
  legalized by up to 240 um. It should go once the placement keeps the
  channel clear.
