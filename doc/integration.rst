=======================================
Egress Plane Deskewer Integration
=======================================

1 Design
========

The egress plane deskewer aligns the four switch-plane slices of each 96-byte TDM cell, rebuilds
one failed data slice from the parity slice and sends one cell every four cycles to the time-slot
interchange. It runs on ``clk`` at 138.24 MHz (7.233 ns), with an APB3 slave on ``pclk`` at
50 MHz, and is built in IHP SG13G2 with the kit's standard cells and two-port SRAMs.

The top, ``dsk_top``, holds four instances of one hardened partition, ``dsk_plane``, in a row in
plane order from west to east, with the alignment controller, the merge and the registers in the
strip above planes 1 to 3. Each partition holds the lane aligners, the slice parity checker, a
deskew buffer of three SRAMs and the descriptor table. The function and the ports are given in
the specification (Egress Plane Deskewer Specification) and the interface specification (Egress
Plane Deskewer Interface).

The outlines and placements are listed below. Coordinates are in um from the lower-left corner
of the top die.

==================  ===================  ================  ====================================
Object              Size (um)            Lower left (um)   Note
==================  ===================  ================  ====================================
``dsk_top``         3340.32 x 1451.52    0, 0
``u_plane0``        790.08 x 1073.52     30.24, 330.12     raised above the keep-out
``u_plane1``        790.08 x 1073.52     860.16, 30.24
``u_plane2``        790.08 x 1073.52     1690.08, 30.24
``u_plane3``        790.08 x 1073.52     2520.00, 30.24
PLL keep-out        300 x 300            0, 0              section 7
==================  ===================  ================  ====================================

Every partition is placed in R0 with its lower-left corner on the 0.48 um Metal2 track grid, so
that each partition pin lands on a top track. The channels between neighbouring partitions are
39.84 um wide. The partition routes on Metal1 to Metal5, and its abstract obstructs Metal1 to
TopMetal1 over its whole outline. The top routes its signals on Metal2 to TopMetal1 around the
partitions, and only the TopMetal2 power straps of the top cross them.

2 Partition Pins
================

Every signal pin of ``dsk_plane`` lies on its north or south edge. The pins of each group are
placed in port order from west to east, bus bits in ascending order, and alternate between
Metal2 and Metal4. The groups are listed below.

==========  ======  ================================================  ==================  ==========
Group       Edge    Ports                                             x (um)              Pitch (um)
==========  ======  ================================================  ==================  ==========
lookup      north   ``lkp_tag``, ``lkp_vld``, ``flush``, ``rd_req``,  380.16 to 409.92    0.96
                    ``clk``, ``rst_n``, ``lkp_hit``, ``head_vld``,
                    ``lead``, ``head_tag``
corridor    north   ``rd_data``, ``rd_vld``, ``rd_err``, ``alarm``,   705.60 to 783.36    0.96
                    ``drop``, ``test_mode``, ``scan_en``,
                    ``scan_in``, ``scan_out``
lanes       south   ``rx_lane0`` to ``rx_lane3``                      438.72 to 742.08    3.84
==========  ======  ================================================  ==================  ==========

The lookup group, with ``clk`` and ``rst_n``, stands within 40 um of the middle of the north edge
(x = 395.04 um), over the descriptor table, so that the one-cycle lookup stays inside the table
band. The corridor group lies over the corridor east of the SRAM stack, between x = 705 and
787 um, where the south SRAMs' read data comes up. The lane pins start 16 um east of the parity
SRAM, with lane 0 at the west end.

The partition's abstract carries no antenna figures, while its GDS holds the metal and gates
that its signal pins join. A level that places the partition puts an antenna cell
(``sg13g2_antennanp``) beside each partition input and beside each gate input that a partition
output drives, as ``dsk_top`` does. Inside the partition, an antenna cell stands beside each SRAM
input and beside each gate input that an SRAM output drives.

The supply pins are vertical TopMetal1 straps, 4.0 um wide, over the full height of the core.
They are listed below by the x of their centres.

=====  =====  ==========  ==================================
Net    Count  Layer       Centres (um)
=====  =====  ==========  ==================================
VDD    15     TopMetal1   39.96 to 742.20, every 50.16
VSS    16     TopMetal1   14.88 to 767.28, every 50.16
=====  =====  ==========  ==================================

3 Top Pins
==========

The top pins are placed by the top floorplan script from the partition pins, so they move with
the partition abstract. The groups are listed below.

=============================  ======  ==============================================  ================
Group                          Edge    Place                                           Layers
=============================  ======  ==============================================  ================
``rx0_lane*`` to               south   directly below each partition's lane pins, at   those of the
``rx3_lane*``                          the same x                                      partition pins
``cell_*``                     north   one row at 1.92 um pitch, centred on the mean   Metal2, Metal4
                                       x of the four read data groups (about x = 1794
                                       to 2236 um)
