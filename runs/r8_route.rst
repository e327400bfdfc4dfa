Run r8: detailed route
======================

The global route of r8 (flow 4a4725d, RTL b05c83d, outline of 312.0 x 312.1 um) ended
with no overflow, and its detailed route was stopped by the kernel twice, at 49 GB.

Memory
------

The router's memory rose with the share of the first pass that was done, not with the
number of threads:

.. list-table::
   :header-rows: 1

   * - Attempt
     - 10%
     - 20%
     - 50%
     - 80%
     - End
   * - 7 threads
     - not read
     - not read
     - not read
     - not reached
     - killed at 70%, 49 GB
   * - 4 threads
     - 25.1 GB
     - 36.2 GB
     - 40.8 GB
     - 46.6 GB
     - killed at about 85%, 49.0 GB
   * - 8 threads, jemalloc preloaded
     - 24.5 GB
     - not reached
     - not reached
     - not reached
     - stopped by hand at 35 GB, 5 minutes later
   * - 7 threads, 40 GB swap file
     - 24.5 GB
     - 36.7 GB
     - 41.0 GB
     - 43.4 GB
     - first pass done, peak 46.4 GB

Another allocator changed nothing, so the memory is the router's own data for
191,238 nets and 201,283 instances, not fragmentation. Before routing, its region query
already held 4.57 million M1 shapes and 6.18 million V1 cuts, most of them the via
arrays between the M1 and M2 rails. The machine has 47 GB, so a 40 GB swap file was
added (``mkswap``, ``swapon``; not part of the repository), and the flow's route stage now
stops at once where memory and swap together are below about 60 GB (commit 1754a45).

First pass
----------

::

    [INFO DRT-0199]   Number of violations = 60005.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    625      0    228      0     57      0     12      0
    EOL                  0      0   2360      0    668      0    345      0     24      0      1      0      1
    Metal Spacing      773      0   1440      0   3825      0    726      0     47      0     10      0      6
    Recheck             72      0  11172      0   7369      0   2009      0    516      0    156      0     33
    Short                0      2   4238    152   1725     46    864     30    240     19    109      3      3
    eolKeepOut           0      0  15993      0   2208      0   1779      0    108      0      6      0      3
    [INFO DRT-0267] cpu time = 04:29:25, elapsed time = 00:41:33, memory = 43617.22 (MB), peak = 46411.91 (MB)

The first pass laid 1.72 m of wire and 2.23 million vias, most of the violations on M2
and M3.

Second pass
-----------

::

    [INFO DRT-0199]   Number of violations = 9319.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
    CutSpcTbl            0      0      0      0    254      0     91      0     17      4
    EOL                  0    511      0    147      0    114      0     11      0      0
    Metal Spacing      474    136      0   1596      0    115      0      9      0      0
    Recheck             28    855      0    572      0     62      0      0      0      0
    Short                0    274      9    330      3    128      0     10      0      0
    eolKeepOut           0   2535      0    510      0    487      0     36      0      0
    [INFO DRT-0267] cpu time = 05:21:45, elapsed time = 00:53:26, memory = 40447.88 (MB), peak = 47384.23 (MB)

The second pass took 53 minutes beside the clean run r9, whose tree and global route
shared the machine, and about 20 GB of the router's data was then on swap. The route was
stopped by hand at the start of the third pass, because r9 on the frozen outline had
reached its own detailed route and two routers do not fit in memory and swap together.
r8 therefore has no routed database, and its violations were falling (60,005, then
9,319) when it was stopped.
