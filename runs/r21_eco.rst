Run r21: wire loads on the ECO's changed nets
=============================================

r21 is one ``make signoff`` start from commit 1bc4b91 in which only the ECO stage and
what follows it ran again: synthesis, placement, the tree stage, the global route and
the first detailed route were kept from r19 by their keys, as in r20. It answers the
two misses of r20's sign-off that the ECO made: setup -153.7 ps at SS behind an
HB4xp67 that the hold repair put on a 49 um net of the write buffer (18.1 fF, 313.9 ps
of slew, 309.9 ps of delay), and the 19 slew pins over 320 ps at SS, of which three sit
behind that cell and the rest behind a BUFx4f that the ECO's slew repair put on a 100 um
net (up to 336.3 ps) or on a first-route net that met the repair's 288 ps target and
reached 325 ps on the new route.

Cause
-----

The ECO times the kept nets with parasitics extracted from the first route. A net that
a repair creates or whose pins it changes loses its parasitics and is timed from its
pins alone, with no wire. The hold repair therefore saw the HB4xp67 drive two pins and
nothing else, and its setup check passed the cell. The placement estimates that the ECO
reads afterwards use the platform's wire model of 0.173 fF/um, which for a 49 um net is
about 8.5 fF of wire (computed, not read from the run), under half of the 18.1 fF after
the route, and the slew repair on those estimates kept the cell.

Wire model
----------

The capacitance per um of pin spread (half perimeter of the pin box) was read on r20's
final database and its extracted parasitics, for 47,596 nets of at least 5 um whose
names matched between the database and the SPEF (the rest were not matched by the
reading script and were not read):

.. list-table::
   :header-rows: 1

   * - Spread (um)
     - Pins
     - Nets
     - Median (fF/um)
     - 90th percentile (fF/um)
   * - 5 to 20
     - 2 to 3
     - 16,832
     - 0.185
     - 0.218
   * - 20 to 40
     - 4 to 8
     - 3,518
     - 0.205
     - 0.285
   * - 40 to 80
     - 2 to 3
     - 2,305
     - 0.195
     - 0.295
   * - 40 to 80
     - 9 or more
     - 2,034
     - 0.270
     - 0.417
   * - 80 to 200
     - 4 to 8
     - 621
     - 0.190
     - 0.266

The figures include the pin capacitance. The ECO now sets a wire load of 0.30 fF per um
of spread (``set_load`` on the net, which OpenSTA uses where a net has no parasitics) on
every net whose pins differ from the start, after each repair.

Trials of the repair
--------------------

Both trials ran the ECO script on r19's first route (the database that r20 and r21
start from) up to the end of the repairs and legalization, without the new route, and
read timing with the wire loads on every changed net. They were run by hand from
scratch copies of the script; they are not part of the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repairs
     - Result, extracted parasitics on kept nets and wire loads on changed nets
   * - r20's form
     - slew, setup, hold with HB cells (135 cells)
     - setup -118.6 ps, TNS -952.1 ps, hold -27.6 ps; the worst path is r20's sign-off
       path, ``port_entry_q[16]`` to ``bank_write_data[850]`` behind ``hold48895``
       (HB4xp67) on 17.0 fF, against 18.1 fF after r20's route; with no wire loads the
       same netlist reads setup 0.0 ps
   * - r21's form
     - slew, setup, hold with buffers (1,040), setup (22 cells resized), hold (5
       buffers), slew, each followed by the wire loads
     - setup +10.0 ps, TNS 0, hold +15.0 ps, scan inputs of the core chains included;
       after the first hold repair the wire loads showed setup -79.6 ps, which the
       second setup repair met

The trial of r21's form did not include the clock gate move below, which was added
after it.

Clock gate move
---------------

The sign-off of r20 read the write buffer register ``g_entry[21].data[64]``, on a port
path, 66.6 ps after the mean clock arrival of the 301 port registers at SS (65.0 at TT,
64.5 at FF; limit 44.4 ps). On r19's first route its clock gate ``u_icg_clone6`` hangs
under ``core_clock_level1_268``, whose output reads 445.9 ps at SS and 328.2 ps at FF,
in the group of ``core_clock_level2_33`` at (155, 44) um. The first route reads the
same latencies as r20's final route at that register (468.7 and 466.5 ps at SS in
OpenSTA), so the ECO route did not cause it; the group is slow because
``core_clock_level3_4`` drives eight level-2 buffers over about 83 by 83 um (80.3 fF)
and its net takes 134 ps to ``core_clock_level2_33``. ``core_clock_level1_93``, 31 um
west, reads 358.3 ps at SS and 246.1 ps at FF, against a mean over all level-1 buffers
of 370.8 and 256.9 ps. The ECO moves the gate's clock pin to that buffer's net.

