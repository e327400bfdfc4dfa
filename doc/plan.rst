=======================
Moorea-IMP Design Plan
=======================

Moorea-IMP is the neutral-territory position import engine of the molecular-dynamics
node ASIC. The machine has 512 nodes in an 8 x 8 x 8 torus and one engine per node.
In every time step the engine receives from the six torus neighbors the atoms of its
node's tower (the column of cells along z) and plate (the slab of cells in its xy
plane), stores them in eight atom banks, tracks when each of 64 cells is complete, and
streams every tower atom against every plate atom of each tower and plate cell pair to
the pair pipelines at one pair per cycle.

Atoms arrive over twelve serial lanes, two per neighbor, each on its own recovered
clock. Everything after the lane buffers runs on ``core_clk`` at 1.125 GHz. The block
is one flat ASAP7 macro, ``moorea_imp``, with 20 SRAM macros and about 50,000 placed
cells (estimate). Bit formats, the register map, protocol rules and the latencies seen
at the ports are defined in the *Moorea-IMP Ports and Registers* manual. This plan
gives the structure, the sizes and the budgets.

Data flow
=========

A lane's words are captured on its ``rx_clk_N``, descrambled, locked to alignment
markers and written into the lane's buffer. The core side of each port pops both of
its lanes together, aligns them on markers and assembles 128-bit slots. Slots are
grouped into packets of eight with a CRC-32. Configuration packets go to the register
file. Atom records are tagged with their region and cell by the classifier, carried
down the leg of the floorplan to a record FIFO per port, and written into the atom
banks by the import crossbar. The completion tracker counts the writes of each cell,
and the pair scheduler sweeps tower and plate cell pairs as their cells complete.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Unit (module)
     - Count
     - Clock
     - Function
   * - ``lane_receive``
     - 12
     - ``rx_clk_N``
     - capture, descrambling, marker lock, skip drop, lane buffer write
   * - ``lane_buffer``
     - 12
     - ``rx_clk_N`` and ``core_clk``
     - elastic and deskew buffer around ``fakeregfile_32x46``, Gray pointers
   * - ``port_deskew``
     - 6
     - ``core_clk``
     - lane alignment, slot and packet framing, CRC-32, configuration writes, commit count
   * - ``region_classifier``
     - 6
     - ``core_clk``
     - tower or plate tag and cell index of each record
   * - ``import_crossbar``
     - 1
     - ``core_clk``
     - transport from the leg, record FIFOs with packet commit, slot allocation per
       cell, bound queues, bank grants and writes
   * - ``atom_bank``
     - ``NUM_BANKS``
     - ``core_clk``
     - one atom per word in ``fakeram_256x128``
   * - ``completion_tracker``
     - 1
     - ``core_clk``
     - complete flag of each of 64 cells, from the allocator's count of grants
       against the expected count
   * - ``pair_scheduler``
     - 1
     - ``core_clk``
     - ready pick, pair sweep, bank reads, two output streams, ``region_done``
   * - ``register_file``
     - 1
     - ``core_clk``
     - shadow and active configuration, base addresses, step control
   * - ``clock_mux``, ``clock_gate``, ``bit_sync``, ``reset_sync``
     - 
     - 
     - wrappers of clock and synchronizer cells

Port p (0 to 5) uses lanes 2p and 2p+1. Lanes 0 and 1 are at the north end of the west
edge. Each port delivers one 64-bit port word per cycle, so one slot every two cycles.
A frame of 2,048 words per lane holds 1,023 slots, so at full link load with every slot
an atom a port delivers 1,023 / 2,048 = 0.4995 records per cycle. The six ports
together deliver at most 3 records per cycle, and each region can take 4 bank writes
per cycle.

Lane format
===========

Each lane carries 32-bit words scrambled by the self-synchronous polynomial
x^58 + x^39 + 1, so the descrambler needs no seed and markers are found after
descrambling. Frames are 2,048 words long. Word 0 is an alignment marker that holds a
fixed pattern, the lane number and an 8-bit frame sequence, word 1 is a skip word that
the receiver drops, and words 2 to 2047 are payload. A lane locks after two markers
2,048 words apart and unlocks after four missed markers. Nothing is written into the
lane buffer while the lane is unlocked. A word that finds the buffer full, judged from
the synchronized read pointer, is dropped and unlocks the lane, so the pointers can
never pass each other. The rx domains take no configuration.

Slots, packets and CRC
======================

After deskew a port delivers port words with lane 2p in the low half. Two port words
form a 128-bit slot, and slot framing restarts at every marker pair. A slot has the
layout of an atom word. On the link its 16-bit tag field carries 9 bits of atom type
and 7 link bits: the slot kind (idle, atom, config or commit), a first-of-packet flag
and a 4-bit share of the packet CRC. A packet is exactly eight slots and carries its
CRC-32 in the eight shares, so framing costs no link bandwidth. A short packet is
padded with idle slots. Before storage the classifier replaces the 7 link bits with
the region bit and the 6-bit cell index.

Packets are stored and forwarded. Slots enter the port's record FIFO behind a commit
pointer as they arrive. When the CRC of the eighth slot passes, the packet becomes
visible to the crossbar. When it fails, the FIFO write pointer is rewound to the commit
pointer and the packet is gone whole. A deskew restart or a port reset in the middle of
a packet rewinds the write pointer in the same way and flushes the port's transport
stages, so that a cut packet can never be committed together with the next good one.
After a CRC failure or a restart the port discards slots up to the next first-of-packet
flag.

A configuration packet updates the shadow registers only after its CRC passes. Its
writes are applied in slot order, one per cycle per port, from an 8-entry staging
buffer in the deskew. Writes from two ports that meet on one register in one cycle are
applied in port order, so the higher port number stands.

Configuration and steps
=======================

The shadow registers hold the tower and plate boxes, the cell grid (origin, cell edge
as a power of two, tower cell count, plate dimensions), the port mask and the expected
atom count of each of the 64 cells. Tower cells are numbered from 0 and plate cells
follow. The base address of each cell is the sum of the expected counts of the cells
before it in its region. It is recomputed after every shadow write at 4 cells per
cycle, so in at most 16 cycles, and a write during a recomputation restarts it. Bases
and expected counts are 11 bits wide, enough for a region of 1,280 atoms at
``NUM_BANKS`` = 10. A configuration whose tower or plate total exceeds NUM_BANKS/2 x 256 atoms is refused,
so addresses never wrap.

