r2: slot reservation at the FIFO head, placed
=============================================

The RTL of commit ada413e reserves a record's slot at its FIFO head and holds the record
in a 4-entry write buffer per port until its bank is free. Synthesis and placement ran
with the committed flow at ``NUM_CORES`` = 4 (``build/flow_r2``), on the same outline as
r1 (die 312.0 x 312.1 um, L of 71,258 um2).

Size
----

Synthesis gave 199,598 cells: 37,477 flip-flops and clock gates (224 gates) and 38,008
buffers and inverters. Placement ended with 213,762 instances and a design area of
42,722 um2 (30,267 um2 of standard cells and 12,455 um2 of macros), which is 60.0% of the
L. Starting utilization of the L was 55.7%.

Constraint fault found
----------------------

The flow's own timing at placement read ``max_delay 800`` on ordinary core paths, for
example from ``pair_tower_ready`` to a stream buffer register. The SDC that ORFS writes
after the floorplan holds the Gray-pointer bounds as::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {core_clk}] 800.0000

The scan swap in the floorplan hook destroys each flip-flop and creates its scan twin
under the same name, so the ``-to`` pins of the 24 Gray-pointer bounds no longer exist
when the SDC is written, and each bound becomes a blanket on its launching clock. Every
later stage, and r1's figures, used that SDC. Sign-off reads ``constraints/func.sdc``
and is not affected. The fix, not yet made, is to swap masters in place or to read the
committed SDC again after the swap. The figures below come from ``constraints/func.sdc``.

Timing
------

::

    worst slack max -119.25
    tns max -43069.50
    worst slack min 12.35

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - r1 WNS (ps, written SDC)
     - r2 WNS (ps)
     - r2 failing endpoints
   * - crossbar record FIFOs (``g_port``)
     - -79 (no parasitics)
     - -119
     - 25
   * - ``u_register_file``
     - -17 (no parasitics)
     - -116
     - 94
   * - ``u_pair_scheduler``
     - -2 (no parasitics)
     - -77
     - 1,061
   * - crossbar write buffer
     - new
     - -68
     - 88
   * - ``u_completion_tracker``
     - not read
     - -60
     - 56
   * - crossbar allocator
     - -63 (no parasitics)
     - -34
     - 171
   * - ``region_classifier``
     - not read
     - -24
     - 11
   * - crossbar slot tables
     - -334
     - removed
     - 0

The r1 slot-table paths are gone. The worst paths now start at the core reset
synchronizer (``u_core_reset_sync.reset_out``), which reaches every synchronous-reset
flip-flop through a buffer tree of about 260 ps, and at ``pair_tower_ready``, which
enters the stream buffer's credit logic 445 ps into the cycle. The ready pick of the
scheduler misses by about 70 ps.

Next fixes
----------

- Registered reset copies per unit (one more stage after ``reset_sync``), so that no
  path carries the reset fan-out and logic in one cycle.
- ``pair_*_ready`` into one register and the credit update, not into the count
  compare.
- Scheduler ready pick: the partner copy moved one cycle later behind the pick, keeping
  the 5-cycle completion bound.
- Register file: a single registered write port per cycle in place of six write ports
  per register, which also removes about 15,000 cells.
- The flow fault above.

Not run: clock tree, routing, hold with a built tree, the flow's timing repair.

.. image:: r2_place.png
   :width: 320

Colours as in r1.
