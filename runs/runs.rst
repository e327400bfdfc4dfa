Runs
====

Each row is one run of the flow on the full design (``NUM_BANKS`` = 8, 888 ps). Timing is
the slow corner with placement parasitics, scan flops, 5% derates (10% on the macros)
and 27 ps of setup uncertainty, read by OpenSTA on ``3_place.odb`` against
``constraints/func.sdc``. Hold is with ideal clocks. No run has reached the clock tree,
so the overflow and DRC columns are empty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells (synth / placed)
     - Std-cell area, placed (um2)
   * - r1
     - 8388236
     - detailed placement
     - -334
     - -615,630
     - not read
     - not run
     - not run
     - 194,130 / 212,008
     - not recorded
   * - r2
     - ada413e
     - detailed placement
     - -119
     - -43,070
     - +12
     - not run
     - not run
     - 199,598 / 213,762
     - 30,267

r1 was timed against the SDC that the flow wrote after the floorplan (see r2), so its
figures are pessimistic by the same fault. The records are ``r1_trial_placement.rst``
and ``r2_reserved_slots.rst``.
