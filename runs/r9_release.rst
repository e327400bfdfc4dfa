Run r9: clean make signoff on the frozen outline
================================================

r9 is ``make signoff`` from a clean checkout of b950dda (RTL b05c83d), with ``build/`` a
link to an empty folder, on the frozen outline of 317.682 x 317.79 um. It is the first
run on that outline past the floorplan, and the first with the scan chains stitched
again by clock leaf after the tree. Stages ran on 8 threads, pinned to 8 cores.

Placement
---------

Synthesis gave 160,752 cells (35,896 um2), as in r5. Placement timing repair ended at
+2.4 ps of setup slack with 964 hold buffers (ideal clocks).

Clock tree
----------

The tree stage took 23 minutes (30 in r8). After the tree each chain keeps its flops
but takes them leaf by leaf (``scan_restitch_by_leaf`` in ``flow/scan.tcl``), which left
3,198 of 37,827 shift hops between two clock leaves. The tree stage's repair then found:

.. list-table::
   :header-rows: 1

   * - Figure (flow log)
     - r8
     - r9
   * - hold endpoints within the 15 ps margin before repair
     - 23,838
     - 4,566
   * - hold buffers
     - 13,143, not met (``RSZ-0064``, worst -76.8 ps at an SI pin)
     - 9,995, met
   * - setup after repair
     - +0.1 ps
     - -272.7 ps at ``scan_out[0]``, 18 endpoints, TNS -1.78 ns

The restitched chains ended on the leaves farthest from their ``scan_out`` pins, and
their new last nets were long and unbuffered, so the functional-mode output paths of
the chain ends failed and timing repair could not recover them. Commit b2b3cbe ends each
chain on the leaves nearest its pin and buffers the new nets with ``repair_design``. On
the unrepaired tree of experiment I (``r8_clock_gates.rst``), that left every
``scan_out`` path met before repair (worst +39.3 ps, against -219.3 ps without the
buffering) and the hold figures unchanged (736 endpoints within 15 ps, 241 of them at SI
pins, against 4,274 and 3,778 before the restitch). r9 itself ran without this fix.

``tests/clock_report`` on the tree database with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min / mean / max, skew
     - FF min / mean / max, skew
   * - core_clk (35,505 pins)
     - 375.1 / 425.8 / 519.9 ps, 144.8 ps
     - 259.5 / 292.9 / 372.4 ps, 112.9 ps
   * - rx_clk, worst lane
     - 165.6 ps max (lane 11), 61.2 ps skew (lane 9)
     - 118.1 ps max, 47.7 ps skew

core_clk misses both limits by more than in r8 (129.4 ps of skew at SS), on an outline
5.7 um larger each way.

Global route
------------

No overflow, 2,184,112 um of wire. Layer usage M2 49.1%, M3 48.4%, M4 37.4%, M5 26.4%,
M6 29.3%, M7 7.3%.
