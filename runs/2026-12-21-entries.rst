===========================================
Descriptor Entries from the First Synthesis
===========================================

The partition was synthesized with Yosys (read_slang, flattened, dfflibmap and abc against the
typical IHP SG13G2 Liberty, SRAMs as black boxes) at the planned 48 entries and again at 64,
the top of the accepted range. The counts below leave out buffers, ties and the SRAMs.

=======  ==============  ===============  ===================================
ENTRIES  Cells           Cell area (um2)  Note
=======  ==============  ===============  ===================================
48       6,567           126,191          first synthesis
64       8,721           160,158          chosen
=======  ==============  ===============  ===================================

The estimate of 13,500 cells per partition is not reached anywhere in the range, so ENTRIES is
set to 64, which comes nearest. Nothing was added to reach a size. The descriptor table is
most of the partition (5,927 cells at 48 entries when synthesized alone), and it grows with
the entry count, while the other units do not.

At 64 entries the table holds as many descriptors as there are slots, so the oldest entry's
slot is the one that the next slice rewrites. The protocol model showed a read of that entry,
captured in the cycle in which word 0 of the new slice evicts it, reading each word in the
cycle it is rewritten. A read is now good only when its entry is valid and is not being
evicted on the same edge. At 48 entries the case cannot occur.

The window is now 56 slice times and ``lead`` is asserted at 57 valid descriptors. The outline
and the port budgets follow from this count.

Not checked here: cell counts after scan insertion, buffering and placement, which the flow
records give.