Each port opens its traffic for a step with a commit slot. The commit carries the step
parity and the number of configuration packets that the sender has sent since its
previous commit. The deskew counts the configuration packets that passed their CRC, and
a commit whose count differs is refused, so a lost configuration packet stops the step
from starting instead of letting it run with stale settings. The step is activated
when three things have happened: ``step_start`` has pulsed, every port in the port mask
has a valid commit at the head of its FIFO, and the base recomputation has finished
with a configuration that fits. At activation the shadow registers are copied to the
active ones, every count and scheduler set is cleared, the expected parity toggles, the
commits are popped and ``region_done`` falls.

``region_done`` is high after reset, and its fall is the machine-wide barrier of a
step. Between its commit and that barrier a sender sends only idle slots. Without this
rule a neighbor that started more than 32 cycles ahead of this node would overflow
the 16-slot record FIFO behind its commit, and because links cannot be stalled the lost
records would hang the step. An atom record that reaches its FIFO head while no step
runs is dropped, so a surplus record that arrives after its step has ended can neither
hold back the commit behind it nor enter the next step. A record that arrived before an
activation and reaches its head after it is dropped too (see Crossbar allocation and
banks), so no record sent before the barrier is stored in the next step.
``step_start`` is ignored while a step is running. A step that can never finish (for
example one that lost a record) is left by reset. There is no status port.

Crossbar allocation and banks
=============================

Each port sends its records down the east side of the leg as 64-bit halves on
consecutive cycles, tagged first or second half, through two register stages, to its
16-slot record FIFO at the junction of leg and foot. A lane or port reset flushes the
transport stages and the uncommitted FIFO entries, so an orphan half never pairs with a
half of the next record.

The atoms of cell c fill the region slots base(c) to base(c) + n(c) - 1, where n(c) is
its expected count, and slot s lies in bank s mod K at row s / K, with K = NUM_BANKS/2.
The slots of a cell are thus striped over the banks of its region, and in each bank
they form one run of rows. Banks 0 to K-1 hold the tower and banks K to 2K-1 the plate.
Which slot a record takes is decided when it is granted a bank. Slot k of a cell,
counted from its base, lies in round k / K, and a round holds one slot of the cell in
every bank of its region, except that the cell's last round may be partial. The
allocator keeps, for every cell, the number of rounds ahead of it, the row of its
current round and, per bank, three flags that mark the slots taken in the current
round and in the two rounds after it, all loaded in the cycle after activation. A
granted record takes the first free slot of its bank within these three rounds, and the
round moves on when every slot of it is taken. The row follows from the current round's
row, the bank's flags and whether the bank lies before the base's bank. A cell thus
needs 30 flops at K = 4 instead of a count and a row pointer per bank, and the
completion tracker takes its complete flag from the same state.

Every FIFO head that holds a committed atom record asks for a bank while a step runs.
Its open banks are the banks in which its cell has a free slot within its three rounds.
The free slots of the two entries at the front of each FIFO are looked up one cycle
ahead and registered, so that the grant starts from flops. The lookup gives, per bank,
the number of free slots within the three rounds (0 to 3), from the flags with that
cycle's grants applied and the round moved on where those grants complete it, and
whether a whole round follows the three. A round that enters the window counts only
where it is a whole round. In the next cycle only the grants of the cycle before are
missing. A bank granted to the same cell in that cycle stays open if it had two or more
free slots. If those grants take every free slot of the first round, the round moves
on, and where a whole round follows, every bank of the region is open. A head thus
sees every bank in which its cell has a free slot within its three rounds after the
grants in flight, except for a last partial round that is still outside the window.
Three rounds are needed because the lookup trails the cell by a cycle. A head whose
cell is complete is dropped. A head with no open bank whose cell is not complete waits,
which happens only while the cell is a whole window ahead in every bank that it could
use.

The heads of one region are ranked, ports whose record FIFO holds 10 or more slots
first, then the others in a round-robin order whose start moves by one port every
cycle. Each head takes the first of its open banks, less those that asking bound queue
heads hold, at or after its rank plus a start bank that moves by one bank every cycle,
so up to K heads with every bank open choose different banks. As its second choice it
names the first of them found the other way round from the same start. A head with
every bank open names instead the first bank that no restricted head of its region can
use, where there is one. Among the heads that chose it first, a bank grants the ports
whose FIFO holds 10 or more slots first, then heads with some banks closed before heads
with every bank open, and within each group the highest-ranked head. A head with a free
choice therefore loses a bank to a head that has few, and writes to a bank that the
others cannot take. A bank that no head chose first grants the lowest-ranked head that
chose it second, which is the one least likely to have won its first choice, and a head
that wins both takes its first choice. At K = 3 a region has no spare write at full
link load, and an RTL without second choices overflowed a FIFO in one of eight runs of
the full-load cases at K = 3. The choice is not a maximum matching of heads to banks in
every case. For example, when a head open to bank 0 only and a head open to banks 0 and
1 both choose bank 0 and a head with every bank open chooses bank 1, bank 2 stays idle.
This choice is built at 8 and 10, where each region has a spare write per cycle.

At K = 3 (``NUM_BANKS`` = 6) a region has no spare write at full link load, so a bank
that stays idle while a head could use it is never made up, and the choice is a maximum
matching of each region's heads to its three banks instead. The banks take heads one
after the other, starting from the start bank that moves every cycle. The first bank
takes only heads that leave two writes to the other two banks, or else one, the second
takes only heads that leave a write to the third, and the third takes any head left.
Every cycle therefore writes as many records as the open banks of the heads allow.
Within those limits a bank serves the ports whose FIFO holds 10 or more slots first,
then the head whose cell has more free slots in that bank, so that a cell fills its
first round before its later ones and keeps its window moving, and then the round-robin
order. There are no second choices at K = 3. A bound queue head holds its bank against
the FIFO heads only in a cycle in which it asks, so a bound record that waits a cycle for
its lookup leaves the bank to them. A granted
head leaves its FIFO in the next cycle, and in that cycle the entry behind it is the
head, so the grant reaches one register per port and a port still takes one record per
cycle, twice its arrival rate. A head that is not granted asks again in the next cycle.

A head whose cell is in its last three rounds and has free slots in one bank only is
bound to that bank, because the flags then cover every slot that the cell has left. If
an asking bound queue head already holds that bank, or the head has waited a cycle and
is not granted now, it moves into its port's bound queue of 3 entries instead, so that the
records behind it go on to the other banks. Each bank first serves the bound queue heads
that ask for it, in the same rank order, and a FIFO head never chooses a bank that an
asking bound queue head holds. The open bank of a bound queue head is looked up and
registered like that of a FIFO head, so a bound record asks from its second cycle at the
queue head, and the bank is open to FIFO heads in its first. A record moves aside only
in its cell's last three rounds, when no round enters any more, so the cell's free
slots stay in the record's bank and the lookup gives only whether the cell has a free
slot. A bound record whose bank was granted to its cell in the cycle before waits a
cycle. A granted bound record
leaves its queue in the cycle after the grant, so a queue delivers at most one record
every 2 cycles. A bound record whose bank has no free slot when it reaches the queue
head is dropped like any record of a complete cell. The bound queues belong to the
running step, so activation empties them, and a bound record that is still waiting when
no step runs is dropped. Before its last three rounds, a cell with free slots in one
bank only is a whole window ahead in the others, so such a head waits at its FIFO head.

