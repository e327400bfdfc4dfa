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
