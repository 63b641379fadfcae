# Egress plane deskewer

The egress plane deskewer of a SONET cross-connect fabric interface, in IHP SG13G2 at
138.24 MHz. It aligns the four switch-plane slices of each 96-byte TDM cell by frame tag,
rebuilds one failed data slice from the XOR parity slice, and sends one cell every four cycles
to the time-slot interchange. It is built as four instances of one hardened plane partition,
`dsk_plane` (three two-port SRAMs each), and a top, `dsk_top`, with the alignment controller,
the merge and the APB3 registers.

<img src="runs/dsk_top_final.png" alt="Routed top" width="480"> <img src="runs/dsk_plane_final.png" alt="Routed plane partition" width="150">

The routed top (four partitions, the controller, merge and registers above planes 1 to 3) and
one routed partition (table band above the SRAM stack, lane logic below it), from the recorded
run's databases (`make pictures-final`).

## Targets

The tables give release 1.0, the latest release; the figures of release 1.1 so far are under
Status. Each figure names the run that made it. The recorded sign-off run of the frozen design is
`make signoff` on commit 0f398b1; its figures are in `runs/signoff.csv`, and the release runs of
the same build held them (check `record`). Figures of the top rest on the partition's timing views (an
abstract) and are confirmed by flat timing over both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cell throughput | at most 4.0 cycles per cell | 4.0 | recorded sign-off run of the partition (goal `bench_cycles_per_cell`) |
| Latency, aligned lanes and planes | at most 16 cycles | 13 | same run (goal `bench_latency_cycles`) |
| Latency, worst lane skew | at most 16 cycles | 15 (14 to 15 over 288 cells) | `+test=lanes` in the recorded sign-off run of the top (bench log) |
| Partition area | at most 850,000 um2 | 848,167 um2 (790.08 x 1073.52 um) | recorded sign-off run of the partition (goal `die_area_um2`) |
| Top area and aspect | at most 5,010,000 um2, width over height 1.8 to 2.4 | 4,848,542 um2, 2.30 (3340.32 x 1451.52 um) | recorded sign-off run of the top (goals `die_area_um2`, `die_aspect`) |
| Partition utilization at the start | 54% | 53.2% | `make fpcheck-final` in the recorded `make signoff` run |
| Channels between partitions | at most 40 um | 39.84 um | `make fpcheck-final` in the recorded `make signoff` run |
| Tag lookup in one cycle | register to register at the slow corner | +0.396 ns, 24 cells deep, no exception | `make lookup-check` in the recorded `make signoff` run |
| Setup and hold, extracted, both modes, partition | no negative slack | setup +0.002 ns (lookup result output budget; +0.207 ns inside), hold +0.052 ns | recorded sign-off run of the partition |
| Setup and hold, extracted, both modes, top | no negative slack | setup +0.100 ns (merge rebuild), hold +0.088 ns, recovery in `shift` +1.502 ns | recorded sign-off run of the top |
| Flat timing across both levels | no negative slack | setup +0.100 ns, hold +0.052 ns (`func`); setup +0.666 ns, hold +0.052 ns (`shift`) | `scripts/flat_timing` on the recorded sign-off runs (runs/2026-12-22-top-route-2.rst) |
| Static IR drop | 1.5% per level, 3% in all | partition 0.18% (VDD) and 0.12% (VSS), top 0.13% and 0.99%, so 0.31% and 1.11% in all | `make ir-sum-check` on the recorded sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% (535 lines, 212 branches) | recorded sign-off run of the top |
| Mutants, partition | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor is equivalent, design review section 4.1) | recorded sign-off run of the partition |
| Mutants, top | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (the survivor is not killed, design review section 4.2) | recorded sign-off run of the top |

The ECO's figures are those of the ECO partition's recorded sign-off run on commit 787bca8, of
the ECO top's recorded sign-off run on commit 4fdb08d, and of the own checks run on the
same databases (runs/2026-12-23-eco-3.rst).