Each record FIFO entry carries a stale bit. Activation sets the bit in every entry, and
a record written in the activation cycle or in the 15 cycles after it is written with
the bit set. An atom at the head whose bit is set is dropped like one that reaches the
head while no step runs, and commits ignore the bit. A record that arrived before the
activation, whether it waited behind its port's commit or was still in a lane buffer,
the deskew, the classifier or the transport, thus never reaches the allocator, and no
record classified under an earlier step's registers takes a slot. The window covers the
time from the core cycle in which a record's last lane word is sampled at the pins to
its FIFO write, which is 15 cycles with the lanes in phase with ``core_clk`` and 14
or 15 cycles in ten simulations at random lane phases, +100 and -100 ppm and 3 to 16
words of lane skew (the first record of each packet was timed). A record sampled in the activation cycle,
the last before ``region_done`` falls, is therefore written stale. One sampled in the
cycle of the fall may be written stale too, so senders start a step's records one cycle
later (ports manual, Steps, rule 3).

A region takes K writes per cycle, and six ports at full link load bring at most three
records per cycle into one region. Because a record may take any bank in which its cell
has a free slot in its current round or the next, records of many cells whose first
slots share a bank (for example 64 cells with bases on multiples of 4) spread over every
bank. Only records whose cell has slots left in one bank are bound to it, for example the single record of a one-atom
cell or the last record of a cell. When bound records of many cells come at once (64
cells of 1 and 3 atoms in turn, with the 32 one-atom records first), their bank writes
one of them per cycle while they arrive at up to three per cycle, and the bound queues
hold the difference so that the FIFOs keep draining through the other banks. The
fullest FIFOs go first because the links cannot be stalled and a full FIFO loses a
whole packet.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - -1
     - open banks of the entries that can be at the head in cycle 0 looked up and
       registered
   * - 0
     - head ranked, bank chosen and granted (a bound record that waits moves to its
       bound queue in cycle 1 and is granted from there one or more cycles later)
   * - 1
     - ``bank_write_next`` high, row computed from the cell's round and flags, flags
       updated, data selected from the FIFO head or bound queue head, where the granted
       record still is, and the record leaves at the end of the cycle
   * - 2
     - bank write (``we_in`` high at the macro)

Bank writes take priority over scheduler reads, because the links cannot be stalled.
The crossbar publishes ``bank_write_next``, a registered mask of the banks that it will
write in the next cycle, and the scheduler never reads those banks then. A record
outside both boxes is dropped by the classifier. A step that loses records never
completes. A packet that finds its FIFO full is discarded whole at its commit strobe.

Completion and pair sweep
=========================

The completion tracker takes the count of each cell from the allocator, whose round
and flags already count the grants against the expected count. A cell is complete when
all its slots are granted, and its flag is registered at the end of the cycle in which
the last of them is written, two cycles after the grant. In the cycle after activation
the flags come from the expected counts, so a cell with none is complete at once. The scheduler keeps three 64-bit sets: complete, swept, and the partners still
to pair with the current cell.

The ready pick chooses the lowest complete and unswept cell that holds atoms and whose
first bank has no write in the next cycle. It is one 64-bit priority select with the
bank-conflict mask in one cycle. A complete cell without atoms has no pairs and joins
the swept set without a pick. Because tower cells are numbered first, the region of
the picked cell is known from the requests alone, in parallel with the select, and the
per-cell region, occupancy and first bank are registered from the active
configuration. A new cell is picked once the partner set of the current one is used up, at
the latest in the cycle that takes its last partner. In the cycle of the pick the cell
joins the swept set and its partner set is loaded with the swept cells of the other
region that hold atoms. Picks may therefore overlap the end of a sweep, and each tower
and plate cell pair is issued exactly once, when its later cell is picked. The
scheduler skips the cycle after activation so that no complete flag of the old step is
seen.

For a cell pair the tower atoms are read one at a time, and each is held while every
plate atom of the partner cell is read, one per cycle. A pair is issued only when both
output buffers have room, counting the reads in flight, so the streams sustain one pair
per cycle with both ready inputs high. Both streams carry the pairs in the same order.

``region_done`` rises when every cell is complete and swept, the partner set is empty,
no cell pair is waiting or being swept, no read is in flight and both output buffers
are empty. The last four conditions close a gap in which a late cell is picked with the
scheduler idle. A picked cell joins the swept set at once, so for a few cycles every
cell is complete and swept while its pairs are not yet in the streams.

The completion-to-issue time, with the scheduler idle and no bank conflict, is 4
cycles against the specification's limit of 5.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - bank write of the cell's last atom, complete flag registered at the end of the
       cycle
   * - 1
     - ready pick, swept set and partner set loaded
   * - 2
     - partner pick, cell pair registered
   * - 3
     - first pair's banks and rows computed, read registered
   * - 4
     - first bank read (chip enable and address at the macro pins)
   * - 5
     - read data at the macro output, loaded into the output register
   * - 6
     - first pair on the ``pair_*`` pins

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``g_bank[0..7].u_atom_bank.u_ram``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - single port, banks 0 to 3 tower and 4 to 7 plate, 256 atoms each
   * - ``g_lane[0..11].u_lane_buffer.u_regfile``
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - write on ``rx_clk_N``, read on ``core_clk``, 33 bits used of 46

Write mask pins are tied high. Both macros have a typical view only, so their timing
takes a 10% derate and every figure that rests on them is an estimate. The project
keeps its own behavioral model of ``fakeregfile_32x46``.

The record FIFO holds 16 slots. A packet becomes visible only after its eighth slot, so
one packet of 8 slots must be able to arrive while the previous one drains. A head takes
up to one record per cycle, twice the arrival rate, so two packets suffice when bank
waits are short. Priority starts at 10 slots, which leaves 6 slots, or 12 cycles at full
link load, before the FIFO overflows.

Each output buffer holds 4 entries, the port register included. The credit loop runs
through four registers: the issue decision, the bank read, the output register and the
transfer that returns the credit. Four entries let the scheduler issue a pair in every
cycle while both ready inputs stay high.

