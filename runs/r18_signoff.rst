Run r18: lane trees of the tree stage, clock nets back on M2 to M7
==================================================================

r18 is a ``make signoff`` of da9a894 from synthesis on (the flow configuration changed
since r17). It is the first layout of the tree stage's own lane trees (0fdd22f) and goes
back to r16's routing layers for the clock nets (14db793). The core_clk tree is built as
in r16 and r17 (1,085 leaf buffers, four levels of BUFx24).

Flow
----

.. list-table::
   :header-rows: 1

   * - Step (flow log)
     - r17
     - r18
   * - tree stage
     - setup -23.7 ps (2 endpoints) after repair, 5,350 hold cells, 20 min
     - setup +10.1 ps after repair, 2,180 hold cells, 23 min
   * - global route
     - 1,414 s, 39 extra iterations, 2.125 m, no overflow
     - 302 s, 9 extra iterations, 2.107 m, no overflow
   * - stock repairs
     - setup +5.9 ps, hold -20.6 ps, stuck at one scan input for 1,661 s;
       1,600 pins over 256 ps
     - setup -3.1 ps, hold +11.3 ps; 1,478 pins over 256 ps (worst 584.9 ps)
   * - second slew repair
     - setup +10.0 ps, hold -2.0 ps, 36 pins over 256 ps; the stage took 77 min
     - setup +10.0 ps, hold +11.6 ps, 41 pins over 256 ps (worst 320.0 ps); the stage
       took 45 min
   * - detailed route
     - 65.9 min, eight passes, 0 violations, 1.735 m, 2,187,681 vias, 47.8 GB
     - 42.5 min, six passes (62,024, 9,419, 7,097, 219, 5, 0 violations), 1.726 m,
       2,165,019 vias, 28.2 GB

.. image:: r18_final.png
   :width: 300

Sign-off
--------

