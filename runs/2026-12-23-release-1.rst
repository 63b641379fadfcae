Release runs and a clean rebuild
================================

runs/2026-12-23-eco-3.rst left one item open: the ECO top's ``signoff run
--release``, which had run beside the recorded run and reached its
``record`` check before that run had written three of its figures. This
record gives that release run made again on commit 5274bbf, at eight
threads.

1 ECO top database
------------------

``make eco-top`` in the working build redid the ECO top's edit, repair,
clock slew stage, report and GDS (13 min) before the release run, though no
committed input of the ECO had changed since the recorded run. The make
output was not kept, so the prerequisite that started it is not known: the
edit's rule names the signed-off top and the ECO top's synthesized database
by date, besides the inputs that it hashes, and the synthesized database
had been written again during the ECO partition's rebuild. The new
``6_final.odb`` is byte for byte the one that the recorded run read
(sha256 13b74ecf45ed74f4...). The GDS differs only in the dates of its
library and cell records: the GDS files that the recorded run and the
release run checked, read record by record with those dates left out, give
the same digest (8,070,138 records each).

2 Release run of the ECO top
----------------------------

``signoff run signoff/dsk_top_eco.toml -j 8 --release`` gave SIGNOFF PASS
with 32 checks, ``record`` among them (19 of 19 items: the main figures
lie within its bound of ``runs/signoff.csv``); ``rebuilt`` and ``faults``
are not applicable. DRC with the kit's extra rules was clean, and the run
ended with it, 8,616 s (2 h 24 min) after its start.
Setup +0.131 ns, hold +0.088 ns, 1.19% of the top's cells added or changed,
the same figures as the recorded run. ``signoff/pending`` holds no row
after it.

