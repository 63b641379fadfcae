=======================================
Egress Plane Deskewer Design Review
=======================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases through it. Each
finding is listed below with its failing case, its severity, the fix taken into the
specification and the bench run, assertion or flow run that covers it. Bench runs are named
by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Acquiring the expected tag from the head tag put every lookup three cycles behind its
       descriptor, so every cell left at 17 cycles or more.
     - serious
     - Acquire at the newest live head tag plus one, so the lookup waits before the
       descriptor is written.
     - ``workload`` (latency of every cell), pipeline model
   * - 2
     - After an acquisition or exclusion the three-cycle loop released twice within one
       cell's four reads.
     - serious
     - Spacing counter, every decision waits four edges after a lookup change.
     - release spacing assertion in every run, ``faults`` (``cell_sop`` spacing)
   * - 3
     - A skew timer from lookup to hit never excluded a plane lagging by several slices.
     - serious
     - ``lead`` from descriptor occupancy drives the window.
     - ``window``, message model
   * - 4
     - After an exclusion a second miss let the tables evict the expected tag, and output
       stopped until reset.
     - serious
     - Hitless exclusion, acquisition when every live head is newer, eviction at word 0.
     - ``faults``, deadlock check of both models
   * - 5
     - One plane arriving 41 slices early excluded the three aligned planes.
     - serious
     - When the missing planes outnumber the hitting ones, the hitting ones are excluded and
       the tag is acquired again.
     - ``early``
   * - 6
     - Stale descriptors of an excluded, stopped plane matched again 4096 tags later.
     - serious
     - A rejoin pulses ``flush``, loss of lock flushes, pruning removes descriptors older than
       the expected tag.
     - ``rejoin``
   * - 7
     - A lane three cycles late is indistinguishable from one cycle early.
     - serious
     - Lane skew is limited to one cycle either way.
     - ``lanes``
   * - 8
     - After a core reset in mid-traffic the lanes locked on different slices.
     - serious
     - All lanes lock together on lane 0's marker after two good slices.
     - ``core_reset`` (reset released at each lane phase)
   * - 9
     - A toggle handshake replayed or faked an access after a reset of one domain.
     - serious
     - Four-phase handshake, edge detectors that follow the other side while in reset,
       ``pslverr`` for an access caught by a core reset.
     - ``core_reset``, ``apb_reset``
   * - 10
     - Scan shift pulsed the partitions' reset through the distribution register.
     - serious
     - Reset bypass from the pins in ``test_mode``.
     - scan shift simulation of the top's ten chains (``make scanshift-top``), which fails when
       ``test_mode`` is tied low at the top's loads
   * - 11
     - ``scan_en`` and ``test_mode`` were registered at the partition pins.
     - moderate
     - Both go straight to their loads.
     - floorplan and scan check (in CI), scan shift simulation of both levels
   * - 12
     - Most north pins lay over the north data SRAM, where Metal1 to Metal4 are blocked.
     - serious
     - Every north pin lies within the corridor, x = 715 to 785 um.
     - floorplan check (in CI), partition global and detailed route with no overflow or
       violation (runs/2026-12-21-plane-route-1.rst)
   * - 13
     - Three cycles of lane skew took the latency to 17.
     - serious
     - The rebuild shares the output register's cycle and lane skew is one cycle each way.
     - ``lanes`` (latency at the worst skew), ``workload``
   * - 14
     - The SRAM write-data hold was understated.
     - minor
     - Figure corrected to 1.05 ns, delay cells planned in the pin channels.
     - partition hold in its sign-off run: +0.043 ns at the fast corner, with delay cells on
       the SRAM inputs (runs/2026-12-21-plane-route-1.rst)
   * - 15
     - The APB port count was 82, not 83.
     - minor
     - Table corrected.
     - top design check

2 Cases from the Second Review
==============================

