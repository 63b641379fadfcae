# Egress plane deskewer

The egress plane deskewer of a SONET cross-connect fabric interface, in IHP SG13G2 at
138.24 MHz. It aligns the four switch-plane slices of each 96-byte TDM cell by frame tag,
rebuilds one failed data slice from the XOR parity slice, and sends one cell every four cycles
to the time-slot interchange. It is built as four instances of one hardened plane partition,
`dsk_plane` (three two-port SRAMs each), and a top, `dsk_top`, with the alignment controller,
the merge and the APB3 registers.

![Placed plane partition](runs/dsk_plane_placed.png)

The design is **not signed off**. The trial netlist is placed at both levels. Routing, GDS and
the whole sign-off run are still to come, so several targets below are open.

## Targets

Each figure names the run that made it. Placement figures rest on parasitics estimated from
placement and on ideal clocks, so they are estimates until the routed sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cell throughput | at most 4.0 cycles per cell | 4.0 | `make bench` (sign-off bench, `+test=workload`) in the CI run of commit eeffc5e |
| Latency, aligned lanes and planes | at most 16 cycles | 13 | same run |
| Latency, worst lane skew | at most 16 cycles | 15 | same run, `+test=lanes` |
| Partition utilization at the start | 54% | 54.0% | runs/2026-12-21-plane-floorplan-1.rst, commit 37ac1a9 |
| Placed setup WNS, partition, slow corner | no worse than -0.36 ns at placement | +0.050 ns | runs/2026-12-21-plane-place-2.rst run i, commit a3dfd64 |
| Placed setup WNS, top, slow corner | no worse than -0.36 ns at placement | +0.111 ns | runs/2026-12-21-top-place-1.rst run e, commit a3dfd64 |
| Placed hold WNS, fast corner | no negative slack after repair | partition -0.268 ns, top +0.060 ns | same runs; SRAM input hold, repaired after the clock tree |
| Tag lookup in one cycle | register to register at the slow corner | met in the placed partition (part of the WNS above), own check not written yet | |
| Setup and hold with extracted parasitics, both modes | no negative slack | not run | |
| Static IR drop | 1.5% per level, 3% in all | not run | |
| Channels between partitions | at most 40 um | 40 um as placed, own check not written yet | runs/2026-12-21-top-place-1.rst |
| Coverage | 90% of lines and branches | 100% and 100% (535 lines, 208 branches) | `make coverage`, commit 58700e7 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `make mutants` in the CI run of commit eeffc5e |

## Status

Closed: the specification and interface, the protocol model check (`make model`), the RTL of
both levels at full size with ENTRIES = 64, the top-level testbench (twelve runs, all passing),
coverage and mutants, the four-state reset simulation, constraints for both modes at both levels,
both levels placed on the designed floorplan with the partition's budgets derived from the
placed top, and the partition's two scan chains of 981 flops shifted through in simulation
(runs/2026-12-21-scanshift-1.rst).

Open: clock trees, routing, GDS, the whole `signoff run` at both levels, flat timing across the
levels, the own checks of the lookup path, channel widths and summed IR drop, and a scan shift
through the top's chains.
The partition's hold at the fast corner (-0.268 ns on the SRAM write pins) is not repaired yet.
The one-cycle tag lookup is the tightest path of the partition (+0.05 ns at placement). The room
kept for the later alarm change is a low-density area at the west end of the lane pins, not yet
beside the parity checker's own cells. A rejoin waits for idle slices when the live planes carry
a backlog near the window (specification section 2.7). A first clock tree and global route of
the partition (runs/2026-12-21-plane-cts-grt-1.rst) met setup and hold after the tree, with
167 delay cells on the SRAM inputs, but global routing overflowed where 227 nets leave the SRAM
pin channel through its east end, so the channel or its registers must change before routing. Two mutants survive: a stuck bit of the SRAM word status, which the datapath never
reads and no port can show, and the top bit of the 32-bit cell counter, which needs 2^31 cells.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench and reference model |
| `protocol/` | Murphi models of the plane messages and the release pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, placement and clock scripts per level |
| `scripts/` | own checks: floorplan and scan targets, four-state reset simulation |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | runs table, run records and layout pictures |

## Use

Tools needed on the machine: `signoff` (the project's sign-off command), Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs rumur (Debian package
`rumur`).

| Command | Does |
|---|---|
| `make test` | the test command: lock, design and bench sign-off checks at both levels, then mutants |
| `make coverage` | line and branch coverage of the bench |
| `make model` | both protocol models (outside CI, a few minutes) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make scanshift` | scan shift through both chains of the placed partition |
| `make place-plane`, `make place-top` | partition and top through detailed placement |
| `make ci` | what CI runs |

`build/` holds every output and is not committed.
