Early sign-off of both placed levels
====================================

The early run holds each level's constraints to its limits in both modes,
with ideal clocks, on the placed database. It was run on the partition's and
the top's 3_place.odb.

1 Partition
-----------

The first run failed the constraint check on two counts::

    fail input_delay/func: ... no [[timing.port]] gives input_ns (the SDC has [0, 3.6] ns ...)
    fail driver/func: clk: no set_driving_cell for both edges, min and max; ...

The partition's port budgets are the implementation's, so its configuration
must list them as [[timing.port]] entries, with the driver and load of every
port. The clock port had been left undriven on purpose, because the timing
views written for the top would carry the driver into every arc. The clock
is now driven in the constraints as signed off, and the views are written
from the committed constraints with the clock driver left out.

2 Top
-----

The top's run stopped until the partition has a [[macro]] entry with its LEF
and three Liberty views. With that entry, the only miss was scan enable in
the functional mode, which the specification's limits do not name::

    fail input_delay/func: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 1.81] ns ...)

Scan enable stays free in the functional mode, so that shift paths are timed
and repaired there too, at a quarter of the core period like the scan ports.

3 Results
---------

The table below gives the verdicts, with the configuration entries added in
a scratch copy of each configuration.

=========  =================  ===================================
Level      First run          With the entries
=========  =================  ===================================
dsk_plane  FAIL (sdc)         PARTIAL, lock, sdc, constrained and
                              exceptions passed
dsk_top    ERROR (no macro)   PARTIAL, lock, sdc, constrained and
                              exceptions passed (15 exceptions)
=========  =================  ===================================

4 CI flow
---------

ci-flow takes the partition from a clean folder through global placement and
checks it (ci_checks.tcl, then fpcheck) in 5 min 16 s on 8 threads. It passes
on the committed sources. Two constraint files broken on purpose were seen to
fail it::

    FAIL constraints: [WARNING STA-0366] port 'no_such_port' not found.
    FAIL check_setup: Warning: There are 80 input ports missing set_input_delay.

Not checked: everything that only a whole run judges, such as slack,
reference pins and the mean arrival that the port delays count from.