A second reading of the plan found the cases below. Each was worked through the
specification and is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flipped tag-channel bit stored the descriptor under a wrong tag, so the cell waited
       for ``lead`` and then excluded a healthy plane.
     - serious
     - A descriptor whose tag parity fails takes the last tag plus one and keeps its error
       flag, so the slice is rebuilt.
     - ``errors``
   * - R2
     - A plane silent at the end of reset kept the acquisition waiting for ever, or a lagging
       plane locked first and the aligned ones were excluded.
     - serious
     - Acquire only when every live plane has a head. ``lead`` during an acquisition excludes
       the live planes without one.
     - ``acquire``
   * - R3
     - A repaired plane lagging by one slice never hit at a release and could not rejoin.
     - serious
     - The rejoining plane becomes live once its head is equal to or older than the expected
       tag.
     - ``rejoin``
   * - R4
     - A loss of lock between a hit and its read let the merge take the read bus as good data.
     - serious
     - A read with no valid match returns four words with ``rd_err``.
     - ``lock_loss``
   * - R5
     - Descriptors left from before an acquisition raised ``lead`` and excluded a plane inside
       the window, and a resync kept the backlog.
     - serious
     - Pruning of descriptors older than ``lkp_tag``. A resync flushes the live planes.
     - ``acquire``
   * - R6
     - An APB reset while the core sampled a write could clear some held bits and not others.
     - serious
     - The held address, data and write flag have no reset and load only when a request
       starts.
     - ``apb_reset``
   * - R7
     - The byte parity results were written into the word status of the parity SRAM with every
       word and never read back. A byte error failed its whole slice through the descriptor's
       error flag, so byte errors on two planes in different words of one cell sent it with
       ``cell_err`` rather than rebuilt.
     - moderate
     - ``rd_err`` marks each word by the slice flag (marker, tag parity, upstream error, or a
       read that was not good) and by that word's own status. The error flag no longer carries
       byte errors, the merge rebuilds word by word and ``cell_err`` marks single words.
     - ``errors`` (its word status cases)
   * - R8
     - Review of the R7 change. The specification (sections 2.3 to 2.5, 2.8 and 4), the interface's
       ports and registers, and the changes to the RTL, the reference model and the bench were read
       in full. The cases worked through were a byte error in the parity plane's word with another
       plane failed in the same word, the slice flag on words 1 to 3 for marker, tag parity and
       upstream errors and for reads that are not good, ``rd_err`` of word *w* against ``rd_data``
       of word *w*, ERROR_COUNT, REBUILD_COUNT and ALARM over a cell, the reset values of the two
       new flags, and the odd byte parity of rebuilt words. No word was found that is sent as good
       while it is not. Three faults in the text were found. Section 10.3 of the specification still
       says that the message model covers byte parity errors through the error flag, which they no
       longer reach. The interface gives ``alarm`` as a pulse for each failed slice, although a byte
       error fails only its word and still pulses ``alarm``. R7 names ``word_status``, which is not
       one of the twelve sign-off runs, and its cases run inside ``errors``. Note that ``cell_err``
       on word 0 no longer speaks for the whole cell, so a receiver that samples it only with
       ``cell_sop`` misses words 1 to 3, as the interface states. Timing of the status OR before the
       ``rd_err`` register, gate-level simulation, the coverage and mutant checks and the protocol
       models were not run.
     - minor
     - Section 10.3 to say that byte parity errors are left out and marker errors enter only
       through the error flag. The interface's ``alarm`` row to read "each slice with an error".
       R7 to name ``errors``. No RTL change needed.
     - lock, design and bench checks of the top (twelve runs, all passing), ``word_status``
       alone. Fourteen single-edit variants of the RTL against ``errors``, ``word_status``,
       ``lock_loss`` and ``registers``, of which 13 fail: status ignored, read one word late or
       written one word late, slice flag on word 0 only, marker, tag parity or upstream error
       left out of the flag, parity plane's status ignored in the rebuild, both counters and
       their once-per-cell flags, and ``alarm`` without byte errors. The survivor lets the status
       OR act outside ``rd_vld``, which the merge masks.

3 Findings of the First Full Pass
=================================