``signoff run`` in both modes and all corners (14 cores, ``--record``) ended::

    SIGNOFF FAIL moorea_imp (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check fails only on its pending row: every item under it passes, and the
command asks for the row to be removed (``nothing fails under the pending row
moorea_imp:clocks: remove the row``). The row is removed with this record. Every other
check passes as in r17, apart from slack and electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - r17
     - r18
   * - setup, func, SS
     - -44.6 ps, 66 endpoints (TNS -0.55 ns)
     - -46.2 ps, 78 endpoints (TNS -0.65 ns), port_entry_q[0] to
       bank_write_data[231] in the write buffer
   * - hold, FF, func and shift
     - -1.8 ps, 2 endpoints
     - every hold check passes (+3.2 ps)
   * - slew over 320 ps
     - 1 pin at SS (337.2 ps), 8 at FF (324.3 ps)
     - 4 pins at SS (352.8 ps at ``_168497_/C``), 8 at FF (321.6 ps at clock gate SE
       pins of the port 5 FIFO)
   * - port register skew, core_clk
     - 52.1 ps at SS, 51.1 ps at TT, 50.9 ps at FF against 44.4 ps
     - 37.1 ps at SS, 35.3 ps at TT, 34.4 ps at FF, pass (``g_entry[21].data[64]``)
   * - clock slew over 60 ps at TT
     - 2 pins, 61.9 ps
     - none, worst 48.8 ps (a lane 0 write pointer register)
   * - IR drop
     - 2.11%
     - 1.79% VSS, 1.77% VDD (12.5 mV), pass
   * - power
     - 127.7 mW
     - 127.9 mW

The worst setup path is launched at 405.6 ps through ``core_clock_level3_4`` and
``core_clock_level2_36`` (60.2 and 73.4 ps) and captured at 366.3 ps through
``core_clock_level3_0`` and ``core_clock_level2_0`` (56.8 and 55.3 ps). Of its 46.2 ps,
39.3 ps is the launch and capture spread of the core_clk tree over the east end of the
foot, as in r17. The data path crosses a BUFx6f of fanout 45 from the port entry
register and an OR3x1 with 258 ps of output slew.

Own scripts
-----------

``make signoff`` then ran the project's scripts on r18's final database and the flow's
SPEF. The scan shift simulation passes on all 24 chains (37,949 flops), the four-state
simulation passes (no unknown control output in 200 cycles), the 24 Gray buses pass
(worst bit 139.0 ps and worst spread 50.9 ps, both on lane 0's write pointer), the SLVT
share is 9.12% of 173,349 standard cells, and the floorplan and scan check passes (54.0%
of the L at placement). The clock report fails on core_clk alone:

.. list-table::
   :header-rows: 1

   * - Clock
     - r17, SS
     - r18, SS
     - r18, FF
   * - core_clk
     - 328.7 to 474.2 ps, skew 145.6 ps
     - 350.2 to 454.7 ps, skew 104.5 ps
     - 232.2 to 321.7 ps, skew 89.5 ps
   * - rx_clk, worst lane
     - rx_clk_3, 5, 10 and 11 at 82.6 to 86.5 ps of skew
     - every lane passes, at most 146.1 ps and 73.3 ps of skew (rx_clk_7)
     - every lane passes, at most 99.6 ps and 59.0 ps (rx_clk_7)

The whole ``make signoff`` took 4 h 20 min (synthesis to placement 26 min, tree stage 23
min, global route 45 min, detailed route 43 min, finish 10 min, ``signoff run`` 70 min,
own scripts 30 min) and ended with an error, since the sign-off fails and the clock
report fails.

An H-tree for core_clk
----------------------

While r18 ran, the tree stage was tried with an H-tree above the leaf buffers and clock
gate clones, on r16's placement, from a working copy of da9a894 that is not committed. The L
was cut into the west foot, the east foot and the leg. Each block was halved twice in
both directions into 16 tiles, and a root on the middle line, as far from the leg's center
as from the foot's, fed each block through one repeater at the middle of its wire. In the
first trial each tile had one BUFx24 over its groups of at most eight nodes; in the second
a tile's groups were split again, at most eight under one BUFx24. The bank clock pins
were put on nets that clock registers directly. Each database was read by the clock
report at SS with placement parasitics, and after a global route of its own (the flow's
layer adjustments, no repair) with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - core_clk tree, SS
     - Placement parasitics
     - Global route, clock nets on M2 to M7
     - Global route, upper clock nets on M6 and M7
   * - r16's tree (placement: r14's placement, in the plan; global route: r16's
       database, in the r16 record)
     - 356.5 to 424.6 ps (68.1)
     - 356.3 to 488.6 ps (132.3)
     - 345.5 to 446.6 ps (101.1)
   * - H-tree, one buffer per tile
     - 391.1 to 471.5 ps (80.4)
     - 385.1 to 542.2 ps (157.1)
     - not run
   * - H-tree, at most eight groups per tile buffer
     - 382.9 to 451.0 ps (68.1)
     - 371.2 to 545.2 ps (174.0)
     - 361.9 to 496.8 ps (134.9)

The H-tree is balanced down to its three block buffers (197.3 to 201.8 ps at their
inputs on M6 and M7) but not below. The west block's net to its four quarter buffers
reached them at 261.4 to 277.9 ps against 247.4 to 248.6 ps in the east foot and the
leg, and the quarter nets reached the tile buffers at 289.4 to 367.0 ps, because the
routed nets are not symmetric and the tiles over the banks hold few registers while
those above the banks hold up to 32 groups. The tree also has two stages more than r16's
(ten from the pin). Sizing every tree buffer for the earliest arrival at its loads in a
third trial lowered the mean register arrival from 424.2 to 415.9 ps at placement and
left 80.4 ps of spread; a BUFx12f reaches a light load about 10 to 17 ps sooner than a
BUFx24. The H-tree is therefore not taken. Balancing the tree on routed parasitics was
begun and not finished, so it is not judged.

The ECO stage's repair on r18's route
-------------------------------------

After the run, the first half of ``flow/eco.tcl`` (extraction, then the repairs, without
the new route) was run by hand on a copy of r18's detailed route at 8 threads. It stopped
in ``moorea_buffer_ports``::

    [ERROR ODB-0440] Attempt to connect iterm hold41073/A to a null net

A hold cell that the global route's repair had put on a port net did not count as that
port's buffer, so the stage tried to make a second ``port_net`` of one name.
``flow/repair.tcl`` now counts HB cells as port buffers, and it gives a new port buffer
a free name where its name is taken (not needed in this session, which added no port
buffer). With that change the same repair ran through:

.. list-table::
   :header-rows: 1

   * - Step (own session, r18's route, extracted parasitics)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - start
     - -46.2
     - -653.4
     - +3.2
   * - after design repair
     - -46.2
     - -685.3
     - -2.3
   * - after setup repair
     - +10.1
     - 0
     - -2.3
   * - after hold repair
     - +10.1
     - 0
     - +15.0

The start figures equal the sign-off run's. The seven clock gate SE pins of the port 5
FIFO kept 320.0 to 321.6 ps of slew at FF after the design repair. The new global and
detailed route of the ECO was not run, so these figures hold only for the repaired nets
timed on their old wires. The session's closing report, with placement parasitics on the
changed nets, read -82.6 ps (TNS -2,674 ps), hold -22.6 ps and up to 505.8 ps of slew at
write buffer D pins behind new ``wire`` repeaters of the slew repair; this record did not
state it when it was written, and run r19 (``r19_signoff.rst``) found its cause.

Signal nets split on r18's route
--------------------------------

The SE pins above are on the ``scan_enable`` net, which the placement's slew repair had
built as a chain of 20 buffers from the south pin, ending on one BUFx24 with 76 clock
gate SE pins of the port 5 FIFO over 45 by 41 um; nothing limits fanout. A split of
signal nets with more than 24 loads and a load slew over 300 ps into groups of at most
24 loads within 20 um, each with a BUFx12f, was then run by hand on the same copy of
r18's route at 4 threads, after the extraction and without the other repairs
(``build/ecox/eco_wide.tcl``, not committed). It split 4 nets with 35 buffers, and no SE
pin stayed over 320 ps at SS or FF; the new nets were timed from their pins alone, with
no wires. The split is part of the ECO stage from 22daafb on.

Remaining
---------

Setup (-46.2 ps, 78 endpoints) and slew (4 pins at SS, 8 at FF) stay open. Most of the
setup miss is the core_clk spread between the level nets over the east end of the foot,
and the core_clk tree misses both its limits (454.7 ps and 104.5 ps at SS). Three
designs of the core_clk tree have now missed them: the tree builder's H-tree (r14), the
tree stage's grouped tree (r16 to r18) and the H-tree trials above. The best routed
figures are r18's. The ECO stage (``make eco_only``) was still run by hand and was not part
of ``make signoff`` in this run; it is a stage of ``make signoff`` from 22daafb on.
