Experiment r11: clock gate clones bounded by spread
===================================================

r11 rebuilt the clock tree and the global route of r9 from r9's placement
(``3_place.odb`` of b950dda), with the tree stage of b1f66af on 4 threads. It changes
two things against r9, whose routed clock nets failed signoff's 60 ps clock slew limit at
3,756 pins:

* a clock gate clone takes at most 16 registers lying within 25 um, where r9 took up to
  24 at any spread (r9's worst groups spanned 90 to 170 um and reached 659 ps of slew
  at TT);
* each lane's 33 capture registers hang on a BUFx16f of their own beside the first tree
  buffer, where r9 hung them on that buffer (49 sinks, up to 175 ps at TT).

The chain restitch of b2b3cbe (chain ends on the leaves nearest their pins) ran here for
the first time on a full tree.

Both databases were read the same way at the global route: OpenSTA at SS with
global-route parasitics, ``constraints/func.sdc`` of 1a687f8 read after the tree
(``grtx/clk_grt.tcl`` in the build folder, not committed, since it only prints these
figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r11
   * - clock gates and clones
     - 1,246
     - 2,234
   * - setup after the tree's repair (flow log)
     - -272.7 ps at ``scan_out[0]``
     - +0.4 ps
   * - hold after the tree's repair (flow log)
     - met within 15 ps, 9,995 buffers
     - not met, worst -58.1 ps at an SI pin (``RSZ-0064``), TNS -0.46 ns
   * - global route overflow, wire
     - 0, 2.18 m
     - 0, 2.14 m
   * - setup at global route (WNS, TNS)
     - -391.6 ps, -130.3 ns
     - -284.6 ps, -79.8 ns
   * - hold at global route
     - -305.6 ps
     - -76.0 ps
   * - register and gate clock pins over 60 ps at SS
     - 17,128 of 39,099, worst 682.8 ps
     - 8,763 of 40,087, worst 132.0 ps
   * - tree stage, global route
     - 23 min, 20 min (8 threads)
     - 25 min, 29 min (4 threads)

The bounded clones halve the clock pins over 60 ps and remove the slow tail, and the
worst setup and hold at global route improve by 107 ps and 230 ps. The remaining clock
slew misses are left to the ECO stage after routing, which splits every clock net over
60 ps again on extracted parasitics.

A repair of setup at global-route parasitics was tried on r11's global route: slew
repair took 2.5 minutes (563 buffers, setup -284.6 to -174.8 ps), and setup repair then
stayed at its first iteration for 12 minutes and was stopped. Repair therefore stays
after detailed routing.

Repair after global routing
---------------------------

A first repair after global routing (the version of ``flow/grt_repair.tcl`` in 02ab596)
then ran on r11's global route, in a session of its own. It read the global route's
parasitics from a file, and the nets that it changed carried no wire parasitics until
the route was rebuilt. Its own
figures, and those of the new global route that it ends with:

.. list-table::
   :header-rows: 1

   * - Step (SS, both corners loaded)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - start, global-route parasitics
     - -278.3
     - -65.6
     - -76.4
   * - clock nets (537 split, 674 clones and buffers), 4 port buffers, slew (280 buffers)
     - -191.4
     - -32.0
     - -34.7
   * - setup repair (1,032 resizes, 13 buffers, 13 clones)
     - +10.1
     - 0
     - -34.7
   * - hold repair (3,297 buffers)
     - +10.1
     - 0
     - +15.0
   * - new global route (no overflow, 2.16 m), parasitics estimated again
     - -233.0
     - -39.5
     - -78.1

The repair's own figures were far too optimistic: with no wire on the changed nets, a
resize or a buffer looked better than it was, and the new route gave back most of the
gain. Holding the route's parasitics fixed is therefore not enough, and the changed nets
need an estimate while the repair runs.

Repair in the session of the global route
------------------------------------------

An incremental route started from a database reroutes every net, which explains both the
stalled repair above and r10's 85-minute route. In the session that built the route it
reroutes only the changed nets. r12 ran the tree of r11 through the stock global route
stage with its repair switched on (``SKIP_INCREMENTAL_REPAIR=0``, setup margin 10 ps):

.. list-table::
   :header-rows: 1

   * - Step (flow log, r12)
     - Time
     - Result
   * - pin access, global route
     - 8 min, 8 min
     - no overflow, 2.14 m
   * - slew repair
     - 4.6 min
     - 187 nets, 340 buffers; incremental route of the changed nets 24 s
   * - setup repair
     - about 12 min
     - +3.2 ps (5 endpoints inside the 10 ps margin), 1,105 resizes, 344 buffers, 7 clones
   * - hold repair
     - over 45 min, ended with the session
     - 2,137 endpoints at the start (-76.0 ps, TNS -12.3 ns), the worst of them in the write
       buffer of the crossbar; worst -18.4 ps and TNS -0.50 ns after 2,190 iterations,
       when the end of the session stopped the run, each hold buffer followed by its own
       incremental route

A stage that built the route and then ran the clock net, port and Gray chain steps of
``flow/repair.tcl`` in the same session (``flow/grt_repair.tcl`` of 77b3e9b) routed r11's
tree (no overflow, 8 min) and split 597 clock nets with 746 clones and buffers, but the
next parasitic estimate stopped it:

.. code-block:: text

    repair: 597 clock nets over 60 ps split, 746 gates and buffers added, 0 gates resized
    repair: 4 port buffers added
    [ERROR EST-0104] inconsistent parasitics state

Cells and nets made directly in the database after an estimate leave the estimator
inconsistent. The flow therefore runs the stock repair at global route (r12's settings),
and the clock net, port and Gray chain steps stay in the ECO on a routed database.

Not run: detailed route, sign-off. The tree's remaining hold misses were not traced.
