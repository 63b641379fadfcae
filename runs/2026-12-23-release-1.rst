Release runs and a clean rebuild
================================

runs/2026-12-23-eco-3.rst left one item open: the ECO top's ``signoff run
--release``, which had run beside the recorded run and reached its
``record`` check before that run had written three of its figures. This
record gives that release run made again, and ``make signoff`` from a clean
clone of the same commit. Both ran on commit 5274bbf, side by side, the
flow at eight threads.

1 ECO top database
------------------

``make eco-top`` in the working build redid the ECO top's edit, repair,
clock slew stage, report and GDS (13 min) before the release run, though no
committed input of the ECO had changed since the recorded run. The make
output was not kept, so the prerequisite that started it is not known: the
edit's rule names the signed-off top and the ECO top's synthesized database
by date, besides the inputs that it hashes, and the synthesized database
bears a date (04:55 on 23 December) after the ECO partition's rebuild; that
it was newer than the earlier edit was not seen, since the earlier edit's
database was overwritten. The new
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
after it. The run's last lines::

    PASS  drc          3 of 3 items passed, 8616 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsk_top_eco: 32 passed; not applicable: rebuilt, faults

Before and after, for the ECO top's release:

==========================  ============================  ============================
Figure                      release run, 4fdb08d          release run, 5274bbf
==========================  ============================  ============================
verdict                     SIGNOFF FAIL (``record``)     SIGNOFF PASS, 32 checks
``record``                  3 figures not yet recorded    19 of 19 items
setup, hold (ns)            +0.131, +0.088                +0.131, +0.088
eco_changed_pct             1.19                          1.19
DRC, extra rules            clean (2 h 57 min)            clean (run 2 h 24 min)
beside it                   the recorded run              the clean ``make signoff``
``signoff/pending`` rows    1 (release)                   0
==========================  ============================  ============================

3 Clean rebuild
---------------

A clean clone of commit 5274bbf, with its ``build`` linked to an empty
folder, ran ``make signoff`` from 09:46 to 14:02 (4 h 16 min): both levels,
the ECO partition and the ECO top were built by 11:07, and the sign-off runs
and own checks of the frozen design and of the ECO then ran side by side,
beside the release run of section 2. Its verdict lines::

    SIGNOFF PASS dsk_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dsk_plane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dsk_top_eco: 31 passed; not applicable: rebuilt, faults, record
    make signoff: frozen PASS
    make signoff: eco PASS
    make signoff: PASS

Its steps:

==============================  ==============================================
Step                            Result
==============================  ==============================================
``signoff-plane``               SIGNOFF PASS, 29 checks (``frozen``, ``record``
                                and three others not applicable)
``signoff-top``                 SIGNOFF PASS, 30 checks
``signoff-plane-eco``           SIGNOFF PASS, 30 checks
``signoff-top-eco``             SIGNOFF PASS, 31 checks
ECO bench, coverage, mutants    partial runs of those checks, each passed
own checks, both parts          scan shift of both levels, reset simulation,
                                floorplan of both levels, lookup path (+0.396
                                and +0.398 ns), summed IR drop (0.31% and
                                1.11% in both parts), flat timing: all PASS
==============================  ==============================================

The four routed databases (``6_final.odb`` of the repaired partition, the
repaired top, the ECO partition and the ECO top) and the partitions' timing
views are byte for byte the ones of the working build that the recorded and
release runs read. Every figure of the four reports equals the working
build's but the RTL simulation time, and the recorded runs wrote
``runs/signoff.csv`` again byte for byte. The flat timing of the frozen
design gave setup +0.100 ns and hold +0.052 ns in ``func``, +0.666 ns and
+0.052 ns in ``shift``, as before.

The clean clone's release runs were not made; those of the working build
(runs/2026-12-23-eco-2.rst, runs/2026-12-23-eco-3.rst and section 2) read
the same databases.