| Target | Limit | Measured, ECO | Run |
|---|---|---|---|
| Cells added or changed | at most 3% of the partition's cells | 0.97% (128 added, 6 resized, 0 moved, 0 removed, of 13,795) | recorded ECO partition run (goal `eco_changed_pct`) |
| Frozen partition | pins, pin order, outline, placement, logic, clock tree | all held; the 31 new flops, their 4 clock buffers, the alarm register's input and the flop where the chain takes them in excepted by name | same run (check `frozen`) |
| Frozen top | pins, pin order, outline, placement, logic, clock tree | all held; the 8 new flops, their clock buffer, the read data registers of STATUS bits 24 to 27 and the flop where the chain takes them in excepted by name | recorded ECO top run (check `frozen`) |
| Setup and hold, extracted, both modes, partition | no negative slack | setup +0.0017 ns (lookup result output budget, as signed off), hold +0.052 ns | recorded ECO partition run |
| Setup and hold, extracted, both modes, top | no negative slack | setup +0.131 ns, hold +0.088 ns | recorded ECO top run |
| Clock slew at the typical corner, top | at most 150 ps | 84.96 ps | recorded ECO top run (check `clocks`) |
| Flat timing across both ECO levels | no negative slack | setup +0.130 ns, hold +0.052 ns (`func`); setup +0.190 ns, hold +0.052 ns (`shift`) | `make flat-timing-eco` on commit 8bc84c1 |
| Static IR drop | 1.5% per level, 3% in all | partition 0.18% (VDD) and 0.12% (VSS), top 0.13% and 0.99%, so 0.31% and 1.11% in all | `make ir-sum-check-eco` on the recorded ECO runs |
| Coverage of the change | 90% of lines and branches | 100% and 100% | recorded ECO top run |
| Mutants of the change | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (whole design); 27 of 30 and 19 of 20 (partition draw); 28 of 30 and 19 of 20 (top draw); survivors in design review section 4.3 | the three draws of `make eco-mutants`, run on commit a64ec5f |
| Scan shift | every chain | both partition chains (981 and 1,012 flops) and the top's ten chains (the top's own 874 and 69), 0 wrong bits | `make eco-plane-scan`, `make scanshift-top-eco` on commit 8bc84c1 |

## Releases

Each release is named by the commit that holds it. Tags are not kept with the repository.

| Release | Commit | Holds | Sign-off runs |
|---|---|---|---|
| 1.0 | e6eb331 | the frozen design and the repeated frame tag change as an ECO on it, at both levels | recorded: `dsk_plane` and `dsk_top` on 0f398b1, `dsk_plane_eco` on 787bca8, `dsk_top_eco` on 4fdb08d; `--release` for all four, the last on 5274bbf; `make signoff` from a clean clone of 5274bbf |
| 1.1 | not yet released | release 1.0 with spare cells at both levels, and revision 2 made in metal only on them | in progress, see Status |

An earlier release is built from its commit: `git checkout COMMIT` and `make signoff` in a clean
clone, with an empty `build/`. A later checkout still rebuilds release 1.0 with `make signoff`,
because the frozen design's and the ECO's RTL, scripts and stage inputs are kept as they were;
the ECO stages now hash their start databases by content, which gives the same databases.

### Release 1.0

Release 1.0 (commit e6eb331) is the frozen design and the repeated frame tag change as an ECO on
it, each signed off at both levels by its recorded sign-off runs, and `signoff run --release`
passes for all four sign-off configurations.

- Frozen design: `make signoff` on commit 0f398b1 gave SIGNOFF PASS for `dsk_plane` and
  `dsk_top`, and every own check passed (scan shift of both levels, four-state reset simulation,
  floorplan and channels, lookup path, summed IR drop, flat timing). Its figures are recorded in
  `runs/signoff.csv`. `signoff run --release`, run on the same build (the frozen design's inputs
  are unchanged since 0f398b1, and every stage was found up to date by its input hashes), passed
  for `dsk_plane` (30 checks) and `dsk_top` (31 checks, DRC with the kit's extra rules clean in
  3 h 25 min beside the ECO runs). The own checks, run again on that build, all passed.
