Run r26: three rounds per cell with 2-bit counts
================================================

r26 is ``make ci-flow`` with the layout's global placement settings (synthesis,
floorplan, global and detailed placement, no placement timing repair) on a working RTL
that did not land. Its allocator kept three rounds per cell as a 2-bit count per bank,
looked up the open banks before the round move, copied the grant registers for the
pending compares, and chose banks with claims of single-bank heads and second choices.
It passed every full_load case at ``NUM_BANKS`` = 6, 8 and 10 in the bench, and it
decided two things for the RTL of 43e2d4c (run r27).

The counts broke the cell ceiling::

    synthesized cells, counted as signoff size counts them     153,653 (ceiling 150,000)
    r25 (79499a9)                                              148,772

Mapped alone with the flow's speed script at 888 ps, the allocator grew from 31,565
cells (a798ba2) to 35,673 with the counts, while the same allocator with the old flag
logic in place of the counts mapped to 30,431 and one with three flags per bank to
32,624. With generic mapping the counts cost only 209 cells, so the growth is the
restructuring that the delay target asks of the count compares and the decrement. The
three flags per bank of r27 map to 149,007 counted cells in the full flow. The claims
cost 338 cells in generic mapping, and a bench build without them passed the same K = 3
cases, so r27 drops them. Looking up only whether a bound head's bank has a free slot
saved 1,363 cells in generic mapping.

Placement timing was worse than r25:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (working RTL)
     - r25 (79499a9)
   * - setup at SS, detailed placement (``flow/report_placed.tcl``)
     - -246.6 ps, TNS -148.9 ns
     - -168.1 ps, TNS -33.8 ns
   * - hold, ideal clocks
     - +12.3 ps
     - +9.9 ps
   * - placed instances
     - 196,389 (29,979 um2 of standard cells)
     - 187,058 (29,144 um2)

The worst paths start at a bound queue's read select and pass the queue head's bank,
the bound hold of FIFO heads' banks, the claims and the bank choice into the grant
registers, the take registers and ``push`` (-235 to -247 ps). The classifier (-139.9
ps) and the scheduler (-75.8 ps) also lost slack against r25 on the larger netlist.

Not run: the placement timing repair, the tree, the routes and the sign-off.
