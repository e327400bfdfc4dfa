r1: trial netlist through detailed placement
============================================

The first full-size netlist (commit 8388236, ``NUM_BANKS`` = 8) was synthesized
at 888 ps and placed on the L outline with scan flops swapped in and the 24 chains
stitched. Timing was read at the slow corner with placement parasitics, 5% derates,
10% on the two macros and 27 ps of setup uncertainty (an own OpenSTA session on
``3_place.odb``, since the flow's report was off). That session read the SDC that the
flow wrote after the floorplan, which turned the Gray-pointer bounds into blanket
800 ps bounds on core paths (found in r2), so these figures are pessimistic by up to
61 ps. The database was overwritten before it could be timed again.

Size
----

Synthesis gave 194,130 cells, of which 35,092 are flip-flops and clock gates and
36,367 buffers and inverters. The plan's first estimate was 58,200 cells and 26,400
flip-flops. A hierarchical synthesis of the same RTL gave the split below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``import_crossbar`` (own logic, without FIFOs and allocator)
     - 44,508
   * - 6 ``record_fifo``
     - 44,017
   * - 6 ``port_deskew``
     - 30,204
   * - 6 ``region_classifier``
     - 22,862
   * - ``register_file``
     - 22,426
   * - ``completion_tracker``
     - 8,525
   * - 12 ``lane_receive``
     - 7,713
   * - scheduler, stream buffers and sweep
     - 12,093

The record FIFOs (6 x 16 x 129 flip-flops and their 16:1 read multiplexers), the
six write ports of every configuration register and the per-cell slot tables of the
crossbar hold most of it. The outline was sized from this netlist (die 312.0 x 312.1
um, L of 71,258 um2 at 53.6% starting utilization). After placement the design
held 212,008 instances.

Timing
------

::

    worst slack max -333.85
    tns max -615630.44
    u_import_crossbar.slots_left[486]$_SDFFE_PP0P_/D   -333.85 (VIOLATED)
    u_import_crossbar.next_slot[515]$_SDFFE_PP0P_/D    -333.11 (VIOLATED)

The worst paths start at the registered cell index of a granted record, fan out to
64-way look-ups of the cell's next slot and remaining count, and end on the write-back
of those tables (a look-up, an add, a six-way select and the table register in one
cycle). The one-cycle allocation loop and the FIFO heads follow at about -80 ps
before parasitics. The scheduler, lane logic and register file were within 20 ps.

Outcome
-------

The bench also lost records under a heavy load on one region (the capacity run and a
workload with two plate cells). Both faults sat in the crossbar, which was reworked
for the next run: slots are reserved at the FIFO head and records wait in a per-port
write buffer for their bank.

.. image:: r1_place.png
   :width: 320

Colours: lanes blue, ports green, crossbar orange, register file magenta, tracker
yellow, scheduler red, macros dark blue, unnamed synthesized logic grey, notch pink.
