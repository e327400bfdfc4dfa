Run r24: the allocator with two slot flags per bank, under the cell ceiling
===========================================================================

r24 is ``make ci-flow`` (synthesis, floorplan, global and detailed placement, no
placement timing repair) at commit d86b23d. Its synthesis came from ``make synth`` in a
scratch build folder on the same sources, whose stage key the flow found unchanged. The
RTL differs from r23's in the crossbar and the register file:

* Each cell keeps a round count, the row of its current round and two flags per bank
  instead of a slot count and a next row per bank (1,664 flops instead of 4,864). A
  record takes a free slot in the cell's current round or the one after it.
* The open banks of the two front entries of each FIFO are looked up a cycle ahead from
  the cell state with that cycle's grants applied, and registered. A granted entry
  leaves its FIFO in the next cycle, so the grant reaches one register per port.
* The completion flags come from the same cell state, and the 64 received counts go.
* The bank write data is selected from the FIFO and bound queue heads, where a granted
  record stays for a cycle, so the per-port granted-data registers go.
* Registers that copy another register keep the inverted value, because the library's
  flip-flops have an inverted output only and Yosys maps each register with an inverter
  behind it (plan, section Size parameter).
* FIFO entries carry a stale bit, so records that arrived before an activation are
  dropped (review row T9).

Synthesis on the way to r24, each by ``make synth`` in a scratch folder and counted as
the size check counts (all cells less buffers and ties, from the synthesis report):

.. list-table::
   :header-rows: 1

   * - RTL
     - Change
     - Counted cells
     - Inverters
   * - c09c626 (r23)
     - count and row per cell and bank
     - 185,414
     - not read
   * - cd975df
     - round and three flags per cell, lookahead, deferred pop
     - 174,721
     - not read
   * - a516586
     - completion from the allocator, write data from the heads
     - 157,085
     - not read
   * - 4924de7
     - bound check of its own bank, resets through the write paths
     - 155,822
     - 12,742
   * - d86b23d (r24)
     - two rounds from the updated state, inverted copies
     - 147,994 (``signoff run --only size``: pass)
     - 8,100

An ORFS area-oriented mapping (``ABC_AREA=1``) of cd975df gave 203,925 counted cells,
more than the speed script's 174,721, so the flow keeps the speed script.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (d86b23d)
     - r23 (916d8ce)
   * - synthesized cells, counted by ``signoff run --only size``
     - 147,994 (pass, at most 150,000), 164,353 in all
     - 185,390 (fail), 207,098 in all
   * - placed instances
     - 188,061 (29,105 um2 of standard cells)
     - 227,686 (34,277 um2)
   * - utilization of the L (``tests/floorplan_check``, 18 of 18 pass)
     - 55.8%
     - 62.7%
   * - setup at SS, detailed placement (``flow/report_placed.tcl``)
     - -268.8 ps, TNS -62.9 ns
     - -276.1 ps, TNS -233.0 ns
   * - hold, ideal clocks
     - +12.4 ps
     - +4.4 ps
   * - ``signoff run --early`` on the placed database
     - lock, placement, exceptions, constrained and sdc pass
     - lock and placement pass

The worst endpoint of each unit::

    u_import_crossbar.u_allocator                  -268.8 ps
    u_import_crossbar.bound_taken$_SDFF_PP0_/D     -262.2 ps
    u_import_crossbar.port_committed$_SDFF_PP0_/D   -182.6 ps
    u_import_crossbar.waited$_SDFF_PP0_/D          -173.7 ps
    u_import_crossbar.taken$_SDFF_PP0_/D           -161.6 ps
    u_pair_scheduler.u_sweep                        -94.9 ps
    u_import_crossbar.write_row_inverted$_DFF_P_/D    -85.2 ps
    u_import_crossbar.write_data_inverted$_DFF_P_/D    -73.2 ps
    g_port.u_region_classifier                      -70.2 ps

TNS fell to a quarter of r23's, and the FIFO pop is off the worst path. Three paths are
left in the crossbar:

* The bound queue head still looked up its cell in the grant cycle. From the grant
  registers (``bank_cell``, 98 ps) the path decodes the granted cells, forms the cell
  state with those grants applied (537 ps), ORs the bound head's cell out of 64
  (811 ps) and reaches the bank grant (1,106 ps against 837 ps). The bound head's
  lookup is now registered like a FIFO head's, and a bound record asks from its second
  cycle at the queue head.
* The take register drives the FIFO pointers, the head selects and the allocator's
  lookups, and it reached its first gate through three buffers at 217 ps. The grant path
  through the compare of the head's cell with the grant registers then ended at 999 ps.
  The register now has three copies, one per group of loads, and both FIFO entries are
  compared with the grant registers so that the take register only picks the result.
* The lookahead of the last-rounds flag waited for the round move of the cell state
  (997 ps). The flag is now taken before the move, which delays a binding by one cycle
  at most.

These changes are in the RTL after d86b23d and are not yet placed. The scheduler's
sweep (-94.9 ps), the bank row (-85.2 ps) and the classifier (-70.2 ps) are next.

.. image:: r24_place.png
   :width: 320

Not run: the placement timing repair, the tree, the routes and the sign-off.
