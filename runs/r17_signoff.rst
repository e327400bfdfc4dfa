Run r17: the upper clock nets on M6 and M7, first clean netlist through sign-off
================================================================================

r17 is a ``make signoff`` of 75ee997: the tree stage's net names of 9f5b2d7 and the
global route's layer range of M6 and M7 for the clock nets above the leaves. Synthesis,
floorplan and placement were kept from r16 (same keys), so the tree stage built the same
core_clk tree as r16 (1,085 leaf buffers, four levels).

Flow
----

.. list-table::
   :header-rows: 1

   * - Step (flow log)
     - r16
     - r17
   * - tree stage
     - setup -23.7 ps (2 endpoints) after repair, 5,350 hold cells, 21 min
     - the same figures, 20 min
   * - global route
     - 339 s, 11 extra iterations, 2.110 m, no overflow
     - 1,414 s, 39 extra iterations, 2.125 m, no overflow
   * - stock repairs
     - slew 103 nets, setup +7.7 ps, hold +9.8 ps; 1,555 pins over 256 ps
     - slew 150 nets (254 buffers), setup +5.9 ps, hold -20.6 ps, stuck at
       ``g_entry[2].bank[6]/SI`` for 1,661 s (7 hold buffers); 1,600 pins over 256 ps
   * - second slew repair
     - setup +10.1 ps, hold +15.0 ps, no pin over 256 ps
     - 215 nets (354 buffers); setup +10.0 ps, hold -2.0 ps, 36 pins over 256 ps
       (worst 320.0 ps); the stage took 77 min
   * - detailed route
     - 63.5 min, 0 violations, 1.727 m, 2,167,908 vias
     - 65.9 min, eight passes (62,759, 9,352, 7,457, 252, 18, 1, 1, 0 violations),
       1.735 m, 2,187,681 vias, peak 47.8 GB

.. image:: r17_final.png
   :width: 300

Sign-off
--------

