Run r19: the ECO stage inside make signoff
==========================================

r19 is a ``make signoff`` of 22daafb. Synthesis, floorplan and placement were kept from
r18 by their keys; the tree stage and everything after it ran again, because
``flow/repair.tcl`` had changed (port buffers that count hold cells, 34d6508, and the
split of signal nets whose loads spread too far, 22daafb). It is the first run with the
ECO stage between the detailed route and finish: a repair against parasitics extracted
from the first detailed route, then a new global and detailed route of every signal net.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step (flow log)
     - r18
     - r19
   * - tree stage
     - setup +10.1 ps after repair, 2,180 hold cells, 23 min
     - 2,180 hold cells, 24 min
   * - global route
     - 9 extra iterations, 2.107 m, no overflow
     - 9 extra iterations, 2.111 m, no overflow
   * - stock repairs
     - setup -3.1 ps, hold +11.3 ps; 1,478 pins over 256 ps
     - setup -41.1 ps, hold -14.9 ps; 1,507 pins over 256 ps (worst 607.9 ps); the hold
       repair stayed on one write buffer endpoint at -15.5 ps for 3,392 s
   * - second slew repair
     - setup +10.0 ps, hold +11.6 ps, 41 pins over 256 ps; the stage took 45 min
     - setup -9.3 ps, hold -1.3 ps, 11 pins over 256 ps (worst 300.2 ps); the stage
       took 95 min
   * - detailed route
     - 42.5 min, six passes, 0 violations, 1.726 m
     - 46.6 min, nine passes (62,253 to 0 violations), 1.731 m, 2,182,883 vias,
       28.4 GB
   * - ECO repair (extracted parasitics of the first route)
     - by hand, no new route (``r18_signoff.rst``)
     - start -26.1 ps (TNS -833 ps), hold -5.0 ps; after the slew repair (35 buffers
       in 44 nets) -39.0 ps; 2 signal nets split with 9 buffers; after the setup repair
       +10.0 ps; after the hold repair (135 cells) setup 0.0 ps and hold +2.4 ps, one
       scan input short of the 15 ps margin; 35 min
   * - ECO route
     - not run
     - global route of all 178,004 signal nets, no overflow, 2.112 m; detailed route
       45 min, six passes (61,875 to 0 violations), 1.732 m, 2,174,383 vias, 27.0 GB

The ``make signoff`` took the tree stage 24 min, the global route 95 min, the first
detailed route 47 min, the ECO 80 min (35 for its repair and global route, 45 for its
detailed route), finish and the hand-off views 25 min and ``signoff run`` 139 min.

The global route stage read differently from r18's from its stock repair on, although the
tree stage's result was the same size (2,180 hold cells in both); why its repair
diverged was not looked into.

.. image:: r19_final.png
   :width: 300

Sign-off
--------

``signoff run`` in both modes and all corners (14 cores, ``--record``) ended after 2 h
19 min (its timing audits took about 20 minutes each with this many violations)::

    SIGNOFF FAIL moorea_imp (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check fails on one register clock pin over 60 ps of slew at TT (65.6 ps at
``u_import_crossbar.u_write_buffer.g_entry[20].data[48]``), in both modes, after the
ECO's new route of the clock nets; it has no pending row, since r18 passed it, and one is
added with this record. The core_clk port register skew passes (35.1 ps at SS against
44.4 ps). Power (127.8 mW) and IR drop (1.78%, 12.5 mV) pass.

.. list-table::
   :header-rows: 1

   * - Check
     - r18
     - r19
   * - setup, func, SS
     - -46.2 ps, 78 endpoints (TNS -0.65 ns)
     - -283.4 ps, 173 endpoints (TNS -5.36 ns), port_entry_q[12] to
       bank_write_data[412] in the write buffer
   * - hold
     - every hold check passes (+3.2 ps)
     - -17.6 ps at FF in shift (``scan_in[12]`` to a write buffer scan input, 4
       endpoints; -13.0 ps at TT, -6.7 ps at SS, and -4.0 ps at TT in func) and -12.4
       ps at FF in func (``bank_read_row[2]`` to an address pin of bank 0, 4 endpoints)
   * - slew over 320 ps
     - 4 pins at SS, 8 at FF
     - 259 pins at SS (805.6 ps), 152 at TT, 161 at FF (392.4 ps); 81 at SS and 111
       at FF are clock gate SE pins on ``scan_enable``
   * - capacitance
     - passes
     - 2 pins over 23.04 fF, the HB1xp67 repeaters ``wire48849`` (34.0 fF) and
       ``wire48847`` (29.2 fF)

``scan_enable`` reaches its 40,564 SE pins (37,949 scan flops and 2,615 clock gates)
through 1,817 buffers in a tree up to 61 buffers deep, which the slew repairs built from
the south pin (read on r19's first route with a script of the session that walks the net
from the port through every BUF and HB cell); the ECO's split of wide nets acted on two nets
in this run, and after the new route the SE pins of the port 0, 4 and 5 FIFOs and of the
register file's active-cell gates are over the limit again. After this record the ECO stage rebuilds ``scan_enable`` as a tree (below).

What went wrong in the ECO
--------------------------

The worst setup path at SS ends on ``bank_write_data[412]`` in the crossbar's write
buffer, with -283.4 ps in the clock report's own timing of the final database (func
constraints, the flow's SPEF; ``build/se/worst.tcl``, a script of the session, not
committed)::

    _190413_/Y (OR3x1_ASAP7_75t_R)              1002.1
    place26105/Y (BUFx3_ASAP7_75t_L)     0.4 fF 1025.7
    wire48849/Y (HB1xp67_ASAP7_75t_R)   34.0 fF  slew 793.1   delay 338.4   1364.1
    bank_write_data[412]$_DFF_P_/D                slew 805.6             1422.9
    library setup time                                          -102.8