- ECO: `make eco-plane` takes the change into the signed-off partition with every signed-off cell
  in place (0 moved, 0.97% of the partition's cells added or resized), and `make eco-top` takes the
  top's part of it into the signed-off top in the same way, on the ECO partition's views and GDS
  (runs/2026-12-23-eco-3.rst). `signoff run signoff/dsk_plane_eco.toml --record` on commit 787bca8
  gave SIGNOFF PASS (30 checks), and `signoff run --release` on commit 91f107e passed with 31;
  `make eco-plane` on the committed scripts gives the same layout, cell for cell. `signoff run
  signoff/dsk_top_eco.toml --record` on commit 4fdb08d gave SIGNOFF PASS (31 checks, DRC with the
  kit's extra rules clean in 3 h 11 min beside another run). `signoff run --release` for
  `dsk_top_eco` on commit 5274bbf passed with 32 checks, `record` among them (2 h 24 min, DRC
  clean), on a database byte for byte equal to the recorded run's
  (runs/2026-12-23-release-1.rst). The ECO's own checks all passed on the same databases (scan
  shift of both levels, reset simulation, floorplan, lookup path, summed IR drop, flat timing),
  and `make handoff HANDOFF_SET=eco HANDOFF_ECO_PLANE_SIGNOFF=build/signoff/dsk_plane_eco_release`
  builds its hand-off set, compared with the partition's release run and the top's recorded run
  (the partition's recorded run read a GDS of the same layout written before the rebuild).
- Rebuild: `make signoff` from a clean clone of commit 5274bbf, with an empty build folder, built
  both levels and the ECO at both levels and passed every step in 4 h 16 min (SIGNOFF PASS for
  all four configurations, every own check PASS). Its four routed databases are byte for byte
  the ones that the recorded and release runs read, and its recorded runs wrote
  `runs/signoff.csv` again unchanged (runs/2026-12-23-release-1.rst).

The items that stay open without failing a check are listed under Status.

## Status

Closed: the closure of the first full pass. The partition's lookup lies in a table band
between its SRAM stack and its north pins and meets its cycle by 0.396 ns; the flow's wire RC is
fitted to sign-off's extraction, and a repair stage on the routed, extracted database ends both
levels' flows; the SRAM data registers stand beside their pins; the scan ports are buffered; the
top's reset bypass hangs on the core reset's tree; the partition budgets are derived again from
the routed top (specification section 9.1); the top's TopMetal2 grid meets the partitions'
without markers. Each finding is in the design review (section 3) with the run that shows it.
The word status of the parity SRAM is read (review rows R7 and R8). The repeated frame tag
change runs one cycle behind the slice, so that its compare starts at a register, and is an ECO
at both levels with every signed-off cell in its place; its new flops keep the partition's mean
clock arrival on clock buffers of their own (runs/2026-12-23-eco-3.rst). Stages that start from
a database hash it by content and never date it back, so `make eco-plane eco-top` on an
unchanged checkout rebuilt no stage (design review row V3). The review of release 1.0 is in
design review section 5.

Open:

- The top's sign-off runs the kit's extra DRC rules, because sign-off counts only the top's own
  7,212 cells against its 10,000-cell bound; the DRC check took 2 h 26 min in the recorded run,
  most of it in the latch-up part, so a full top sign-off takes about two and a half hours, and
  over three hours beside other runs.
- The lookup result's output budget holds by 2 ps at the partition, in the frozen design and in
  the ECO (the top needs 5.742 of its 5.95 ns); there is no margin on the partition's side of
  that interface. The ECO's new flops had moved the mean clock by 1.8 ps, enough to break it.
- Mutants: the partition's survivor is argued equivalent, the top's `cell_count[31]` is not
  killed (design review section 4), and the change's draws leave survivors that are argued
  equivalent (two of them, `tag_valid_held` never reset, by argument only) and
  `cell_count[31]` again (section 4.3).
- The ECO top is made by the partition's edit script with 16,384 random values for each source
  and without a legalization region; 43 of its 78 new cells lie just outside the area beside
  the status registers, and its repair runs two rounds, because its rounds stop only on a
  fanout count that includes antenna diodes, which sign-off sets aside.
- Rebuilt from the patched RTL instead, the ECO top missed the lookup path by 1.06 ns after
  placement and overflowed in global routing, while the same flow had met timing on the
  earlier ECO views: the top's placement is sensitive to small changes of the partition's views.
- Release 1.1 is in progress. Revision 2 (persistent upstream error, no drop alarm for a plane
  that is not live, ID 0x44534B02) is written into the specification and interface as a patch
  in `eco/` with its RTL, bench and mutant draws; its twelve bench runs pass at both levels and
  run in CI (`make rev2-bench`). Its draws caught 29 of 30 and 20 of 20 (whole design), 29 and
  20 (partition) and 30 and 17 (top); the survivors are argued, not proved: the record never
  reset, `cell_count[31]`, the word-2 descriptor flag and the framing term of the marker check.
  The bench does not pin down in which cycle of the drop path LIVE is sampled.
- The partition with spares (`make spare-plane`, runs/2026-12-24-spare-1.rst) gave SIGNOFF
  PASS (30 checks) in its recorded run on commit 85a2bdf: 48 islands, 2.0% of the cell area,
  largest distance 91.4 um, every signed-off cell in place. It did not hold release 1.0's lookup result slack: the
  rerouted clock tree nets moved the mean clock 31 ps and one lookup register's clock 77 ps
  later, so the path lost 46 ps and meets the new split of specification section 9.2 by
  0.056 ns. Its worst hold fell from +0.052 to +0.0145 ns.
- CI took 28 min from a clean clone on an idle machine in this session (it took 12 min at the
  last landing); the revision 2 bench adds about 3.5 min, and the rest of the growth was not
  traced.
- The top's spare stage stops at an island in plane 0's lane band, which has no clock tree net
  within 600 um (runs/2026-12-24-spare-1.rst). The top with spares, the metal-only change at
  both levels, their sign-off runs, `make signoff-1.1` from a clean checkout, the hand-off set
  and the release runs of 1.1 are not done.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench and reference model |
| `protocol/` | Murphi models of the plane messages and the release pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing and repair scripts per level, the ECO stage and the hand-off |
| `eco/` | the repeated frame tag change and revision 2 as patches on a copy of the sources, with their mutant draws |
| `scripts/` | own checks: floorplan, scan shift, four-state reset simulation, lookup path, IR sum, flat timing |
| `tests/cases/` | inputs of the own checks, bad cases included |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records, sign-off record and layout pictures |

## Use

Tools needed on the machine: `signoff` (the project's sign-off command), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs rumur (Debian package
`rumur`).

| Command | Does |
|---|---|
| `make test` | the test command: lock, design and bench sign-off checks at both levels, then mutants |
| `make signoff` | both levels and the ECO from the committed files to their repaired GDS, then the whole sign-off of all four configurations with `--record` and every own check of the frozen design and of the ECO (scan shift, four-state reset simulation, floorplan and channels, lookup path, summed IR drop, flat timing), the two parts side by side; fails if any of them fails |
| `make coverage` | line and branch coverage of the bench |
| `make model` | both protocol models (outside CI, a few minutes) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make scanshift`, `make scanshift-top` | scan shift through the repaired partition's two chains, and through the top's ten chains with the partitions |
| `make place-plane`, `make place-top` | partition and top through detailed placement |
| `make grt-plane` | partition through the clock tree and global routing, where floorplans are judged |
| `make route-plane`, `make route-top` | partition and top to detailed routing and GDS (about 20 and 10 minutes at eight threads) |
| `make repair-plane`, `make repair-top` | the repair stage on the routed and extracted database, the last stage of each level, with its own GDS |
| `make plane-views` | the repaired partition's abstract and timing views, one corner per session |
| `make lookup-check`, `make ir-sum-check`, `make flat-timing` | own checks of the lookup path, the summed IR drop and flat timing, on the sign-off runs |
| `make fpcheck`, `make fpcheck-final` | floorplan, channel and scan targets of both placed, or both final, levels |
| `make pictures-final` | the layout pictures above |
| `make eco-bench`, `make eco-coverage`, `make eco-mutants` | function checks of the repeated frame tag change on the patched copy |
| `make eco-plane`, `make eco-top` | the change as an ECO on the routed partition, and on the routed top with the ECO partition's views and GDS |
| `make pictures-eco` | pictures of both ECO levels with the new cells in red (`runs/dsk_plane_eco.png`, `runs/dsk_top_eco.png`) |
| `make eco-plane-scan`, `make scanshift-top-eco`, `make xcheck-eco`, `make fpcheck-eco`, `make lookup-check-eco`, `make ir-sum-check-eco`, `make flat-timing-eco` | the own checks on the ECO databases and on the ECO's sign-off runs |
| `make signoff-eco` | the ECO alone at both levels with its function checks, its sign-off configurations and its own checks |
| `make handoff` | the hand-off set in `build/handoff/` (`HANDOFF_SET=eco` for the ECO's) |
| `make rev2-bench`, `make rev2-coverage`, `make rev2-mutants` | function checks of revision 2 on its patched copy |
| `make spare-plane`, `make spare-plane-views`, `make spare-top` | spare islands on release 1.0's ECO partition, its views, and the islands on the ECO top |
| `make spare-check` | islands, their contents and their reach in both levels with spares |
| `make pictures-spare` | pictures of both levels with the spare islands in red |
| `make signoff-1.1` | release 1.0's databases, the spares at both levels, then every sign-off configuration and own check of the base with spares |
| `make ci` | what CI runs |

`build/` holds every output and is not committed.