``clk``, ``rst_n``             north   at the middle of the north edge (x = 1669.44    Metal4
                                       and 1671.36 um)
APB, ``irq``, ``test_mode``,   east    from y = 1163.82 um northward at 2.52 um pitch  Metal3, Metal5
``scan_en``, ``scan_in``,
``scan_out``
=============================  ======  ==============================================  ================

Each top lane pin lies straight below the partition pin that it feeds, so the lanes of planes 1
to 3 run north without a turn. Plane 0's lanes enter east of the keep-out and run north in the
330 um band beside it. The east pins follow the order ``pclk``, ``presetn``, ``paddr``, ``psel``,
``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``.

4 Partition Port Budgets
========================

4.1 Budgets
-----------

The partition is built and signed off against one set of port budgets that holds in all four
placed contexts. Every budget counts from the mean clock arrival at the partition's registers,
every input is driven by a sg13g2_buf_4 and every output carries 10 fF. The ``func`` budgets
are listed below.

=============================================  =====  ========  ========
Ports                                          Dir    Min (ns)  Max (ns)
=============================================  =====  ========  ========
``rst_n``                                      in     0.00      2.50
``rx_lane*``                                   in     -0.10     4.30
``lkp_tag``, ``lkp_vld``, ``flush``,           in     0.00      3.60
``rd_req``
``test_mode``, ``scan_en``, ``scan_in``        in     -0.10     4.10
``lkp_hit``, ``head_tag``, ``head_vld``,       out    0.00      5.85
``lead``
``rd_data``, ``rd_vld``, ``rd_err``            out    0.00      2.50
``alarm``, ``drop``                            out    0.00      3.00
``scan_out``                                   out    0.00      4.40
=============================================  =====  ========  ========

In ``shift`` every input and output has 0 to 25% of the 40 ns period.

4.2 Derivation
--------------

The budgets were first set from the placed top with ideal clocks and then measured again on
the routed top with sign-off's extracted parasitics and propagated clocks, each partition
represented by the timing views of its routed and repaired database
(``flow/tcl/measure_budgets.tcl``). The derivation, the figures of all four contexts and the
worst of each are in the specification (Egress Plane Deskewer Specification, section 9.1).

In short: the partition's registers see the clock 1.577 ns (slow) and 0.678 ns (fast) after
its ``clk`` pin, and the top delivers the clock to the four ``clk`` pins at 0.79 to 0.92 ns
(slow) and 0.31 to 0.38 ns (fast). An input's figure in the partition's terms is its arrival at
the pin less both. Every maximum covers the latest arrival seen, and every minimum lies at
least 0.14 ns below the earliest arrival seen, so each level repairs its own side of every
hold path. The lanes and the test inputs have a minimum of -0.10 ns, because with 0 the flat
hold check had missed by 0.034 ns on ``rx3_lane2[17]``. The lookup result must reach the north
pins within 7.233 - 0.22 - 5.85 = 1.163 ns of the partition's clock, because the controller
takes it without an input register. The top needed 5.742 ns of the 5.85 ns in plane 2's
context when the budgets were measured.

5 Clocks and Resets
===================

5.1 Clocks
----------

Both clocks come from top pins. The partition has one clock, ``clk``, which also clocks both
ports of every SRAM. The clocks are listed below.

=======  =========  =========  ==============================================
Clock    func       shift      Domain
=======  =========  =========  ==============================================
clk      7.233 ns   40 ns      partitions, controller, merge, registers
pclk     20 ns      40 ns      APB3 bridge and ``irq``
=======  =========  =========  ==============================================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in every mode, and cell and net
delays are derated by 5% early and late. ``clk`` and ``pclk`` are asynchronous. Their crossings
all pass two-flop synchronizers, and each is bounded by one core period with hold not timed.

5.2 Resets
----------

Both resets are active low and asserted asynchronously. ``rst_n`` is released through a
two-stage synchronizer on ``clk``, and a distribution register reset by the synchronized core
reset drives each partition's ``rst_n``, so all four partitions leave reset on the same edge.
``presetn`` is synchronized in the same way on ``pclk``. The effect of each reset alone is
given below.

==========================  ==================================================================
Reset asserted alone        Effect
==========================  ==================================================================
``rst_n`` (core)            Clears the datapath, the descriptor tables, the controller and
                            every register. Traffic restarts with an acquisition. The bridge
                            answers every access with ``pslverr`` until the core is out of
                            reset, and an access waiting when the reset asserted is answered
                            with ``pslverr`` and not carried out.
``presetn`` (APB)           Clears only the bridge. Traffic goes on and every register keeps
                            its value. An access that arrives before the bridge is out of
                            reset waits with ``pready`` low.
