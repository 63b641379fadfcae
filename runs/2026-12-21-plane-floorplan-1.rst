Plane partition floorplan, first synthesis
==========================================

The first synthesis of the plane partition sized its outline, and the first
floorplan runs settled the power grid and the tie cells. The core width stays
at 784.32 um, so that the north pin window of 715 to 785 um lies in the
corridor east of the SRAM stack, and the height follows from the area.

1 Outline
---------

With ENTRIES = 48 the partition synthesized to 8,514 cells and 162,198 um2 of
standard cells (scan flops included), for a 975.24 um tall core. The RTL then
moved to ENTRIES = 64, and the second synthesis gave the outline now in use::

    Standard cells               11395
    Standard-cell area um2       208609
    Macro area um2               250054
    [INFO IFP-0104] Effective utilization:                0.549
    Design area 451650 um^2 54% utilization.

The area at floorplan is counted after the synthesis buffers are removed and
each tie cell serves up to eight loads, which is 54.0% of a 784.32 x 1065.96 um core in a
790.08 x 1073.52 um die.

2 Power grid
------------

Metal5 straps over the whole core, as first planned, stopped the grid
generator::

    [WARNING PDN-0178] Remaining channel (2.8800, 7.3400) - (787.2000, 22.9000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the Metal1 rails, so the rails between two straps have
no crossing to connect to, and the generator cannot fill those channels. The
Metal5 straps now run only over the SRAMs, in a macro grid that crosses their
Metal4 supply pins, and the rails join the TopMetal1 straps directly. Both
nets then pass check_power_grid.

3 Tie cells
-----------

Every flop of the kit has a reset pin, so each flop without a reset held its
pin high with a tie cell of its own::

    [INFO RSZ-0042] Inserted 486 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 1617 tie sg13g2_tiehi instances.

repair_tie_fanout ignored -max_fanout 8, so the flow now splits each tie net
itself, in name order, so that the bits of one register share a cell.

The table below gives the figures at floorplan, with ENTRIES = 48.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Tie cells                     2,103       262
Standard-cell area (um2)      175,822     162,476
Utilization at the start (%)  55.7        53.9
============================  ==========  ==========

Not checked in these runs: IR drop of the reduced Metal5 grid, which is judged
only after routing.
