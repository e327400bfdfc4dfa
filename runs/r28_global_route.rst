Run r28: the global route of the record-rate crossbar overflows
===============================================================

r28 is ``make handoff`` from a clean ``build/`` at commit 66e4fdc, whose RTL is that of
43e2d4c (run r27), on a new machine. It is the first run of this RTL past placement.
Synthesis, floorplan and placement repeat r27 exactly (149,007 counted cells, -188.0 ps
after detailed placement). The run stopped in the global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 5.5 min
     - 149,007 counted cells
   * - global placement (routability and timing passes on)
     - 13.9 min
     - detailed placement -188.0 ps, TNS -74.0 ns
   * - placement timing repair
     - 20.1 min
     - -41.8 ps, TNS -10.4 ns (624 endpoints), worst at ``bank_cell`` of the allocator
   * - tree stage
     - 35.0 min
     - -555.3 ps before the stage's repair, -129.4 ps (TNS -56.2 ns) after it; 6,560
       hold buffers
   * - global route
     - 62.0 min (pin access 9.3 min)
     - 1,036 overflow after 30 extra iterations, 2.755 m of wire; the stage stops on
       ``GRT-0116``

The flow's congestion report::

    Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
    M2        1018930    547092       53.69%        2 /  0 / 103
    M3        2019396   1167554       57.82%        0 /  1 /  11
    M4        1687164    802813       47.58%        2 /  0 / 341
    M5        1742657    696337       39.96%        1 /  2 /  51
    M6        1409311    514521       36.51%        3 /  0 / 529
    M7        1422958    177765       12.49%        1 /  0 /   1
    Total     9300416   3906082       42.00%        9 /  3 / 1036

Of the 947 congested tiles in ``congestion.rpt``, 902 lie between x = 160 and 200 um,
all of them below y = 163 um and none west of x = 104 um. That is the channel between
the tower and plate banks and the strip above the banks, where the allocator and the
write data selects sit. The wire length
is 30% above the 2.11 m of r19, whose RTL had no allocator with per-cell state and
looked-up open banks.

The next run (r29) places at a target density of 0.60 instead of 0.62, so that the
cells of that channel spread further. Setup went from -41.8 ps after the placement
repair to -129.4 ps after the tree stage, with propagated clocks; the paths were not
read. Not run: the detailed route, the ECO, the finish and the sign-off.
