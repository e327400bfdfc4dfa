Run r13: clock nets split in the tree stage
===========================================

r13 is a ``make signoff`` of a22ffcd. Synthesis (every flip-flop kept, 1eaae14) and the
floorplan were reused from keys of the same content, and placement, the tree, the global
route and every later stage ran in this run. Against r12 the tree stage does three more
things, which until now were left to the ECO on a routed database:

* each scan port gets a ``BUFx4`` at its pin before the tree, because the placer buffers
  no input under case analysis (21 buffers);
* single-load buffers ahead of the first synchronizer stage of a Gray pointer bit are
  removed before the tree (none were found at that point);
* after the tree, every leaf clock net with more than 50 ps of slew at SS with placement
  parasitics is split into groups of at most 12 sinks within 20 um, by a clone of its
  clock gate or a ``BUFx12f`` per group (654 nets, 713 new drivers, 2 gates resized).

The repairs after the tree may also use the HB delay cells, which the platform's
``*xp*`` pattern bars. The limit of 50 ps was taken from r11's tree, read the same way
before the stage was changed: 6,137 of 40,087 clock pins over 60 ps at placement
parasitics (worst 82.3 ps), against 8,763 (worst 132.0 ps) at its global route. Split
there at 50 ps, no pin stayed over 60 ps (worst 50.1 ps), and the parasitic estimate
after the edits ran without the EST-0104 error that stopped the same edits at global
route in 77b3e9b.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Step (flow log)
     - Result
   * - tree stage repair (placement parasitics, 356 s)
     - setup +10.2 ps; hold -84.0 ps (5,264 endpoints) to +8.1 ps, short of the 15 ps
       margin (RSZ-0064)
   * - global route
     - no overflow, 2.12 m of wire
   * - slew repair
     - 81 nets, 132 buffers
   * - setup repair
     - -109.2 ps (787 endpoints) to +4.1 ps, 149 buffers, 317 resizes, 4 clones
   * - hold repair
     - -34.5 ps and TNS -0.75 ns (1,361 endpoints) to -13.3 ps and TNS -30.8 ps
       (RSZ-0064), 25 min with setup repair
   * - whole stage
     - 43 min, 6.5 GB

Read again from ``5_1_grt.odb`` with ``constraints/func.sdc`` read after the tree and
global-route parasitics (OpenSTA, both corners loaded; the reading script is not
committed, since it only prints these figures), the design has setup -57.7 ps
(TNS -322.7 ps) and hold -13.3 ps, and 63 of 40,590 clock pins over 60 ps at SS (worst
137.7 ps), against r11's 8,763. The stage's own +4.1 ps was timed against the
constraints that the tree stage wrote, so the port budgets, which count from the mean
clock arrival, probably account for the difference; this was not traced.

The clock arrivals at the registers after the tree, at SS with placement parasitics,
show why ``core_clk`` misses its insertion limit of 350 ps at every register and its
skew limit of 80 ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Pins
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - behind a clock gate clone
     - 20,484
     - 387.5
     - 423.1
     - 464.9
   * - on the register tree
     - 17,706
     - 370.0
     - 435.8
     - 486.3

The gated and free registers are balanced on average, so the miss lies in the depth of
the tree (about 12 buffer stages from the clock mux to a register, read on r11's global
route) and in the spread within each part, not in the balance between them.

Detailed route and finish
-------------------------

The detailed route ran on 12 threads for 75.6 minutes with a peak of 47.8 GB (a swap
file held the excess) and ended with no violation after eight passes (62,507, 9,623,
7,468, 267, 6, 1, 1, 0). It laid 1.737 m of wire and 2,178,280 vias. Fill, the final
report, GDS and both corners' hand-off views followed without error. The final netlist
holds 8,183 HB delay cells (8,177 of them HB4xp67), nearly all from hold repair.

.. image:: r13_final.png
   :width: 300

Sign-off
--------

