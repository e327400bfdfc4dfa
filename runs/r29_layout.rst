Run r29: layout of the allocator that keeps the record rate at six banks
========================================================================

r29 is ``make global_route`` from a clean ``build/flow`` at commit bbab3b9. Its RTL is
the allocator of design review row T11 (free slots looked up after the round move of
the grants in flight, heads with closed banks served first, bound queues of 3
entries), and the placement density is 0.60 instead of 0.62 because the global route
of r28 overflowed at 0.62 in the channel between the bank rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29 (bbab3b9)
     - r28 and r27 (43e2d4c)
   * - synthesized cells, counted by ``signoff run --only size``
     - 148,578 (pass), 164,917 in all
     - 149,007 (pass), 165,619 in all
   * - placed instances, standard-cell area
     - 188,691, 29,022 um2
     - 188,303, 29,265 um2 (r27)
   * - setup at SS, detailed placement (``flow/report_placed.tcl``)
     - -252.4 ps, TNS -96.9 ns
     - -188.0 ps, TNS -74.0 ns
   * - hold, ideal clocks
     - +12.4 ps
     - +12.4 ps
   * - setup after the placement timing repair
     - -118.7 ps, TNS -38.3 ns (711 endpoints), worst at ``waited``; 61.7 min
     - -41.8 ps, TNS -10.4 ns (624 endpoints); 20.1 min (r28)

The worst endpoint of each group::

    u_import_crossbar.push$_SDFF_PP0_/D            -252.4 ps
    u_import_crossbar.port_committed$_SDFF_PP0_/D   -247.9 ps
    u_import_crossbar.waited$_SDFF_PP0_/D          -247.5 ps
    u_import_crossbar.taken_cell$_DFF_P_/D         -240.8 ps
    u_import_crossbar.u_allocator                  -235.2 ps
    u_pair_scheduler.u_sweep                       -218.9 ps
    g_port.u_region_classifier                     -121.3 ps
    u_import_crossbar.write_row_inverted$_DFF_P_/D   -116.7 ps
    u_pair_scheduler.u_tower_buffer                -116.6 ps

The worst path starts at a copy of the take register (``taken_lookup``, 93 ps to its
output) and ends at the push register of port 5 after 29 cells (1,084 ps against 832
ps). Its cells carry no RTL names, so only its ends were read. In the RTL, that
register selects the looked-up free slots and the grants in flight of a port's head,
which form the open banks, the bank choice, the grant and then the push. The lookup path that limited r27 (take
register, next FIFO entry, 64-way lookup) is no longer among the worst, because the
FIFO selects the cells of its first three entries before the take. The grant path
grew by the move of the grants in flight and the service order of restricted heads.
The pair sweep fell from -53.3 ps in r27 to -218.9 ps; the picture shows the
scheduler split between the junction and the east end of the foot at the lower
density. Its path was not read.

The placement setup budget of -44 ps is missed by about 210 ps, and the placement
repair leaves -118.7 ps against -41.8 ps for the previous RTL. The grant path needs
its choice split over two cycles or the open banks of both FIFO entries resolved
before the take register, which this run does not do.

The tree stage started after the placement repair. Its setup repair against
propagated clocks stood at -178.8 ps (TNS -117.8 ns, 3,061 endpoints) after 1,237
iterations, 56 minutes into the stage, when the run was stopped to land this record.
Not run or not finished: the tree stage, the global route and its overflow at the
new density, the detailed route, the ECO, the finish, ``make handoff`` and the
sign-off.

.. image:: r29_place.png
   :width: 320
