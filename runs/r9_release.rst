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

Detailed route
--------------

With the 40 GB swap file (``r8_route.rst``) the router ran alone on 8 threads and ended
clean:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 63,120
     - 9,818
     - 7,672
     - 268
     - 38
     - 6
     - 6
     - 0

It took 2 h 17 min with a peak of 48.9 GB. Fill, the final report, GDS and the hand-off
views followed without error.

.. image:: r9_final.png
   :width: 300

Sign-off
--------

``signoff run`` in both modes and all corners took 1 h 52 min and ended::

    SIGNOFF FAIL moorea_imp (not signed off): 6 passed; failed: gatesim, equiv, structure, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, constrained, exceptions; open: rtl, crossings, slack, clocks, electrical, sdc, record

Every check in the failed list passed its items and failed only because the pending list
still held a row for it from before the run; those rows are removed. The checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, size, design
     - pass (mutants: the two known survivors)
   * - gatesim on the final netlist
     - pass
   * - equiv, structure, placement, macros, grid, antenna, parasitics, corners, power,
       ir, routing, constrained, exceptions
     - pass
   * - drc
     - pass (102,565 markers in 17 rules that stock blocks also break, not judged; 205
       of 1,024 windows)
   * - lvs
     - pass (metal and vias traced to the cells' pins; SRAMs as LEF pins)
   * - crossings
     - one unlisted crossing: lane 10's top read pointer bit, which synthesis kept under
       the binary pointer's name
   * - rtl
     - 5,966 of 37,804 registers not proved equal to the RTL, 162 RTL registers without
       a partner
   * - electrical
     - 1,991 pins over the slew limit at SS (worst 1.254 ns, at a scan SI pin), 23 over the
       capacitance limit
   * - slack
     - setup -442 ps at SS (2,520 endpoints), hold -260 ps at SS and -315 ps at FF (675
       endpoints), pulse width -311 ps
   * - clocks
     - port register skew of core_clk 83.4 ps at SS against 44.4 ps, of rx_clk_10
       45.0 ps; clock slew over 60 ps at 3,756 pins
   * - sdc
     - the functional input delay read at ``scan_clk`` lies at -389.8 to -33.8 ps from
       the mean clock arrival, against the port budget of 0 to 356 ps
   * - record
     - no row in ``runs/signoff.csv``, which only a run with ``--record`` writes

The own reports on the routed database with its SPEF: core_clk at SS 359.7 to 827.8 ps
(468.0 ps of skew), at FF 249.4 to 667.6 ps; every rx_clk passes (at most 177.5 ps,
77.3 ps of skew). Gray buses: 22 of 24 pass, lane 5's write bus has a 760.0 ps bit and
671.0 ps of spread, lane 1's read bus 437.1 ps and 328.4 ps. SLVT share 7.12% of 173,322
standard cells.

Causes read so far
------------------

The worst setup, hold and pulse width paths all pass the registers of one clock gate
clone, ``u_import_crossbar.u_write_buffer.g_entry[21].u_gate.u_icg_clone7``. Its routed
net to 18 registers carries 69.6 fF, and the slew at the registers is 698 ps, so their
clock arrives at 828 ps against 520 ps estimated after the tree:

::

     4   59.7   29.1   92.8  434.5 ^ clkbuf_leaf_252_core_clock/Y (BUFx24_ASAP7_75t_SL)
    18   69.6  255.3  164.8  599.2 ^ u_import_crossbar.u_write_buffer.g_entry[21].u_gate.u_icg_clone7/GCLK (ICGx3_ASAP7_75t_SL)
               697.9  228.5  827.8 ^ u_import_crossbar.u_write_buffer.g_entry[21].data[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The gated nets are not part of the tree builder's nets, and no repair ran after the tree
(the flow skips repair at global route), so nothing bounded their routed slew. The slew
misses at SI pins are the restitched chain nets, which r9 left unbuffered; b2b3cbe adds
``repair_design`` after the restitch. The next run needs both: gated nets under a slew
repair after the restitch, and a repair with the routed parasitics as the ECO stage.

Own scripts
-----------

The four-state reset simulation passed (no unknown control output in 200 checked
cycles), the SLVT share passed (7.12%), and the floorplan and scan check passed 16 of 16
on the placed database (utilization of the L 53.8%). The clock report and the Gray-bus
report failed with the figures above. The scan shift simulation failed in
``make signoff`` because Verilator stopped on the open outputs of the tree builder's load
cells (``clkload*``, ``PINMISSING``); with that warning allowed, it passed by hand on the
final netlist: 24 chains, 37,827 flops, each chain shifted end to end. The bad-input run
of that script (``make scan-shift-bad``) was not repeated after the change.

``make signoff`` therefore ended with an error, as it must while any part fails.
