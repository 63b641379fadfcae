Top placement on the partition's abstract
=========================================

The top is placed through detailed placement with the four partitions as one
hard block, read from the LEF and the three timing views written from the
placed partition, one corner in each session. Setup is timed at the slow
corner and hold at the fast corner, with estimated parasitics and ideal
clocks.

1 Faults met on the way
-----------------------

Each of the runs below stopped, and the fix followed it.

- Synthesis stopped on the partition's own units, which the top's file list
  carries for simulation::

      rtl/dsk_sram_2p_256x32.sv:25:3: error: unknown module 'RM_IHPSG13_2P_256x32_c2_bm_bist'

  The top now reads its own units and the common package and clock gate
  wrapper only, and the partition comes from its timing view.
- Flat synthesis merged the four equal partition reset registers into one
  (u_rst_plane3.released alone was left). dsk_rst_dist is kept as a module
  through synthesis, so that each partition keeps its own register.
- Regions of 80 x 40 um for those registers made the placer diverge::

      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The registers and their test bypass are now fixed on the row above each
  partition's rst_n pin instead. The macro placer refuses fixed cells
  (MPL-0050), so this is done at the tapcell step.
- The merge and register regions had edges off the site grid, and 63 cells
  straddled them after legalization (DPL-0008). Region edges are now moved
  onto the site and row grid.

2 Results
---------

The table below gives the placed figures. Run a used the partition of
placement run e, run b the partition with the port budgets set from run a's
boundary (see section 3), runs c and d the partition of placement run f, and
run e that of run i, the final one.

=====  ===================  =========  =========  =========  ========  ===========
Run    Repair               Setup WNS  Setup TNS  Hold WNS   Cells     Area (um2)
=====  ===================  =========  =========  =========  ========  ===========
a      sizing only          +0.122     0.000      +0.061     5,750     101,603
b      sizing only          +0.079     0.000      +0.063     5,669     100,714
c      sizing only          -1.070     -8.856     +0.060     5,693     101,412
d      sizing, then buffer  +0.129     0.000      +0.060     5,704     101,547
e      sizing, then buffer  +0.111     0.000      +0.060     5,676     100,888
=====  ===================  =========  =========  =========  ========  ===========

In run c one merge XNOR, which the kit offers in one size only, drove 146 fF
of wire into a cell output register::

     1    0.146    1.878    1.593    4.330 ^ _4153_/Y (sg13g2_xnor2_1)
                                    -1.070   slack (VIOLATED)

Sizing cannot mend that, so repair_placed.tcl now gives the paths still
failing a second pass that may buffer them. It added 11 buffers (run d). The
partition meets after sizing and never takes the second pass.

The worst setup path of run b is a clock crossing, scan_en into the pclk
domain's prdata register, bounded by the 7.233 ns maximum delay. Within clk,
the worst paths are the merge's rebuild into cell_data (+0.16 ns in run a)
and the release loop from plane 0 (u_plane0/head_tag[0] to
u_ctrl.lkp_tag[8], +0.31 ns), whose acquisition logic takes 4.3 ns of the top
after 1.17 ns of wire from plane 0.

3 Partition budgets
-------------------

The arrival at every partition input and the time the top spends after every
partition output were measured in all four contexts of run a. Four of the
first budgets did not hold there::

    IN  u_plane0 lookup  max 3.353 ns (u_plane0/lkp_tag[4])
    IN  u_plane0 test    max 3.825 ns (u_plane0/scan_en)
    OUT u_plane0 result  top side 6.115 ns (u_plane0/head_tag[0])
    OUT u_plane0 scan    top side 4.246 ns (u_plane0/scan_out[1])

The table below gives the budgets before and after, in ns.

============================================  ======  =====
Ports                                         Before  After
============================================  ======  =====
lkp_tag, lkp_vld, flush, rd_req (input)       2.50    3.60
scan_en, scan_in, test_mode (input)           3.60    4.10
lkp_hit, head_tag, head_vld, lead (output)    4.50    5.95
scan_out (output)                             3.60    4.40
============================================  ======  =====

Plane 0 is the worst context for every interface but the read data, where
plane 3's run to the merge is the longest. The lookup result output leaves
the partition about 1.1 ns from its clock, of which its placed view uses
0.81 ns. Measured again on run e, every budget holds in all four contexts,
the closest being the lookup inputs (3.380 ns against 3.60) and the scan
outputs (4.345 ns of top use against 4.62).

Not checked: the clock trees of both levels, and flat timing across them.
