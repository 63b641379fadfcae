Plane partition placement, setup repair
=======================================

The partition is placed through detailed placement and timed with parasitics
estimated from placement, setup at the slow corner and hold at the fast
corner, with the 5% derates and the uncertainties of the mode's constraints.
The target for placement is a setup slack of -0.36 ns or better.

1 Runs
------

The stock flow repairs only slew, capacitance and fanout before the clock
tree, so the first runs left setup to the timing-driven placer. Two runs of
the same RTL (ENTRIES = 48) gave +0.242 ns and then -0.397 ns, after the tie
cells each served eight loads, on the one-cycle tag lookup::

    Startpoint: u_table.lookup_tag[3]$_DFF_P_
    Endpoint: u_table.match_first[41]$_DFF_P_
     6    0.086    0.547    0.588    1.083 ^ place3595/X (sg13g2_buf_1)
                                    -0.397   slack (VIOLATED)

Setup is now repaired on the legal placement (repair_placed.tcl), and the
cells are legalized again. With the stock move sequence the repair strung
sixteen single buffers onto a side input of the lookup::

     1    0.006    0.055    0.175    1.020 ^ rebuffer7372/X (sg13g2_buf_1)
     ...
     1    0.004    0.039    0.100    2.587 ^ rebuffer7357/X (sg13g2_buf_1)
                                    -0.060   slack (VIOLATED)

The buffering moves are left out now, and sizing, pin swaps, cloning and load
splitting alone reach the target with ENTRIES = 64.

2 Results
---------

The table below gives the placed figures of each run.

=====  ========  ===============  =========  ==========  =========  ========  ==========
Run    Entries   Repair           Setup WNS  Setup TNS   Hold WNS   Cells     Area (um2)
=====  ========  ===============  =========  ==========  =========  ========  ==========
a      48        none             +0.242     0.000       -0.270     11,737    188,681
b      48        none             -0.397     -9.008      -0.277     9,890     175,561
c      48        with buffering   +0.059     0.000       -0.261     10,340    180,164
d      64        with buffering   -0.060     -0.324      -0.260     13,723    229,975
e      64        sizing only      +0.019     0.000       -0.260     13,699    229,843
=====  ========  ===============  =========  ==========  =========  ========  ==========

Run a still had a tie cell for every load. Runs d to f use the outline of
790.08 x 1073.52 um, whose utilization is 54.0% at the start and 57.6% once
placed and repaired. Run f has the port budgets set from the top's contexts,
and every port group meets them (lkp_hit is the closest, at +0.144 ns).

The worst setup path of run e runs from the lookup result to the descriptor
valid bits (u_table.match_first[63] to u_table.valid[1]), through 48 cells
and 6.64 ns of arrival against 6.66 ns required. That of run f is the
one-cycle tag lookup itself (u_table.lookup_tag[1] to
u_table.match_first[27]): 34 cells, of which 28 are logic levels and five
are fanout buffers on the tag, and 6.58 ns of arrival against 6.58 ns
required.

3 Hold
------

Hold is reported and not repaired. The worst is the SRAM write data at the
fast corner (u_buffer.write_word[42] to A_DIN of u_data_high, -0.260 ns, with
a library hold time of 0.344 ns), as expected before the delay cells in the
pin channel. The clock is ideal at placement, so the figure will move with
the tree.

Not checked: routing, and timing with the built clock tree.