Each lane buffer holds 32 words, sized for the worst case of the earlier lane of a
port.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Words
   * - lane skew held while the later lane's marker arrives
     - 16
   * - written words not yet visible to the reader (launch register and two
       synchronizer stages in ``core_clk``)
     - 3
   * - read words not yet seen free by the writer (launch register and two
       synchronizer stages in ``rx_clk_N``)
     - 3
   * - read in progress at the macro
     - 1
   * - drift between skip words at 100 ppm (2,047 words x 1e-4, rounded up)
     - 1
   * - total
     - 24

At +100 ppm the writer delivers at most 2,047 words per 2,048 of its cycles (the skip
word is dropped), which is fewer than the reader can take in the same time. At -100 ppm
the reader waits on the empty buffer. The depth of 32, the next power of two, leaves 8
words of margin and matches the 5-bit address with a wrap bit in the Gray pointers.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.888 ns
     - everything after the lane buffers, from the node PLL on the south edge
   * - ``rx_clk_0`` to ``rx_clk_11``
     - 0.888 ns
     - capture, receive logic and buffer write side of lane N, from the lane's CDR
   * - ``scan_clk``
     - 10 ns
     - every register in shift mode

The lane clocks run at 1.125 GHz +/-100 ppm, asynchronous to ``core_clk`` and to each
other. Their period of 0.888 ns covers +100 ppm (888.8 ps). The only crossings are the
24 Gray pointer buses and the resets. Each pointer bus passes a two-stage ``bit_sync``
and is constrained by ``set_max_delay -ignore_clock_latency 0.8`` from the launch flop
to the first synchronizer flop, with ``set_false_path -hold``, because the Gray code
lets at most one bit change per write or read and the bound keeps the bus spread below
one period. The team's script reports every bit of the 24 buses against 800 ps and a
bit-to-bit spread of 200 ps. In shift mode both ends of a pointer bus are clocked by
``scan_clk``, through a lane tree and the core tree, and every register takes SI, so
the first synchronizer stages' D inputs are excepted from hold there as well.

Resets
======

``core_rst_n`` and ``rx_rst_n_0`` to ``rx_rst_n_11`` are active low and asserted
asynchronously. Functional registers use a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. ``core_rst_n`` passes a ``reset_sync`` into ``core_clk``.
The rx side of lane N is reset by a ``reset_sync`` of ``rx_rst_n_N`` and ``core_rst_n``
together into ``rx_clk_N``. Lane N's reset reaches the core (buffer read side, port
deskew, transport and uncommitted FIFO entries) through a two-stage ``bit_sync`` into
``core_clk`` for both assertion and release. An asynchronous assertion there would hit
logic with a synchronous reset in the middle of a cycle and could corrupt FIFO pointers
that must survive the reset. ``core_rst_n`` keeps its asynchronous assertion, because
nothing survives a core reset. Both sides of a lane buffer are always cleared together.