ECO stage
---------

The stage's log (``5_4_eco.log``) reads, on extracted parasitics for kept nets and the
wire loads for changed ones: setup -26.1 ps and hold -5.0 ps at the start; the clock
gate move; 169 buffers and 164 resized cells from the slew repairs; setup +8.7 ps after
the first setup repair with hold at -39.5 ps (the gate move's paths included); 1,078
hold buffers, after which the wire loads showed setup -79.6 ps; +10.0 ps after the
second setup repair (30 cells resized); 5 more hold buffers and hold +15.0 ps. 5,315
nets changed. The global route of the changed nets had no overflow (2,118,809 um in
all), and the detailed route of every net along the restored guides ended with no
violation after 8 passes (46.6 min on 12 threads, 27.2 GB peak).

Result
------

OpenROAD on the final database with its extracted parasitics (``6_final.spef``, the
project's timing script, read by hand): setup -44.5 ps at SS in func (TNS -391.8 ps),
+117.2 ps at FF; hold +25.7 ps at SS and -6.3 ps at FF in func (an output port
``pair_tower_data[91]`` against the mean clock arrival, which the sign-off times as met),
+10.1 ps at FF in shift. The own scripts on the final database: clock report FAIL
(core_clk 349.8 to 528.0 ps at SS, 178.2 ps of skew; 234.1 to 392.4 ps at FF, 158.3 ps;
every lane clock passes, at most 146.6 ps and 73.6 ps of skew at SS), SLVT share 9.10% of
177,379 standard cells (pass), Gray buses pass (worst bit 137.5 ps, worst spread 49.6
ps), scan shift pass, four-state pass, floorplan and scan check 16 passed.

``signoff run`` (``make signoff``), as read while it ran: lock, size, design, structure,
bench, coverage, equiv, mutants, rtl, gatesim, drc, placement, crossings, parasitics,
corners, grid, lvs, power, macros, exceptions, constrained, sdc and ir pass. Clocks passes on its
own figures (46 of 47 items) and failed only on its pending row, which asked to be
removed and was: the port register skew that r20 missed at one write buffer register is
met after the clock gate move. Routing, antenna and the goals had not ended at 08:46,
about 10,150 s into the run. Slack is open: setup -44.5 ps at SS in func, 27 of 80,169
endpoints, 0.39 ns in all, from ``port_entry_q[16]`` to ``bank_write_data[68]`` in the
write buffer; and output setup -1.1 ps at SS from ``g_lane[4]``'s ``buffer_word[32]`` to
``scan_out[4]`` through six BUFx3 repeaters of the first route (1 of 283 endpoints).
Every hold check passes. Electrical is open: 9 pins over 320 ps of slew at SS in func
and shift, none at TT or FF.

The worst setup path launches at 459.6 ps and captures at 359.2 ps of clock latency at
SS (OpenROAD), so about 100 ps of the core_clk spread within the write buffer stands
against it; the hold repair put two BUFx2 on it (34.6 and 30.0 ps), and an OAI22x1 behind
an ECO repeater on 38.3 fF takes 134.9 ps. Six of the nine slew pins are the pins of one
net, ``head_cell_select[26]`` QN of the port 3 FIFO (372.4 ps, 60 um of spread): its
pins are those of the first route, but the ECO resized one of its loads (``_220926_``,
NOR2x1 from R to SL), so by the stage's rule it is a changed net and took a new guide
and a new wire; its slew inside the ECO was not read. The other three are write buffer
``bank_write_data`` D pins at 320.8 to 323.5 ps.

Against r20, setup at SS went from -153.7 to -44.5 ps (TNS from -0.68 to -0.39 ns) and
the slew pins from 19 to 9; hold stays met.

Weaknesses found
----------------

* A net whose only change is a resized or moved cell is rerouted on a new guide although
  its wire model in the ECO is the first route's; keeping its first guide, or giving it
  a wire load too, was not tried.
* The wire load is a single figure per um of spread; it does not model the long
  resistive wires that set the clock and data delays here.
* The trials ran the repair alone; the clock gate move was not in them.
