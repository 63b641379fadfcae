=======================================
Scan Shift Through the Placed Partition
=======================================

``scripts/scanshift`` writes the netlist of the placed partition, traces both chains from
``scan_in`` to ``scan_out`` and shifts a pattern through them in Icarus with ``test_mode`` and
``scan_en`` high. Its first run on the placed database failed before any simulation::

    scanshift: net scan_out[0] has 2 drivers (_18012_/L_LO, assign scan_out[0]/X)
    SCANSHIFT FAIL net scan_out[0] has 2 drivers (_18012_/L_LO, assign scan_out[0]/X)

The RTL ties both ``scan_out`` bits low, and synthesis merged them into the one tie net that also
holds some SRAM inputs low. That net carried the name ``scan_out[0]``. Stitching moved both
ports to their chains but left the tie net with its other loads and the port's name, so the
written netlist drove ``scan_out[0]`` from the tie cell and from the chain. A stitch now renames
such a net when the port it was named after has left it. The database was wrong only in its
names, so timing did not move.

=======================  ============  ============
Figure                   Before        After
=======================  ============  ============
scanshift verdict        FAIL          PASS
Chain lengths            not traced    981 and 981
Bits checked per chain   none          80, 0 wrong
Partition setup WNS      +0.050 ns     +0.050 ns
Top setup WNS            +0.111 ns     +0.111 ns
=======================  ============  ============

The check was also seen to fail on a netlist with one chain link moved and on one with a flop's
test enable tied low. Not covered yet: the top's chains 8 and 9 and the passing of the plane
chains to the top pins, shift timing, and the reset bypass under reset.