``signoff run`` in both modes and all corners (14 cores, ``--record``) took 1 h 35 min
and ended::

    SIGNOFF FAIL moorea_imp (not signed off): 22 passed; failed: equiv, rtl, structure; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r9
     - r13
   * - setup, func, SS
     - -442 ps, 2,520 endpoints
     - -72.0 ps, 159 endpoints (TNS -2.2 ns), worst in the crossbar's write buffer
   * - hold, func
     - -260 ps SS, -315 ps FF
     - +26.8 ps SS, -3.0 ps FF (3 endpoints)
   * - hold, shift
     - -258 ps
     - -75.6 ps FF, 103 endpoints, 99 of them the D input of a Gray pointer's first
       synchronizer stage
   * - clock slew over 60 ps at TT
     - 3,756 pins
     - 11 pins, worst 122.4 ps
   * - port register skew
     - core_clk 83.4 ps, rx_clk_10 45.0 ps
     - core_clk 44.6 ps (1 register), rx_clk_3 50.2 ps, rx_clk_11 48.9 ps, rx_clk_6
       44.9 ps, against 44.4 ps
   * - slew over 320 ps, func SS
     - 1,991 pins
     - 1,864 pins, worst 3.38 ns at clock gate clone SE pins (the scan_enable net)
   * - port buffers
     - 47 ports without
     - 1 port without (``scan_out[13]``)
   * - equiv, rtl, structure
     - rtl: 5,966 registers unproved
     - 24 write buffer registers differ (equiv) and 23 (rtl); ``scan_out[15]`` has two
       drivers
   * - rtl, crossings, sdc
     - fail
     - crossings and sdc pass; rtl as above
   * - IR drop
     - 1.90% VSS
     - 1.49%
   * - DRC, LVS, routing, power, gatesim, bench
     - pass
     - pass

The three failed checks have one cause. The tree stage moved ``scan_out[15]`` off a net
that kept the port's name (the restitch leaves the old chain end's net, here between two
wire buffers, in place), and a net named after a port but cut from it is written to the
netlist as the port bit itself. The written netlist therefore joins that wire to the
port, which gives ``scan_out[15]`` two drivers and changes the next states of the port 4
write buffer registers that the joined wire feeds. The layout's own connectivity is
right (LVS passes). The cause was found by running signoff's equiv on each stage's
database (``--only equiv`` with a copy of the configuration in the build folder): it
passes on ``2_floorplan.odb`` and ``3_place.odb`` and fails with the same 24 registers
on ``4_cts.odb`` and ``5_1_grt.odb``. A query of ``6_final.odb`` found exactly one net
named after a port and not connected to it. a298b03 renames the net left behind, keeps
a buffered port's net on the port, buffers the scan ports after the restitch (the
restitch had removed ``scan_out[13]``'s buffer), and stops the tree stage on any such
net (FLW-0942, which fails on r13's ``6_final.odb`` and passes on ``3_place.odb``).

The slew misses are the ``scan_enable`` net, which now reaches every clock gate clone's
SE pin and which ``repair_design`` leaves alone under case analysis; a298b03 runs the
slew repair after the tree with the test enables free. The shift mode hold misses are
the Gray pointer crossings, timed on ``scan_clk`` from a lane tree to the core tree
(0.25 ns against 0.36 ns of clock arrival at FF); in that mode the first stages take SI.
``constraints/shift.sdc`` now excepts their D inputs from hold, with the reason in the
file.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four-state reset simulation
     - pass, no unknown control output in 200 checked cycles
   * - scan shift simulation
     - fail: the Verilator build of the final netlist stopped on two drivers of
       ``scan_out[15]``, the fault above
   * - clock report, SS
     - fail: core_clk 371.5 to 497.4 ps (125.9 ps of skew); rx_clk_3, 5, 7, 9, 10 and 11
       at 81.2 to 94.9 ps of skew, the other lanes pass
   * - clock report, FF
     - fail: core_clk 254.6 to 364.3 ps (109.7 ps); every lane passes. Read after the run
       (``make clock-trees``), since ``make signoff`` stopped the report after its first
       corner
   * - Gray pointer buses
     - pass: all 24, worst bit 129.0 ps, worst spread 27.9 ps (r9: two buses failed)
   * - SLVT share
     - pass: 8.99% of 173,915 standard cells
   * - floorplan and scan check
     - pass, 16 of 16 (read on a placement rebuilt from the same inputs, whose database
       hash equals r13's)

With the shift mode exception of 5548afe, ``signoff run --only slack`` on r13's layout
reads shift hold -4.5 ps at FF at 4 endpoints (worst from ``pair_plate_ready``), and
met at SS and TT; functional slack is unchanged. ``signoff run --early`` on the placed
database passes its constraint checks with the new file.

Run r14
-------

r14 is the tree and global route of a298b03 on the same placement (rebuilt by the flow
because ``flow/scan.tcl`` changed, with an equal database hash). The tree stage added
61 port buffers after the restitch, split 654 clock nets with 713 drivers as in r13, and
passed the new port net check. Its slew repair with the test enables free found 84 nets
(252 buffers), against r13's 54 nets (119 buffers). At global route: no overflow, 2.13 m
of wire, setup +1.7 ps after repair, and hold -31.3 ps (TNS -0.69 ns, 1,194 endpoints)
to -15.9 ps (TNS -31.7 ps), 54 minutes for the stage. Its detailed route, sign-off and
own scripts were not run in this session.
