# Egress plane deskewer

The egress plane deskewer of a SONET cross-connect fabric interface, in IHP SG13G2 at
138.24 MHz. It aligns the four switch-plane slices of each 96-byte TDM cell by frame tag,
rebuilds one failed data slice from the XOR parity slice, and sends one cell every four cycles
to the time-slot interchange. It is built as four instances of one hardened plane partition,
`dsk_plane` (three two-port SRAMs each), and a top, `dsk_top`, with the alignment controller,
the merge and the APB3 registers.

<img src="runs/dsk_top_final.png" alt="Routed top" width="480"> <img src="runs/dsk_plane_final.png" alt="Routed plane partition" width="150">

The routed top (four partitions, the controller, merge and registers above planes 1 to 3) and
one routed partition (table band above the SRAM stack, lane logic below it, antenna cells in rows
along the SRAMs' pin edges), from release 1.2's final databases on commit 8061516 (`make
pictures-final`, runs/2026-12-26-doubt-1.rst).

## Targets

Release 1.2's layout was built again on commit 8061516, from the sources with the two faults of
Status mended. Each level passed its recorded sign-off run on that commit
(runs/2026-12-26-doubt-1.rst), and the own checks below read those two runs. A single `make
signoff` from a clean checkout, the run that signs off a release, has not been run on release 1.2
(Status). Each row names the run that made it. Release 1.0 keeps its targets tables in the README
of its commit, e6eb331.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cell throughput | at most 4.0 cycles per cell | 4.0 | recorded sign-off run of the partition (8061516, goal `bench_cycles_per_cell`) |
| Latency, aligned lanes and planes | at most 16 cycles | 13 (13 to 15 in every run but `lock_loss`, whose range of 13 to 238 holds cells that wait for `lead` after a lost slice) | same run (`bench_latency_cycles`) |
| Partition area | at most 850,000 um2 | 848,167 um2 (790.08 x 1073.52 um) | same run (goal `die_area_um2`) |
| Tag lookup in one cycle | register to register at the slow corner | +0.289 ns, 25 cells deep, no exception | `make lookup-check` on the partition's sign-off extraction (8061516) |
| Setup and hold, extracted, both modes, partition | no negative slack | setup +0.010 ns (scan enable to a clock gate; lookup result +0.430 ns at its 5.85 ns budget), hold +0.052 ns | recorded sign-off run of the partition (8061516) |
| Top area and aspect | at most 5,010,000 um2, width over height 1.8 to 2.4 | 4,848,541 um2, 2.30 (3340.32 x 1451.52 um) | recorded sign-off run of the top (8061516, goals `die_area_um2`, `die_aspect`) |
| Setup and hold, extracted, both modes, top | no negative slack | setup +0.528 ns (scan enable's input budget into the scan enable pin of an APB read data flop), hold +0.075 ns, setup in `shift` +2.557 ns | recorded sign-off run of the top (8061516) |
| Clock slew, top | at most 150 ps at the typical corner | 139.3 ps | same run (check `clocks`) |
| Flat timing, both levels | no negative slack | setup +0.078 ns, hold +0.0065 ns (`func`); setup +1.851 ns, hold +0.0065 ns (`shift`) | `make flat-timing` on the extraction of both recorded runs (8061516) |
| Static IR drop, both levels | 1.5% per level, 3% in all | top 0.05% (VDD) and 0.24% (VSS), so 0.23% and 0.36% in all | `make ir-sum-check` on both recorded runs (8061516) |
| Static IR drop, partition | 1.5% | 0.18% (VDD), 0.12% (VSS) | recorded sign-off run of the partition (8061516) |
| Clock slew, partition | at most 150 ps at the typical corner | 134.6 ps | same run (check `clocks`) |
| Coverage, partition | 90% of lines and branches | 100% and 100% (302 lines, 121 branches) | same run |
| Mutants, partition | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor is equivalent, design review section 4.1) | same run |
| Coverage, top | 90% of lines and branches | 100% and 100% (588 lines, 235 branches) | recorded sign-off run of the top (8061516) |
| Mutants, top | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (2 set aside by sign-off's rule and redrawn) | same run |
| Antenna ratio on the GDS, both levels | at most 200 on each layer, summed up the layers, a diode counted only from the metal that joins it (at most 220 stands) | no gate marked at either level | `make antenna-check` on both repaired GDS files (8061516) |
| Scan shift, partition | every chain | 993 and 993 flops, 0 wrong bits | `make scanshift` on the repaired partition (8061516) |
| Scan shift, top | every chain | the ten chains (993 flops each from the partitions, 887 and 69 of the top's own), 0 wrong bits | `make scanshift-top` on the repaired top (8061516) |
| Register handshake through a core reset | held read data never change under the capture | 0 of 1,008 trials (release 1.0's registers, `rtl/dsk_regs.sv` of e6eb331: 123 in the window) | `make handshake-sim` on commit 8061516; release 1.0's registers through `scripts/handshake_sim` by hand on commit c5a8e9c (runs/2026-12-26-antenna-1.rst) |

## Releases

Each release is named by the commit that holds it. Tags are not kept with the repository.

| Release | Commit | Holds | Sign-off runs |
|---|---|---|---|
| 1.0 | e6eb331 | the frozen design and the repeated frame tag change as an ECO on it, at both levels | recorded: `dsk_plane` and `dsk_top` on 0f398b1, `dsk_plane_eco` on 787bca8, `dsk_top_eco` on 4fdb08d; `--release` for all four, the last on 5274bbf; `make signoff` from a clean clone of 5274bbf |
| 1.1 | not released | spare cells on release 1.0's layout and revision 2 in metal only on them; the partition with spares passed its recorded sign-off, the top with spares was never built | `dsk_plane_spare` recorded on 85a2bdf |
| 1.2 | not released | release 1.0's design with the repeated frame tag change in its sources and seven faults mended, laid out anew at both levels, with antenna cells at the partition's SRAM pins from commit 5aa34cd | on 8061516, and on 5aa34cd before the last two faults were mended: `dsk_plane` recorded (SIGNOFF PASS, 29 checks) and `--release` (SIGNOFF PASS, 30 checks, the kit's extra DRC rules left out), `dsk_top` recorded (SIGNOFF PASS, 30 checks), and on 8061516 also `dsk_top` `--release` (SIGNOFF PASS, 31 checks); the layout before the antenna cells: `dsk_plane` recorded on 2d57925 and 8e32a90 and `--release` on 8e32a90, `dsk_top` recorded and `--release` on 3a1983e (all SIGNOFF PASS); no `make signoff` from a clean clone yet |

A release is rebuilt from its commit: `git checkout COMMIT` and `make signoff` in a clean clone,
with an empty `build/`. Release 1.2 changes the rules of specification sections 2.2, 2.4, 2.6
and 5.2 against release 1.0 (the lane aligner's relock and its count after an offset load, a tag
in doubt after a tag parity failure or a marker error, an acquisition after a rejoin, and the
register handshake through a core reset), and SKIP_COUNT no longer counts an acquisition from an
expected tag that is not current. The ID register still reads 0x44534B01.

Release 1.0's ECO and release 1.1's spare and revision 2 stages are not needed by release 1.2's
layout. Their scripts, patches and sign-off configurations stay in the tree outside make and CI
(`eco/`, `flow/eco_flow.mk`, `flow/spare_flow.mk`, `flow/tcl/eco_*.tcl` but `eco_logic.tcl`,
`flow/tcl/spare_place.tcl`, `flow/tcl/clock_arrivals.tcl`, `scripts/spare_check*`,
`constraints/dsk_plane_lookup_r11.sdc` and `signoff/dsk_*_eco.toml`, `_spare.toml` and
`_metal.toml`). They run at commit fbde120, where the ECO patches still apply to the sources,
and release 1.0's at commit e6eb331. The clock slew stage of release 1.0's ECO top
(`flow/tcl/clock_slew.tcl`, with the procedures of `flow/tcl/eco_logic.tcl`) is now the last
stage of the base top flow.

## Status

Release 1.2 mends six faults of release 1.0, and one of its own first repair, and is laid out
anew from the sources (commit 5e9f83c and the commits after it, the last two faults from commit
b1d2eea):

- A tag in doubt, because its parity fails or its slice has a marker error, is hidden from the
  lookup and the head until it is replaced by the last tag plus one, so it neither hits nor
  steers the controller, and its cell leaves one edge late (specification section 2.4). A lane
  that slips by one cycle while locked and keeps the tag parity therefore cannot make an
  acquisition or rule 3c skip cells to a wrong tag.
- An acquisition after any rejoin keeps a current expected tag that is newer than the joined
  plane's heads, so no cell leaves twice or out of order after a lagging plane rejoins alone,
  and SKIP_COUNT counts only from a current expected tag (section 2.6).
- The lane aligner makes no measurement on the edge that locks it, and while unlocked every
  lane-0 marker restarts the framing (section 2.2).
- A measurement that loads new lane offsets counts as the first good slice under them, and the
  slice read across the change is not judged, so a plane with skewed lanes locks on the same
  slice as a plane with aligned lanes. After a core reset such a plane lagging by up to the
  window therefore stays live (sections 2.2 and 2.7).
- The register acknowledge and the read data held with it survive a core reset and change only
  on the edge at which the acknowledge rises, so the bridge never captures them while they
  change (section 5.2, `make handshake-sim`).

- A take that keeps the expected tag no longer ends the join state. Only a release or a take
  of a new expected tag does, so a resync after a plane joined alone acquires with the same
  kept tag and sends no cell twice (section 2.6, finding M8 of section 10.2).

Each case has a directed test in the bench that fails on the RTL before its fix (the `acquire`,
`lock_loss` and `window` runs), and the whole bench passes at both levels. Both protocol models
hold the new rules at their own fault counts, two a run in the message model, with one more
resync while a kept take stands, and one in the pipeline model (`make model`, specification
section 10). The message model fails with the join state ended on every take (`make
model-bad`).

Release 1.2's top was laid out without placement regions for its units, since a region kept
every unnamed gate out and stretched the lookup path by 1.1 mm (run 2 of the top on commit
3f2b85c, runs/2026-12-24-release-2.rst and runs/2026-12-25-release-3.rst), and with the top
flow's slopes held to 0.6 ns (runs/2026-12-25-release-3.rst, runs/2026-12-25-release-4.rst).

The partition places an antenna cell beside each SRAM input and beside each gate input that an
SRAM output drives, before global routing (876 cells in the layout of commit 8061516), as the
top does at the partitions' edges (792 cells), because the router's check does not see the metal
and gates inside an SRAM, and the kit's antenna deck counts a diode or driver that any metal
joins. `make antenna-check` measures both GDS files with the SRAMs' and partitions' own metal and
a diode or driver counted only from the metal that joins it, and marks no gate at either level.
Both levels were laid out on commit 8061516 and passed their recorded sign-off runs there
(runs/2026-12-26-doubt-1.rst).

Open:

- No `make signoff` from a clean clone has been run on release 1.2 (`signoff/pending`). Each
  level passed its recorded run on commit 8061516, built with `make plane-views` and `make
  repair-top` in a build folder that redoes a stage when the content of its inputs changes
  (every stage from synthesis was redone, since the RTL changed), and the own checks read those
  runs. On 8061516 the partition's flow took 26 min, the top's 20 min, the partition's sign-off
  10 min and the top's 2 h 47 min, nearly all of it in its DRC (10,009 s), whose latch-up part
  of the kit's extra rules runs on one core, so a clean run of both levels would take about four
  hours (an estimate from those runs).
- The lookup result path from the partitions to the controller was read by hand only on an
  earlier layout (+1.170 ns on the top's recorded run of commit 3a1983e,
  runs/2026-12-25-release-5.rst). On commit 8061516 the top's sign-off times it within its setup
  slack of +0.528 ns.
- `unit_region` in `flow/tcl/common.tcl` is no longer called, and its comment says that other
  cells may share a region, which the placers do not allow. It is left as it is, because that
  file is an input of the partition's synthesis, and a change to it would redo the signed-off
  partition.
- With three faults a run, the message model still finds a released cell sent again when a
  joined plane's stopped link holds a slice through a source pause longer than the expected
  tag's currency (specification section 10.3). The pipeline model's run with two faults, made by
  hand, was not repeated for the final rule.
- The release bound of 59 slices at full size (specification section 2.7) is derived from the
  rules. The models check their own bound of ten slices only at their scaled sizes.
- The ID register still reads 0x44534B01, so software cannot tell release 1.2 from 1.0.
- The top's `cell_count[31]`, not in the latest draw, is not killed when drawn (design review
  section 4.2).
- CI took 16 min 12 s from a clean clone of commit dd6958c.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench and reference model |
| `protocol/` | Murphi models of the plane messages and the release pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing and repair scripts per level, the ECO stage and the hand-off |
| `eco/` | release 1.0's ECO and revision 2 as patches, outside make (they apply at commit fbde120) |
| `scripts/` | own checks: floorplan, scan shift, four-state reset simulation, lookup path, IR sum, flat timing, antenna ratio on the GDS |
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
| `make signoff` | both levels from the committed files to their repaired GDS, then both sign-off configurations with `--record` and every own check (scan shift, four-state reset simulation, handshake simulation, floorplan and channels, lookup path, summed IR drop, flat timing, antenna ratio); fails if any of them fails |
| `make coverage` | line and branch coverage of the bench |
| `make model` | both protocol models (outside CI, a few minutes); `make model-bad` must see the message model fail with a join state that every take ends |
| `make xcheck` | four-state reset simulation in Icarus |
| `make handshake-sim` | core resets swept across a register read in Icarus, with the real clock periods; `make handshake-sim-bad` must see it fail on registers that reload the held read data in reset |
| `make scanshift`, `make scanshift-top` | scan shift through the repaired partition's two chains, and through the top's ten chains with the partitions |
| `make place-plane`, `make place-top` | partition and top through detailed placement |
| `make grt-plane` | partition through the clock tree and global routing, where floorplans are judged |
| `make route-plane`, `make route-top` | partition and top to detailed routing and GDS |
| `make repair-plane`, `make repair-top` | the repair stage on the routed and extracted database, the last stage of each level (the top's followed by its clock slew stage), with its own GDS |
| `make plane-views` | the repaired partition's abstract and timing views, one corner per session |
| `make signoff-plane`, `make signoff-top` | one level's sign-off run with `--record` |
| `make lookup-check`, `make ir-sum-check`, `make flat-timing` | own checks of the lookup path, the summed IR drop and flat timing, on the sign-off runs |
| `make antenna-check` | summed antenna ratio of both repaired GDS files, with the SRAMs' and partitions' own metal and a diode counted only from the metal that joins it (KLayout, a strict copy of the kit's deck made at run time); `make antenna-check-bad` must see it refuse a generated bad case |
| `make fpcheck`, `make fpcheck-final` | floorplan, channel and scan targets of both placed, or both final, levels |
| `make pictures-final` | the layout pictures above |
| `make handoff` | the hand-off set in `build/handoff/base` |
| `make ci` | what CI runs |

`build/` holds every output and is not committed.
