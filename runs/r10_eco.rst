Run r10: ECO stage on the routed database of r9
===============================================

r10 runs the ECO stage of 37ed4b2 (``make eco_only``, ``flow/eco.tcl``) on r9's
detailed route (``5_2_route.odb`` of b950dda), on 8 threads. That version of the stage
has no Gray chain step, does not read the first global route's layer adjustments and
saves no database before routing; da1fa6e adds all three. r9's tree has the first
clone rule (24 registers at any spread), not the one of b1f66af.

Figures
-------

All figures are the stage's own, from OpenSTA on both corners with the parasitics that
the stage extracted from r9's wires at its start. Nets that the stage changes lose
their extracted parasitics (``EST-0027``) and are timed with pin loads only until they
are routed again, so the figures after the first repair are optimistic for them.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Changes
   * - start, extracted
     - -442.1
     - -191,440
     - -314.6
     - signoff read -442.09 and -314.56 on the same database
   * - clock nets, ports, slew and capacitance
     - -299.1
     - -106,751
     - -124.2
     - 995 clock nets over 60 ps split (1,915 clones and buffers), 49 port buffers,
       697 buffers and 18 resizes for 745 slew and 28 capacitance misses
   * - setup repair, 10 ps margin
     - -10.9 (77 endpoints, worst at ``scan_out[23]``)
     - -13.6
     - -124.2
     - 3,082 resizes (778 up, 2,304 to a faster Vt), 42 buffers, 34 clones, 137 pin
       swaps (``RSZ-0062``)
   * - hold repair, 15 ps margin
     - -10.9
     - -15.3
     - +15.0
     - 6,549 hold buffers

Legalization moved 13,028 new and resized cells (at most 25.9 um), and the wires of
13,111 nets whose pins changed were removed.

Routing
-------

``global_route -end_incremental`` ran single-threaded for about 85 minutes. A database
read from disk gives the router every net as dirty, so it routed the whole design again
(the router's own tracker has an open change to limit this). The detailed route then
took up every net's guide (984,105 vertical and 752,194 horizontal track-assignment
wires, against 917,166 and 694,744 in r9's full route) and laid new wires over the
kept ones:

.. code-block:: text

    Completing 10% with 0 violations.
    elapsed time = 00:07:27, memory = 43076.14 (MB).
    Completing 20% with 2011321 violations.
    elapsed time = 00:20:26, memory = 44281.04 (MB).

r9's full route stood at 10,189 violations at 20% of its first pass. The process,
which also held the stage's timing data, had grown to 48 GB of memory and 18 GB of
swap. The run was stopped there. No GDS and no sign-off came from r10.

What followed
-------------

* Slew, setup and hold are repaired in the global route stage, in the session that
  builds the route, so that the design is routed in detail once
  (``r11_clock_spread.rst``).
* The ECO on a routed database (``make eco_only``) removes every signal wire before its
  new global route and runs the detailed route in a process of its own.
* A whole ``make signoff`` holds one detailed route again, and each stage keeps its
  results while its inputs are unchanged, so a run can resume in a later session.