``wire48849`` is a repeater that the ECO's slew repair put on a long wire. The ECO times
the design on parasitics extracted from the first route, and a net that the repair
creates has none, so it is timed from its pins alone: the repair took the weakest
buffer it may use, an HB1xp67 delay cell, for a wire of 29 to 34 fF, and nothing after
it saw the load. The final netlist holds 25 such repeaters on HB cells. The same fault
was visible in the ECO trial on r18's route: its closing report with placement
parasitics on the changed nets read -82.6 ps and 505.8 ps of slew at write buffer D
pins behind new ``wire`` repeaters, which the r18 record did not state.

The ECO stage from 20737ca on bars the HB cells from the slew and setup
repairs and allows them only to the hold repair, and then times every net with placement
estimates and repairs slew and capacitance once more, so that every new driver sees a
load. The repair half of that script (up to the new route) was run by hand on a copy
of r19's first detailed route at 6 threads beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Step (own session, r19's first route, extracted parasitics)
     - r19's ECO stage
     - with the HB cells barred from slew and setup repair
   * - start
     - -26.1 ps (TNS -833.4 ps), hold -5.0 ps
     - the same
   * - after the slew repair
     - -39.0 ps (TNS -904.9 ps)
     - -26.1 ps (TNS -797.5 ps)
   * - after the setup repair
     - +10.0 ps, TNS 0
     - +10.0 ps, TNS 0
   * - after the hold repair
     - setup 0.0 ps, hold +2.4 ps (135 cells)
     - setup 0.0 ps, hold +2.4 ps (135 cells)
   * - placement estimates of every net
     - not run
     - no slew or capacitance violation, nothing repaired; setup -114.8 ps (TNS
       -5,198 ps) and hold -26.4 ps

In the last row the clock nets are estimated from placement as well, so its slack is
not comparable with the extracted figures above, and its paths were not read. The new
route of this trial was not run, so whether the next ECO closes setup and hold after its
route is not known.

Own scripts
-----------

The project's scripts ran on r19's final database and the flow's SPEF, started by hand
beside ``signoff run`` to save time (``make scan-shift four-state clock-trees
gray_report slvt_share floorplan_check``, one after another). The scan shift simulation
passes on all 24 chains (37,949 flops), the four-state simulation passes (no unknown
control output in 200 cycles), the 24 Gray buses pass (worst bit 141.3 ps and worst
spread 53.4 ps, lane 0's write pointer), the SLVT share is 9.10% of 176,378 standard
cells, and the floorplan and scan check passes (54.0% of the L at placement). The clock
report fails on core_clk alone:

.. list-table::
   :header-rows: 1

   * - Clock
     - r18, SS
     - r19, SS
     - r19, FF
   * - core_clk
     - 350.2 to 454.7 ps, skew 104.5 ps
     - 353.5 to 471.1 ps, skew 117.5 ps
     - 234.2 to 334.3 ps, skew 100.1 ps
   * - rx_clk, worst lane
     - every lane passes, at most 146.1 ps and 73.3 ps of skew (rx_clk_7)
     - every lane passes, at most 146.3 ps and 72.7 ps of skew (rx_clk_7)
     - every lane passes, at most 99.3 ps and 58.3 ps (rx_clk_7)

``make signoff`` ran the same scripts again after ``signoff run``, with the same
results, and ended with an error, since the sign-off and the clock report fail.

The ECO route routed the clock nets again with everything else, and core_clk spread
13 ps more than on r18's single route.

A tree for scan_enable
----------------------

The ECO stage then got a tree for ``scan_enable``: every BUF and HB cell under the port
buffer is removed, the SE pins are grouped by halving into groups of at most 24 within
20 um, each under a BUFx12f at its centroid, and those buffers by eight within 60, 150
and 400 um under BUFx24 cells up to one root on the port buffer. The repair half of the
ECO with this tree was run by hand on a copy of r19's first route at 8 threads: the tree
took 40,564 pins, removed 1,816 buffers and added 2,535 in five levels; the setup and
hold figures after each repair were those of the trial above (-26.1, +10.0 and 0.0 ps of
setup; +2.4 ps of hold), and with placement estimates of every net the only slew
violations were the six level-four buffer inputs on the root's net (343.1 to 454.6 ps),
which the last slew repair buffered (2 buffers); nothing stayed over the limit. The new
route was not run.
