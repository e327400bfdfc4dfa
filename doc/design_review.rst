=========================
Moorea-IMP Design Review
=========================

The plan was reviewed against the requirements alone before design work started, by
working concrete cases through it. Rows R1 to R13 are the faults found then. Rows S1 to
S6 are further cases found later by reading the plan, each fixed in the plan before
the RTL concerned. Rows T1 to T12 are faults found in bench runs, by reading the RTL
after it was written, or by a review of a changed part of the plan against the
requirements alone (T7). T1, T2, T3 and T7 changed the crossbar architecture, and T3
replaced the fixes of T1 and T2. Bench runs are named as in the *Moorea-IMP
Design Plan*, section Verification: workload, ppm (+100 and -100), resets, errors,
capacity, steps, backpressure, full_load and late_records.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With each cell held in one bank, three ports sending cells of one bank offered
       1.33 records per cycle to a bank that takes one. Eight-slot FIFOs filled within
       72 cycles (41 with four ports), and a cycle model of a plate sent in block
       order dropped 398 of 1,024 records.
     - high
     - Cells are striped over the banks of their region (slot base + k, bank slot mod
       NUM_BANKS/2), and the record FIFO holds 16 slots.
     - workload (four ports in block order, six ports on one region, no record lost)
   * - R2
     - A region could fit while one bank held more than 256 atoms (cells 0, 4, ..., 28
       at 33 atoms each), and the 8-bit row address wrapped onto another cell's atoms
       without an error.
     - high
     - With striping the region total is the only limit. A configuration whose tower
       or plate total exceeds NUM_BANKS/2 x 256 is refused.
     - capacity (exactly full, one atom over)
   * - R3
     - ``step_start`` could copy the shadow registers before the step's configuration
       had arrived over a link, so a cell completed early with missing pairs or never
       completed. Records arriving early were both held and dropped by two rules.
     - high
     - Each port opens a step with a commit slot. Activation waits for
       ``step_start``, a commit from every port in the mask and the base
       recomputation, and records behind a commit wait at the FIFO head.
     - steps (configuration after ``step_start``, ``step_start`` late), port protocol
       model
   * - R4
     - The swept set was updated after the sweep, so a pick in each cycle chose the
       same cell twice. An overlapped pick missed a partner that completed during a
       sweep, and ``region_done`` still rose with a cell pair lost.
     - high
     - A cell joins the swept set in the cycle of its pick, and its partner set is
       copied in that cycle.
     - scheduler pipeline model, workload scoreboard with cells completing during
       sweeps
   * - R5
     - A header word per four-record packet held the link to one record per 2.25
       cycles, below the required one per 2, and nothing held a packet while its CRC
       was pending.
     - high
     - Packets of 8 slots carry the CRC and flags in 7 link bits of each slot, so
       framing is free. Slots wait behind a commit pointer and a failed packet is
       rewound.
     - workload (``record_rate``), errors
   * - R6
     - With one lane of a port unlocked or in reset, the other lane's buffer filled in
       32 words and, with no full check, the Gray pointers passed each other.
     - medium
     - A write that finds the buffer full is dropped and unlocks the lane. The deskew
       discards a lane's words while its partner is down and realigns only on markers
       with equal frame sequence.
     - resets (one lane reset), errors (one lane losing lock)
   * - R7
     - A bit error in a header length lost packet framing for good, and a restart
       could begin in the middle of a packet.
     - medium
     - Slots are aligned to frames and carry a first-of-packet flag, and the port
       discards slots up to the next first flag after a CRC failure or a restart.
     - errors (bit errors in flags and data)
   * - R8
     - The 25 um strip over the banks would have held 4,400 um2 of FIFOs, register file
       and tracker at 78 to 89% local density while the leg sat near 32%.
     - medium
     - Bounds and grid registers moved into the leg, FIFOs to the lower leg at the
       junction, bank registers into the bank channels, outline sized at 53%.
     - first placement, density map
   * - R9
     - Timed against the ``core_clk`` pin, the south and east output budgets failed
       with a 350 ps tree, and the assumed 55 ps clock to output was too low.
     - medium
     - No change to the reference, because these neighbors share the chip's balanced
       ``core_clk`` tree and their budgets count from the mean arrival. The lanes count
       from the pin. Clock to output is taken as 90 ps, leaving about 700 ps of logic.
     - sign-off timing, both modes
   * - R10
     - Lane buffers 6 to 25 um from the edge left 137 um2 for about 610 um2 of lane
       logic, and their west-facing pins pulled core read logic into that strip.
     - medium
     - The two buffers of a port are a mirrored pair 35 to 60 um from the edge, facing
       a shared channel.
     - first placement, density map
   * - R11
     - At ``NUM_BANKS`` = 6 a step holds only 1,536 atoms, not 2,048.
     - medium
     - Capacity is NUM_BANKS x 256 as the parameter implies, stated in the plan, with
       8 or 10 preferred where the cell count allows.
     - first synthesis run record
   * - R12
     - Sign-off adds the stated macro power to the power in the macro Liberty, about
       3 mW per clock pin, so a lane buffer counted 7.7 mW instead of 1.5 mW.
     - medium
     - Sign-off and the flow read run-time copies of the macro Liberty files without
       power groups.
     - sign-off power and IR checks
   * - R13
     - A lane reset between the two halves of a record left an orphan half that was
       paired with a half of the next record.
     - medium
     - Halves are tagged, and a lane or port reset flushes the transport and the
       uncommitted FIFO entries.
     - resets (lane reset in each cycle of a record transfer)
   * - S1
     - A late cell picked with the scheduler idle and both streams empty joined the
       swept set at once, so for a few cycles every cell was complete and swept with
       none of its pairs in the streams, and ``region_done`` could rise before the
       last pairs were issued.
     - high
     - ``region_done`` also requires an empty partner set, no cell pair waiting or in
       progress, no read in flight and both output buffers empty.
     - scheduler pipeline model, backpressure (``region_done`` only after the last
       transfer)
   * - S2
     - Links have no backpressure, so a neighbor more than 32 cycles ahead of this
       node overflowed the 16-slot record FIFO behind its commit, and the step hung
       on the lost records.
     - high
     - ``region_done`` is 1 after reset and falls at activation. Senders send only idle
       slots between their commit and a machine-wide barrier on that fall.
     - steps (a neighbor far ahead), port protocol model
   * - S3
     - Every FIFO head asked for its cell's next bank, so ports sending atoms of one
       cell shared one write per cycle and six such ports lost records.
     - high
     - Slots are reserved at the FIFO heads by rank among the heads of the same cell
       in one cycle, then banks are arbitrated. Completion counts actual writes.
     - workload (six ports sending atoms of one cell)
   * - S4
     - A configuration packet lost to a CRC error let a step start with stale
       configuration.
     - high
     - Each commit carries the number of configuration packets sent since the previous
       commit, and a commit whose count differs from the number accepted is refused,
       so the step does not start.
     - errors (lost configuration packet), port protocol model
   * - S5
     - A lane reset asserted asynchronously through a reset synchronizer acted on
       synchronous-reset logic in the middle of a cycle and could corrupt FIFO pointers
       that must survive the reset.
     - medium
     - Each lane reset reaches the core through a two-stage ``core_clk`` synchronizer
       for assertion and release, and its delay is part of the minimum reset length.
     - resets (lane reset at minimum length in each cycle of a transfer between
       clocks)
   * - S6
     - A packet cut off by a deskew restart could be committed together with the next
       good packet.
     - high
     - Every deskew restart in the middle of a packet rewinds the port's FIFO write
       pointer to its commit pointer and flushes the transport.
     - errors (marker loss in mid-packet), resets
   * - T1
     - With one bank grant per FIFO head per cycle, a head waited at its FIFO for its
       bank. A heavily loaded region topped out near 3.0 grants per cycle against 2.8
       to 2.9 records per cycle arriving, so the FIFOs filled and whole packets were
       voided. The capacity run and a workload with two plate cells lost records.
     - high
     - A head reserved its slot at once and its record waited in a 4-entry write
       buffer per port. Replaced by the fix of T3.
     - capacity, workload
   * - T2
     - Each bank selected its record from all 24 write buffer entries, so the write
       buffer alone synthesized to about 60,000 generic gates and the design missed
       its cell budget. Two entries per port instead of four lost records in the
       capacity run.
     - medium
     - A port wrote at most one entry per cycle, the lowest that a bank granted it.
       Replaced by the fix of T3, which has no write buffer.
     - capacity, workload (record rate 0.5 per port)
   * - T3
     - With slot base + k fixed at reservation, atom k of every cell went to bank
       (base + k) mod K. For 64 cells of 16 atoms (bases on multiples of 4) shuffled at
       full load on six ports into one region, the records of all cells asked for the
       same bank at the same time, the write buffers filled with entries for it, a
       record FIFO overflowed and the step never ended. Counts of 17 and 15 in turn,
       four ports, and one region filled by cells of random counts failed the same way.
     - high
     - A record takes a free slot of its cell in any bank (within three rounds of K
       slots, see T8 and T10). Each FIFO head chooses the first open bank from a start spread
       by its rank (fuller FIFOs first, then round robin), and each bank grants the
       highest-ranked head that chose it. The order of a cell's atoms in
       its slots is free. A record left with one open bank that does not get it at
       once waits in a bound queue of its port, now of 3 entries (see T7 and T11).
     - full_load (every case above, two seeds), workload, capacity
   * - T4
     - A surplus record that reached its FIFO head after its step had ended waited for
       the next step. At a port in the mask it held back the commit behind it, so the
       next step never started. At a port outside the mask it was stored in the next
       step, where it took the slot of that step's own atom.
     - high
     - An atom record that reaches its FIFO head while no step runs is dropped.
     - late_records (a port in the mask and a port outside it)
   * - T5
     - After a lane reset released just before a marker, the partner lane's held
       marker filled its buffer and the lane unlocked. Its next candidate ended on a
       marker while the buffer was still full, that marker started no new candidate,
       and the port realigned two frames late, losing the payload of two frames.
     - medium
     - A recognized marker that ends a candidate with the buffer full starts a new
       candidate.
     - resets (lane reset released half a word before a marker)
   * - T6
     - ``step_start`` was registered and tested against ``region_done`` one cycle
       later, so a pulse in the cycle before ``region_done`` rose started the next
       step.
     - medium
     - The pulse is judged against ``region_done`` of its own cycle, registered beside
       it.
     - steps (pulse in the cycle before the rise, pulse in the activation cycle)
   * - T7
     - A review of the fix of T3 found that records bound to one bank still blocked
       their FIFOs. With 64 cells of 1 and 3 atoms in turn and the 32 one-atom records
       (all in bank 0) sent first on six ports, bank 0 wrote one record per cycle
       against up to three arriving, every head waited for it, and FIFOs overflowed.
       The ninth atoms of 9-atom cells coming together did the same. The review also
       found that an atom sent behind its commit against the barrier rule kept the
       region of the earlier step's registers and could take a slot of the other
       region.
     - high
     - A bound head asks for its bank once and then waits in a 3-entry bound queue of
       its port, whose heads take their banks ahead of FIFO heads. An atom that arrived
       before the activation of the running step is dropped at the FIFO head.
     - full_load (one_bank, last_atoms), late_records (misplaced, behind_commit)
   * - T8
     - A review of the layout of the fixes of T3 and T7 (runs r22 and r23) found that
       the allocator's count and next row per cell and bank (4,864 flops with their
       updates and lookups) put synthesis at 185,390 counted cells against the ceiling
       of 150,000, and that deciding the open-bank lookup, the grant and the FIFO pop
       in one cycle missed setup at placement by 276 ps.
     - high
     - Per cell a round count, a row and two flags per bank, which also give the
       complete flags. The open banks of the two entries at the front of each FIFO are
       looked up a cycle ahead from the state with that cycle's updates and
       registered, and a granted entry leaves its FIFO in the next cycle while the
       entry behind it is the head. A head is bound to one bank only in its cell's last
       two rounds, where the flags cover every slot left. T10 replaced the flags by
       counts over three rounds.
     - full_load (every case, two seeds), capacity (one cell from six ports),
       workload; synthesis and placement of runs r24 and r25
   * - T9
     - A surplus record that arrived in the last cycles of a step, while it was still
       in the lane buffer, the deskew, the classifier, the transport or its FIFO when
       the next step was activated, reached its FIFO head while that step ran and was
       stored in it with the cell that the earlier registers gave it, so the step's own
       atom of that cell was dropped as surplus. Records sent behind a valid commit
       against the barrier rule were stored as well.
     - high
     - Every FIFO entry has a stale bit, set at activation and for records written in
       the 15 cycles after it, and an atom whose bit is set is dropped at the head. The
       first record of a step may be sampled one cycle after ``region_done`` falls at
       the earliest.
     - late_records (in_transport, behind_commit), steps
   * - T10
     - At ``NUM_BANKS`` = 6 a region writes three records per cycle, exactly what six
       ports bring at full link load, and 64 cells of 12 atoms sent in cell order (atom
       i on port i mod 6), shuffled, or with counts of 13 and 11 lost records. The
       lookup of a head's open banks trails the cell by a cycle and showed only its
       current round and the next, so a cell that had just moved on two rounds showed
       one open bank while a whole round was free. Heads also chose their banks
       independently, so a head with every bank open took the only bank of another,
       and a bank stayed idle. Each idle bank cycle added a record to the FIFOs until
       one overflowed.
     - high
     - Three rounds per cell, with a flag per round and bank, and the lookup taken
       before the round move. Each head names a second choice that a bank with no first
       choice grants, and a head that waits to move aside still asks for its bank. A
       bound queue head holds its bank against FIFO heads only from the cycle in which
       it asks.
     - full_load at ``NUM_BANKS`` = 6 (``make bench-banks-6``, 14 cases, seeds 1 to 4),
       full_load at 8 and 10
   * - T11
     - At ``NUM_BANKS`` = 6, two tower cells of 384 atoms whose records come in runs of
       four per port, and regions filled by two or three large cells of random counts
       in random order, lost records at full link load. The looked-up window stood
       before the round move that the grants of the cycle before caused, and the check
       of the grants in flight only closed banks, so the heads of a cell saw one bank
       open while its next round was free. A head with every bank open also took a
       bank that restricted heads needed, and a bank stayed idle.
     - high
     - The lookup gives the free slots per bank after the move of the grants of the
       cycle before, and whether the first round's free slots are at the front with a
       whole round behind the window, so that grants in flight that take them open
       every bank. A bank serves heads with some banks closed before heads with every
       bank open, and a head with every bank open names second a bank that no
       restricted head can use. The bound queues hold 3 entries instead of 4, which
       keeps synthesis under the cell ceiling. The choice is still not a maximum
       matching in every case (*Moorea-IMP Design Plan*, section Crossbar allocation
       and banks).
     - full_load at ``NUM_BANKS`` = 6 (``make bench-banks-6``, with two_cells and
       large_cells, seeds 1 to 4), large_cells seeds 1 to 40 at 6, full_load at 8
   * - T12
     - At ``NUM_BANKS`` = 6, two tower cells of 364 and 404 atoms in fixed per-port
       orders, two tower cells of random counts with one plate atom sent first, and 64
       cells of 13 and 11 atoms over long runs lose records at full link load. Bank
       cycles go idle because the bank choice ignores the round of a free slot, because
       the choice is not a maximum matching, and because a bound queue head that waits a
       cycle for its lookup holds its bank.
     - high
     - At K = 3 the bank choice is a maximum matching of each region's heads to its
       banks, taken bank by bank, and a bank serves the head whose cell has more free
       slots in it before the round robin. A bound queue head holds its bank only in a
       cycle in which it asks. At 8 and 10 the choice is unchanged (*Moorea-IMP Design
       Plan*, section Crossbar allocation and banks). Heuristic choices by free slots and
       by banks that no other cell can take, with second choices, were tried first and
       lost records in other full_load cases.
     - full_load ``port_orders`` and ``two_cells_random`` in ``make bench-banks-6``, and
       ``make bench-banks-6-long``, which failed before the matching and pass with it
