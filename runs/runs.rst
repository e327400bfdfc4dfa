Runs
====

Each row is one run of the flow on the full design (``NUM_BANKS`` = 8, 888 ps). Timing is
the slow corner with placement parasitics, scan flops, 5% derates (10% on the macros)
and 27 ps of setup uncertainty, read by OpenSTA on ``3_place.odb`` against
``constraints/func.sdc``. Hold is with ideal clocks up to placement. The tree rows say
where their figures come from. r9 was the first run to reach GDS.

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
   * - r2b
     - 21c8a81
     - detailed placement
     - -119
     - -36,633
     - +12
     - not run
     - not run
     - 200,327 / 215,221
     - 42,778 (with macros)
   * - r3
     - 21e5e3b
     - detailed placement
     - -62
     - -4,400
     - +12
     - not run
     - not run
     - 180,257 / 191,603
     - 40,580 (with macros)
   * - r4
     - 99e5187
     - placement repair
     - -66 (-0.2 after repair)
     - -3,400 (0 after repair)
     - +12
     - not run
     - not run
     - 176,754 / 187,975
     - 40,405 (with macros)
   * - r5
     - b05c83d
     - placement repair
     - -18 (-1.3 after repair)
     - -500 (0 after repair)
     - +12
     - not run
     - not run
     - 160,752 / 172,343
     - 39,496 (with macros)
   * - r5, tree
     - b05c83d
     - clock tree, global route
     - -65 (SS, propagated clocks)
     - -3,200
     - -110 (SS), -96 (FF)
     - 0
     - not run
     - 160,752 / not counted
     - +5.1% hold buffers
   * - r6, tree
     - b05c83d
     - clock tree
     - -58 (SS, propagated clocks)
     - -7,600
     - -125 (SS), -127 (FF)
     - not run
     - not run
     - 160,752 / not counted
     - +5.1% hold buffers

   * - r8, tree
     - b05c83d (flow 4a4725d)
     - clock tree
     - +0.1 (flow's repair, SS)
     - 0
     - not met within the 15 ps margin (13,143 hold buffers)
     - not run
     - not run
     - 160,752 / not counted
     - not recorded
   * - r8, route
     - b05c83d (flow 4a4725d)
     - global route; detailed route out of memory twice, then with swap two passes
       and stopped by hand
     - not read
     - not read
     - not read
     - 0
     - 60,005 after the first pass, 9,319 after the second
     - 160,752 / not counted
     - not recorded
   * - r9, tree
     - b05c83d (flow b950dda, clean checkout)
     - clock tree
     - -272.7 at ``scan_out[0]``, 18 endpoints (flow's repair, SS)
     - -1,779
     - met within the 15 ps margin (9,995 hold buffers)
     - not run
     - not run
     - 160,752 / not counted
     - +1.8% hold buffers
   * - r9, final
     - b05c83d (flow b950dda, clean checkout)
     - GDS and full sign-off (``SIGNOFF FAIL``)
     - -442 (signoff, SS, extracted)
     - -191,300
     - -260 (SS), -315 (FF)
     - 0
     - 0 after 7 router passes; signoff drc passes
     - 160,752 / 174,090
     - not recorded
   * - r10, ECO
     - b05c83d (r9's route, ECO stage of 37ed4b2)
     - ECO repair; detailed route stopped (2,011,321 violations at 20% of its first pass)
     - -10.9 (stage's own, SS, changed nets unrouted)
     - -15
     - +15.0
     - not read
     - 2,011,321 at 20%, stopped
     - 160,752 / not counted
     - not recorded
   * - r11, global route
     - b05c83d (tree of b1f66af on r9's placement)
     - global route, repaired in a session of its own
     - -284.6 before, -233.0 after (SS, global-route parasitics; r9 -391.6 read the same way)
     - -79,830
     - -76.0 before, -78.1 after (r9 -305.6)
     - 0
     - not run
     - 160,752 / not counted
     - not recorded

   * - r12, global route
     - b05c83d (tree of r11)
     - global route with the stock repair in its session
     - +3.2 after setup repair (SS, global-route parasitics)
     - 0
     - -18.4 (TNS -0.50 ns) after 2,190 hold iterations from -76.0 (TNS -12.3 ns), when the session ended the run; no database written
     - 0
     - not run
     - 160,752 / not counted
     - not recorded
   * - r13, tree
     - b05c83d (flow a22ffcd, netlist with every flip-flop kept)
     - clock tree, with leaf clock nets split and scan ports buffered in the stage
     - +10.2 (flow's repair, SS, placement parasitics)
     - 0
     - +8.1, RSZ-0064 inside the 15 ps margin
     - not run
     - not run
     - 161,383 / not counted
     - not recorded
   * - r13, global route
     - b05c83d (flow a22ffcd)
     - global route with the stock repair in its session
     - +4.1 after setup repair (flow log, global-route parasitics)
     - 0
     - -13.3 (TNS -30.8 ps) after hold repair from -34.5 (TNS -0.75 ns), RSZ-0064
     - 0
     - not run
     - 161,383 / 174,650
     - not recorded
   * - r13, final
     - b05c83d (flow a22ffcd, records 6d84a09)
     - GDS and full sign-off (``SIGNOFF FAIL``: equiv, rtl, structure; open: slack, clocks, electrical)
     - -72.0 (signoff, SS, extracted), 159 endpoints
     - -2,225
     - +26.8 (SS), -3.0 (FF) in func; -75.6 (FF) in shift
     - 0
     - 0 after 8 router passes; signoff drc passes
     - 161,383 / 174,663
     - 29,713 (final)
   * - r14, global route
     - b05c83d (flow a298b03)
     - global route with the stock repair in its session; kept in the build folder for the detailed route
     - +1.7 after setup repair (flow log, global-route parasitics)
     - 0
     - -15.9 (TNS -31.7 ps) after hold repair from -31.3 (TNS -0.69 ns), RSZ-0064
     - 0
     - not run
     - 161,383 / 174,745
     - not recorded
   * - r14, final
     - b05c83d (flow a298b03, records 29c6b83, sign-off configuration 4239c20)
     - GDS and full sign-off (``SIGNOFF FAIL``: equiv, rtl, structure on their stale
       pending rows only; open: slack, clocks, electrical)
     - -184.6 (signoff, SS, extracted), 146 endpoints
     - -2,302
     - +31.2 (SS), -7.9 (FF) in func; -7.9 (FF) in shift
     - 0
     - 0 after 5 router passes; signoff drc passes
     - 161,383 / 174,778
     - 29,726 (final)
   * - r15, global route
     - b05c83d (flow a234764, r14's placement and tree settings)
     - global route with the stock repair and the second slew repair in its session, still
       running when the records were written
     - +4.0 after the stock setup and hold repair (flow log, global-route parasitics)
     - 0
     - -11.9 after the stock hold repair
     - not read
     - not run
     - 161,383 / not counted
     - not recorded
   * - r14 trials 1 to 7, tree
     - b05c83d (flow of the trials in ``r14_signoff.rst``)
     - clock tree from r14's placement, in a build folder of their own
     - -32.2 to +7.4 (flow's repair, SS, placement parasitics)
     - not read
     - -7.8 to +15.0
     - not run
     - not run
     - 161,383 / not counted
     - not recorded
   * - r16, global route
     - b05c83d (flow 28d253a)
     - global route with the stock repair and the second slew repair in its session
     - +10.1 after the second slew repair (flow log, global-route parasitics)
     - 0
     - +15.0
     - 0
     - not run
     - 161,383 / not counted
     - not recorded
   * - r16, final
     - b05c83d (flow 28d253a)
     - GDS and full sign-off (``SIGNOFF FAIL``: gatesim, equiv, rtl, structure,
       crossings, power, ir and parasitics on a tree buffer named like its net; open:
       slack, clocks, electrical)
     - -29.6 (signoff, SS), without parasitics on the 1,676 core_clk tree nets
     - -437
     - -43.3 (SS) in shift, from scan_in[1]
     - 0
     - 0 after 8 router passes; signoff drc passes
     - 161,383 / 173,911 standard cells
     - 29,721 (final)
   * - r16, renamed copy
     - b05c83d (flow 28d253a, nets renamed as in 9f5b2d7)
     - ``signoff run --only`` of the netlist, parasitics, power, timing and electrical
       checks on a copy of r16's final database; a diagnostic
     - -20.1 (signoff, SS, extracted), 27 endpoints
     - -212
     - every hold check passes
     - 0
     - not rerun
     - 161,383 / 173,911 standard cells
     - 29,721 (final)
   * - r17, global route
     - b05c83d (flow 75ee997)
     - global route with the upper clock nets on M6 and M7, the stock repair and the
       second slew repair in its session
     - +10.0 after the second slew repair (flow log, global-route parasitics)
     - 0
     - -2.0
     - 0
     - not run
     - 161,383 / not counted
     - not recorded
   * - r17, final
     - b05c83d (flow 75ee997)
     - GDS and full sign-off (``SIGNOFF OPEN``: slack, clocks, electrical; 25 passed)
     - -44.6 (signoff, SS, extracted), 66 endpoints
     - -546.5
     - -1.8 (FF), 2 endpoints
     - 0
     - 0 after 8 router passes; signoff drc passes
     - 161,383 / 174,599 standard cells
     - 29,796 (final)
   * - r17 trials, lane trees
     - b05c83d (r16's placement, flow of the trials in ``r17_signoff.rst``)
     - the flow's tree stage with the tree builder's clusters of 12 within 20 um, and
       twice with the tree stage's own lane grouping (0fdd22f is the second)
     - -23.7, -23.7 and +10.1 after the stage's repair (flow log, placement parasitics)
     - not read
     - +15.0 (the stage's hold margin)
     - not run
     - not run
     - 161,383 / not counted
     - not recorded
   * - r18, global route
     - b05c83d (flow da9a894)
     - global route with the clock nets on M2 to M7 and the tree stage's lane trees, the
       stock repair and the second slew repair in its session
     - +10.0 after the second slew repair (flow log, global-route parasitics)
     - 0
     - +11.6
     - 0
     - not run
     - 161,383 / not counted
     - not recorded
   * - r18, final
     - b05c83d (flow da9a894)
     - GDS and full sign-off (``SIGNOFF FAIL``: clocks on its pending row alone; open:
       slack, electrical; 25 passed)
     - -46.2 (signoff, SS, extracted), 78 endpoints
     - -653.4
     - +3.2 (FF)
     - 0
     - 0 after 6 router passes; signoff drc passes
     - 161,383 / 173,349 standard cells
     - 29,616 (final)
   * - r18 trials, H-tree
     - b05c83d (r16's placement, working copy of da9a894 described in
       ``r18_signoff.rst``)
     - the flow's tree stage with an H-tree for core_clk, twice, then a global route of
       each in a session of its own, no repair
     - +10.5 and +10.0 after the stage's repair (flow log, placement parasitics)
     - not read
     - +15.0 (the stage's hold margin)
     - 0
     - not run
     - 161,383 / not counted
     - not recorded
   * - r16 trials, tree at global route
     - b05c83d (trial 6's tree database, flow of the trials in ``r16_signoff.rst``)
     - global route of the tree stage's database in a session of its own, no repair;
       and the flow's global-route stage with the clock layer range on r16's tree
       database, stopped in its hold repair
     - -375.9 to -157.9 (global-route parasitics, before repair); in the flow's stage
       -125.5 before and +8.6 after its setup repair, against r16's -75.7 and +10.1
     - -34,023, -11,842 and -32,089 (three of the four trials)
     - -30.6 to +22.0
     - 0
     - not run
     - 161,383 / not counted
     - not recorded
   * - r18, ECO repair
     - b05c83d (r18's route, the ECO stage's script with the port buffer fix)
     - the ECO stage's extraction and repair in a session of its own, no new route
     - -46.2 at the start, +10.1 after the setup repair (extracted parasitics on the old
       wires); -82.6 at the session's end with placement parasitics on the changed nets
     - -653.4, then 0
     - +3.2, then +15.0 after the hold repair
     - not run
     - not run
     - 161,383 / not counted
     - not recorded
   * - r19, global route
     - b05c83d (flow 22daafb)
     - the tree stage and global route again (repair.tcl changed), the stock repair and
       the second slew repair in its session
     - -9.3 after the second slew repair (flow log, global-route parasitics)
     - not read
     - -1.3
     - 0
     - not run
     - 161,383 / not counted
     - not recorded
   * - r19, final
     - b05c83d (flow 22daafb)
     - first detailed route, the ECO stage (repair on extracted parasitics, new global
       and detailed route), GDS and full sign-off (``SIGNOFF FAIL``: clocks (one clock pin at 65.6 ps at TT); open: slack, electrical; 25 passed)
     - -283.4 (signoff, SS, extracted), 173 endpoints, behind HB1xp67 repeaters that the
       ECO's slew repair put on long wires
     - -5,362
     - -17.6 (FF, shift), 4 endpoints
     - 0 (both global routes)
     - 0 after 9 and 6 router passes; signoff drc passes
     - 161,383 / 176,378 standard cells
     - 29,929 (final)
   * - r19 trial, ECO without HB repeaters
     - b05c83d (r19's first route, flow/eco.tcl of 20737ca up to the new route)
     - the ECO stage's extraction and repair in a session of its own, no new route
     - -26.1 at the start, -26.1 after the slew repair, +10.0 after the setup repair,
       0.0 after the hold repair (extracted parasitics on the old wires)
     - -833.4, then 0
     - -5.0, then +2.4 after the hold repair
     - not run
     - not run
     - 161,383 / not counted
     - not recorded
   * - r20 starts, ECO routes
     - b05c83d (r19's first route, flow/eco.tcl of 98bebce to 86a01a0)
     - the ECO stage, four forms (``r20_eco.rst``): a new global route of every net
       estimated -270.1 ps before its repair stopped (``EST-0104``); with the kept nets'
       wires left in place the detailed route crashed after its first pass
     - -270.1 (global-route parasitics, before repair)
     - -4,275
     - -46.7 (scan inputs 30 ps early)
     - not read
     - 7,569,356 after the first pass, then a crash
     - 161,383 / not counted
     - not recorded
   * - r20, final
     - b05c83d (flow 6e030cf)
     - the ECO stage routing every net again along the first route's guides, finish,
       the hand-off views and ``signoff run`` (read before its last checks ended: slack,
       electrical and clocks open, the rest passed)
     - -153.7 (signoff, SS, func), 27 endpoints, behind an HB4xp67 that the ECO's hold
       repair put on an 18 fF wire
     - -680
     - every hold check met (signoff)
     - not read
     - 0 after 8 router passes
     - 161,383 / 177,095 standard cells
     - not recorded
   * - r21 trials, ECO repair
     - b05c83d (r19's first route, scratch copies of flow/eco.tcl)
     - the ECO repair alone with wire loads of 0.30 fF/um on changed nets
       (``r21_eco.rst``): r20's form reads -118.6 ps with the loads at r20's sign-off
       path; r21's form (buffers for hold, setup and hold twice) ends at +10.0 ps
     - -118.6 (r20's form), +10.0 (r21's form)
     - -952.1, then 0
     - -27.6 (r20's form), +15.0 (r21's form)
     - not run
     - not run
     - 161,383 / not counted
     - not recorded
   * - r21, final
     - b05c83d (flow 1bc4b91)
     - the ECO stage with wire loads on changed nets, buffers for hold and one clock gate
       moved, finish, the hand-off views and ``signoff run`` (slack and electrical open)
     - -44.5 (signoff, SS, func), 27 endpoints; output setup -1.1 at ``scan_out[4]``
     - -392
     - every hold check met (signoff)
     - 0 (ECO global route)
     - 0 after 8 router passes
     - 161,383 / 177,379 standard cells
     - not recorded
   * - r22
     - c0fc07a (flow c0fc07a, notch keep-out on M1 to M7)
     - detailed placement; the placement timing repair stopped in its first pass
       (``r22_layout.rst``); synthesis over the cell ceiling (189,860 counted)
     - -302.3
     - -1,001,952
     - +6.0
     - not run
     - not run
     - 211,646 / 231,294
     - 34,611
   * - r23
     - 916d8ce (flow 916d8ce, ``make ci-flow``)
     - detailed placement, no placement timing repair (``r23_place.rst``); synthesis over
       the cell ceiling (185,390 counted)
     - -276.1
     - -233,000
     - +4.4
     - not run
     - not run
     - 207,098 / 227,686
     - 34,277
   * - r24
     - d86b23d (flow d86b23d, ``make ci-flow``)
     - detailed placement, no placement timing repair (``r24_place.rst``); synthesis
       under the cell ceiling (147,994 counted)
     - -268.8
     - -62,900
     - +12.4
     - not run
     - not run
     - 164,353 / 188,061
     - 29,105
   * - r25
     - 79499a9 (flow 79499a9, ``make ci-flow``)
     - detailed placement, no placement timing repair (``r25_place.rst``); synthesis
       under the cell ceiling (148,772 counted)
     - -168.1
     - -33,800
     - +9.9
     - not run
     - not run
     - 165,377 / 187,058
     - 29,144
   * - r26
     - working RTL after a798ba2, not landed (``make ci-flow``)
     - detailed placement, no placement timing repair (``r26_place.rst``); synthesis
       over the cell ceiling (153,653 counted)
     - -246.6
     - -148,900
     - +12.3
     - not run
     - not run
     - 170,885 / 196,389
     - 29,979
   * - r27
     - 43e2d4c (flow c3d631c, ``make ci-flow`` with ``MOOREA_CI_PLACE`` empty)
     - detailed placement, no placement timing repair (``r27_place.rst``); synthesis
       under the cell ceiling (149,007 counted)
     - -188.0
     - -74,000
     - +12.4
     - not run
     - not run
     - 165,619 / 188,303
     - 29,265
   * - r28
     - 43e2d4c (flow 66e4fdc, ``make handoff``)
     - global route failed with overflow (``r28_global_route.rst``); placement repair
       -41.8 ps, after the tree -129.4 ps
     - -188.0
     - -74,000
     - +12.4
     - 1,036
     - not run
     - 165,619 / 190,544
     - not recorded
   * - r29
     - bbab3b9 (``make global_route``)
     - placement repair; tree stage stopped at -178.8 ps (``r29_layout.rst``)
     - -252.4 (-118.7 after repair)
     - -96,900 (-38,300 after repair)
     - +12.4
     - not run
     - not run
     - 164,917 / 188,691
     - 29,022
   * - r30
     - eb4a29f (``make place``)
     - detailed placement failed on one buffer in the notch; timing after a detailed
       placement by hand (``r30_place.rst``)
     - -346.2
     - -128,000
     - +12.2
     - not run
     - not run
     - 165,512 / not recorded
     - not recorded

r1 was timed against the SDC that the flow wrote after the floorplan (see r2), so its
figures are pessimistic by the same fault. From r2b on, timing comes from
``flow/report_placed.tcl``, and from r3 on the flow itself also works from the right
SDC. The records are ``r1_trial_placement.rst``, ``r2_reserved_slots.rst``,
``r3_write_select.rst`` (r2b and r3), ``r5_placed_timing.rst`` (r4 and r5) and
``r6_clock_tree.rst`` (the first trees of r5 and r6), ``r8_clock_gates.rst``
(tree experiments A to I, run r8 and the bench fix found by the synthesized netlist),
``r8_route.rst`` (the memory of the detailed route), ``r9_release.rst`` (the clean
``make signoff`` run on the frozen outline), ``r10_eco.rst`` (the ECO stage on r9's
route), ``r11_clock_spread.rst`` (clock gate clones bounded by spread),
``r13_tree_stage.rst`` (clock nets split in the tree stage, and the second full sign-off),
``r14_signoff.rst`` (the third full sign-off, the slew left by hold repair, and seven
clock tree trials), ``r16_signoff.rst`` (the project's own core_clk tree through
sign-off, the netlist name fault, and the tree at global route) and ``r17_signoff.rst``
(the upper clock nets on M6 and M7 through sign-off, and the lane tree trials) and
``r18_signoff.rst`` (the tree stage's lane trees through sign-off, and the H-tree trials)
and ``r19_signoff.rst`` (the ECO stage inside ``make signoff``, and the repeater fault
it found) and ``r20_eco.rst`` (the ECO routes on r19's first route) and ``r21_eco.rst`` (wire loads on the ECO's changed nets), ``r22_layout.rst`` (the
first placement of the crossbar with free slot choice), ``r23_place.rst`` (its bound
queue and grant register changes), ``r24_place.rst`` (the allocator with two slot flags
per bank and the cell count under the ceiling), ``r25_place.rst`` (the registered bound
lookup and the copies of the take register), ``r26_place.rst`` (three rounds per cell
as 2-bit counts, over the cell ceiling) and ``r27_place.rst`` (three flags per bank and
second bank choices) and ``r30_place.rst`` (the present RTL, stopped in detailed placement). ``runs/signoff.csv`` holds the figures of r19's sign-off run, written by ``signoff run
--record`` in ``make signoff``. From the tree rows on, timing is
read with propagated clocks and the hold column is no longer with ideal clocks.

RTL freeze
----------

The RTL is frozen with the RTL of commit b05c83d, declared with the outline of
317.682 x 317.79 um that holds its scan netlist at 53% of the L (derived in the plan,
section Floorplan). Runs up to r8 used the earlier outline of 312.012 x 312.12 um. After
the freeze an RTL change needs a reason from a report, a review or a failing test.
