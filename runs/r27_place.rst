Run r27: three slot flags per bank and second bank choices
=========================================================

r27 is ``make ci-flow`` with the layout's global placement settings (``MOOREA_CI_PLACE``
empty: routability and timing passes on) at the RTL of 43e2d4c, the first RTL that
keeps the record rate at ``NUM_BANKS`` = 6. Synthesis ran in a scratch folder and was
copied to ``build/flow``. The next commit, c3d631c, only moves the default of
``NUM_BANKS`` into a macro, which leaves the netlist at 8 unchanged. The placement ran
at the lowest priority beside the CI run of c3d631c.

The allocator keeps three rounds per cell with a flag per round and bank, looks up the
open banks before the round move, and lets each head name a second bank. r26
(``r26_place.rst``) had the same rounds as 2-bit counts and broke the cell ceiling.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (43e2d4c)
     - r26 (working RTL)
     - r25 (79499a9)
   * - synthesized cells, counted by ``signoff run --only size``
     - 149,007 (pass), 165,619 in all
     - 153,653 (fails)
     - 148,772 (pass)
   * - placed instances
     - 188,303 (29,265 um2)
     - 196,389 (29,979 um2)
     - 187,058 (29,144 um2)
   * - utilization of the L (``tests/floorplan_check``)
     - 56.0%, 18 of 18 pass
     - not run
     - 55.8%
   * - setup at SS, detailed placement (``flow/report_placed.tcl``)
     - -188.0 ps, TNS -74.0 ns
     - -246.6 ps, TNS -148.9 ns
     - -168.1 ps, TNS -33.8 ns
   * - hold, ideal clocks
     - +12.4 ps
     - +12.3 ps
     - +9.9 ps

The worst endpoint of each group::

    u_import_crossbar.u_allocator                   -188.0 ps
    u_import_crossbar.taken_fifo$_DFF_P_/D          -175.5 ps
    u_import_crossbar.port_committed$_SDFF_PP0_/D   -171.0 ps
    u_import_crossbar.waited$_SDFF_PP0_/D           -169.4 ps
    u_import_crossbar.push$_SDFF_PP0_/D             -161.9 ps
    u_import_crossbar.write_data_inverted$_DFF_P_/D -111.6 ps
    g_port.u_region_classifier                       -87.8 ps
    u_import_crossbar.write_row_inverted$_DFF_P_/D   -68.3 ps
    u_import_crossbar.u_completion_tracker           -60.9 ps
    u_pair_scheduler.u_sweep                         -53.3 ps
    u_import_crossbar.bound_taken$_SDFF_PP0_/D       -51.1 ps

Taking the lookup before the round move moved the worst allocator path off the grant
registers. It now starts at the take register, which selects the next FIFO entry, and
runs through that entry's cell decode and the 64-way lookup into ``look_twice`` (1,025
ps against 837 ps, with 94 ps in the buffer of the take register's 22 loads). The
completion path improved from -139.2 to -60.9 ps. The grant path now starts at a bound
queue's read select, passes the queue head's bank and the first and second choices,
and ends at the take registers (-175.5 ps), 70 ps worse than r25 for the second
choices and the larger netlist.

The next steps are a registered copy of each FIFO's next cell decode beside the take
register, so that the lookup starts from flops, and a registered bank of the bound
queue head. Not run: the placement timing repair, ``signoff run --early`` on this
database (the CI run passed it on its own placement of c3d631c), the tree, the routes
and the sign-off.

.. image:: r27_place.png
   :width: 320