The first pass took both levels to GDS and through sign-off (runs/2026-12-21-plane-route-1.rst
and runs/2026-12-21-top-route-1.rst). Its failing items are listed below by class, each with
the cause found, the fix and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 34

   * - No.
     - Failing case and cause
     - Fix
     - Shown by
   * - F1
     - Partition setup -0.897 ns on the one-cycle lookup (``lookup_tag[6]`` to
       ``match_first[57]``) and ``lead`` -0.089 ns at its output budget. The table and compare
       sat south of the SRAM stack and the lookup registers and north pins north of it, so the
       loop crossed the stack twice within its cycle.
     - The stack moved to 270 um above the south edge. The table, lookup and read control fill
       a band of 518 um between the stack and the north pins, with the lookup pins over its
       middle, so the compare and encode cross nothing. The table writes, the north SRAM's
       writes and the registered south read data cross in the corridor, each in a cycle that
       starts at a register (specification section 7.1). No exception and no RTL change.
     - ``make lookup-check`` on the partition's sign-off run: +0.396 ns, 24 cells deep
       (runs/2026-12-22-plane-route-2.rst). Candidates judged at placement and global route in
       runs/2026-12-22-plane-floorplan-2.rst.
   * - F2
     - The flow saw -0.103 ns (partition) and +0.002 ns (top) at global route where sign-off
       read -0.897 and -0.860 ns. The platform's wire RC was 1.4 to 5.8 times too resistive
       and its via resistance ten times too low, Metal5 capacitance was half, and the flow
       never applied sign-off's 1.12 slow-corner capacitance scale.
     - ``flow/tcl/wire_rc.tcl``, fitted to sign-off's SPEF over all nets of the partition, for
       every estimate of both levels. ``flow/tcl/repair_routed.tcl`` as the last stage of both
       levels: extraction as sign-off makes it, design rules, setup and hold, incremental
       routing, repeated on each new extraction up to three rounds.
     - runs/2026-12-22-rc-compare.rst. Partition: routed -0.005 ns, after the repair stage
       +0.003 ns, sign-off +0.002 ns (runs/2026-12-22-plane-route-2.rst).
   * - F3
     - Top setup -0.860 ns on the merge's rebuild, where the four 72-bit read buses arrive
       about 2.5 mm apart and ``sg13g2_xnor2_1`` cells drove 97 and 153 fF.
     - The cell output row is centred on the mean of the four read data groups as the
       partition abstract places them. Release 1.0 held the merge's registers in a region
       under that row; release 1.2 has no region, because a region keeps out the gates that
       flat synthesis names after no unit, and the timing-driven placer puts the merge under
       the row by itself. Each partition output whose net runs over 300 um gets an
       ``sg13g2_buf_4`` beside its pin after the clock tree (183 nets), and the top flow
       holds slopes to 0.6 ns, so that the design repair buffers the long nets of
       single-size gates. The ``rd_data`` budget is derived again in specification
       section 9.1.
     - top run 2 at sign-off: setup +0.100 ns, worst ``u_merge.in_rd_err[0]`` to
       ``u_merge.cell_data[184]`` (runs/2026-12-22-top-route-2.rst); ``rd_data`` needs 1.86 of
       its 2.50 ns (specification section 9.1)
   * - F4
     - SRAM pins on long nets: ``B_DOUT[8]`` 254.8 fF, ``A_DIN[10]`` slew 1.118 ns,
       ``write_word[43]`` 449.4 fF, and two top nets over 300 fF. The south SRAM's read
       registers had been placed by the north pins.
     - Each SRAM's read data registers stand in the first row beside the outputs they take and
       its write data registers in the next row beside their input pins, held through global
       placement (``flow/dsk_plane/rows.tcl``). The repair stage of F2 takes the rest.
     - sign-off electrical checks, 19 of 19 items at each level, no slew, capacitance or fanout
       item (runs/2026-12-22-plane-route-2.rst, runs/2026-12-22-top-route-2.rst)
   * - F5
     - ``scan_out`` without port buffers at both levels, because the chains were stitched after
       the ports were buffered.
     - Each scan output gets its own buffer beside its pin after stitching, at both levels
       (``chains.tcl``). The top's two scan inputs of its own chains, which had no load when
       the ports were buffered, get one too (found by top run 1's sign-off).
     - port buffer items of both levels' sign-off passing; ``make scanshift`` on the repaired
       partition (981 flops per chain, 0 wrong) and ``make scanshift-top`` on the repaired top
       (ten chains, 0 wrong)
   * - F6
     - Top reset recovery in shift -0.657 ns on 85 of 525 reset pins. In shift ``rst_n``
       reached them through the test bypass on a net of its own that no repair timed, because
       functional mode held ``test_mode`` at 0.
     - The bypass takes the core reset, which follows the pin in test mode, so one buffered
       tree serves both modes (``dsk_rst_dist``). The flow leaves ``test_mode`` free, so every
       repair times the bypass too.
     - top run 2 at sign-off: recovery in ``shift`` +1.502 ns, in ``func`` +0.763 ns, removal
       met at both corners (runs/2026-12-22-top-route-2.rst)
   * - F7
     - Flat hold -0.034 ns on ``rx3_lane2[17]`` into ``u_plane3``. The partition's minimum
       input budgets assumed clock and data together at its pins, while in the top its clock
       arrives later by the top's insertion delay.
     - Minimum input budget of -0.10 ns on the lanes and test inputs, from the clock
       arrival at the partition's ``clk`` pin in the four contexts (specification section
       9.1), so that the partition repairs its own side.
     - partition hold +0.052 ns at the fast corner with that budget; earliest lane in the top
       +0.048 ns in the partition's terms (specification section 9.1); ``scripts/flat_timing`` on
       both sign-off runs of commit 0f398b1: hold +0.052 ns in ``func`` and ``shift`` at the fast
       corner, setup +0.100 ns (runs/2026-12-22-top-route-2.rst)
   * - F8
     - Two TM2.bR markers where the top's TopMetal2 grid met the partitions' grid, and two
       extra decks that had not ended after an hour.
     - TopMetal2 straps in pairs 5 um apart, one pair in every 50 um, so that each 28 um
       channel below planes 1 to 3 and beside the keep-out holds a whole pair and the grid
       generator adds no short strap. The top's configuration sets ``patience`` and leaves
       the extra rules out, as a release of over 10,000 cells does ('signoff help decks').
     - top run 1's DRC: no marker of the main rules; the recorded run's DRC: no marker of the
       main or extra rules, 2 h 26 min (runs/2026-12-22-top-route-2.rst)
   * - F9
     - The word status was written and never read.
     - Rows R7 and R8 above.
     - ``errors`` (its word status cases), R8
   * - F10
     - Surviving mutants.
     - See section 4.
     - see section 4

