Release 1.2: the top's recorded sign-off
========================================

This record continues runs/2026-12-25-release-4.rst. Nothing in the design,
its constraints or its flow changed. The top's final database is that of
run 4, and the partition's GDS and views are those that its recorded run on
commit 8e32a90 judged.


1 The run on 8e32a90
--------------------

The top's recorded run on commit 8e32a90 did not end with the session, as the
earlier record assumed. Its latch-up part finished a few minutes after that
record was committed, and the run ended with::

    PASS  drc          3 of 3 items passed, 20881 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail dsk_plane: build/signoff/dsk_plane/report.json says PASS, but changed since: rtl/dsk_align_ctrl.sv
    SIGNOFF FAIL dsk_top (not signed off): 29 passed; failed: levels

The partition's recorded run on 8e32a90 had been written to a folder of its
own, so that the top's run went on reading the partition's run on 2d57925.
That report lists every RTL file, the bench and the reference model among its
inputs, and ``dsk_align_ctrl.sv`` changed in bb076e2 after it. The top's
``levels`` check therefore found the partition's verdict stale, although the
partition's GDS and views were the same.

The failed run also wrote its 16 figures to runs/signoff.csv, in place of
release 1.0's top figures, and commit 3a1983e carried them in without a note.


2 The run on 3a1983e
--------------------

The partition's recorded run on 8e32a90 was copied to
``build/signoff/dsk_plane``, where the top's run and the own checks read it.
Each of its 27 recorded input hashes matched the files of commit 3a1983e, and
``signoff run signoff/dsk_top.toml --only levels`` (in a folder of its own)
then passed. ``make signoff-top`` (six jobs, recorded) and a ``--release``
run in its own folder started side by side at 13:28 on commit 3a1983e.

Both gave SIGNOFF PASS. The recorded run ended at 18:27, after 4 h 58 min::

    PASS  lvs          10 of 10 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  drc          3 of 3 items passed, 17897 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and the ``--release`` run a few seconds later with ``SIGNOFF PASS dsk_top: 31
passed; not applicable: frozen, rebuilt, faults``. Its ``record`` check
compared 18 figures with runs/signoff.csv and passed. The recorded run wrote
the same 16 figures as the run on 8e32a90, so runs/signoff.csv did not change.
Both runs' ``levels`` check named the partition's ``--release`` run on
8e32a90 (``build/signoff/dsk_plane_release/report.json says PASS``), and their
LVS and DRC named the copy in ``build/signoff/dsk_plane``. The two are runs of
the same commit on the same GDS and views.

The DRC ran the kit's main deck in tiles and its extra deck in six parts, one
core each. Every lyrdb file of both runs holds no marker. The part with the
latch-up rules LU.c and LU.c1 took 4 h 49 min (13:37 to 18:27), and the part
with the rules other than latch-up and metal 2 h 40 min. The other parts ended
within 40 minutes.

==============================  ==========================  ==========================
Figure                          run on 8e32a90              recorded run on 3a1983e
==============================  ==========================  ==========================
verdict                         SIGNOFF FAIL (``levels``)   SIGNOFF PASS, 30 checks
setup, func, slow               +0.22379 ns                 +0.22379 ns
hold, fast                      +0.05258 ns                 +0.05258 ns
setup, shift, slow              not read                    +2.588 ns
clock slew, typical             100.66 ps                   100.66 ps
static IR drop, VDD / VSS       not read                    0.055% / 0.179%
coverage, lines / branches      not read                    579 of 579 / 230 of 230
mutants, all / control          not read                    30 of 30 / 20 of 20
DRC group                       20,881 s, no marker         17,897 s, no marker
==============================  ==========================  ==========================

The hold figure of both modes is the path from ``u_plane1/rd_data[32]`` to
``u_merge.in_data[1][32]``, and the worst setup path in ``func`` is the scan
enable's input budget into ``u_plane1/scan_en``. Two mutants (5 and 15) were
set aside by sign-off's rule and redrawn, as on the earlier runs.


3 Own checks
------------

The own checks that read the sign-off runs were made again on the two
recorded runs (top 3a1983e, partition 8e32a90).

=============================  ====================================================
Check                          Result
=============================  ====================================================
``make flat-timing``           func setup +0.185 ns (slow), hold +0.027 ns (fast);
                               shift setup +1.172 ns, hold +0.027 ns; 954 nets
                               unannotated (``loaded_missing=0``)
lookup result path, OpenSTA    +1.170 ns into ``u_ctrl.lkp_tag[5]``, +1.109 ns at
                               the worst path into the controller's lookup state,
                               one cycle, no exception
``make ir-sum-check``          VDD 1.48 + 0.66 = 2.14 mV (0.18%), VSS 1.05 + 2.15
                               = 3.20 mV (0.27%), limit 36 mV for each rail
``make handoff``               HANDOFF PASS, 25 files in ``build/handoff/base``,
                               compared with both sign-off reports
=============================  ====================================================

The lookup result path was read in an OpenSTA session by hand, with the
committed constraints and the slow corner's extraction of the recorded run.
Its script is not in the tree. The scan shift, reset simulation, handshake simulation, floorplan and
lookup-check results of runs/2026-12-25-release-4.rst were made on the same
databases and were not repeated.

CI (``.ci/run``) passed from a clean clone of commit 121151b in 23 min 21 s,
after both sign-off runs had ended, and of commit a72e593 in 25 min 7 s.
