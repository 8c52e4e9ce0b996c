Run 5: detailed route of the first tree
=======================================

Run 5's global route database (commit 8a5ff32, the gate tree of that time,
27,031 hold buffers) went into detailed routing with 6 threads, as the first
full pass to GDS. The stage script ran on its own, because the CTS database
of that run had been overwritten. The router's first pass took 2 h 37 min
and left 59,887 violations, most of them on M2:

::

    [INFO DRT-0199]   Number of violations = 59887.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    eolKeepOut           0  18441      0   2559      0   1343      0    300
    Recheck             22   7775      0   5057      0   1657      0    898
    Short                0   5234    241   2061     53    567     91    454
    Metal Spacing      257   1373      0   3698      0    759      0    602
    [INFO DRT-0267] cpu time = 15:09:22, elapsed time = 02:37:09, memory = 37821.04 (MB), peak = 42423.27 (MB)

The count grew through the pass (20,046 at 50%, 35,516 at 80%), and the
second pass started from 59,887. The peak of 42.4 GB left no room for the
other runs of the machine, so the stage was stopped 12 minutes into its
second pass. No GDS or sign-off run came from it.

The violations sit where the hold buffers and the SRAM wrapper registers
crowd the cell rows (M2 end-of-line keep-outs and shorts between pin access
wires). With the gate clones, run 8's tree still took 23,558 hold buffers
(27,031 here), so the next detailed route meets nearly as many. A route at this
size needs about 40 GB with 6 threads and the machine to itself.
