==================================
Moorea-IMP Ports and Registers
==================================

Moorea-IMP receives atom records and its configuration over twelve serial lanes, stores
the atoms of one step and sends every tower and plate atom pair on two streams. A node
sequencer starts each step with ``step_start`` and learns of its end from
``region_done``. There is no other control port and no register can be read. This
manual defines everything that can be seen at the ports. ``NUM_BANKS`` is the size
parameter (planned 8) and K = NUM_BANKS/2 is the number of banks of each region.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 18 44

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
   * - ``rx_clk_N`` (N = 0 to 11)
     - in
     - 1
     - 
     - 1.125 GHz +/-100 ppm, recovered by lane N's CDR
   * - ``rx_rst_n_N``
     - in
     - 1
     - asynchronous
     - active low, see Resets
   * - ``rx_valid_N``
     - in
     - 1
     - ``rx_clk_N``
     - valid 0.356 ns after the ``rx_clk_N`` edge at the pin
   * - ``rx_data_N``
     - in
     - 32
     - ``rx_clk_N``
     - valid 0.356 ns after the ``rx_clk_N`` edge at the pin
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.125 GHz, period 0.888 ns
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - active low, see Resets
   * - ``step_start``
     - in
     - 1
     - ``core_clk``
     - 0.489 ns after the mean clock arrival
   * - ``region_done``
     - out
     - 1
     - ``core_clk``
     - required 0.489 ns before the next mean clock arrival
   * - ``pair_tower_data``
     - out
     - 128
     - ``core_clk``
     - required 0.445 ns before the next mean clock arrival
   * - ``pair_tower_valid``
     - out
     - 1
     - ``core_clk``
     - as ``pair_tower_data``
   * - ``pair_tower_ready``
     - in
     - 1
     - ``core_clk``
     - 0.445 ns after the mean clock arrival
   * - ``pair_plate_data``
     - out
     - 128
     - ``core_clk``
     - required 0.445 ns before the next mean clock arrival
   * - ``pair_plate_valid``
     - out
     - 1
     - ``core_clk``
     - as ``pair_plate_data``
   * - ``pair_plate_ready``
     - in
     - 1
     - ``core_clk``
     - 0.445 ns after the mean clock arrival
   * - ``scan_clk``
     - in
     - 1
     - 
     - 100 MHz, shift mode only
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in shift
   * - ``scan_enable``
     - in
     - 1
     - static
     - 0 in function, 1 in shift
   * - ``scan_in``
     - in
     - 24
     - ``scan_clk``
     - 4.0 ns after the mean ``scan_clk`` arrival
   * - ``scan_out``
     - out
     - 24
     - ``scan_clk``
     - required 4.0 ns before the next mean ``scan_clk`` arrival

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. All
outputs come from registers. In the RTL ``scan_out`` is tied to 0, because the chains
are stitched in the netlist. Chain N (0 to 11) holds the ``rx_clk_N`` domain and chains
12 to 23 the ``core_clk`` domain.

Lanes
=====

A lane word is transferred at a rising edge of ``rx_clk_N`` at which ``rx_valid_N`` is
1. Edges with ``rx_valid_N`` = 0 carry nothing and advance nothing. Lane N belongs to
port N/2. Lane 2p is the port's lane A and lane 2p+1 its lane B. The two lanes of a
port carry one sender's clock and have one frequency. Their phases are free.

The PHY may insert idle edges (``rx_valid_N`` = 0), at the same word on both lanes of a
port. A lane may go at most two consecutive edges without a word for its buffer, idle
edges and the dropped skip word counted alike. A longer or unmatched gap can make an
aligned port restart (see Port deskew), which costs a packet.

Scrambling
----------

Every word is scrambled by a self-synchronous scrambler with the polynomial
x^58 + x^39 + 1. Bit 0 of a word is the first bit in time and bit 31 the last. With d
the data bits and s the line bits, the sender computes s[n] = d[n] ^ s[n-39] ^ s[n-58]
and the receiver d[n] = s[n] ^ s[n-39] ^ s[n-58]. The receiver keeps the last 58 line
bits and needs no seed. Its history is cleared by reset, so the first 58 bits after a
lane reset are not decoded correctly.