4 Surviving Mutants
===================

Sign-off's mutant check draws 30 mutants over the whole design and 20 in its control logic at
each level. The figures below are those of release 1.2's partition sign-off run (commit
2d57925) and of ``signoff run --only coverage,mutants`` of the top on commit d42d8ad.

==========  ================  ===================  ===========================================
Level       Whole design      Control              Survivors
==========  ================  ===================  ===========================================
partition   29 of 30 caught   20 of 20 caught      number 22 (whole design), number 20 of
                                                   release 1.0's draw
top         30 of 30 caught   20 of 20 caught      none; 5 and 15 set aside by sign-off's rule
                                                   and redrawn
==========  ================  ===================  ===========================================

The survivors named in the first pass (entry 1's first-upper term, ``write_status[1]``,
``finalize`` in the prune and two at the top's ports) are no longer drawn, because the RTL of
the word status change altered the netlist that the draw is taken from. Their tests stay in
the bench.

4.1 Partition, number 22: equivalent
------------------------------------

The mutant holds bit 0 of entry 34's term ``slot[34] & {SLOT_W{match_first[34]}}`` at 0 in the
OR that forms ``match_slot`` (``rtl/dsk_desc_table.sv``, the matched entry for the read). It
changes nothing that the partition does with ``scan_en`` low, because every entry that can be
matched holds its own index as its slot, and 34 has bit 0 clear:

1. An entry's ``tag``, ``slot`` and ``err`` fields load only on its gated clock, whose enable is
   ``(write & at_pos[i]) | (finalize & newest[i])``. With ``scan_en`` low nothing else opens it.
2. ``write`` is ``store`` at word 2 and ``finalize`` is ``store`` at word 3, with
   ``store = framed & locked``. The aligner raises ``framed`` only with ``word_index`` at 0 and
   holds it through word 3, and it changes ``locked`` only on the edge that ends word 3. A slice
   therefore has ``store`` at all four of its words or at none.
3. ``from_pos`` leaves reset at all ones, so ``at_pos`` selects entry 0, and moves one entry up
   on each ``write``, from entry 63 back to entry 0. ``write_slot`` (``dsk_deskew_buffer``)
   leaves the same reset at 0 and counts on the edge that ends word 3 of each stored slice,
   wrapping at 64 = ENTRIES. Neither changes on ``flush`` or a loss of lock. So at word 2 of the
   *n*-th stored slice since reset ``at_pos`` selects entry *n* mod 64 and ``write_slot`` is *n*
   mod 64. At word 3 ``at_pos`` has moved on, ``newest`` selects entry *n* mod 64 again, and
   ``write_slot`` has not yet counted. Both loads of entry *i* store *i*.
4. ``match_first`` is registered from ``match``, which needs ``valid[i]``, and ``valid[i]`` is
   set only by ``write & at_pos[i]``, the edge that also loads the slot. An entry that has not
   been written since reset is never matched.
5. Hence whenever ``match_first[34]`` is set, ``slot[34]`` is 34 = 100010 in binary, bit 0 of
   the term is already 0, and ``match_slot`` is unchanged.

With ``scan_en`` high every entry clock runs and the fields take the chain's data, which is the
shift of section 6 of the specification, not operation; the functional equivalence check of
sign-off also compares only with ``scan_en`` at 0.

The argument was also run as a k-induction proof (SymbiYosys, depth 8) of the whole partition
with ``scan_en`` held at 0, a latch-and-gate model of the clock gate cell and the SRAM outputs
left free: every valid or matched entry holds its own index as its slot. It passed, and failed
as expected with the ``scan_en`` hold removed. The proof script is not kept in the repository,
so it is not repeated by any make target.

4.2 Top, ``cell_count[31]``: not killed
---------------------------------------

The mutant holds bit 31 of ``u_regs.cell_count`` (CELL_COUNT) at 0. It was number 107 of
release 1.0's draw and number 109 of a draw on an earlier RTL of release 1.2 (commit 08bfe23),
and the latest draw does not take it. It is not equivalent: the
register differs from the design once 2^31 cells have been sent. At four cycles per cell that
takes 8.6 x 10^9 cycles, about 62 s at 138.24 MHz, and the bench's runs take about 10^5 cycles
each. The counter has no load or preset that a test could use to start it near the top, and
the mutant simulation is of a flattened netlist that the bench cannot reach into. Every run reads
CELL_COUNT against the reference model once its traffic has drained (``check_registers``), so
the low bits and the carries between them are tested; the bits above the largest cell count of
a run are not. The survivor stays listed here as a weakness of the bench. The bench ties
``scan_en`` low throughout.

4.3 Repeated frame tag change
-----------------------------

The change is drawn three times on the patched copy: over the whole design at the top, and at
each level with every unchanged module kept as written, so that the draw falls in the new check
and in the registers that report it. The figures below are those of the three draws that
``make eco-mutants`` runs, run with ``signoff run ... --only mutants`` on commit a64ec5f, whose
RTL patch runs the check one cycle behind the slice. The bench patch holds the two cases
described below since commit e88db32.

==========================  ==================  ================  ================================
Draw                        Whole design        Control           Survivors
==========================  ==================  ================  ================================
top, whole design           30 of 30 caught     20 of 20 caught   none (5 and 15 set aside by
                                                                  sign-off's rule and redrawn)
partition, repeat check     27 of 30 caught     19 of 20 caught   numbers 4, 16, 27 and 110
                                                (104 proved
                                                equivalent)
top, status bits            28 of 30 caught     19 of 20 caught   numbers 14, 16 and 95
                            (15 and 18 proved
                            equivalent)
==========================  ==================  ================  ================================

Two cases were added to the bench for this draw. ``test_table_full`` (in the ``registers`` run)
fills every plane's table with all planes excluded and an idle source, expects no drop bit, and
then sends one slice more, which must evict on every plane, because the specification evicts an
entry only on word 0 of a new slice. It kills the mutant that holds ``framed`` at 1 at
``u_table``, which evicted on idle cycles. ``test_reset_pulse`` (in the ``core_reset`` run) moves
a core reset pulse shorter than one clock period through each of the twelve cycles of a LIVE
write, in both modes, and requires LIVE to read its reset value whenever the write was answered
with ``pslverr``. It kills the mutants that never reset ``live_wr`` and that hold
``~core_in_reset`` at 1 in the access logic of ``u_regs``.

Partition, numbers 4 and 27, equivalent. Each inverts one bit of ``tag_held``, the registered
received tag. That register feeds only the comparison tag's input and the comparison itself, so
the comparison tag stores the inverted bit and is compared with the inverted bit: every
comparison gives the design's result, and no input sequence can show the mutant.

Partition, number 16, equivalent. The mutant holds bit 59 of ``word`` at 1 at the input of
``u_buffer``. A lane is 20 bits wide, so bit 59 is bit 19 of lane 2, its marker bit from the
aligner. The deskew buffer reads only bits 15 to 0 (data) and 17 to 16 (status) of each lane,
so bits 18 and 19 reach no register or output and no input sequence can show the mutant.

Partition, number 110, and top, number 14, argued equivalent. The mutant removes the reset of
``tag_valid_held``. While the core reset is held over a clock edge, the register takes the
reset word index and reads 0, as the design's does. A reset pulse shorter than a clock period
can leave it at 1, which loads the comparison tag once; the count is not changed, because the
lock register beside it is reset. The aligner is unlocked after any core reset, and the slice
that locks it again has correct tag parity and loads the comparison tag, so the count starts
from the same comparison tag as in the design. The argument was not checked by a
proof.

Top, number 16, equivalent with ``scan_en`` low. The mutant holds ``scan_en`` at 0 at the input
of ``u_plane2.u_aligner``, where it drives only the test enables of the six lane FIFO clock
gates. It differs from the design only while ``scan_en`` is 1, which the specification allows
only in scan shift, and the functional bench holds it at 0 as sign-off's ``[[inserted]]`` entry
does. Shift with every chain is exercised by the scan shift check of the ECO top
(``make scanshift-top-eco``), not by the bench.

Top, number 95, not killed. It is the frozen design's survivor of section 4.2 (``cell_count[31]``
held at 0) and stays listed as the same weakness of the bench.

Both restricted draws keep ``dsk_parity_check`` as written, so the OR of the repeat flag into the
alarm register is not mutated by them. The directed runs for seven and eight repeats check it.

4.4 Revision 2
--------------

Revision 2 is drawn three times on its patched copy, as the repeated frame tag change was: over
the whole design at the top, and at each level with every module that revision 2 leaves as it
was kept as written (``make rev2-mutants``). The figures below are those of the three draws run
on the patches that this section was committed with.

==========================  ==================  ================  ================================
Draw                        Whole design        Control           Survivors
==========================  ==================  ================  ================================
top, whole design           29 of 30 caught     20 of 20 caught   number 25 (5 and 15 set aside by
                                                                  sign-off's rule and redrawn)
partition, revision 2       29 of 30 caught     20 of 20 caught   number 7
top, revision 2             30 of 30 caught     17 of 20 caught   numbers 92, 97 and 105
                            (23 proved
                            equivalent)
==========================  ==================  ================  ================================

A first draw left three more, which the bench's single-word error rotations and the first
flagged slice of each cell now catch. Every verdict below is an argument, and none was proved.

Number 7 removes the reset of the upstream error record. A core reset always unlocks the
aligner, the record is cleared in every cycle while the aligner is unlocked, and at least two
slices are judged before the first locked one, so the reset value cannot reach ``alarm``.

Number 92 holds ``cell_count[31]`` at 0 and is the survivor of section 4.2 and row V4.

Number 97 inverts the descriptor's error flag as written at word 2. The flag is read only
through a match, and no match can select the new entry before word 3 has written the flag again.

Number 105 holds the framing term of the marker check at 1. Outside a slice its value reaches
only accumulators that restart at word 0 and readers that sample at words 2 and 3.

Number 25 holds the prune of entry 38 at 0 in plane 1's unchanged descriptor table. A stale entry
is freed by the next good read on a live plane and by the rejoin flush on an excluded one, so
the mutant is masked but not equivalent, and no test shows it.

The bench checks that a drop sets ALARM bit 4 + *p* only while LIVE bit *p* reads 1, but not in
which cycle of the drop path LIVE is sampled: a copy of the RTL that sampled LIVE one cycle late
passed.

5 Findings of the Review of Release 1.0
=======================================

The review of release 1.0 found the items below. Each was fixed at its cause for release 1.1,
and the last column names the run or file that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 34

   * - No.
     - Failing case and cause
     - Fix
     - Shown by
   * - V1
     - The README named release 1.0 by the git tag ``release-1.0``, which exists only in the
       repository where it was made, so the landed repository had no name for it.
     - The README's release table names every release by the commit that holds it, with what
       it holds and its sign-off runs, and says how an earlier release is built. A later
       checkout still rebuilds release 1.0 with ``make signoff``.
     - README, section Releases
   * - V2
     - The partition met its lookup result output budget by 2 ps, and the top used 5.742 ns
       and 5.942 ns of its 5.95 ns in its two runs, so neither side of that interface kept
       margin. The 0.21 ns that the whole path had to spare lay on the top's side.
     - The split is derived again from the measured paths of both levels, and the lookup
       result has 5.85 ns of output delay from release 1.1 on (release 1.2's partition meets
       it by 0.430 ns on commit 8061516).
     - specification section 9.1
   * - V3
     - ``make eco-top`` redid the ECO top's edit once with no committed input changed, because
       its rules named the start and synthesized databases by date besides their hashed
       inputs.
     - Stages that start from a database hash that database by content and never date it
       back (``redo_if_changed_db`` in ``flow/flow.mk``), and their own rules name only their
       scripts. The ECO stages and every stage of release 1.1 are written so.
     - a second ``make`` on an unchanged checkout redoes nothing (runs/2026-12-24-spare-1.rst)
   * - V4
     - The top's mutant ``cell_count[31]`` survives, because the bench cannot send 2^31 cells.
     - The argument is kept. A directed case that loads the counter near its wrap cannot be
       written from the bench: the bench may not reach inside the design (sign-off's bench
       rules), the counter has no load or preset, and the RTL has no scan chain through which
       a test could set it, since the chains are stitched by the flow. Sending 2^31 cells
       takes 8.6 x 10^9 cycles, about 62 s at 138.24 MHz, against the 40 s of simulation that
       all bench runs may take together. The survivor stays listed in section 4.2.
     - section 4.2
   * - V5
     - 43 of the ECO top's 78 new cells lay outside the area beside the status registers, its
       repair stopped on a fanout count that included antenna diodes, and the frozen
       exceptions named the chain's insertion flop by hand.
     - The spare stage places its islands by rule (a hexagonal grid and the logic cell
       nearest each grid point), adds no repair, names every cell and net it makes
       ``spare_*``, and ends the chains with the spare flops, so that the only exceptions of
       its ``[frozen]`` tables are that prefix and the scan-out ports that the rule moves.
     - specification section 7.3 at commit fbde120, ``signoff/dsk_plane_spare.toml``,
       ``signoff/dsk_top_spare.toml``