==========================  ==================================================================

In ``test_mode`` the reset wrappers take the core reset, the APB reset and the partitions'
``rst_n`` straight from the pins, past the synchronizers and the distribution register, so that
shifting never resets a flip-flop. Outside the flow the top's functional constraints hold
``test_mode`` at 0. The flow leaves it free (``DSK_TEST_MODE_FREE``), so that the reset pins'
path through this bypass is repaired against the same bound as in ``shift``.

6 Power
=======

Each partition has Metal1 rails, Metal5 straps over its SRAMs that cross their Metal4 supply
pins, and the TopMetal1 straps of section 2, which are its supply pins. The Metal1 rails join
the TopMetal1 straps directly.

The top has Metal1 rails and TopMetal1 straps in its own areas, and horizontal TopMetal2 straps
across the whole die. The TopMetal2 straps are 10 um wide and go in VSS and VDD pairs 5 um
apart, one pair in every 50 um. Wherever a TopMetal2 strap crosses a partition's TopMetal1
supply pin of the same net, the two are joined by vias, and this is the partition's only supply
connection. The top's own supply pins are its TopMetal2 straps. For IR analysis the top is fed
at TopMetal2 points on a 250 um grid, which stands for the chip's bumps.

The static drop allowance of 3% per rail is shared as 1.5% for the top and 1.5% for each
partition, because the drops of the two levels add.

7 Keep-out
==========

The south-west 300 x 300 um of the die is kept for the SerDes PLL. It holds no cells, and
Metal1 to TopMetal1 are obstructed over it. Only the TopMetal2 power straps cross it.
Plane 0 is raised to y = 330.12 um so that it clears the keep-out, which leaves 347.76 um above
planes 1 to 3 for the top logic and the read buses.

8 Scan and Test
===============

Scan is full, and no chain mixes clocks. The chains of both levels are stitched by location
after global placement, and the flow gives the last flop of each chain its own buffer to the
``scan_out`` pin. The chains are listed below.

==========  =========================  =========================  ===========================
Level       Chain                      Ports                      Flip-flops
==========  =========================  =========================  ===========================
partition   0 and 1                    ``scan_in[1:0]``,          every flip-flop of the
                                       ``scan_out[1:0]``          partition, all on ``clk``
top         0 to 7                     ``scan_in[7:0]``,          the partitions' chains,
                                       ``scan_out[7:0]``          plane *p* on bits 2\ *p*
                                                                  and 2\ *p* + 1
top         8                          ``scan_in[8]``,            the top's ``clk`` flip-flops
                                       ``scan_out[8]``
top         9                          ``scan_in[9]``,            the ``pclk`` flip-flops
                                       ``scan_out[9]``
==========  =========================  =========================  ===========================

The partition's chains hold 996 and 997 flops, and the top's own chains 887 (chain 8) and 69
(chain 9). These are the shifts of ``make scanshift`` on release 1.2's partition and of ``make
scanshift-top`` on its final top.

No chain ends on the first stage of a synchronizer, so that the capture at ``scan_out`` never
crosses clocks. ``scan_en`` and ``test_mode`` are both 0 in functional use and both held at 1
for the whole shift, with both clocks at 25 MHz. ``scan_en`` is the test enable of every clock
gate and holds the SRAM memory enables low. The partition has no load on ``test_mode``, which
it keeps so that all four instances share one test interface. In ``func`` the top's scan ports
on ``clk`` have 25% of 7.233 ns (1.81 ns) and ``scan_in[9]`` and ``scan_out[9]`` have 25% of
the ``pclk`` period (5.00 ns).

9 Timing Views and Corners
==========================

The partition's Liberty views are written from its repaired final database, one corner in each
session. A session must hold one corner only, because with several loaded the fast view would
take the slow corner's clock-to-output and hide hold at the top. Each view is timed on the flow's
extracted wires with the committed ``func`` constraints. The clock port is left undriven there,
because a view would carry the driver's delay into every arc. The abstract LEF is written in the
slow session. The corners are listed below.

======  =================  =================  ===========  ======================  ==============
View    Cells              SRAMs              Wire scale   Liberty                 SPEF
======  =================  =================  ===========  ======================  ==============
slow    slow_1p08V_125C    slow_1p08V_125C    1.12         ``dsk_plane_slow.lib``  slow_1p08V_125C
typ     typ_1p20V_25C      typ_1p20V_25C      1.00         ``dsk_plane_typ.lib``   none
fast    fast_1p32V_m40C    fast_1p32V_m55C    0.88         ``dsk_plane_fast.lib``  fast_1p32V_m40C
======  =================  =================  ===========  ======================  ==============