Frame
-----

After descrambling a lane carries frames of 2,048 words.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Content
   * - 0
     - alignment marker: [31:16] = 16'hF0C3, [15:12] = lane number N, [11:8] = 0,
       [7:0] = frame sequence, which increments by 1 in every frame modulo 256
   * - 1
     - skip word, dropped by position whatever it holds (the sender sends
       32'h0F0F0F0F)
   * - 2 to 2047
     - payload

A word is recognized as a marker when its bits [31:8] equal {16'hF0C3, N, 4'h0}, so a
lane connected to the wrong pin never locks.

Lock
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Rule
   * - unlocked
     - A recognized marker starts a candidate. If the word exactly 2,048 words later is
       also a recognized marker and the buffer is not full, the lane locks and that
       marker is the first word written into the buffer. Otherwise the candidate is
       dropped, and if that word is a recognized marker that found the buffer full, it
       starts a new candidate. A recognized marker that comes while a candidate is
       pending is ignored. Nothing is written.
   * - locked
     - The frame position counts 0 to 2047. The word at position 0 is written with the
       marker flag set, whatever it holds. A recognized marker there clears the miss
       count and any other word increments it. Position 1 is dropped. Positions 2 to
       2047 are written with the marker flag clear.
   * - losing lock
     - On the fourth consecutive missed marker the lane unlocks and that word is not
       written. A word that finds the lane buffer full (judged from the synchronized
       read pointer) is dropped and the lane unlocks.

A lane buffer entry holds the data in bits [31:0] and the marker flag in bit [32]. The
buffer holds 32 entries. Its write and read pointers are 6-bit binary counters that
cross between the clocks as Gray codes through two-stage synchronizers. The writer sees
the buffer full when its pointer is 32 ahead of the synchronized read pointer, and the
reader sees a word available when the synchronized write pointer differs from its own.

Port deskew
-----------

The deskew of port p pops lanes A and B from their buffers.

While unaligned it discards each lane's words until the lane's head is a marker. When
one head is a marker and the other is not, it holds the marker and discards the other
lane's words. A held marker waits while the other lane has no word. Up to 16 words of
the other lane are discarded behind a held marker, and when a 17th would be needed the
held marker is dropped together with that word and the search goes on. When both heads
are markers, both are consumed. With equal frame sequence the port is then aligned,
and with unequal sequence the search goes on.

While aligned it pops both lanes together whenever both have a word. The port word is
{lane B, lane A}, lane A in bits [31:0]. Two markers with equal sequence are consumed
and restart the slot framing. Two markers with unequal sequence are both consumed and
start a deskew restart, which makes the port unaligned again. A marker on one lane only
starts a restart and stays at its lane's head. An aligned port also restarts in the
fourth consecutive cycle in which one lane has no word while the other has words. The
search then discards the other lane's words until that lane's marker reaches its head.
The held marker then waits for the partner, so if the partner stays down for more than
about a buffer of words past that marker, the other lane fills its buffer and unlocks
too, and both lanes relock. A lane that unlocks delivers no words and so causes
such a restart. While either lane of the port is in reset, the deskew is held in reset.
A port tolerates up to 16 words of skew between its lanes.

Slots and packets
=================

Two consecutive port words after a marker pair form a slot. The first port word is
slot[63:0] and the second slot[127:64]. A frame holds 1,023 slots per port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Content
   * - [31:0]
     - x
     - unsigned fixed-point coordinate
   * - [63:32]
     - y
     - unsigned fixed-point coordinate
   * - [95:64]
     - z
     - unsigned fixed-point coordinate
   * - [111:96]
     - index
     - atom index
   * - [120:112]
     - type
     - atom type
   * - [127:126]
     - kind
     - 0 idle, 1 atom, 2 config, 3 commit
   * - [125]
     - first
     - first slot of a packet
   * - [124:121]
     - share
     - 4 bits of the packet CRC

A packet is exactly eight consecutive slots of one port, the first with the first flag
set and the others with it clear. Slot k (0 to 7) of a packet carries CRC bits
[4k+3:4k] in its share field. A marker pair between two slots of a packet does not
break the packet. Outside a packet, slots without the first flag are discarded. A slot
with the first flag inside a packet aborts that packet and starts a new one. After a
CRC failure, an abort or a deskew restart the port discards slots up to the next first
flag.

CRC-32
------

The CRC uses the polynomial 0x04C11DB7 and the initial value 0xFFFFFFFF, with no
reflection and no final inversion. It is computed over the 16 port words of the packet
in arrival order, each fed from bit 63 down to bit 0, with the share bits set to 0
(bits [60:57] of the second port word of each slot). This is the CRC-32/MPEG-2
algorithm (check value 0x0376E6E7 for the ASCII string 123456789) over the 128 bytes
of the packet with each port word written most significant byte first. The packet is
good when the computed CRC equals the 32 bits gathered from the shares.

As an example, a commit packet whose slot 0 has kind commit, the first flag and step
parity 1, followed by seven all-zero idle slots, has the CRC 0xE7AE459B. On the link
its slots are zero except for bit 0 of slot 0 and the top byte of each slot, which is
8'hF6, 8'h12, 8'h0A, 8'h08, 8'h1C, 8'h14, 8'h0E and 8'h1C for slots 0 to 7.

Packet classes
--------------

A packet whose first slot has kind config is a configuration packet. Its config slots
are register writes and its other slots are ignored. Every other packet is a data
packet. Its atom slots are records, its commit slots are commits, and its idle and
config slots are ignored.

A good configuration packet applies its writes to the shadow registers in slot order,
one per cycle, after the CRC has passed. A bad one applies none. A good data packet
becomes visible to the crossbar as a whole after its eighth slot. A bad or aborted one,
or one cut by a deskew restart or a reset of either lane of the port, is discarded as a
whole.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Slot
     - Bits
     - Content
   * - config
     - [31:0]
     - register data
   * - config
     - [39:32]
     - register address
   * - commit
     - [0]
     - step parity
   * - commit
     - [15:8]
     - number of configuration packets sent by this sender since its previous
       commit, modulo 256

Other data bits of config and commit slots are ignored. The deskew counts the
configuration packets that passed their CRC since the last commit that passed its CRC
on this port. The count is cleared when a data packet holding a commit passes its CRC
and by a reset of either lane of the port. A commit whose count differs from this count
is refused (see Steps).

Registers
=========

Configuration is written only by configuration packets. Unused data bits are ignored,
and writes to unlisted addresses are ignored. Every register resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - Address
     - Register
     - Bits
     - Reset
   * - 8'h00 to 8'h05
     - tower box x_min, x_max, y_min, y_max, z_min, z_max
     - [31:0]
     - 0
   * - 8'h08 to 8'h0D
     - plate box x_min, x_max, y_min, y_max, z_min, z_max
     - [31:0]
     - 0
   * - 8'h10 to 8'h12
     - grid origin x, y, z
     - [31:0]
     - 0
   * - 8'h13
     - cell_shift (cell edge is 2^cell_shift)
     - [4:0]
     - 0
   * - 8'h14
     - tower_cells, 1 to 64
     - [6:0]
     - 0
   * - 8'h15
     - plate_nx
     - [3:0]
     - 0
   * - 8'h16
     - plate_ny
     - [3:0]
     - 0
   * - 8'h17
     - port_mask, bit p for port p
     - [5:0]
     - 0 (no port needs to commit)
   * - 8'h40 + c
     - expected count of cell c, c = 0 to 63
     - [10:0]
     - 0

Every register exists twice. Writes go to the shadow copy, and activation copies the
shadow copies into the active ones, which are used by the step. Cells 0 to
tower_cells-1 are tower cells and cells tower_cells to 63 plate cells. The shadow base
of a cell is the sum of the expected counts of the cells before it in its region.

After every shadow write the bases are recomputed, which takes at most 16 cycles plus
a fixed latency, and a write during a recomputation restarts it. A reset starts a
recomputation as a write does, so the reset values form a ready configuration. The configuration is
ready when a recomputation has finished with no write since, the tower total is at most
K x 256 and the plate total is at most K x 256. A configuration that exceeds either
total is refused, and it blocks activation until later writes make it fit.

Classification
==============

Each atom record is classified with the active registers. Coordinates are unsigned.

* A record is in the tower box when tower x_min <= x <= x_max, y_min <= y <= y_max and
  z_min <= z <= z_max, and in the plate box under the same rule with the plate
  registers. A record in both boxes is a tower record.
* The tower cell is (z - origin z) >> cell_shift, computed modulo 2^32. It is valid
  when it is below tower_cells, and the cell index is the tower cell.
* For the plate, cx = (x - origin x) >> cell_shift and cy = (y - origin y) >>
  cell_shift, both modulo 2^32. The cell index is tower_cells + cy x plate_nx + cx,
  valid when cx < plate_nx, cy < plate_ny and the index is below 64.
* A record that is in neither box or has no valid cell is dropped.

The stored record keeps bits [120:0] as received and replaces the link bits with the
region in bit [127] (0 tower, 1 plate) and the cell index in bits [126:121].

Storage
=======

The atoms of cell c fill the region slots base(c) to base(c) + n(c) - 1, where n(c) is
its expected count. Slot s lies in bank s mod K of the region at row s / K. Banks 0 to
K-1 are the tower banks and K to 2K-1 the plate banks. Which of its cell's free slots a
record takes is decided when the record is written, so the order of a cell's atoms in
its slots is not defined at the ports. Expected counts and bases are 11 bits wide.

A record for a cell whose expected count has already been reached is dropped, and so is
every record of a cell with an expected count of 0. A cell that loses a record never
completes, so its step never ends.

Steps
=====

``region_done`` is 1 after reset. A ``step_start`` is judged by the value of
``region_done`` in the same cycle. A pulse while ``region_done`` is 1 is remembered
until activation. A ``step_start`` while ``region_done`` is 0 is ignored, also in the
cycle just before ``region_done`` rises. Further ``step_start`` pulses until
``region_done`` falls belong to the same step. The expected step parity is 0 after
reset.

A commit at the head of a port's FIFO is valid when its parity equals the expected
parity and its count matched. A commit with the wrong parity or a count mismatch is
refused: it is removed at once and has no other effect. A valid commit stays at the
head, and the records behind it wait, until activation.

Activation happens in the first cycle in which all of the following hold:

* a ``step_start`` has been remembered,
* the configuration is ready,
* every port in the shadow port_mask has a valid commit at its FIFO head.

At activation, in one cycle, the shadow registers and bases are copied into the active
registers, every received count and the scheduler's sets are cleared, the expected
parity toggles, the valid commits at the heads of all ports (in the mask or not) are
removed and ``region_done`` falls.

Let F be the cycle in which ``region_done`` falls (the first cycle in which it is 0).
An atom record whose last lane word is sampled in cycle F - 1 or earlier is never
stored in the step that starts there. It is dropped when it reaches its FIFO head. A
record sampled in cycle F + 1 or later is stored as usual, and one sampled in cycle F
may be dropped. A lane word counts as sampled in the ``core_clk``
cycle that contains the ``rx_clk_N`` edge that transfers it, and an edge that
coincides with a rising ``core_clk`` edge counts in the cycle that this edge ends.

A sender must keep these rules:

1. Configure the step with configuration packets, then send a data packet with the
   commit. Its parity is 0 for the first step after reset and alternates with every
   step, and its count is the number of configuration packets sent since the previous
   commit. After a refused commit the configuration and the commit are sent again
   with the same parity.
2. Send only idle slots between its commit and the fall of ``region_done``, which is
   the machine-wide barrier of the step.
3. After the barrier, send the step's atoms, the last lane word of the first record
   sampled in cycle F + 1 or later. Configuration for the next step may follow them on
   the same port.

A sender that broke rule 2 by more than 32 cycles of full-rate data would overflow the
16-slot record FIFO. A packet that finds the FIFO full is discarded whole.

Pair streams
============

A stream transfers a word at a rising edge of ``core_clk`` at which its valid and its
ready are both 1. The two streams are independent, and each may stall on its own ready,
but they carry the same sequence of pairs, so the n-th word of the tower stream and the
n-th word of the plate stream form the n-th pair. Each word is a stored record (see
Classification). A valid is never withdrawn before its transfer and the data does not
change while the valid waits.

Pairs are issued for every pair of a tower cell and a plate cell that both have atoms,
exactly once for each pair of atoms. The order follows these rules.

* Cells are picked one at a time when the previous cell has used up its partners. The
  pick takes the lowest complete and not yet picked cell that has atoms, skipping for
  that cycle a cell whose first bank is written in the next cycle.
* A picked cell is paired with every already picked cell of the other region that has
  atoms, lowest cell first.
* Within a cell pair (t, p) the pairs are (atom i of t, atom j of p) for i from 0 to
  n_t - 1 and, inside it, j from 0 to n_p - 1. Each tower atom thus stays on the tower
  stream for n_p consecutive pairs.

The pick order depends on when cells complete and on bank writes, and the order of a
cell's atoms is that of its slots (see Storage), so a testbench can rely on the set of
pairs, on the grouping by cell pair and on the nesting within a cell pair. Each cell's
atoms appear in one order in every cell pair of the step.

``region_done`` rises when every cell is complete and picked, no cell pair is waiting
or being swept, no read is in flight and every issued pair has been transferred on
both streams. If the last pair is transferred at the edge that ends cycle m,
``region_done`` is 1 from cycle m + 2. It falls at activation.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two ports write one register in one cycle
     - The higher port number stands.
   * - one port's writes
     - Applied in slot order, one per cycle.
   * - a shadow write during a base recomputation
     - The recomputation restarts and the configuration is not ready until it
       finishes.
   * - a shadow write that meets activation
     - A write that lands before the activation cycle delays activation until the
       recomputation after it has finished. A write that lands in the activation cycle
       is not copied and belongs to the next step.
   * - shadow writes while a step runs
     - Allowed. They change only the shadow registers and are used by the next
       activation.
   * - ports competing for one bank
     - A FIFO head may take a free slot of its cell in any bank of the region, within
       the group of K consecutive slots of the cell (counted from its base) that holds
       its lowest free slot and the two groups after it. Up to K heads with free slots
       in every bank take different banks in one cycle. Each bank takes one record per
       cycle, and a head that does not get a bank asks again in the next cycle. A
       record whose cell has its remaining slots in one bank only, and that does not
       get that bank at once, waits in a 3-entry queue of its port, so the records
       behind it go on. Every port sustains one record every 2 cycles at full link
       load, whatever the cells and order of the records.
   * - a crossbar write against a scheduler read on one bank
     - The write has priority. The scheduler sees the write one cycle ahead and delays
       its read, so the two never meet at the macro.
   * - ``step_start`` before, between or after the commits
     - Free order. Activation waits for all of them.
   * - ``step_start`` while a step is running
     - Ignored.
   * - further ``step_start`` pulses until ``region_done`` falls
     - They belong to the same step.
   * - two commits at one port before activation
     - The first valid commit holds the head. The second waits behind it, and after
       activation it carries the old parity and is refused when it reaches the head.
   * - commits of several ports in one cycle
     - Each port's head is judged on its own.
   * - a commit of a port outside the port mask
     - Not waited for, and removed at activation if valid.
   * - a record for a complete cell
     - Dropped when it reaches its FIFO head, or at the head of its port's bound
       queue if its cell completes while it waits there. It is neither written nor
       counted.
   * - a record that reaches a FIFO head while no step runs
     - Dropped, neither written nor counted, so it never holds back a commit behind
       it. This covers a surplus record that arrives after its step has ended. Records
       still waiting in the bound queues when the step ends are dropped too.
   * - a record sampled before the barrier that reaches its FIFO head after
       activation
     - Dropped, neither written nor counted (see Steps). This covers a surplus record
       still on its way to its FIFO at activation and a record sent behind its port's
       valid commit against rule 2.

Resets
======

Both resets are active low and asserted asynchronously. The core side of each lane
sees ``rx_rst_n_N`` through a two-stage synchronizer and a register, so it enters
reset 3 to 4 ``core_clk`` cycles after the assertion and leaves it 3 to 4 cycles after
the release. Each domain leaves reset at the second rising edge of its clock after its
reset input rises. The ports and the read sides of the lane buffers take the core
reset through a register of their own, so they enter and leave a core reset one cycle
after the rest of the core.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Reset
     - Effect when asserted alone
     - Minimum length
   * - ``rx_rst_n_N``
     - Lane N unlocks, its descrambler history and buffer pointers are cleared on both
       sides, and port N/2's deskew, its configuration packet count, its transport
       stages and its uncommitted FIFO entries are cleared. A packet in progress on the
       port is discarded, and so are configuration writes of the port not yet applied.
       Committed packets already in the FIFO, the registers and the running step are
       kept. The other lane of the port is not reset, but it is not read while the
       port is in reset, and if its buffer fills it unlocks. The reset lane locks at
       the second marker that it receives after the reset, and the port realigns at
       the third at the latest, or at the second when the reset outlasts the other
       lane's buffer. The payload after the third marker is carried.
     - 4 cycles of ``rx_clk_N`` and 4 of ``core_clk``
   * - ``core_rst_n``
     - Everything is cleared: every lane's rx side and read side, every port, FIFO and
       count, the shadow and active registers, the scheduler and both output streams.
       ``region_done`` is 1, both valids are 0 and the expected parity is 0. Every lane
       must lock again.
     - 4 cycles of ``core_clk`` and 4 of every ``rx_clk_N``

No port accepts a transfer while the logic behind it is in reset. Lane words are
ignored while the lane's rx side is in reset, ``step_start`` is ignored while the core
is in reset, and both valids are 0 during a core reset. The first transfer after a
reset ends is accepted: a lane word transferred at the edge at which the rx side leaves
reset is processed, and a ``step_start`` in the first cycle after the core leaves reset
is remembered. A ``step_start`` sampled at the edge at which the core leaves reset is
ignored.

A step that cannot finish, because a record was lost or a commit never arrives, is left
only by ``core_rst_n``.

Latencies
=========

These latencies are fixed and hold with the scheduler idle, no bank conflict and both
ready inputs at 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From and to
     - Cycles of ``core_clk``
   * - ``rx_clk_N`` edge that samples the last lane word of a packet (cycle 0 starts
       there), lanes in phase with ``core_clk`` and the port idle, to the bank write
       of the packet's record k (``we_in`` high at the macro), k = 0 for its first
       record
     - 19 + k
   * - last bank write of a cell (cycle 0) to the first bank read of a pair that holds
       it, when its partner cells were picked before
     - 4
   * - bank read to the pair on the ``pair_*`` pins with both output buffers empty
     - 2
   * - last pair transferred (cycle m) to ``region_done`` = 1
     - from cycle m + 2
   * - ``step_start`` high in cycle s, with the configuration ready and every commit at
       its FIFO head, to ``region_done`` = 0
     - from cycle s + 4
   * - ``region_done`` = 0 from cycle a, in a step in which no cell expects atoms, to
       ``region_done`` = 1
     - from cycle a + 3
   * - classifier, slot in to record out (inside the block, for the reference model)
     - 2
   * - pairs per cycle on a cell pair with both ready inputs held at 1
     - 1
