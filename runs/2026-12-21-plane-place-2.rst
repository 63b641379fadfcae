Plane partition placement, the checker by the south edge
========================================================

The specification's floorplan puts the lane aligner and the slice parity checker along the south
edge, with room beside the checker for a later change to its alarm. Left to
itself the placer keeps the aligner by the lane pins (its named flops have
their centroid at 325, 125 um) but spreads the checker's 27 flops over the
lower half (centroid 167, 410 um), and draws the alarm register into the
SRAM pin channel, next to the north pins it drives.

1 Runs
------

Run g held the aligner and checker flops in an inclusive region along the
south edge (250 um to the east edge, 280 um high). The legalizer then left
seven cells one database unit off their sites beside the low-density area::

    [WARNING DPL-0006] Site aligned check failed (7).
    [ERROR DPL-0033] detailed placement checks failed.

The blockage edges lay between two sites. Region and blockage edges are now
moved inwards onto the site and row grid. Run g, and run h with the checker
alone in the region, then placed legally but missed the setup target on the
one-cycle tag lookup (u_table.lookup_tag to u_table.match_first), because
legalization after the second, buffering repair pass undid most of it::

    final |  0 |  61 |  150 |  0 |  52 | +0.4% | -0.348 | ...  (repair, run h)
    Setup WNS, slow (ns)       -1.071                          (placed, run h)

The region is left out again, and the low-density area stays at the west end
of the lane pins. Run i is that floorplan, with the snapped blockage edges.

2 Results
---------

The table below gives the figures of these runs against run f.

=====  ======================  =========  ==========  =========  ========
Run    Floorplan               Setup WNS  Setup TNS   Hold WNS   Cells
=====  ======================  =========  ==========  =========  ========
f      no region               +0.004     0.000       -0.251     13,800
g      aligner and checker     -0.802     -36.746     -0.265     n/a
h      checker                 -1.071     -57.029     -0.257     n/a
i      no region               +0.050     0.000       -0.268     13,700
=====  ======================  =========  ==========  =========  ========

Runs d to i differ from each other by little more than placement noise, and
the lookup moved by over 1 ns between them. In run i it runs from
u_table.lookup_tag[1] to u_table.match_first[2] through 37 cells (the
register, 8 buffers on the tag's fanout and 28 logic levels), with 6.582 ns
of arrival against 6.632 ns required. It has no margin at placement,
and it is the path to watch through the clock tree and routing.

Open: the checker's place is not held, so the room kept for the change to
its alarm lies by the lane pins rather than beside its flops.