The flow and sign-off both extract nominal wires, and the capacitance is scaled by 1.12 at the
slow corner and 0.88 at the fast one. Sign-off writes the scale into the ``*C_UNIT`` line of
each SPEF (1.12 PF and 0.88 PF), and the views apply the same scale, so a reader of the handed-off
SPEF must honour ``*C_UNIT``. The kit has no fast cell view at -55 C, so the fast corner takes
the cells at -40 C and the SRAMs at -55 C.

Both levels are timed in two modes, ``func`` and ``shift``, each from its own SDC file. The SDC
files source the sign-off tool's clock-arrival procedures (``/opt/signoff/sdc.tcl``, procedure
``at_mean_arrival``), which must be present where the files are read. Flat timing links the
four partition netlists into the top's netlist, reads each level's own SPEF and times both
modes at the slow and fast corners, one session each.

10 Hand-off Set
===============

``make handoff`` copies the finished files into ``build/handoff/base``. The files are listed
below.

=============================================  ====================================================
File                                           Contents
=============================================  ====================================================
``dsk_plane/dsk_plane.gds``                    partition layout, from the repaired final database
``dsk_plane/dsk_plane.lef``                    partition abstract
``dsk_plane/dsk_plane_<view>.lib``             partition timing views, slow, typ and fast
``dsk_plane/dsk_plane.v``                      partition netlist as sign-off wrote it
``dsk_plane/dsk_plane_<corner>.spef``          partition parasitics as sign-off wrote them, at
                                               slow_1p08V_125C and fast_1p32V_m40C
``dsk_plane/dsk_plane_<mode>.sdc``             partition constraints, func and shift
``dsk_top/dsk_top.gds``                        top layout, from the repaired final database
``dsk_top/dsk_top.v``                          top netlist as sign-off wrote it
``dsk_top/dsk_top_<corner>.spef``              top parasitics, the same two corners
``dsk_top/dsk_top_<mode>.sdc``                 top constraints, func and shift
``flat/<mode>/<corner>/<check>.rpt``           flat timing reports, setup and hold, both modes,
                                               slow and fast
``SOURCES``                                    the source of each file, and whether the set was
                                               compared with the sign-off reports
``MANIFEST``                                   SHA-1 of every other file, in ``sha1sum`` format
=============================================  ====================================================

Every input must exist and hold something, otherwise the target lists each missing one and
fails without writing a set. The GDS and SDC files of each level, and the partition GDS and
Liberty views that the top's run read, must also match the hashes that the sign-off run
recorded in its ``report.json``, so that the netlist and SPEF of a set belong to its GDS. A set
is built beside its folder and replaces the old set only when complete. ``HANDOFF_MATCH=no``
leaves out the comparison for trial sets, and ``SOURCES`` then says so.

The source of every file is a make variable (``HANDOFF_BASE_*``). The set takes the flow's final
databases, ``build/flow/dsk_plane/views``, ``build/signoff/dsk_plane``, ``build/signoff/dsk_top``,
``build/flat/run`` and ``constraints``.

11 Rebuilding
=============

Each level is rebuilt from the checkout with the make targets below. A stage is redone when the
content of its inputs changes, so a kept ``build`` folder is reused safely.

==========================================  ====================================================
Command                                     Does
==========================================  ====================================================
``make repair-plane``                       partition through synthesis, placement, clock tree,
                                            routing and the repair on extracted wires
``make plane-views``                        the repaired partition's abstract and its three
                                            timing views
``make repair-top``                         top to its repaired GDS on the partition's views
``make signoff``                            both levels to GDS, then both sign-off
                                            configurations and every own check (scan shift,
                                            reset simulation, handshake simulation, floorplan,
                                            lookup path, summed IR drop, flat timing, antenna
                                            ratio on both GDS files)
``make flat-timing``                        flat timing alone, on both sign-off runs
``make handoff``                            the hand-off set of section 10
==========================================  ====================================================

``make signoff`` runs every check even when one fails, and fails at the end if any did. The
top's sign-off reads the partition's, so the two run in turn. On commit 8061516 the partition's
took 10 minutes and the top's 2 h 47 min, most of it in the latch-up part of the kit's extra DRC
deck, which runs on one core.

12 Open Items
=============

Release 1.2, laid out again on commit 8061516, passed the recorded sign-off runs of both levels
on that commit, and ``make handoff`` builds its set from them (HANDOFF PASS, 25 files, on those
runs). No ``make signoff`` from a clean clone has been run on it yet (README, Status), so release
1.0, built from commit e6eb331, remains the release that such a run signed off. The figures of
the block (slack, IR drop, utilization) are those of the runs that the README names, and no final
slack is given here.

The partition now meets the lookup result's output budget (section 4.2) by 0.430 ns, and the
tight side of that interface is the top's.