``signoff run`` in both modes and all corners (14 cores, ``--record``) ended::

    SIGNOFF OPEN moorea_imp (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that the name fault stopped in r16 passes: rtl, structure, crossings,
equiv, gatesim (18 items), parasitics, power (127.7 mW) and IR drop (2.11%, 14.8 mV).
DRC, LVS, routing, grid, macros, placement, bench, coverage, mutants, corners,
exceptions, constraints and the SDC pass as in r16.

.. list-table::
   :header-rows: 1

   * - Check
     - r16, renamed copy
     - r17
   * - setup, func, SS
     - -20.1 ps, 27 endpoints (TNS -0.21 ns)
     - -44.6 ps, 66 endpoints (TNS -0.55 ns), port_entry_q[16] to
       bank_write_data[228] in the write buffer
   * - hold, FF, func and shift
     - every hold check passes
     - -1.8 ps, 2 endpoints, from the port 5 FIFO to the write buffer
   * - slew over 320 ps
     - 9 pins at SS (366.9 ps), 38 at FF (328.9 ps)
     - 1 pin at SS (337.2 ps at place28739/A), 8 at FF (324.3 ps at clock gate SE
       pins of the port 5 FIFO)
   * - port register skew, core_clk
     - 45.3 ps at SS (1 of 301)
     - 52.1 ps at SS, 51.1 ps at TT, 50.9 ps at FF against 44.4 ps (1 of 301,
       ``g_entry[21].data[64]`` in the write buffer)
   * - clock slew over 60 ps at TT
     - 2 pins, 61.6 ps
     - 2 pins, 61.9 ps (the same read pointer synchronizer of lane 1)
   * - IR drop
     - 1.80%
     - 2.11%, pass

The worst setup path is launched at 416.0 ps and captured at 327.9 ps. Its launch
branch passes ``core_clock_level3_4`` to ``core_clock_level2_36``, a stage of 99.9 ps
against 46.2 ps on the capture branch (``core_clock_level3_0`` to
``core_clock_level2_0``). The net ``core_clock_level3_net_4`` runs mostly on M6 in r17
(88 of its 241 routed segments on M6 and 25 on M7, but 82 on M4 and M5), and its eight loads spread over the east
end of the foot. The layer range brought that stage from 127 to 140 ps in r16 to about
100 ps, but the other branches got faster too, so the spread that setup sees grew.

Own scripts
-----------

``make signoff`` then ran the project's scripts on r17's final database and the flow's
SPEF. The scan shift simulation passes on all 24 chains (37,949 flops), the four-state
simulation passes (no unknown control output in 200 cycles), the 24 Gray buses pass
(worst bit 117.6 ps, worst spread 29.4 ps, both on lane 11's write pointer), the SLVT
share is 9.15% of 174,599 standard cells, and the floorplan and scan check passes (54.0%
of the L at placement). The clock report fails:

.. list-table::
   :header-rows: 1

   * - Clock
     - r16, renamed copy, SS
     - r17, SS
     - r17, FF
   * - core_clk
     - 351.1 to 463.7 ps, skew 112.6 ps
     - 328.7 to 474.2 ps, skew 145.6 ps
     - 217.9 to 345.2 ps, skew 127.3 ps
   * - rx_clk over 80 ps of skew
     - six lanes, 80.5 to 96.2 ps
     - rx_clk_3, 5, 10 and 11, 82.6 to 86.5 ps
     - none (at most 63.9 ps)

The whole ``make signoff`` took about five hours on this machine (tree stage 20 min,
global route 77 min, detailed route 66 min, finish 18 min, ``signoff run`` 90 min, own
scripts 20 min) and ended with an error, since the sign-off is open and the clock report
fails.

The lane trees
--------------

The latest registers of each lane in r16 hang behind BUFx12f buffers that the tree
stage's clock split added under some of the tree builder's 16 leaves (leaf nets over
50 ps of slew at placement parasitics). Traced in r16's routed database at SS, lane 5's
registers behind the split of ``clkbuf_4_15_0`` see 147.6 to 150.4 ps against 122.1 to
124.1 ps behind the other leaves, and lane 10's behind the split of ``clkbuf_4_5_0`` see
155.6 to 158.3 ps. The capture registers hang on their own buffer at 72 to 78 ps, so
these leaves alone put six lanes over 80 ps of skew.

Three trials of the tree stage on r16's placement, each read by the clock report with
placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Lane trees
     - Lane skew (ps)
     - Setup after the stage's repair
     - Hold cells
   * - tree builder, as in r17
     - 56.5 to 88.5, three lanes over 80
     - -23.7 ps (lane 0 ``misses[1]``)
     - 5,350
   * - tree builder with clusters of 12 within 20 um
     - unchanged (the builder made the same 17 buffers per lane)
     - -23.7 ps
     - 2,263
   * - the tree stage's grouping, a level of BUFx24 between root and leaves
     - 68.9 to 87.5, four lanes over 80
     - +10.1 ps
     - 2,271
   * - the tree stage's grouping, every leaf under one root BUFx24
     - 55.1 to 72.4, every lane passes
     - +10.1 ps
     - 2,180

The first row is r17's own tree stage (8 threads), the trials ran at 6 and 4 threads.
The hold cell counts differ between the first two rows, whose trees are the same, so
that column does not compare the trees. In the last trial a lane's registers are three stages from the pin (mux, root, leaf), one
more than the capture registers, and its latest sink is the lane buffer's write clock.
The tree stage takes this grouping from 0fdd22f on; it has not been through a
layout.

Remaining
---------

The layer range made the routed core_clk tree worse (own clock report below: 145.6 ps
of skew at SS against r16's 112.6 ps), and setup worse with it, so 14db793 returns the
clock nets to M2 to M7. The level nets that serve the east end of the foot remain the
slowest stage of the tree either way; a level-3 group spans up to 160 um, which the tree
stage's grouping allows. The global route's hold repair stopped on one scan input in
this run. These, with the slew at the clock gate SE pins of the port 5 FIFO and at
place28739, are open for the next run.
