Run r25: registered bound lookup and copies of the take register
================================================================

r25 is ``make ci-flow`` (synthesis, floorplan, global and detailed placement, no
placement timing repair) at commit 79499a9, run in a scratch build folder and then
copied to ``build/flow`` for the checks. It differs from r24 (``r24_place.rst``) by the
changes that r24's worst paths asked for: the bound queue head's lookup is registered
like a FIFO head's, the take register has three copies (FIFO pointers, head selects,
allocator), both FIFO entries are compared with the grant registers so that the take
register only picks the result, and the last-rounds flag is taken before the round
moves on.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (79499a9)
     - r24 (d86b23d)
   * - synthesized cells, counted by ``signoff run --only size``
     - 148,772 (pass, at most 150,000), 165,377 in all
     - 147,994 (pass), 164,353 in all
   * - placed instances
     - 187,058 (29,144 um2 of standard cells)
     - 188,061 (29,105 um2)
   * - utilization of the L (``tests/floorplan_check``, 18 of 18 pass)
     - 55.8%
     - 55.8%
   * - setup at SS, detailed placement (``flow/report_placed.tcl``)
     - -168.1 ps, TNS -33.8 ns
     - -268.8 ps, TNS -62.9 ns
   * - hold, ideal clocks
     - +9.9 ps
     - +12.4 ps
   * - ``signoff run --early`` on the placed database
     - lock, placement, exceptions, constrained and sdc pass
     - lock, placement, exceptions, constrained and sdc pass

The worst endpoint of each unit::

    u_import_crossbar.u_allocator                  -168.1 ps
    u_import_crossbar.u_completion_tracker         -139.2 ps
    u_import_crossbar.waited$_SDFF_PP0_/D          -108.0 ps
    u_import_crossbar.port_committed$_SDFF_PP0_/D   -103.9 ps
    u_import_crossbar.taken_fifo$_DFF_P_/D          -94.9 ps
    u_import_crossbar.bound_taken$_SDFF_PP0_/D      -72.9 ps
    u_import_crossbar.write_row_inverted$_DFF_P_/D    -58.0 ps
    u_pair_scheduler.u_sweep                        -33.6 ps
    g_port.u_region_classifier                       -9.7 ps

Setup improved by 100.7 ps and TNS by half. The bound queue path (-262.2 ps in r24) is
at -72.9 ps, and the take register's paths moved from -161.6 to -94.9 ps. Every path
that still fails starts at the grant registers (``bank_cell``) and passes the decode
of the granted cells and the cell state with those grants applied:

* into the lookahead registers of the FIFO heads, through the round move and the 64-way
  lookup (1,005 ps against 837 ps);
* into the completion tracker's first register, through the all-granted flag of a cell
  and four buffers that carry it to the tracker (971 ps against 832 ps);
* into the grant and take registers, through the pending compare of the FIFO heads.

The next step is to take the round move out of the lookahead (look up the flags before
and after the move and let the move pick), to start the completion flag from the
registered cell state one cycle later instead of from the next state, and to shorten
the decode of the granted cells, which all of these paths share. The placement timing repair was
not run, because r23 showed that its run time follows the netlist's timing.

.. image:: r25_place.png
   :width: 320

Not run: the placement timing repair, the tree, the routes and the sign-off.