The minimum reset length is set by the synchronizer on the core side. A low level held
for n core cycles is sampled cleanly at least n - 1 times by the two-stage ``bit_sync``,
because the first sample may be metastable, so the core side of the lane is in reset
for at least n - 1 cycles. One cycle of reset clears the buffer read side, the deskew,
the transport and the uncommitted FIFO entries, which gives n >= 2. The rx side is
reset through its ``reset_sync`` at once and leaves reset two edges after the release,
and it writes nothing before the lane locks again, at least 2,049 words later, so the
order in which the two sides leave reset does not matter. Every reset is specified at
4 cycles of each clock that it clears, twice the need, to cover 100 ppm and any phase
between the clocks. The effect of each reset alone is given in the *Moorea-IMP Ports
and Registers* manual, section Resets.

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` = 1 selects
``scan_clk`` in the ``clock_mux`` at the root of each of the 13 trees and
``scan_enable`` = 1. Both are 0 in ``func`` and both are constant in each mode. There
are 24 scan chains. Chain N (0 to 11) holds the rx domain of lane N, 197 flops.
Chains 12 to 23 split the core domain evenly, 2,938 or 2,939 flops each in run r3, so a
full shift takes about 30 us at 100 MHz. No chain crosses a clock domain, so no lockup latch is
needed, and no chain ends on a first synchronizer stage.

Interfaces and timing budgets
=============================

.. list-table::
   :header-rows: 1
   :widths: 14 42 8 36

   * - Edge
     - Ports
     - Count
     - Budget
   * - west (leg)
     - ``rx_clk_N``, ``rx_rst_n_N``, ``rx_valid_N``, ``rx_data_N[31:0]``, N = 0 to 11
       in lane order from the north
     - 420
     - input 0 to 0.356 ns against the ``rx_clk_N`` edge at the pin
   * - east (foot)
     - ``pair_tower_data[127:0]``, ``pair_tower_valid``, ``pair_tower_ready``,
       ``pair_plate_data[127:0]``, ``pair_plate_valid``, ``pair_plate_ready``
     - 260
     - input and output 0 to 0.445 ns against the mean ``core_clk`` arrival
   * - south (foot)
     - ``core_clk``, ``core_rst_n``, ``step_start``, ``region_done``
     - 4
     - input and output 0 to 0.489 ns against the mean ``core_clk`` arrival
   * - south (foot)
     - ``scan_clk``, ``scan_mode``, ``scan_enable``, ``scan_in[23:0]``,
       ``scan_out[23:0]``
     - 51
     - shift mode only, input and output 0 to 4.0 ns against the mean ``scan_clk``
       arrival

The PHY launches on the recovered clock at the pin, so the lane budget counts from the
pin. The pair pipelines and the node sequencer are clocked by the chip's ``core_clk``
tree, which is balanced to this block's registers, so their budgets count from the mean
clock arrival. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF. Every output comes from a register, and every input other than the clocks,
resets, scan pins and the two ready inputs is captured by a register first. The ready
inputs enable the port registers of their streams, as a valid and ready interface
requires. Port registers are placed within 20 um of their pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at SS
   * - lane input, setup
     - 888 - 356 - 27 - 25 + 40 (earliest capture clock) = 520 ps for the wire from
       the pin to a capture register 20 um away
   * - lane input, hold
     - data may change at the pin edge, so the input path must be longer than the
       capture clock insertion (40 to 85 ps) plus 8 ps, one or two delay cells
   * - east and south outputs
     - 888 - 445 = 443 ps (east) and 888 - 489 = 399 ps (south) for clock to output
       (90 ps), skew above the mean (40 ps) and the wire to the pin
   * - east and south inputs
     - 888 - 445 - 27 - 25 = 391 ps and 888 - 489 - 27 - 25 = 347 ps for the pin to
       the register, less the skew below the mean

Floorplan
=========

The die is the bounding box of an L. The torus router fills the northeast notch, 45%
of the bounding width by 55% of its height. The notch has a placement blockage and a
routing blockage on the block's own layers, M1 to M7, the power grid included, and
carries no pins. M8 and M9 stay free over the whole bounding box for the router and
the chip grid. The
starting utilization is 53%. The outline below is the first estimate from the unit
table of the architecture. It is recomputed from the first synthesis and fixed at RTL
freeze.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Estimate
   * - standard cells: 26,000 scan flops at 0.36 um2 and 34,000 other cells at
       0.09 um2, plus 10% growth in repair, rounded up
     - 13,800 um2
   * - macros: 8 x 16.72 x 84.0 and 12 x 6.08 x 16.8
     - 11,236 + 1,226 = 12,460 um2
   * - area of the L at 53%: (13,800 + 12,460) / 0.53
     - 49,600 um2
   * - bounding box: 49,600 / (1 - 0.45 x 0.55)
     - 65,900 um2, about 257 x 257 um
   * - leg width (0.55 x 257) and foot height (0.45 x 257)
     - 141 um and 116 um
   * - notch
     - 116 um wide by 141 um high

The outline was fixed at the RTL freeze from the netlist that the placer receives: the
synthesized RTL of the freeze with its flops swapped for scan flops. Rows are 0.27 um
high and sites 0.054 um wide, and the core keeps a margin of 2.16 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - At RTL freeze
   * - standard cells of the scan netlist
     - 26,690 um2
   * - macros
     - 12,462 um2
   * - area of the L at 53%: (26,690 + 12,462) / 0.53
     - 73,872 um2
   * - die, the smallest square on the row and site grid whose L holds that area
     - 317.682 x 317.79 um, 100,956 um2
   * - core
     - 313.362 x 313.47 um
   * - notch, from (174.69, 142.83) to the northeast corner
     - 143.0 um wide by 175.0 um high
   * - area of the L (core less notch)
     - 73,894 um2
   * - leg width and foot height
     - 172.5 um and 140.7 um

Placement follows the data flow.

* The leg above the foot holds six port bands of about 23.5 um, port 0 at the north.
  Each band holds its two lanes' 70 pins, both lane buffers as a mirrored pair 35 to
  60 um from the west edge with their pin edges facing a shared channel, the lane logic
  between the pins and the buffers, and the port's deskew, CRC and classifier east of
  them. The Gray pointer buses stay inside the band, under 40 um long.
* The region bounds and grid registers are placed in the leg beside the six
  classifiers that read them. Records travel down the east side of the leg through the
  transport registers, so that the ports at the top of the leg do not have to reach
  the foot in one cycle.
* The record FIFOs and the allocation logic are placed in the lower leg at its junction
  with the foot.
* The banks stand upright in one row along the south edge of the foot, in four facing
  pairs. The left bank of each pair is mirrored, so that both banks' pins face a 16 um
  channel that holds their write and read registers. A pair is 49.4 um wide and the
  row 198 um. Tower banks are west and plate banks east, with a gap of about 20 um
  between them.
* The strip of about 30 um above the 84 um banks holds the completion tracker, the
  expected counts and base addresses, and the FIFO head buses on M5 to M7.
* The scheduler's read multiplexers and output buffers are placed at the east end of
  the foot next to the ``pair_*`` pins.

The west pins are placed in lane order from the north on M4, 35 pins per lane, at a
pitch of about 0.34 um within each band. The 260 stream pins are placed on the east
edge of the foot on M4 at about 0.45 um pitch. ``core_clk``, ``core_rst_n``, the
sequencer pins and the scan pins are placed on M5 on the south edge in the gap between
the tower and plate banks.

Clock trees
===========

``core_clk`` spans the whole L with at most 350 ps of insertion and 80 ps of skew. Its
``clock_mux`` is held at the south pin. The flow builds this tree itself, because the
tree builder's binary H-tree spends a full buffer stage on a fanout of two and gave a
register 12 to 14 stages of about 32 ps (run r14, 387 to 486 ps at SS with placement
parasitics). The free registers are grouped by halving each group across its longer
side, at most 20 within 20 um, and each group hangs on a BUFx16f at its centroid. The
leaf buffers and the clock gate clones are then grouped the same way, at most eight
within 40 um, each group under a BUFx24, and the BUFx24 again, at most eight within
twice the span of the level below, until one root BUFx24 remains. One more BUFx24 stands
halfway along the wire from the mux to the root. All tree buffers are SLVT, and the wires
are estimated with M5's resistance. The SRAM clock pins are taken off before the tree is
built and put on the nearest leaf afterwards, so that the banks are clocked with their
registers.

The RTL has 232 clock gates, with up to 504 registers behind one gate. Before the tree
is built, each gate is cloned once per group of at most 16 of its registers lying
within 25 um, split by halving each group across its longer side, and each clone
(ICGx3) stands at the centroid of its group and drives it directly, with no buffers of
its own. A clone takes the place of a leaf buffer in the tree, so a gated register has
as many stages as a free one, with the gate's delay in place of the leaf buffer's.

From r14's placement the tree has 1,085 leaf buffers and four levels of BUFx24, so a
register is eight stages from the pin. With placement parasitics at SS its 35,575
registers see 356.5 to 424.6 ps (68.1 ps of spread), against 387.5 to 486.3 ps for the
H-tree, so the skew limit is met there and the insertion limit is still missed by about
75 ps; the top level, with two groups of its nine nodes, costs a stage. Routed in run
r16, the same tree reached 351.1 to 463.7 ps at SS (112.6 ps of skew), because the level
nets over the plate banks, up to 160 um long, ran on the lower layers and one stage there
took 140 ps against 62 ps estimated. Run r17 held the tree's nets above the leaves to M6
and M7 at global route. That stage fell to about 100 ps, but the other branches sped up
more and the routed spread grew to 145.6 ps, so the clock nets are routed on M2 to M7.
Routed so in run r18, the tree reached 350.2 to 454.7 ps at SS (104.5 ps of skew), and
both limits are still missed. An H-tree drawn on the outline above the leaf buffers and
clock gate clones, tried on r16's placement, was balanced at placement (68.1 ps of
spread) but reached 134.9 to 174.0 ps of spread at global route, because its routed nets
are not symmetric and the tiles over the banks carry far fewer registers than those
above them, so it is not used. The tree's nets are named apart from their buffers
(``core_clock_leaf_net_N`` under ``core_clock_leaf_N``), since a Verilog netlist cannot
hold a cell and a wire of one name. The placed trunk that the first plan drew, with branches
up the leg and along the foot, is reduced to the one buffer on the wire from the pin,
since in r14's trials a chain of BUFx24 from the pin was slower than two buffers.

Each ``rx_clk_N`` tree is local to its band, with the same budgets of 350 ps insertion
and 80 ps skew, measured from the pin. Its ``clock_mux`` is held at the pin. The flow
groups the lane's registers like those of ``core_clk``, at most 20 within 20 um under a
BUFx16f, and hangs every leaf on one root BUFx24 at their centroid, so a register is
three stages from the pin. The 33 capture registers are then moved to a BUFx16f of their
own beside the root, two stages from the pin, so their insertion stays short and the hold
fix at the lane inputs costs one or two delay cells. The buffer's write clock is put on
the nearest leaf. The tree builder's lane trees of runs up to r17 had 16 leaves at the
tips of an H-tree, and the clock split later buffered some of them once more, which put
four to six lanes over 80 ps of skew at SS. Routed in run r18, every lane meets the
limits, at most 146.1 ps of insertion and 73.3 ps of skew at SS.

Power
=====

VDD and VSS use the following grid. The notch carries none of it.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 2.16
     - straps
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps carrying the block's supply pins

Each bank and lane buffer gets a macro grid that connects its M4 pins to the M5 and M6
straps.

The IR analysis counts 6 mW per bank and 1.5 mW per lane buffer. Sign-off adds these
figures to the power that a macro's Liberty states, and the fake macros' Liberty charges
1.3 pJ per clock edge, about 3 mW per clock pin, so a lane buffer would count 7.7 mW.
Sign-off and the flow therefore read run-time copies of the two macro Liberty files with
the power groups removed, and each macro counts exactly its stated figure. The copies
are build outputs.

Each rail is fed only at points on the M7 straps, at the pitch of the chip grid above,
never over whole straps. The pitch is derived from the drop along an M7 strap between
two feed points. M6 and M7 have about 0.40 ohm per square, so a 0.544 um strap has
r = 0.74 ohm per um. A strap of one net collects the current of a stripe 10.8 um wide.
For a uniform current density J the drop at the middle of a span P is
J x 10.8 x r x P^2 / 8, and for a point current I at the middle it is I x r x P / 4.
Half the specification's limit of 3% (9.45 mV of 0.63 V) is given to this drop. The
other half covers the M1 to M6 rails and straps (below 0.5 mV at these pitches), the
vias and the uncertainty in the standard cell power, which is only an estimate until
the workload run gives activity.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Case
     - Load
     - Drop at P = 24 um
   * - bank row, 6 mW in 1,404 um2 plus its registers
     - J = 7 uA/um2
     - 4.0 mV
   * - lane buffer pair, 3 mW shared by at least 3 straps of each net, on 3 uA/um2
       of lane logic
     - I = 1.6 mA per strap
     - 7.1 + 1.7 = 8.8 mV

The lane buffer pair sets the pitch at 25 um, and the feed points are placed every
24 um along every M7 VDD and VSS strap, starting 12 um from the south edge, which puts
a feed point within 16 um of both ends of every strap of the 318 um outline. The
expected static drop is therefore below 1.5% per rail, which leaves a factor of two
for the estimate of the power.

Timing budget
=============

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period at SS, 0.63 V, 100 C
     - 888
   * - setup uncertainty
     - 27
   * - clock to output (SDFHx1 into a real load)
     - about 90
   * - setup time
     - about 25
   * - 5% derate on the remaining 746 ps
     - about 37
   * - logic and wire
     - about 700

About 700 ps of logic and wire remain, roughly 20 gate levels. Long wires cost about
0.5 ps per um with repeaters, so no path crosses more than about 300 um in one cycle,
which is why the leg transport has two register stages. The ready pick (a 64-bit
priority select with its mask), the CRC-32 over 64 bits, the ranking, bank choice and
grant of the six FIFO heads and the 32-bit bound compares each fit in one cycle. Paths that start at a
macro take the 10% derate of its typical view. Hold is checked with 8 ps of uncertainty
at SS and FF. Flops are LVT, and SLVT is used only where timing needs it, for at most
32% of cells.

Timing closure
==============

Timing is repaired three times. After placement, setup is repaired with placement
parasitics. The clock tree stage first removes single-load buffers between a Gray
pointer bit's last gate and its first synchronizer stage. After the tree and the scan
chain restitch, each scan port gets a buffer at its pin (the placer buffers no input
under case analysis), the port keeping the net that bears its name, and each
leaf clock net (one that reaches registers or macros) whose sinks see more than 50 ps of
slew with placement parasitics is split into groups of at most 12 sinks within 20 um. A clock gate gets a clone for each
group, and a tree buffer gets a BUFx12f for each group, so that no sink gains a stage
over its neighbours. The estimate is held 10 ps under the clock slew limit of 60 ps,
because the worst clock pin of run r11 read 82 ps with placement parasitics and 132 ps
after global routing. Slew is then repaired with ``scan_enable`` and ``scan_mode`` free,
so that the test enable net, which reaches every clock gate clone, counts, and setup and
hold are repaired against the built tree,
with a hold margin of 15 ps, because the port budgets count from the tree's mean
arrival. After global routing, slew, setup (with a margin of 10 ps) and hold are
repaired against the global route's parasitics in the session that built the route,
where each repair move reroutes only its own nets. An incremental route started from a
database reroutes every net, on every move, so a repair in a session of its own makes
no progress. Because the stock order leaves the delay cells of the hold repair
unchecked for slew, the stage then repairs slew and capacitance once more with a margin
of 20% and the test enables free, then setup and hold, then slew again. In run r14 a
delay cell left on a long wire cost 185 ps of setup after the detailed route. Both
repairs after the tree may use the HB delay cells for hold.

What remains after detailed routing is repaired by the ECO stage on the routed
database (``make eco``, part of ``make signoff``), against parasitics extracted from
the wires, with the same steps: clock nets over 60 ps split, port buffers, Gray chain
buffers removed, slew and capacitance repaired with ``scan_enable`` and ``scan_mode``
free so that their nets count, then setup with a margin of 10 ps and hold with 15 ps.
Before the repairs, ``scan_enable`` is built again as a tree: it is constant in both
modes, so only its slew counts, and the slew repairs of the earlier stages grow it from
the port buffer into 1,817 buffers up to 61 deep (run r19). Every buffer under the port
buffer goes; the 40,564 SE pins are grouped by halving into groups of at most 24 within
20 um under a BUFx12f each, and those buffers by eight within 60, 150 and 400 um under
BUFx24 cells up to one root.

A net that the repairs create or change has no extracted parasitics, so each such net
carries a wire load of 0.30 fF per um of its pin spread, renewed after every repair;
over r20's final nets the extracted capacitance per um of spread, pins included, has a
median of 0.19 to 0.28 fF and a 90th percentile of 0.22 to 0.42 fF, by spread and pin
count. Without it, run r20's hold repair put an HB4xp67 on a 49 um net of the write
buffer that after the route carried 18.1 fF at 313.9 ps of slew and 309.9 ps of delay,
and setup missed by 153.7 ps at SS behind it, while buffers that the slew repair put on
long wires drove 100 um nets at up to 336 ps. The HB delay cells are barred from the
slew, setup and main hold repairs (in run r19 the slew repair put HB1xp67 cells on long
wires, which after the route drove 34 fF at 793 ps of slew): a cell that the hold repair
adds drives a net that has no load until the repair ends, and a buffer drives such a
wire where an HB cell of 0.67 drive does not. Slew and capacitance are repaired with a
margin of 20% (256 ps), since a pin under the 288 ps target on the first route reached
325 ps on r20's new route. The order is slew, setup, hold, setup, hold and slew again. For
hold, the scan inputs of the core chains take a minimum delay 30 ps lower than in func,
because the ECO times func alone and in shift these ports count from the mean arrival
over all 13 trees, which the short lane trees pull lower (run r19 missed hold by 17.6 ps
at FF in shift from ``scan_in[12]``). After the hold repairs every net is estimated from
placement, slew and capacitance are repaired once more so that each new driver sees a
load, and the hold of those scan inputs is repaired on the same estimates, HB cells
allowed, with every other hold check set aside, because on extracted parasitics a delay
cell on their long wires cut the wire out of the timing and gained nothing.
Between the slew and the setup repair, a signal net with more than 24 loads and a load
slew over 300 ps is split into groups of at most 24 loads within 20 um, each with a
BUFx12f of its own: the slew repair does not limit fanout, and on run r18's route it
left the ``scan_enable`` branch to the clock gates of the port 5 FIFO, 76 loads on one
BUFx24 over 45 by 41 um, at 321.6 ps at FF. Only new, moved and resized cells are
legalized.

The ECO then routes the design again, as close to the first route as the changes allow.
A net is changed when its pins differ from the start or one of its cells was added,
resized or moved. Every signal wire is removed, a new global route guides the changed
nets, and every kept net gets its first route's guides back, so that the detailed route,
in a process of its own, follows the first route's guides again. Three other forms did
not hold. In run r10 the global route gave every net a new guide and the detailed route
laid new wires over the kept ones (2,011,321 violations at 20% of its first pass). In run
r19 every net took a new guide and a new wire, and setup went from +10.0 ps at the repair
to -283.4 ps at sign-off. In run r20 the kept nets kept their wires as well as their
guides, and the detailed route ended its first pass with 7,569,356 violations and
crashed. The clock limit of 60 ps is judged at TT, and the routed clock nets read about
the same at SS, where the ECO measures them.

Size parameter
==============

``NUM_BANKS`` is even, from 6 to 10, and planned at 8. Half the banks are tower banks.
A step holds NUM_BANKS x 256 atoms (1,536 at 6, 2,048 at 8, 2,560 at 10), and each
region holds half of that. The crossbar, the completion tracker and the scheduler
scale with the parameter, and the pair rate is stated for 8. ``NUM_BANKS`` is set after
the first synthesis to bring the placed cell count nearest 50,000, with 8 or 10
preferred because 6 reduces the capacity. At 10 the bank row is five pairs, 247 um
wide, and the outline is recomputed. If the count stays far from 50,000 at every
setting, the planned size is corrected instead, and neither function nor padding is
changed to reach it.

The library's flip-flops that synthesis and scan may use have an inverted output only,
so Yosys maps each register with an inverter behind it, and a register that copies
another register needed one inverter per bit. Such copies keep the inverted value
instead: the bank write registers, the second transport stage and the first half of
each FIFO entry, the active configuration, counts and bases, the lane buffer write word
and the pair output registers. The synthesized netlist of run r24 holds 8,100
inverters, against 12,742 for the RTL of 4924de7, and 147,994 cells counted by the
sign-off size check (buffers and ties aside) against the specification's ceiling of
150,000.

Verification
============

The self-checking testbench drives the twelve lanes from a reference model of the
senders and checks the pair streams against a scoreboard that expects every tower and
plate atom pair of the configured cells exactly once. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - sustained full link load on all six ports over several steps, four ports
       sending cells in block order, six ports sending atoms of one cell, cells
       completing during sweeps, both ready inputs high, activity for power
   * - ppm
     - lane clocks at +100 and -100 ppm with 16 words of lane skew, the two lanes of a
       port at one frequency, no buffer overflow or underflow
   * - resets
     - each reset alone and together at its minimum length, in mid-traffic and in
       each cycle of a record transfer and of a transfer between clocks, from a random
       start state, and an access in the first cycle after each reset
   * - errors
     - bit errors in data, flags and CRC shares, lost markers, a lane losing lock,
       deskew restarts in mid-packet, a lost configuration packet
   * - capacity
     - regions at exactly NUM_BANKS/2 x 256 atoms and one atom over, records outside
       both boxes and for complete cells, records inside a box and outside its grid
       (tower levels from ``tower_cells`` and from 128, plate columns and rows from
       ``plate_nx`` and ``plate_ny`` and from 16)
   * - steps
     - configuration before and after ``step_start``, ``step_start`` late, during a
       running step and in the cycle before ``region_done`` rises, a neighbor far ahead
       of the others, refused commits, a step in which no cell expects atoms
   * - backpressure
     - random ready patterns on both streams, ``region_done`` only after the last
       transfer
   * - full_load
     - full link load on six or four ports into one region with the first slots of
       every cell in one bank (64 cells of 4K atoms, counts of 4K + 1 and 4K - 1 in
       turn, shuffled or in cell order), records bound to one bank coming together
       (cells of 1 and K - 1 atoms, of 2K + 1 and 2K - 1), one-atom records sent twice
       (cells of 1 and 4K - 1 atoms in turn and in groups of eight), and regions filled
       to K x 256 atoms by cells of random counts, over many steps
   * - late_records
     - a surplus record that arrives after its step has ended, at a port in the mask
       and at a port outside it, a surplus record still on its way to its FIFO at
       activation, sampled in every cycle from 20 cycles before the rise of
       ``region_done`` to the last cycle before its fall, and atoms sent behind their
       commit, one of them classified into the other region under the next step's
       registers

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Definition
     - Target
   * - ``record_rate``
     - records written per port per cycle at full link load
     - 0.4995
   * - ``pair_rate``
     - pairs transferred divided by the cycles from the first to the last transfer,
       after every import has finished, both ready inputs high
     - at least 0.99
   * - ``completion_cycles``
     - largest count of cycles from a cell's last bank write to the first read of a
       pair that holds it, with the scheduler idle and no bank conflict, measured at
       the pins on a full packet whose eighth record completes its cell, less that
       record's front path of 26 cycles (19 + 7, see the ports manual, section
       Latencies) and the 2 cycles from bank read to the pins
     - at most 5

The testbench is built at ``NUM_BANKS`` = 8, and defining ``MOOREA_NUM_BANKS`` builds
it at another count. There only full_load runs, and every other test fails at once, as
does the full_load case ``region`` (1,024 atoms). The other full_load cases take their
counts from K as listed below, so at 8 they are the cases above. At K = 3 six ports at
full load bring exactly the three records per cycle that a region writes, and ``make
bench-banks-6`` runs these cases at ``NUM_BANKS`` = 6 with seeds 1 to 4. Every case but
``region_k``, ``two_cells`` and ``large_cells`` fills 64 tower cells, and its last step
is checked, with cell 63 turned into a plate cell of eight atoms so that the pairs show
every stored tower record. The last step of ``two_cells`` is checked in the same way
through plate cell 2. In the other steps no plate cell expects atoms, and the rise of
``region_done`` within the bound shows that every record was stored. Every step of
``large_cells`` is checked, because the small cells in the other region pair with every
record of the full one. The cases ``cell_order``, ``cell_order_shuffled``,
``alternate_k``, ``region_k``, ``two_cells`` and ``large_cells`` run only when named
with ``+case``, so that a full_load run without it keeps its length. The number of
steps of ``large_cells`` is set with ``+steps`` and is 40 by default.

The cases ``port_orders`` and ``two_cells_random`` also run only when named. Every one of
their steps is checked through plate cell 2, whose one atom pairs with every tower
record. The crossbar's port rotation and, at K = 3, its start bank repeat every 6 cycles
from the release of the core reset, so these cases place the ``step_start`` pulse at a
chosen phase of that count, and one idle edge on all twelve lanes moves the records to
the other cycle parity. Their seed also sets the core reset length (16 to 31 cycles) and
a wait of 0 to 2,047 cycles before the links start, so that the frames start at
different words. ``make bench-banks-6-long`` runs them, and ``alternate``, over many
more steps outside CI: ``port_orders`` with seeds 1 to 16, and with seeds 1 to 36
``two_cells_random`` for 2,000 steps and ``alternate`` for 5,000 rounds.

The per-port cell sequences of ``port_orders`` are (0 and 1 are the tower cells, 2 is the
plate atom, port 0 on the first line):

.. code-block:: text

   210110100011101110100010111000110110010100010010010101000010011111110110101111110011001111000000101010001010000011101100100110011
   00010110001001110011101111100111010011011111101001101001111101011100001010011100010110001001011110100000110001111100010101101110
   11110001010011100110101101100001010111010101010001110111010000000000001011011011001100101101110101010100000001111111110100011011
   01000011000000011001001111101110001111110010100001111110001111100111110110111101011110000101011100111001100000110101100000100110
   01111111100110100110101011011011110001111100111011100011010100111011011000111000111111001010001111000000001001001010011000011001
   01011101011000011100101101010110011001000101100000110111111011101111101000100100111101111000001101000111010001110101100011101111

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - full_load case
     - Cells
     - Order and ports
   * - ``main``
     - 4K atoms each, the region full
     - shuffled, packets of eight dealt to six ports in turn
   * - ``alternate``
     - 4K + 1 and 4K - 1 atoms in turn
     - as ``main``
   * - ``four_ports``
     - as ``main``
     - as ``main`` on ports 0 to 3
   * - ``one_bank``, ``one_bank_odd``
     - 1 and K - 1 atoms in turn, or K - 1 and 1
     - even cells first, one atom of each cell per round
   * - ``last_atoms``
     - 2K + 1 and 2K - 1 atoms in turn
     - as ``one_bank``
   * - ``surplus_bound``, ``surplus_bound_odd``, ``surplus_bound_late``,
       ``surplus_bound_groups``
     - 1 and 4K - 1 atoms in turn (4K - 1 and 1 in ``surplus_bound_odd``), or in
       groups of eight cells
     - one-atom records sent twice in a row, first or last
   * - ``cell_order``
     - as ``main``
     - cell by cell, atom i of the sequence on port i mod 6, each port in full
       packets back to back
   * - ``cell_order_shuffled``
     - as ``main``
     - as ``main``
   * - ``alternate_k``
     - as ``alternate``, the region full
     - as ``cell_order``
   * - ``region_k``
     - 33 cells of 4K + 1 to 11K + 1 atoms that add up to K x 256, tower and plate
       in turn, one atom in the other region, 12 steps
     - as ``main``
   * - ``two_cells``
     - tower cells 0 and 1 of K x 128 atoms, the region full, both starting in bank 0
     - each port on its own, in runs of four atoms of one cell, ports 2 and 3 starting
       with cell 1 and the others with cell 0, a port going on with the other cell once
       one is used up, packets of eight back to back
   * - ``large_cells``
     - two or three cells of half to one and a half times an even share, adding up to
       K x 256, tower and plate in turn, and two or three cells of 1 to 6 atoms in the
       other region, new counts in every step
     - each cell split over the six ports in random shares within an eighth of an even
       share, each port's atoms shuffled and sent in packets of eight back to back
   * - ``port_orders``
     - tower cells 0 and 1 of 364 and 404 atoms (first slots in banks 0 and 1 at K = 3),
       plate cell 2 of one atom, 12 steps
     - the fixed per-port sequences below, packets of eight back to back on all six
       ports in phase, ``step_start`` at each of the six phases, then the other parity
   * - ``two_cells_random``
     - tower cells 0 and 1 of half to one and a half times an even share, adding up to
       K x 256, plate cell 2 of one atom, new counts in every step (200 steps by default)
     - the plate atom first on one port, then an equal share of the tower atoms per port
       in random order, packets of eight back to back, phase and parity varied by step

Two Murphi models check the protocols at the smallest size at which requests collide.
They run outside CI with ``make model``. The port protocol model covers lock, deskew,
slot framing, CRC drop, the configuration count and the step commit. The pipeline
model follows the completion tracker and the scheduler cycle by cycle with all their
sets and only the stalls that this plan states. It has two tower and two plate cells
of up to two atoms, two banks per region and output buffers of four entries, and the
crossbar is replaced by a free choice of legal bank writes in each cycle (one per bank,
the atoms of a cell in slot order). It checks that every pair is sent exactly once and
in the same order on both streams, that no bank is written and read in one cycle, the
completion bound, ``region_done`` only after the last transfer, and deadlock. Every
counterexample becomes a bench case.

The project's own scripts report the insertion delay and skew of every clock, the Gray
buses, the utilization of the L, the SLVT share, a scan shift simulation through every
chain and a four-state reset simulation in which no control output is unknown after
reset. Sign-off covers the rest.
