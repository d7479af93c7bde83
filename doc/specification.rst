=======================
Azha-PWFR specification
=======================

Azha-PWFR is the pseudowire fragmentation and reassembly engine of the
provider-edge router ASIC, which holds eight of them. It sits between the
packet processor on the PSN side (west) and the traffic manager on the AC side
(east). Frames from the traffic manager are split at each pseudowire's
fragment size and sent to the packet processor with the Ethernet pseudowire
control word. Packets from the packet processor are checked, held when they
arrive up to eight ahead of the expected number, and joined into frames for the
traffic manager. The block is one flat level, module ``pwfr``, in ASAP7 with 19
SRAM macros. A 256-bit core datapath on a 1.0625 GHz clock carries one beat per
cycle in each direction, 272 Gb/s.

What is seen at the ports and registers is specified in the interface
specification. The findings of the design review and their fixes are listed in
the design review table.


Units and data flow
===================

Each unit is one module under the top level ``pwfr``. The table names the
top-level instance of each unit and the modules inside it.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 42

   * - unit
     - modules
     - clocks
     - function
   * - PSN receive port
     - pwfr_psn_rx, with pwfr_gear_rx
     - clk_psn, clk_core
     - port registers in two 512-bit entries, 512 to 256-bit gearbox, closing
       of frames cut by a port reset
   * - PSN transmit port
     - pwfr_psn_tx, with pwfr_gear_tx
     - clk_core, clk_psn
     - 256 to 512-bit gearbox in one entry, port registers, discard of a
       frame cut by a port reset
   * - AC receive port
     - pwfr_ac_rx, with pwfr_gear_rx
     - clk_ac, clk_core
     - port registers in three 1,024-bit entries, 1,024 to 256-bit gearbox
   * - AC transmit port
     - pwfr_ac_tx, with pwfr_gear_tx
     - clk_core, clk_ac
     - 256 to 1,024-bit gearbox in two entries, port registers
   * - fragmenter
     - pwfr_fragmenter
     - clk_core
     - TX table, input queue, fragment planner, header insertion and byte
       rotator, sequence numbers, table write-back
   * - reassembly
     - pwfr_reassembly, with pwfr_rx_strip, pwfr_rx_admit, pwfr_rx_table,
       pwfr_rx_context, pwfr_rx_chain and pwfr_ager
     - clk_core
     - header strip, admission to the buffer, RX table, open-context table
       and context update, links, reclaims and deliveries, context timeout
   * - buffer manager
     - pwfr_buffer_manager, with pwfr_buf_writer, pwfr_buf_free_cache,
       pwfr_buf_reclaim, pwfr_completion_queue, pwfr_egress_reader and
       pwfr_realigner
     - clk_core
     - payload banks, pointer memories, free lists and their caches, slots,
       cell writer, chain reclaim, completion queue, cell reader with
       cut-through and byte realignment
   * - AHB slave
     - pwfr_ahb_slave, with pwfr_sync_bit
     - hclk
     - AHB-Lite protocol, request handshake to the core
   * - registers
     - pwfr_registers, with pwfr_counters and pwfr_sync_bit
     - clk_core
     - ID, STATUS, RESERVE, counters, table ports
   * - clocks and resets
     - pwfr_clock_reset, with pwfr_clock_gate, pwfr_clock_mux and
       pwfr_reset_sync
     - all
     - dividers, always-open and idle gates with their enables, test clock
       mux, reset synchronizers, core reset sequencing

The memories sit behind the wrappers pwfr_ram_payload (two
fakeram_256x128 side by side), pwfr_ram_pointer, pwfr_ram_pw_table,
pwfr_ram_completion and pwfr_regfile_context. Clock gates, the clock mux and
the synchronizers (pwfr_reset_sync, pwfr_sync_bit) are the other wrappers. The
top level ANDs the three ``init_done`` outputs of the reassembly, the buffer
manager and the fragmenter into the registered ``core_ready``.

The reassembly path runs from the PSN receive port registers through the
gearbox, the 8-byte header strip, the admission stages, the buffer writer,
the payload banks, the completion queue, the cell reader and realigner to the
AC gearbox and port registers. The fragmenter path runs from the AC receive
port registers through the gearbox and the fragmenter to the PSN gearbox and
port registers. Inside the core all streams are valid/ready streams of
256-bit beats with sop, eop, a byte count and an error flag, and run at one
beat per clk_core cycle without bubbles in steady traffic.

Gearboxes
---------

A PSN receive beat becomes two core beats, or one when its eop leaves 32 or
more bytes empty. The receive side writes each port beat into an entry on the
port clock, and the core side reads the head entry one 256-bit part a cycle
into a core beat register. The port ready is a register, set when the
occupancy plus the transfers that ready already allows stays within the entry
count. It has no term from the core side. The PSN receive side has two
entries, which is enough at full rate because the entry freed at an edge is
counted as drained. The AC receive side has three, so that a core-side stall
out of phase with clk_ac costs no port beat.

The transmit gearbox collects two core beats into one PSN beat, or four into
one AC beat, and a packet starts on a new port beat. A beat that completes
the only open entry at a port edge is loaded straight into the port register,
which saves a port cycle on the first beat of a frame. The PSN transmit side
has one entry and the AC transmit side two. Removing the third AC receive
entry or the second AC transmit entry cost port beats in the sustained
workload (256.07 and 271.94 Gb/s), so both stay. Each crossing between
clk_core and a divided clock is timed in one clk_core period (see `Gearbox
crossings`_).

A receive gearbox also closes a frame left open by a port reset or by a new
sop with an eop beat carrying err (32 bytes, data undefined), and discards a
beat without sop while no frame is open (interface specification, section
Streams).

Fragmenter
----------

The fragmenter takes AC beats into a queue of four beats and reads the TX
table row when the sop beat enters the queue. A planner then computes one
fragment a cycle from ``ac_rx_len`` and the entry (size, control word,
sequence number) into a two-deep descriptor queue, and an emitter inserts the
8-byte header at the start of each packet. Fragment *k* starts at payload
byte *k* x F. Because F is a multiple of 8 bytes, the header lands at one of
four byte offsets in a 32-byte beat, and a four-position rotator (0, 8, 16
and 24 bytes, a 4:1 part-select) aligns the payload behind it.

When the planner has planned a frame's last fragment, the whole row is
written back with the advanced sequence number in the frame's half. At most
one frame waits behind the frame being planned. A following frame whose row
is read before that write-back takes the final row from the planner, so it
sees the new sequence number. An AHB write to a row that is held for a
waiting or planned frame is merged into the held copy, so the write-back
keeps it. Frames that are dropped (disabled, or ``ac_rx_len`` = 0) write
nothing back.

Reassembly pipeline
-------------------

The reassembly splits the work into a data path, which carries every beat to
the buffer writer, and an event path, which decides each packet after its
last cell has been written.

1. Header strip (pwfr_rx_strip). Output beat *i* is bytes 8 to 31 of input
   beat *i* and bytes 0 to 7 of beat *i* + 1. An eop beat of 8 bytes or less
   only completes the beat before it. The header fields are taken from the
   first beat.
2. First stage (S1, pwfr_rx_admit). The open-context table is searched, and
   the RX table is read when the pseudowire has no context and no packet of
   it is in flight.
3. Second stage (S2). The RX row arrives. An expected number still queued
   for write-back is forwarded in its place.
4. Third stage (S3). Header errors and packets of a disabled pseudowire
   without a context are dropped here and never reach the buffer. Whole
   frames eligible for cut-through are marked. Each beat checks the free
   cell count against RESERVE + 4 (see the interface specification, section
   Held packets).
5. A two-entry skid register feeds the buffer writer, which reports the first
   and the last cell of each packet.
6. The event pipeline (pwfr_rx_context) takes one packet a cycle after its
   last cell: lookup or allocation of a context, register-file read, data,
   and update. The update classifies the packet by the rules of the
   interface specification, section Reassembly, writes the context, the
   lookup entry and the write-back queue, and sends link, free and delivery
   requests to pwfr_rx_chain.

The context read-modify-write is one loop that cannot be pipelined away. The
update is a single cycle, and a register-file read in the cycle of a write to
the same row returns the old data, so the update stage takes the last
written context when the next event is for the same context. The
same-context select is registered and the increments are computed ahead of
the window decision, which keeps the loop within the clk_core period.

An update that makes a held packet due, or gives up a gap, continues on the
same context in the following cycles (join, skip), and the event pipeline
stalls meanwhile. A packet beyond the window of an open context starts such
a run that skips every gap. The packet waits in a register beside the update
stage and is taken as a resynchronisation in the last cycle of the run, when
the context holds nothing. The packet fields pass a select on that register
ahead of the window decision, and the added terms of the next-step choice
come after it, beside those of the join.

Next to each lookup entry the reassembly keeps in flip-flops the valid and
closing flags, the pseudowire index, T8, the enable bit, the partial-frame
flag and a flag for held packets. The OR of the held-packet flags decides
whether an in-order first or middle fragment meets the reserve. The ager (pwfr_ager) keeps a 9-bit timer for each context. Once in each
tick of 1,024 clk_core cycles it walks the 64 timers, one a cycle, and
reports an expired context to the event pipeline, which gives it priority
over packets at its read stage. An expiry already in the pipeline is voided
when an update ahead of it restarts or stops the same context's timer, since
the packet then came first. The update's restart or stop is registered with
its context, and in the next cycle an expiry of that context in the read or
data stage is marked void and one in the update stage writes nothing. The
ager does not read the context files.

A window give-up that joins a first fragment leaves the partial frame open
until the resumed packet is taken. The resumed packet frees it whether it
joins or is dropped in error.

A context that ends empty is written back (expected number only) through the
RX table's write-back queue and marked closing. It is freed once the
write-back is done and no packet of its pseudowire is in flight, so a closing
context still occupies its entry. A packet in flight as the write-back is done
may end without updating the context (dropped at step 1, or an expiry made
void), so the context is then parked: the parked contexts are tried again in
turn, one a cycle, with the same test for their pseudowire, and a parked
context is freed as soon as nothing of its pseudowire is in flight, or leaves
the turn when an update of it closes it again or reopens it.

Egress reader
-------------

The completion queue (pwfr_completion_queue) keeps its two oldest entries in
flip-flops and the rest in the macro. It holds 62 frames, and ``cq_ready``
falls at 62. A push into an empty queue goes straight to an idle reader.

The reader (pwfr_egress_reader) follows each chain through the pointer
memories and reads one cell a slot, both halves in one cycle, into a queue of
three cells. For a frame in cut-through it reads cell *n* only when the
writer has committed more than *n* cells of it, so it never passes the
writer. It does not read a cell with a link request pending. The realigner
(pwfr_realigner) has a rotate stage and a merge stage and joins the valid
bytes of partly filled cells into full 32-byte beats. The reader frees each
cell as it reads its pointer entry. A cell marked aborted ends the frame with
an error on the AC side.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 32 20

   * - function
     - macro
     - count
     - organisation
     - users
   * - payload banks
     - fakeram_256x128
     - 8
     - 4 banks, each two macros side by side, 256 rows of 256 bits
     - writer, reader
   * - pointer memories
     - fakeram7_256x32
     - 2
     - one for each bank pair, one entry for each cell
     - writer, reader, reclaim, links, free-list caches
   * - contexts
     - fakeregfile_64x64
     - 4
     - 64 contexts of 256 bits, 1R1W
     - reassembly, AHB read
   * - RX table
     - fakeram_256x64
     - 2
     - 1,024 entries of 32 bits, two a row
     - reassembly, AHB
   * - TX table
     - fakeram_256x64
     - 2
     - 1,024 entries of 32 bits, two a row
     - fragmenter, AHB
   * - completion queue
     - fakeram7_64x28
     - 1
     - 64 rows, up to 62 queued frames with the two oldest in flip-flops
     - reassembly, egress reader

All macros except the register files are single-port. Read data appears after
the edge that samples a read and holds until the next access. A write also
changes the read data, and no unit relies on read data surviving a write. The
register files return old data when a row is read in the cycle it is written.

Payload buffer
--------------

A 64-byte cell is row *r* of the even bank together with row *r* of the odd
bank of one pair. Each pair holds 256 cells, matching its pointer memory, and
a cell index is {pair, row}, 9 bits with four banks. The capacity is

    4 banks x 256 rows x 32 bytes = 32,768 bytes = 512 cells of 64 bytes.

Each packet starts in a new cell. A packet of P payload bytes takes
ceil(P / 64) cells. The default RESERVE of 24 cells holds one packet of up to
1,536 payload bytes, which covers a 1,514-byte Ethernet frame.

Slots
-----

Access to the banks and pointer memories is divided into slots of two clk_core
cycles, counted by a two-bit slot counter on the free clk_core branch. With
four banks, bit 1 of the counter gives the writer one pair and the reader the
other, and they swap at the end of each slot. The writer puts the first cell
of a packet in the pair that it owns and the following cells in alternate
pairs. When the preferred pair has no free cell, the other pair is used. From
release 1.3 the following cell comes from the pair that the writer does not
own in the cycle that places the finishing beat, which keeps the alternation
for a cell written directly and keeps the pair after a stashed one (see
`Release 1.3: the buffer writer after a gap (ECO 2)`_). The
writer and reader therefore never address one bank or one pointer memory in
the same cycle, whatever the pauses on either side. A cell takes one slot,
one row in each bank of its pair. A reader in cut-through follows the writer
by one slot. A chain does not alternate where a held packet has been joined,
or where two fragments of one frame arrived an even number of slots apart
(see `Beat rates`_).

The core reset loads the slot counter from the divider phase counter rather
than clearing it. In each cycle of the reset the slot counter takes the phase
P while the phase advances to P + 1, so at the release the slot is one less
than the phase, modulo 4. This is the in-step relation. Both counters then
advance together, and every slot keeps one position against the clk_psn edges
and the pairs against the clk_ac edges, whatever the clk_core cycle in which
the reset is released. At full rate the writer then takes both halves of each
cell in one slot. A counter cleared by the reset is one cycle off for a
release in every other clk_core cycle. The second half of each cell then
falls into the next slot, in which the reader owns that pair, and waits in the
writer's stash, and PSN ingress loses up to 1.3% of its beats in the
sustained workload.

A ``div_sync`` pulse loads the phase with 1. The move is the loaded phase
minus the phase that the counter would have reached, modulo 4. A counter that
holds 3 at the loading edge is therefore moved by one, 2 by two and 1 by
three. A move by one or three makes the low bit of the slot equal to that of
the phase, which puts every slot one cycle off the clk_psn edges. A move by
two keeps the low bits apart and only exchanges the pairs, which costs
nothing.

In release 1.1 the slot counter holds its value for one cycle when its low
bit equals the low bit of the phase, the buffer writer holds no beat (its
input queue and its stash are empty), a beat enters the writer's queue in
that cycle, and the writer's next half equals the slot's cycle bit. It
advances otherwise. A held cycle therefore lengthens a slot only while the
writer is between beats, so that no cell in flight is split by it, and the
beat that comes next, which may still be one accepted before the move, falls
in the cycle of the slot that matches its half. After a move by three the hold brings the slot back in
step. After a move by one it ends two apart, with its low bit in step, as
after a move by two, which is left alone. The hold is decoded from the slot
and phase registers, the writer's queue, stash and half registers and the
admission stage's output valid register, and adds no register. It falls once after a move,
at the first cycle in which the writer runs dry with its next half on the
slot's cycle. In the sustained workload that came 8 or 9 cycles after each
move, and with back-pressure on both sides it took up to 1,077 cycles (record
ECO 1 slot hold). The random-move run checks every frame but not the rate, so
what such a long wait costs is not measured. A later pulse starts the wait
again. The core reset still loads the counter
from the phase, and scan shift is unchanged.

The plan first held the counter in the cycle after the move. At full rate the
writer's queue still holds a beat then, because the clk_psn period that the
move lengthens reaches the writer only after the receive gearbox and the
header strip. The hold then put the first half of each later cell into the
second cycle of a slot, the second half went to the stash, and the stash's
flushes stalled the writer until its queue ran dry. The sustained workload
refused up to six PSN beats after each move by one or three, 54 over its
twelve moves, while the rate after the move held 272.05 Gb/s. With the writer
terms in the hold it refuses none (design review, findings E6 and E7).

The writer and the reader still take their pairs from bit 1 of the slot
counter in each cycle, so they never select one pair in a cycle, during a
hold as at any other time. The stash, the free-cell caches and the idle cycle
of the pointer memories keep their rules, and no gate on the path from the
ownership bits to the macros changes. Across a move the PSN receive port
takes a beat at every clk_psn edge that occurs, and afterwards it loses no
beat in steady traffic. The Murphi pipeline model has slots of two cycles
only and does not cover a hold (protocol models document, section What the
models leave out).

Release 1.0 has no hold. Its counter advances in every cycle outside the
reset. After a move by one or three its slots stay one cycle off until the
next core reset, and PSN ingress stays below 272 Gb/s in the way described
above.

The parameter ``NUM_BANKS`` must be 4. With two banks the writer and the
reader would share one pair in alternate slots, which halves the reader's
rate and gives a first-beat latency of 28 cycles, over the 26 of the targets.
Six banks would need a 10-bit cell index, which the buffer manager's ports do
not carry. The buffer manager stops elaboration for any other value.

Free lists
----------

Each pair has a free list, threaded through its pointer memory, and a cache
of up to four free cells in flip-flops in front of it. The writer takes cells
from the cache. The reader frees each cell into the cache of its pair in the
cycle in which it reads the cell's pointer entry, and the writer owns that
pair in the next slot, so in steady traffic freed cells go from the reader to
the writer without a pointer-memory access. The cache is refilled from the
list (one read) when it holds one cell or none, and spills its newest cell to
the list (one write) when it holds four. After reset the lists are threaded
through all 256 entries of each pointer memory, which takes 263 clk_core
cycles.

The free count given to the reassembly is registered. It counts the lists and
the caches and leaves out the cell that the writer holds for its next write
and the cells in the reclaim walker.

Pointer memory accesses
-----------------------

In each four-cycle period a pointer memory has four access cycles, two in the
writer's slot and two in the reader's slot. The writer writes a cell's pointer
entry in the cycle in which it writes the cell's last half, which commits the
cell. The reader reads each cell's entry in the cycle in which it reads the
cell, and it never issues in two consecutive cycles. The other users take only
idle cycles of the reader's slot, so that their choice never depends on the
writer in the same cycle.

From release 1.3 (ECO 2) a finishing beat that goes to the stash keeps the
following cell in its pair, and that cell's first half is written beside the
flush. The flushed cell and the following one then commit in the two cycles
of one writer slot. Release 1.1 wrote two entries in a slot too, less often,
when a flush and a direct write each finished a cell in it. A slot held by
the slot counter lasts three cycles, and a held reader slot can read two
cells of one pair, one in its first cycle and one in its last.

.. list-table::
   :header-rows: 1
   :widths: 34 26 26 14

   * - traffic
     - writer slot
     - reader slot
     - idle cycles for other users
   * - both directions at full rate
     - entry write
     - entry read
     - 1
   * - writer only
     - entry write
     - none
     - 2
   * - reader only
     - none
     - entry read
     - 1
   * - idle
     - none
     - none
     - 2
   * - writer after a stashed finishing beat
     - two entry writes
     - entry read or none
     - 1 or 2
   * - held reader slot (three cycles)
     - any
     - up to two entry reads
     - at least 1

Idle cycles serve, in this order of priority, a link write (joining a held
packet), a cache spill, a reclaim walker step (one read for each cell of a
dropped chain, the cell going into the cache) and a cache refill. Threading
the lists after reset is not one of them, because it owns the memories while
the ports are closed. The plan counted two idle cycles in four, one in each
slot. The buffer unit testbench measured at most two pointer accesses per
memory in four cycles in steady cut-through.

A wait below is the number of cycles in which a user asks for its memory and
is not served. Each held cycle in the wait adds one cycle to every bound.

============== ================================ ========== ================================
user           longest wait                     fixed      reason
============== ================================ ========== ================================
link write     4 cycles                         4          every reader slot keeps an idle
                                                           cycle
spill          4 cycles                         4          a full cache stops the reader on
                                                           that pair, and a link write
                                                           leaves the other cycle of the
                                                           slot, since the link port holds
                                                           one request
reclaim step   4 cycles, and 4 more for each    2,052      a reader slot is lost only to a
               link write or spill of its pair             user above it
               in the wait
refill         4 cycles, and 4 more for each    3,076      as for the reclaim step
               link write, spill or reclaim
               step of its pair in the wait
============== ================================ ========== ================================

Any fixed-priority choice meets the relative bounds, so they cannot show a
user that starves. The fixed bounds count the grants above a user that one
wait can contain. While the reader streams the cells of one pair and the
writer takes none from it, each read fills the cache to four and the spill
takes the slot's idle cycle, but the reader can return at most the 256 cells
of the pair, so at most 256 spills fall in one wait. A link write joins a cell
of the pair that is in a chain, which gives at most 256 more. A reclaim step
therefore waits at most 4 + 4 x 512 = 2,052 cycles. A refill can also lose
its cycles to a reclaim step for each of the 256 cells, which gives
4 + 4 x 768 = 3,076 cycles. The slot holds only after a ``div_sync`` move, so
held cycles add little in practice.

A refill is never granted into a cache that holds four cells, and no cache
holds more than four. The cells of each pair are conserved: its cache, its
list, the cells with the writer (taken and not yet committed) and the cells in
chains, including the one held by the reclaim walker, add up to 256 in every
cycle, with a list update still pending after a spill or refill counted.

The buffer unit testbench of release 1.3 asserts each bound in every cycle
(``make buffer-unit ECO=eco2``, ``+test=moves`` and ``+test=random``), and
checks the caches and the conservation of cells in every cycle as well. Its
drain case reads a full pair out with a reclaim step and a refill pending and
the writer idle on that pair, and the reclaim step waits 930 cycles behind 232
spills there. The longest waits are given in record ECO 2 buffer unit.

Pointer entry
-------------

A pointer entry holds the next cell of a chain or free list, the fill of the
cell and two flags. The bit layout is given in this register-level table.

======== ========= ==============================================
bits     field     meaning
======== ========= ==============================================
31 to 23 next      next cell of the chain, or next free cell
22 to 17 fill      bytes in the cell minus one
16       eof       last cell of a frame
15       abort     last cell of a frame in cut-through that failed
14 to 0  reserved  0
======== ========= ==============================================

Completion queue entry
----------------------

An entry holds one queued frame. The bit layout is given in this
register-level table.

======== =========== ==========================================
bits     field       meaning
======== =========== ==========================================
27       cut_through frame is read while it is written
26 to 17 pw          pseudowire index
16 to 8  head        first cell of the frame
7 to 0   reserved    0
======== =========== ==========================================

Context
-------

A context holds the expected sequence number, the partial frame (head, tail
and fill of the last cell) and eight slots, each with a valid bit, the
fragment field, and the head, tail and fill of one held packet. A held packet
goes to the slot given by the low three bits of its sequence number, less one
for a number that lies past 65,535 from the expected number, because 0 is not
sent in sequence. As the expected number passes 65,535 the update turns the
slots by one, so a held number is then found at its own low three bits. The 256
bits are spread over the four register files, 64 bits in each. The bit layout
is given in the interface specification, section Context words. The fields
fill the 256 bits exactly (16 + 24 + 8 x 27).

Pseudowire tables
-----------------

The RX and TX fields sit in separate macros, and the fragmenter and the
reassembly do not meet on a memory. In each table, pw[9] selects the macro,
pw[8:1] the row and pw[0] the half of the 64-bit row. Every write is a
read-modify-write of the row, because the macros have no write mask. After
the core reset each owner writes all 256 rows of its two macros with 0, in
256 cycles.

The RX table (pwfr_rx_table) serves three users. A lookup read for a packet
whose pseudowire has no context and no packet in flight always takes its
cycle. Write-backs of closing contexts and AHB accesses take turns between
lookups. A write-back reads the row, merges the expected field and writes it
back, two port cycles, and an AHB write does the same with the whole entry.
A write-back queued behind another starts in that one's write cycle, so
write-backs can follow each other every three cycles. AHB accesses start only
from the idle state. The reserved bits 30 to 24 of an AHB write are cleared
before the row is written.
A packet takes at least one PSN beat, two clk_core cycles at the port rate,
and causes at most one lookup, so the other users find a free cycle at least
every other cycle in steady traffic.

The TX table takes a lookup at each AC frame's sop and one write-back for each
frame that is not dropped. A write-back that meets a lookup on its macro gives
way once and is stored in the next cycle, so the next frame's sop lookup is
not refused. An AHB access takes any cycle in which the macros are free and no
write-back follows. The reserved bits 30 to 28 of an AHB write are cleared
before the row is written. A lookup arriving in the store cycle of an
AHB write waits one cycle. An access that has waited 8 cycles holds off
lookups until it is taken.


Clocks
======

clk_core comes from the chip PLL at 1.0625 GHz and is constrained with a period
of 941 ps. clk_psn and clk_ac are generated on the block. hclk is the fabric
clock, asynchronous to the others.

Dividers
--------

Each divider is a clock gate on clk_core whose enable is decoded from a
two-bit phase counter. clk_psn passes one clk_core pulse in two and clk_ac one
in four, and both rise together with a clk_core edge. In the SDC they are
generated clocks on the output pin of their gate, with ``-edges {1 2 5}`` and
``-edges {1 2 9}`` of clk_core. Their high phase is one clk_core high phase,
470 ps.

The phase counter is clocked from the free clk_core branch and has no reset.
Only ``div_sync`` loads it, so the divided clocks run through all resets and
keep the phase of the neighbours. ``div_sync`` enters a register on the same
branch. The clk_psn enable is never high in two cycles in a row, and a
two-bit count of the cycles since the last clk_ac pulse holds back a clk_ac
pulse that would come less than four cycles after the previous one. The
timing seen at the ports is given in the interface specification, section
Divider alignment.

Two gates on each branch
------------------------

Each register branch of the three synchronous clocks sits behind exactly two
clock gates of the same cell (ICGx2 behind pwfr_clock_gate), counted from the
clk_core root, so that both sides of each crossing start with the same
delay and the tree builder can balance them to the insertion targets.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - branch
     - first gate
     - second gate
     - registers
   * - clk_core_free
     - always open (u_core_div)
     - always open (u_core_free)
     - divider phase, reset synchronizers and core reset, ``core_ready``,
       idle gate enables, AHB request synchronizer, buffer slot counter
   * - clk_core_gated
     - always open (u_core_div)
     - core idle gate (u_core_idle)
     - all other clk_core registers
   * - clk_psn_free
     - clk_psn divider (u_psn_div)
     - always open (u_psn_free)
     - PSN reset synchronizer, PSN idle gate enable
   * - clk_psn_gated
     - clk_psn divider (u_psn_div)
     - PSN idle gate (u_psn_idle)
     - PSN port registers and gearbox entries
   * - clk_ac_free
     - clk_ac divider (u_ac_div)
     - always open (u_ac_free)
     - AC reset synchronizer, AC idle gate enable
   * - clk_ac_gated
     - clk_ac divider (u_ac_div)
     - AC idle gate (u_ac_idle)
     - AC port registers and gearbox entries

The enable of an always-open gate comes from a register (``open_enable``),
not from a tie, because static timing passes no clock through a gate whose
enable is a constant. That register is clocked from the clk_core port ahead
of all gates, loads 1 on each edge and has no reset. Whatever value it powers
up with, it holds 1 after the first edge and cannot stop its clock. It is
kept out of the scan chains for the same reason.

Synthesis is run without clock-gate inference, so the idle gates are the only
gates below the dividers.

Idle gates
----------

Each idle gate stands in parallel with the always-open gate of its branch and
behind the same first gate. Its enable is an awake register on the matching
free branch (``core_awake_q``, ``psn_awake_q`` and ``ac_awake_q`` in
pwfr_clock_reset). An ICG samples its enable while its clock input is low, so
a gated branch passes the edge after the one at which its awake register
was set. The buffer manager's two-bit slot counter stays on the free branch,
because the slot phase must not slip against clk_psn and clk_ac while the
core sleeps. The divider registers stay on the free branch as well, so the
divided clocks keep their phase through any sleep.

Every unit on a gated clock reports a registered ``busy``. It is high while
the unit holds anything whose state can change without a new input, as listed
below. The top level ORs the eight flags into ``core_busy``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - busy while
   * - PSN and AC receive ports
     - an entry is written and not yet read, a core beat is waiting, a frame
       is open towards the core, or a cut frame is still to be closed
   * - PSN and AC transmit ports
     - an entry is open or full, a port beat waits for ready, or a frame is
       being sent or cut on the port
   * - fragmenter
     - the init walk runs, a beat is queued, a lookup, plan or descriptor is
       pending, the emitter is inside a frame, a PSN beat waits, or a table
       access is open
   * - reassembly
     - the init walk runs, a beat or packet is in the strip, admission or
       context stages, a write-back or chain operation is queued, or a
       context is open or closing (which covers every armed timer)
   * - buffer manager
     - the free-list walk runs, a beat, stash, link or reclaim is pending, a
       cache needs a refill or spill, the completion queue is not empty, the
       reader or realigner holds a frame, or fewer than all cells are free
   * - registers
     - an access is between request and the fall of its acknowledge, or a
       counter event arrives

The core requests its clock on ``core_busy``, on the AHB request after its
two-flop synchronizer, while ``core_ready`` is 0 (init walk) and from the
first synchronized edge of a core reset until the core port would open
again. A four-bit hold-off keeps the request for 8 further clk_core cycles.
This covers the one-cycle lag of the registered flags at a hand-over from one
unit to the next. The PSN side is awake on ``psn_rx_valid``, during its own
reset and while the core request or its hold-off is on. The AC side follows
the same rule with ``ac_rx_valid``. ``core_awake_q`` is set by the core
request, the hold-off or either port-side awake register, so the core runs at
every port edge that can move a beat. The port sides follow the core's
request, not ``core_awake_q``, because each side following the other's awake
register would keep both awake for good.

A reset of any domain sets its awake register from the synchronizer's second
flop, at the edge at which ``port_open`` falls. The gated logic therefore
sees ``port_open`` and the reset at the same edges as on a free clock. The
domain stays awake until ``port_open`` has risen again, and the init walk
holds the core awake until ``core_ready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event while all three sides sleep
     - clk_core edges until the first gated edge
   * - ``psn_rx_valid`` sampled high at a clk_psn edge
     - PSN 2 (the next clk_psn edge), core 2
   * - ``ac_rx_valid`` sampled high at a clk_ac edge
     - AC 4 (the next clk_ac edge), core 2
   * - AHB request raised on hclk
     - core 2 after the synchronizer output rises, which takes 2 or 3 edges

The first beat offered to a sleeping receive port is taken at the next edge
of its clock, because the port's ready output is its ready register ANDed
with the awake register. The core and the port side start at the same edge,
so the core side sees the beat at the same clk_core edge as with free clocks.
Latency counted from the accepting clk_psn edge does not change. When the
core requests its clock, the PSN awake register follows within 2 clk_core
cycles and the AC one within 4, and the gated branch passes its next edge.
A transmit gearbox keeps a beat written while its port side is still waking,
so this costs latency at most, and the first beat towards a transmit port
leaves the core well after that in every path.

In the testbench's idle run (``+test=idle``) the core branch passed 12 of the
2,999 clk_core edges between the two idle figures, the PSN branch 5 of 1,500
and the AC branch 3 of 750. All of them fall at the start of the window, as
the tail of the last register access: the busy flag, the hold-off and the
awake registers.

The idle-power check (``make idle-power``) simulates the testbench's idle and
workload runs on the routed netlist and divides the standard-cell power at TT
in the idle window by that in the last workload window. The target is 15%. On
release 1.0 the windows were 845.3 to 3,667.5 ns and 21,435.5 to 23,693.1 ns,
with 100.0% of pins annotated (run Release 1.0 sign-off).

============ ======================= ======= ===========================
layout       idle, workload (mW)     ratio   run
============ ======================= ======= ===========================
release 1.0  0.713, 60.219           1.2%    Release 1.0 sign-off
release 1.1  0.718, 60.225           1.2%    Release 1.1 sign-off
============ ======================= ======= ===========================

The release 1.1 figures come from the released testbench's idle and workload
runs on the ECO netlist, because the patched testbench's workload is four
times longer at gate level.

Test clock
----------

In ``test_mode`` the test enables of all gates are high and the gates pass
clk_core, and a clock mux (pwfr_clock_mux) puts clk_core on the hclk tree.
One clock then reaches all flip-flops in shift mode. The ``hclk`` port is not
used in ``test_mode``. The testbench's tables run reads two registers in
``test_mode`` with ``hclk`` held high and the AHB inputs driven on clk_core.

Clock tree targets
------------------

The insertion delay is measured from the clk_core port, through the gates, to
the register clock pins. The targets are 350 ps for clk_core and 420 ps for
the divided clocks. Skew is held to 80 ps within each domain and between
clk_core and the divided clocks at crossing registers. The plan allowed about
35 ps at SS for a root buffer and about 140 um of wire from the north edge to
the centre, about 100 ps for the two gates and about 200 ps for five buffer
levels to about 23,000 sinks, about 335 ps for each branch.

The six gates of the first and second levels and the enable register of the
always-open gates are placed, fixed, at the free sites nearest the core's
centre before global placement. Left to the placer, the clk_psn gates went to
the west edge and the clk_ac gates to the east edge, and the clk_core net took
three buffer levels (105 ps) ahead of the gates. The first routed layout then
reached 363.9 ps on clk_core at SS with 81.4 ps of spread, derates included
(run Clock roots, shift hold and the routed ECO). The tree is built of SLVT
BUFx12 leaves with BUFx16f and BUFx24 above them, aimed at 50 ps of slew, and
each memory clock pin has a leaf buffer of its own (run First clock tree).
These buffers are the only SLVT cells.

``make clock-tree`` measures the built tree with propagated clocks and
extracted wires, with the OCV derates taken off. On the release 1.0 layout it
gave these figures at SS (run Release 1.0 sign-off), and it passed at SS, TT
and FF (run Release 1.1 sign-off).

=============================== ================= ========== ==========
clock                           earliest to       spread     target
                                latest pin
=============================== ================= ========== ==========
clk_core                        281.4 to 324.6 ps 43.2 ps    350, 80 ps
clk_psn                         295.3 to 320.5 ps 25.2 ps    420, 80 ps
clk_ac                          286.3 to 313.8 ps 27.5 ps    420, 80 ps
crossings, clk_core and clk_psn                   38.3 ps    80 ps
crossings, clk_core and clk_ac                    28.9 ps    80 ps
=============================== ================= ========== ==========

Release 1.1 keeps the tree, and ``make clock-tree ECO=eco1`` gave the same
figures at SS, TT and FF (run Release 1.1 sign-off). The sign-off command's
clocks check passed on both layouts. The other measures of insertion delay,
and what the timing models carry, are given in the integration notes, section
Clocks and resets.


Resets
======

Each reset input enters a synchronizer (pwfr_reset_sync) in its domain, and
both assertion and release are synchronous. ``rst_psn_n`` and ``rst_ac_n``
are each ANDed with ``rst_core_n`` ahead of their synchronizers. The
synchronizers are the only flip-flops that sample an asynchronous reset
input. All other flip-flops have a synchronous reset or none and map to scan
flops.

A synchronizer has five flip-flops on its domain's free clock: two that
sample the input, a delay flop, the registered reset and the registered
``port_open``. Counted in edges of the domain's clock from the first edge
after the input falls, ``port_open`` falls after the third edge and the reset
rises after the fourth. After the input rises, the reset falls after the
fourth edge and ``port_open`` rises after the fifth. An input that changes in
the setup window of the first edge adds one edge to each step. Port ready and
valid registers are cleared by the reset and loaded with ``port_open`` ANDed
with their own condition, so they fall at the first edge after ``port_open``
falls, which is the edge at which the reset rises. A port therefore closes
before the logic behind it is reset and opens after that logic is out of
reset, and its outputs change only on edges of its clock. An asynchronous
assertion could instead change them just before a running neighbour's edge.

The core logic lies behind all four stream ports. Its reset is a register
that rises only when the core synchronizer's reset is high and both the PSN
and the AC ``port_open`` are low, and falls with the core synchronizer's
reset. The clk_ac synchronizer can take four clk_ac cycles, 16 clk_core
cycles, to close its port, and without this wait the core could enter reset
while the AC receive port still accepted a transfer. On release the core
logic leaves reset first, the divided port logic follows, and the receive
ports open only once ``core_ready`` is 1.

The AHB slave has a separate reset, ``hresetn``, through its own
synchronizer on the hclk tree. The core side of the handshake
(pwfr_registers) is reset with the core logic and acknowledges nothing while
in reset, so an access waits for it. The hclk side samples the core side's
acknowledge and a busy level through pwfr_sync_bit. The busy level stays
high from the core's first sight of a request until that request has been
withdrawn, so after ``hresetn`` the slave starts no new access while the core
is still completing one that the reset cut off.

What each reset clears on its own, and what is seen at the ports meanwhile,
is listed in the interface specification, section Resets.

Initialisation
--------------

After the core reset falls, each unit that owns a memory initialises it and
raises its ``init_done``. The pseudowire tables are written with 0, which is a
disabled pseudowire with no fragmentation, the longest timeout and sequence
number 0, in 256 cycles. The free lists are threaded through the pointer
memories in 263 cycles. ``core_ready``, the registered AND of the three
``init_done`` signals, then rises. Until then the receive ports stay closed
and AHB table accesses wait, so an access made in the first cycle after a
reset is carried out on the initialised table. The contexts and the
completion queue need no walk, because their valid state is in reset
flip-flops.

Minimum lengths
---------------

``rst_core_n`` has the longest sequence. The AC port closes at most four
clk_ac periods, 16 clk_core cycles, after the input falls, and the core reset
rises one clk_core cycle later. The core synchronizer releases four or five
clk_core cycles after the input rises, and the core reset falls with it. For
the core reset to be seen for at least one edge the input must stay low for
about 14 clk_core cycles. The clk_ac synchronizer must also sample the input
cleanly at least once, or the AC port never closes and the core is not reset
at all, which needs more than two clk_ac periods plus one for a metastable
sample, 12 clk_core cycles. The minimum of 32 clk_core cycles (8 clk_ac
cycles) leaves about 18 cycles of margin over the longer of the two.
``rst_psn_n`` and ``rst_ac_n`` need more than 3 periods of their clocks (6
and 12 clk_core cycles) and are given the same 32 clk_core cycles.
``hresetn`` needs more than 3 hclk periods, and the AHB handshake needs it to
last at least 2, so it is given 4. The figures are listed in the interface
specification, section Resets.


Modes and test
==============

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 by case analysis, and the scan clock runs at 100 MHz
(10 ns) on the ``clk_core`` port and reaches all flip-flops through the open
gates and the hclk mux. In shift all ports have 3.0 ns input and output delay
on the scan clock.

Plain flip-flops are replaced by scan flip-flops after the floorplan, and 16
chains are stitched by location after global placement, from ``scan_in[i]``
to ``scan_out[i]``. These flip-flops stay out of the chains:

* the four reset synchronizers (five flip-flops each in the RTL; synthesis
  removes the unused port flip-flop of the core and hclk ones), which must
  keep releasing the logic while the chains shift,
* the enable register of the always-open gates, which would stop its clock if
  a 0 were shifted into it.

The routed layout of the RTL with the findings F1 to F3 of the design review
fixed has 22,573 scan flip-flops in chains of 1,410 or 1,411, 0.07% apart, so
a pattern load takes 1,411 shift cycles, 14.1 us. The scan shift simulation (``make scan-sim``) shifts a pseudo-random
pattern through all 16 chains of the routed netlist and checks each scan
output against its input delayed by the traced chain length: it passes. Scan
shift overwrites the divider phase counter, which is in the chains. A
``div_sync`` pulse is required after test mode before ``rst_core_n`` is
released. The scan outputs are tied low in the RTL and driven by the chains
only in the placed netlist.

The divider phase counter, the synchronizers and the always-open enable
register have no reset. The four-state simulation (``make xcheck``) starts
from unknown values, holds every reset for its minimum length with a
``div_sync`` pulse during reset, and checks that no control output is unknown
afterwards. It passes on the RTL and the routed netlist. It first failed on
the AHB slave's early-transfer state, which had no reset anchor (design
review I15): the slave now clears its handshake after three reset cycles in
a row with no transfer.

Model checking
==============

The ordering rules of the reassembly (sequence window, slots, joins, timeout,
resynchronisation and the buffer rules) and the two single-cycle loops (the
context read-modify-write with forwarding, and the free-list handoff between
the reader and the writer) are model-checked in Murphi before their RTL. The
models check that each cell has one owner at a time, that frames are
delivered whole and in sequence order, and that no state deadlocks. Their
sizes, what they leave out, their counterexamples and the bench cases that
replay them are given in the protocol models document. Two counterexamples
showed holes in the rules (design review, findings M1 and M2). The RTL closed
both after the freeze, with the fixes of findings F2 and F3, and the bench
notes that replay them pass on the released RTL (run Closure of the review
findings).


Rates and budgets
=================

The timing figures below use ASAP7 LVT flip-flops at SS (0.63 V, 100 C) and
the abstract SRAM models, whose timing is the same at all corners. Figures
that rest on the SRAM models are estimates.

============================================ =======
item                                         value
============================================ =======
flip-flop clock to output (DFFHQNx1)         80 ps
flip-flop setup                              25 ps
SRAM clock to read data                      218 ps
SRAM input setup and hold                    50 ps
skew allowance                               80 ps
OCV on clock paths, 5% of 2 x 350 ps         35 ps
============================================ =======

Beat rates
----------

=========== ======= ============ =========== =========================
interface   width   clock        beats/s     rate
=========== ======= ============ =========== =========================
PSN         512     531.25 MHz   531.25 M    512 x 531.25 M = 272 Gb/s
core        256     1,062.5 MHz  1,062.5 M   256 x 1,062.5 M = 272 Gb/s
AC          1,024   265.625 MHz  265.625 M   1,024 x 265.625 M = 272 Gb/s
=========== ======= ============ =========== =========================

The three rates are equal, so the core has no headroom over the ports. The
8-byte header makes the PSN ports the limit in both directions. A payload of
128\ *k* - 8 bytes is a PSN packet of 2\ *k* full beats and an AC frame of *k*
beats, both 4\ *k* clk_core cycles, and both ports run full. A fragment size of
64\ *j* - 8 bytes gives PSN packets of *j* full beats. The buffer writer needs
at most one row a cycle, because a packet of P payload bytes takes
ceil(P / 64) slots of two cycles and arrives in ceil((P + 8) / 64) PSN beats of
two cycles. The reader reads the same cells in the same number of slots
while every chain alternates between the pairs.

Some traffic is taken at a lower rate, which the requirements allow. Each
link that does not alternate (see `Slots`_) costs the reader a slot. Frames of
two 56-byte fragments, sent as the first fragments of four pseudowires
followed by their last fragments, have one such link each and fill the
completion queue, so PSN ingress falls to two thirds of the full rate,
182 Gb/s at 941 ps and 215 Gb/s at 799 ps. Stored frames of a few one-cell
fragments fall short even where their chains alternate. Two-fragment frames
of one pseudowire sent back to back gave 218 Gb/s at 941 ps and 256 Gb/s at
799 ps, and three-fragment frames 204 Gb/s at 941 ps. One-beat packets of
pseudowires that have no context are taken on average in at least one of every
two clk_psn cycles, whether they belong to one pseudowire or to several, less
one packet for each AHB access to the RX table. These are runts, packets
behind the window, packets of a disabled pseudowire and middle or last
fragments with no frame open, and all of them are dropped. Each of them takes
a lookup and a write-back of its expected number in the RX table. A write-back
takes three clk_core cycles and one more for each lookup in its read or write
cycle, so the table needs at most four clk_core cycles, two clk_psn cycles,
for each packet. An AHB access takes the table for three cycles in the same way.

Port windows
------------

The port delays count from the mean clock arrival at the port registers. The
window left inside the block is the period less the external delay and the
setup uncertainty.

=========== ======== ========= =========== ===============================
ports       period   external  uncertainty window
=========== ======== ========= =========== ===============================
PSN         1,882 ps 750 ps    56.5 ps     1,882 - 750 - 56.5 = 1,075.5 ps
AC          3,764 ps 1,880 ps  113 ps      3,764 - 1,880 - 113 = 1,771 ps
AHB         4,000 ps 1,800 ps  120 ps      4,000 - 1,800 - 120 = 2,080 ps
div_sync    941 ps   420 ps    28.3 ps     941 - 420 - 28.3 = 492.7 ps
shift       10 ns    3.0 ns    300 ps      10 - 3.0 - 0.3 = 6.7 ns
=========== ======== ========= =========== ===============================

Each stream port bit goes straight to or from a port register placed next to
its pin. A port buffer, some wire and the register setup take about 100 to
150 ps, which leaves more than 900 ps of each window. With a minimum external
delay of 0, input ports need hold buffers for the skew between the mean and
the actual clock arrival.

Gearbox crossings
-----------------

A crossing between clk_core and a divided clock is timed from a clk_core edge
to the next edge of the other clock, one clk_core period, with the capturing
clock's uncertainty. What remains for logic and wire is

    941 - uncertainty - 80 (skew) - 35 (OCV) - 80 (clock to output) - 25 (setup),

which the 5% data-path derate reduces further.

==================== ============ ================ ==============
path                 uncertainty  logic and wire   after derate
==================== ============ ================ ==============
clk_core to clk_psn  56.5 ps      664.5 ps         633 ps
clk_psn to clk_core  28.3 ps      692.7 ps         660 ps
clk_core to clk_ac   113 ps       608 ps           579 ps
clk_ac to clk_core   28.3 ps      692.7 ps         660 ps
==================== ============ ================ ==============

A gearbox crossing needs a multiplexer of two or four inputs and its select,
four to six gate levels, and each crossing keeps more than half its budget.

SRAM paths
----------

An SRAM read to a clk_core register leaves
941 - 28.3 - 80 - 35 - 218 - 25 = 554.7 ps, or 528 ps after derating, for the
read multiplexers and wire. A register to an SRAM input leaves
941 - 28.3 - 80 - 35 - 80 - 50 = 667.7 ps, or 636 ps. Read data from the banks
and register files is registered right after the multiplexer that picks the
bank, and neither path carries further logic.

First-beat latency
------------------

The latency of an unfragmented frame on an idle engine with ``ac_tx_ready``
high is counted in clk_core cycles from the clk_psn edge that accepts the
first PSN beat (time 0) to the clk_ac edge that transfers the first AC beat.
The first AC beat carries payload bytes 0 to 127, which are PSN bytes 8 to 135
and end in the third PSN beat. The frame passes these registers in order:

#. the PSN receive entry (clk_psn) and the gearbox's core beat register,
#. the header strip's hold register and output stage,
#. the admission stages S1, S2 and S3 and the skid register to the writer,
#. the writer's input queue and the bank write that commits the first cell,
#. the cut-through push, which goes to an idle reader in the cycle of the
   writer's first-cell report when nothing waits ahead of it,
#. the reader's cell read in its next slot and the three-cell queue,
#. the realigner's rotate, merge and output registers,
#. the AC transmit entry, loaded straight into the port register at the
   clk_ac edge that completes it, and the transfer at the next clk_ac edge.

The testbench's latency run (``+test=latency``) sends 11 frames of 60 to
1,528 bytes with the first PSN beat at each of two clk_ac phases, after a
core reset released at each of the four clk_core phases of a clk_ac period,
and measured 24 cycles at worst, against the limit of 26. A frame that reaches a
sleeping port waits one clk_psn cycle for its first beat to be taken, which
is before time 0 and is not counted. The figure is 24 with and without idle
gates. Frames of 60 and 64
bytes took 20 cycles, and longer frames 24 or 22 depending on the phase. The
plan's budget of 19 cycles did not count the admission stages and the
writer's queue. The first integrated RTL took 28 cycles. The same-cycle push
of step 5 and the direct port-register load of step 8 brought it to 24.


Floorplan
=========

Outline
-------

The outline was derived from the synthesized netlist up to the RTL freeze and
is fixed since then: the flow is given the core of 218.862 by 273.51 um, so
that a later RTL change moves the utilization and not the die. The die, with
its margins, is 221.022 by 275.67 um (60,929 um2, within the limit of
61,400 um2). The derivation below is how the frozen size was found,
and the flow still applies it when no frozen size is given. The cell area
is increased by the growth of each flip-flop to its scan twin and by
an allowance of 12% for hold, port, tree and repair buffers, the macros are
added, and the sum is divided by the utilization of 54%. The core is a
rectangle 1.25 times as tall as it is wide, rounded to whole sites and rows,
with a margin of 1.08 um to the die edge on each side. The allowance is the
growth measured from the scan netlist to the routed layout (11.7% on the first
routed layout), so the routed utilization lands on the target.

================================================ ==========================
item                                             value
================================================ ==========================
8 fakeram_256x128, 16.72 x 84.00 um              11,235.8 um2
4 fakeram_256x64, 16.72 x 42.00 um               2,809.0 um2
2 fakeram7_256x32, 8.36 x 42.00 um               702.2 um2
1 fakeram7_64x28, 14.63 x 6.00 um                87.8 um2
4 fakeregfile_64x64, 8.36 x 28.00 um             936.3 um2
macros                                           15,771.1 um2
standard cells after synthesis                   13,150.6 um2
growth to scan flip-flops                        1,638.7 um2
expected cells, (13,150.6 + 1,638.7) x 1.12      16,564.0 um2
core area, (16,564.0 + 15,771.1) / 0.54          59,880 um2
core width, sqrt(59,880 / 1.25), on sites        218.862 um
core height, 1.25 x width, on rows               273.510 um
die, with the margins                            221.022 x 275.670 um
================================================ ==========================

These figures are from the synthesis of the frozen RTL (commit ``e77cd66``).
The routed layout of that RTL took 54.41% of the core with its macros (run
Sign-off from a clean checkout). The released layout, with the findings F1 to
F3 fixed, takes 54.56% on the same core (run Release 1.0 sign-off). The plan
expected 5,702 um2 of cells and a core of 178.4 by 223.0 um.

Size
----

The first synthesis of the whole RTL gave 88,551 cells with 23,342
registers, and placement 101,669 cells. After the reassembly timing changes
placement gave 103,130 cells. The released RTL gives 87,536 cells after
synthesis and 113,359 in the routed release 1.0 layout, and the ECO of
release 1.1 brings the layout to 113,376 (run Release 1.1 sign-off). The plan
had estimated 37,000 cells after synthesis and 50,000 to 56,000 after
placement. Registers by unit, from the first synthesized netlist:

==================================== ==========
unit                                 registers
==================================== ==========
reassembly                           6,592
buffer manager and egress reader     3,683
AC receive port                      3,475
AC transmit port                     3,141
fragmenter                           2,117
PSN receive port                     1,840
PSN transmit port                    1,571
registers and counters               808
AHB slave                            87
clocks and resets                    27
total                                23,342
==================================== ==========

The port registers and gearboxes take 10,027 registers, twice the 5,000 of
the plan, because each receive side had three full-width entries and each
transmit side two. The PSN receive and transmit sides have since lost one
512-bit entry each (1,039 registers), at unchanged port rate, and now hold
1,322 and 1,050 registers. The AC sides keep theirs, because removing an
entry on either side cost port beats in the sustained workload.

The bank count was not chosen by cell count. Two banks halve the reader's
rate and miss the first-beat latency, and six would need a 10-bit cell index,
so ``NUM_BANKS`` = 4 is the only value that keeps one beat per cycle in both
directions, and the only one the buffer manager accepts.

Macro placement
---------------

The placement script finds the macros by master name, tells the TX tables
from the RX tables by the port (``ac_rx`` or ``psn_rx``) nearest in their
fan-in, and places them by these rules, measured from the core's lower left
corner:

* The RX tables and the four context files stand in one column on the west,
  20 um from the west edge, RX tables at the bottom, all in R0.
* The payload array stands flush with the south edge, 8 um east of that
  column. Each bank pair is a block of two by two macros around a vertical
  channel 12 um wide. The even bank is on the west of the channel, mirrored
  (MY) so that its pins face east, and the odd bank is on the east in R0,
  with its pins facing west. The wrapper's ``u_high`` macro is in the lower
  row and ``u_low`` above it. The pairs are 8 um apart.
* Each pair's pointer memory stands at the top of its channel, centred on it,
  and the completion queue stands beside pointer memory 0.
* The TX tables stand flush with the north edge, east of pointer memory 1, in
  R0.
* Each macro has a halo of 2 um, so neighbouring macros are 4 um apart.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12

   * - macros
     - lower left (x, y) in um
     - orient.
   * - RX table 0 and 1
     - (19.98, 0.00), (19.98, 45.90)
     - R0
   * - contexts 0 to 3
     - (19.98, 92.07), (19.98, 123.93), (19.98, 156.06), (19.98, 187.92)
     - R0
   * - pair 0 even bank, u_high and u_low
     - (44.71, 0.00), (44.71, 88.02)
     - MY
   * - pair 0 odd bank, u_high and u_low
     - (73.44, 0.00), (73.44, 88.02)
     - R0
   * - pair 1 even bank, u_high and u_low
     - (98.17, 0.00), (98.17, 88.02)
     - MY
   * - pair 1 odd bank, u_high and u_low
     - (126.90, 0.00), (126.90, 88.02)
     - R0
   * - pointer memory 0 and 1
     - (63.23, 176.04), (116.69, 176.04)
     - R0
   * - completion queue
     - (75.60, 176.04)
     - R0
   * - TX table 0 and 1
     - (129.06, 242.19), (149.80, 242.19)
     - R0

The coordinates are from a placement on the 227.50 by 284.31 um core that
the flow derived from the netlist before the outline was frozen. The TX
tables stand against the north edge, so their y coordinate moves with the
outline. On that core the payload array spans x = 44.71 to 143.62 um and
y = 0 to 172.02 um, and the TX tables end 61 um from the east edge. East of
the array and of the TX tables lies the area for the AC ports, the egress
reader and the fragmenter. The west column leaves a strip of 20 um for the
PSN port logic.

From release 1.3 the 1.25 GHz grade turns pair 0's pointer memory to MY in
the same place (``flow/fast_macros.tcl``), so that its pins face its write
data's logic to the east (see `Release 1.3: the buffer writer after a gap
(ECO 2)`_). The releases at 1.0625 GHz keep the table above.

Pins
----

Each edge's pins are spread evenly along the whole edge in the order of the
pin-order files, and alternate between two layers.

============ ============================== ====== ============== ===========
edge         group, from the first corner   pins   layers         pitch
============ ============================== ====== ============== ===========
west         ``psn_rx_*`` from the south,   1,046  M4, M6         0.272 um
             then ``psn_tx_*``
east         ``ac_tx_*`` from the south,    2,106  M4, M6         0.135 um
             then ``ac_rx_*``
north        AHB, clocks, resets, div_sync, 138    M5, M7         1.649 um
             test, from the west
south        none
============ ============================== ====== ============== ===========

Each bus is placed in bit order, with its control pins at the end nearer the
middle of the edge. Along the north edge, from west to east: ``rst_psn_n``,
``hresetn``, the AHB pins, ``hclk``, ``clk_core``, ``div_sync``,
``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
``rst_ac_n``.

Power grid
----------

Signals are routed on M2 to M7. M8 and M9 carry only power.

=========== ========== ========== ================ ===============================
layer       direction  width      pitch, each net  use
=========== ========== ========== ================ ===============================
M1, M2      horizontal 0.018 um   0.54 um          standard-cell rails
M5          vertical   0.12 um    5.4 um           straps, 2.7 um over macros
M6          horizontal 0.288 um   5.4 um           straps
M7          vertical   0.544 um   10.8 um          straps
M8          horizontal 1.6 um     21.6 um          mesh
M9          vertical   1.6 um     21.6 um          mesh, block power pins
=========== ========== ========== ================ ===============================

The M9 straps are the block's power pins. Over each macro the M5 straps at
2.7 um connect the macro's M4 supply pins up to M6. The vias between M6 and
M7 and between M8 and M9 are placed at cut pitches of 0.078 um and 0.114 um
to keep the via spacing rules between wide straps.

The static drop was estimated for the planned grid with the macros at their
stated power (8 x 4 mW + 4 x 4 mW + 7 x 1.5 mW = 58.5 mW) and about 20 mW
for the standard cells, about 112 mA at 0.7 V. The block is one level, and
its whole budget of 3% per rail, 21 mV, applies from its M9 pins to the cell
rails. The standard-cell figures assume twice the average power density,
4 uW/um2.

=================================================== ============
part of the path                                    drop
=================================================== ============
M1 and M2 rails between stacks 12 um apart          1.6 mV
via stack M2 to M9, 37 uA, about 81 ohm             3.0 mV
M5 strap over a payload macro, 12 um segments       0.3 mV
via stack M5 to M8 over a macro                     1.4 mV
M8 and M9 straps                                    below 0.5 mV
worst path                                          about 5 mV
=================================================== ============

The built grid has straps on M5 to M7 that the plan did not have, which
shorten the rail segments, and sparser M8 and M9 straps, which lengthen the
mesh paths. The estimate has not been redone for it. The sign-off command's
analysis of the routed layout, fed at the M9 straps, gives 2.78% (19.5 mV)
at 169.9 mW, of which the macros take 124.9 mW, in the run of record Closure of
the review findings. That is four times the estimate above, because the
standard cells take about 45 mW rather than 20, and because the analysis
counts the macros twice. For each macro it adds the stated figure (4 or
1.5 mW, 58.5 mW in all) to the power that the macro's Liberty view gives at
the workload's activity, so the macros draw 124.9 mW in the analysis against
the 58.5 mW stated. The analysed drop is therefore an upper bound, and the
grid is not changed for it.


Release 1.1: slot realignment (ECO 1)
=====================================

Release 1.0 is commit ``51a1680``. Release 1.1 changes only the next state of
the buffer manager's slot counter (see `Slots`_), as a functional ECO on the
routed release 1.0 layout. The released RTL and its scripts stay as they are,
so that make still builds release 1.0. The RTL and testbench changes stand as
patches in ``eco/``, which make applies to a copy under ``build/eco1/src``.

Layout change
-------------

The counter's two flip-flops, the divider phase register and the core reset
register stay where they are. Only the logic between them and the counter's
D inputs changes. The synthesized patched RTL gives each bit's next-state
cone, which replaces the old cone in the routed database. The new cells are
placed in free sites beside the counter, the cells that no longer drive
anything are removed, and the changed nets are routed incrementally. No
register is added, so the clock tree and the scan chains are untouched. The
plan counted two to four new logic cells, two or three removed ones and about
ten changed nets, and the bounds below leave room for hold buffers, for the
fillers that give way to the new cells and for neighbouring wires that the
router moves.

============================= ======= =============================================
ECO figure                    bound   covers
============================= ======= =============================================
cells added                   40      the new cone, hold buffers, fillers put back
cells removed                 30      the old cone and the fillers that give way
cells moved                   0       every released cell keeps its place
nets re-routed                200     the counter's nets and the wires moved for them
============================= ======= =============================================

The sign-off configuration of the ECO level takes the routed release 1.0
layout as its frozen start, and holds the ports, pins, pin order, outline
and clock tree to it. Its frozen check passed on the ECO layout (run Release
1.1 sign-off).

The hold's final rule reads the writer's and the admission stage's
registers as well (see `Slots`_), so its cones are larger than the plan
counted. The ECO added 20 cells, removed 3, moved none and routed 38 nets
again, within the bounds above, and the routed repair changed no cell
(record ECO 1 stage).


Release 1.2: the 1.25 GHz grade
===============================

The chip is also offered with its PLL at 1.25 GHz, and each engine must then
carry 320 Gb/s in each direction. The grade, level ``pwfr_fast``, is the
function of release 1.1 implemented again from synthesis at the faster
clocks, in release 1.0's outline, pin order and supply pins, so that the chip
top swaps only the views. Its RTL is release 1.1's with one more patch,
``grade/fast_ager.patch``, applied after ECO 1's to a copy under
``build/fast/src`` (``make grade-sources GRADE=fast``). Every target of the
grade is built and checked with ``GRADE=fast``, in its own build folder.

Clocks and budgets
------------------

The clk_core period is 799 ps, 1.25 GHz rounded down to the picosecond, as
release 1.0 takes 941 ps for 1.0625 GHz. The divided clocks keep their
ratios. Targets that the requirements give in picoseconds or cycles keep
their values, and the port budgets are the neighbours' and do not change.

============================= ======================== ========================
item                          releases 1.0 and 1.1     grade
============================= ======================== ========================
clk_core, clk_psn, clk_ac     941, 1,882, 3,764 ps     799, 1,598, 3,196 ps
setup uncertainty (3%)        28.3, 56.5, 113 ps       24, 48, 96 ps
hclk, scan shift              4 ns, 10 ns              4 ns, 10 ns
hclk and reset bounds         941 ps                   799 ps
scan ports in mode func (30%) 282 ps                   240 ps
PSN, AC, AHB, div_sync ports  750, 1,880, 1,800, 420   the same
insertion, skew               350 and 420 ps, 80 ps    the same
first-beat latency            26 cycles                26 cycles
macro power for the grid      4.0 and 1.5 mW           4.71 and 1.77 mW
============================= ======================== ========================

Rate. A ``div_sync`` move by one or three lengthens one clk_psn period by a
clk_core cycle. A window of N clk_psn periods with one move then carries at
most 512N bits in (2N + 1) clk_core periods. At 800 ps that is below
320 Gb/s for every N, which is why the period is 799 ps. At 799 ps the
ceiling without moves is 512 / 1.598 ns = 320.40 Gb/s, and a window of
400 clk_psn periods or more around each move meets 320 Gb/s
(512 x 400 / (801 x 0.799 ns) = 320.0 Gb/s).

Paths. A path from a register may arrive at most 799 + capture latency - setup
- 24 ps after its clock pin, about 750 ps at zero skew, and about 715 ps once
the 5% late derate of its own cells and wires is counted. In the RTL the
context files' read data is registered (``cur``) before the update stage, so
the context read-modify-write loop runs from that register and from the
forwarded last write (``lw_data``) through the update to the files' write
pins, whose setup is 50 ps. At zero skew that leaves about
(799 - 24 - 50) / 1.05 - 71 = 620 ps of nominal logic and wire after the
register's clock to output. The plan's figure of about 400 ps took the
macro's 252 ps clock to output into the loop, which the RTL does not have.
The free-list loop runs from the free caches' registers to themselves, with
the same budget less the larger setup of a flop.

Area. The outline stays release 1.0's, so the grade is held to the same
utilization rule (54% within the floorplan check's tolerance) by the same
floorplan and layout checks. One point of utilization is about 600 um2, or
3.5% of the standard-cell area.

Latency. The first-beat path may gain at most two clk_core cycles, which is
one clk_psn stage and no clk_ac stage. The grade adds no stage to it.

Threshold voltage
-----------------

Synthesis and every flow step keep to LVT and RVT cells, and the clock tree
takes its SLVT buffers as in release 1.0. The setup repair after the tree and
on the routed layout may take SLVT cells (``SETUP_ONLY_CELLS``): each such
repair is run first for setup alone with them allowed, and hold is then
repaired with them barred. The plan allows SLVT in at most 10% of the cells,
against the requirements' 25%, so that leakage keeps the idle ratio far below
15%. ``make layout-targets GRADE=fast`` holds the routed layout to 10%.

Routing gate. Detailed routing starts only when placed timing at SS is within
about 5% of the period. The flow repairs timing first after the clock tree,
because the port budgets follow the tree, so the placement carries no timing
repair and reads far below that (-138.3 ps with ideal clocks, record Closure
of the 1.25 GHz grade). The gate is therefore judged at the tree stage and at
global route, with propagated clocks, where the grade read +21.0 and +17.2 ps
(record Grade routed with its grid).

RTL change
----------

The trial placement at 799 ps (record Trial of the 1.25 GHz grade) showed
three path classes over budget, all in the reassembly: the ager's choice of
the next expired context, the update stage with everything that it writes,
and the lookup's compare into the table's flags. With SLVT cells in the
setup repair the update stage and the lookup met timing at global route with
the RTL unchanged. The ager's pick did not, and it is the one RTL change.

In release 1.1 the ager reports the lowest expired context through a 64-way
priority pick, and the event pipeline selects that context's pseudowire index
behind it, which arrived 858 ps after its clock pin at 941 ps. The grade
registers the pick. In each cycle the ager computes the lowest expired context
that is not being taken in that cycle into a register, and reports the
register's context as expired while its expired bit is set. The event
pipeline therefore sees an expiry one cycle later than in release 1.1, and
expiries still follow each other in consecutive cycles. A picked context that
a restart or a stop has cleared reads as not expired until the next pick, so
after such a clear in the pick's own cycle the event pipeline sees no expiry
for one cycle, where release 1.1 presents the next expired context. The
ager's unit testbench (``make ager-unit``) checks both agers against a model
of the timers, with no stale expiry in any case. The
first version of the change cleared only the taken bit and left one idle cycle
after each take. That moved reorder note 11 of the testbench, in which 24
contexts expire in one tick, and a frame was given up for lack of cells, so
the taken context is now left out of the next pick. No other unit changes, no
port's cycle behaviour changes, and the two loops keep their structure.

Layout of the grade
-------------------

The grade runs release 1.0's floorplan scripts unchanged: the frozen core,
the pin order, the macros found by query and the M9 straps as the supply
pins. Its flow settings (``flow/fast_config.mk`` and ``flow/fast_backend.mk``)
change the constraints, the SLVT rule and the grid below M9. The clock tree
has release 1.0's structure, with the dividers and idle gates at the core's
centre and the same buffers and limits. The routed layout has 115,578 cells
at 54.63% utilization, 8.18% of them SLVT (record Grade routed with its
grid).

The plan also asks for more metal below M9 where the static drop is worst,
because full-load power rises with the clock from about 170 mW to about
200 mW, and release 1.0's upper bound of 2.78% scales to about 3.3%. The
grade's grid (``flow/fast_pdn.tcl``) keeps M9 and its pins, lays M8 at half
the released pitch (10.8 um) and gives the completion queue, the tables and
the other memories, pointer memories included, M6 straps of their own at
2.7 um. The payload banks keep the released M5 straps, because M6 over them
carries the signals across the payload channels. A build with the pointer
memories on the payload banks' grid overflowed more in global route and was
not kept. The
sign-off command's IR check takes its power from the testbench's workload
run, which misses one directed case at 799 ps (see below), so it gives no
figure for the grade. The project's own static analysis of the routed grade,
scaled group by group on release 1.0's sign-off, gives 3.29% with release
1.0's grid and 1.95% with the grade's, at the completion queue's memory, and
1.44 to 1.54% for the standard cells (records Power grid of the 1.25 GHz grade
and Grade routed with its grid). These are estimates.

Verification of the grade
-------------------------

The locked testbench of release 1.1 runs unchanged on the grade's copy at
``+period_ns=0.799``. Eleven of its twelve runs pass, on the RTL and on the
synthesized and routed netlists. The workload run measures 320.40 Gb/s in
and out at each of the four release phases and refuses no beat across the
twelve phase moves, but one directed case fails. A one-cycle gap on
``psn_rx`` between a cell's two halves splits every later cell and refuses a
beat (design review, finding E9), and at this alignment of hclk against the
core the case's baseline gap falls between two frames and refuses none
(record Grade bench: gap before a move). E9 is open in both releases and is
not part of the grade. While that run fails, the sign-off command judges
neither coverage nor mutants nor power.


Release 1.3: the buffer writer after a gap (ECO 2)
==================================================

Release 1.2 is commit ``8b5ee3b``. Release 1.3 changes only the buffer
writer's choice of the pair of a packet's next cell, and brings the change to
the chip in two levels: a functional ECO on release 1.1's routed layout at
941 ps (``pwfr_eco2``) and the 1.25 GHz grade built again with it
(``pwfr_fast``). The RTL and testbench changes stand as patches in ``eco/``
after ECO 1's (``eco/eco2_*.patch``), which make applies to a copy under
``build/eco2/src`` (``make eco2-sources``). The grade's copy takes ECO 1, ECO 2
and its own patches in that order.

The weakness
------------

When ``psn_rx`` leaves out a clk_psn beat inside a packet, the gap falls
between the two halves of a cell, because the header strip makes every odd
half take the first bytes of the next PSN beat. The odd half then reaches the
writer in the next slot, in which the reader owns that pair, and goes to the
stash. Release 1.1's writer takes the following cell from the other pair, as
the alternation asks, so that cell's first half also arrives in a slot of the
wrong pair. In sustained traffic the writer's queue never runs dry, every
later cell passes through the stash one slot late, and the admission stage
refuses beats: 44 over the gap cases of release 1.3's workload at 941 ps, and
26 at 799 ps (record ECO 2 gap cases, design review finding E9).

Writer rule
-----------

When the beat that finishes a cell goes to the stash, the following cell is
taken from the same pair, and its first half is written in that pair's next
slot, in the even bank, beside the flush of the stashed odd half in the odd
bank. A finishing beat written directly keeps the alternation, so traffic
without gaps places its cells as before. With four banks the writer owns a
pair in every cycle, a stashed beat's pair is the one that it does not own,
and a directly written beat's pair is the one that it owns. Both cases are
therefore one rule: the next cell comes from the pair that the writer does not
own in that cycle, the complement of slot bit 1, which the reader's ownership
decodes already. The select of the next pair (its cache's non-empty test, the
alternative pair's condition, the next cell's index and the cache pop) takes
that signal in place of the complement of the beat's pair. The fallback to the
beat's own pair when the preferred pair is exhausted stays. The change adds
no register, and with two banks there is one pair and the logic is unchanged.

A finishing beat that reaches the writer in the reader's slot of a pair with
no free cell is not stashed, because its next cell would have to come from
that pair. It waits until the writer owns the pair, at most 2 cycles since the
slot cannot hold while a beat waits, and is then written directly with its
next cell from the other pair. The buffer unit testbench's exhausted-pair case
measures this wait at 2 cycles, against none with release 1.1's writer, far
below the 31 stuck cycles after which the admission stage starves a packet.

Chains that do not alternate are covered in `Slots`_. The slot counter and
its hold, the stash and the free-cell caches keep their rules. The two entry
writes in one writer slot and the two reads in a held reader slot that the
rule allows, and the longest wait of each idle-cycle user, are given in
`Pointer memory accesses`_.

Layout change of the ECO level
------------------------------

The ECO starts from release 1.1's routed database. Synthesis gave the select
no net of its own name, and merged the preferred pair into larger cells, so
the stage finds it by function (``scripts/eco_select.py``). Every net whose
value depends only on the writer's head-first flag, its current cell's pair
bit, slot bit 1 and the two free caches' counts and list-empty flags gets its
truth table over those eleven registers from the cells' Liberty functions.
Comparison with the release's rule then names the nets of the beat's pair,
the caches' tests and slot bit 1, the driver of the next pair's select and
the driver of the alternative pair's condition, and the one cell that selects
between the caches' tests by the beat's pair. The two drivers are replaced by
cells that compute the new rule from the reader's ownership net (slot bit 1's
register output), the beat's pair and the caches' tests, and the third cell's
two select pins move to the ownership net and its complement. The script
checks the new cells' truth tables against the rule before it writes the
edit. The new cells go into free sites beside the old select, no released
cell moves, and the changed nets are routed incrementally. No register cone
is rebuilt (design review finding L1).

============================= ======= ======== ===========================================
ECO figure                    bound   result   covers
============================= ======= ======== ===========================================
cells added                   40      6        the new select cells
cells removed                 30      4        two old select drivers and two inverters
                                               left without a load
cells moved                   0       0        every released cell keeps its place
nets re-routed                200     25       the select's nets
============================= ======= ======== ===========================================

The figures are the sign-off command's, from the ECO layout of this release
(record ECO 2 stage). Its frozen check holds the ports, pins, pin order,
outline and clock tree to release 1.1's routed layout, and its equivalence
checks prove the ECO netlist equal to the synthesized patched RTL and to the
patched RTL.

The grade with ECO 2
--------------------

The grade takes ECO 1, ECO 2 and its own patches and runs its whole flow again
from synthesis. Two changes of its layout come with it. In release 1.2 global
route ran one track over on M6 over pair 0's pointer memory, whose write data
come from logic 40 to 50 um east of it and crossed it to reach its pins on
the west edge. Turned to face that logic, the memory leaves 19 GCell edges
over after the global-route repair, against 46 with release 1.2's
floorplan and 55 with narrower M6 straps over the pointer memories, and the
detailed route is clean (record Grade with ECO 2: global route over pair 0's
pointer memory). What is left stays on the pending list. The setup repairs
then left 11.6% of the cells in SLVT, over the grade's 10%, so the routed ECO
of the grade (``flow/fast_route_eco.tcl``) moves logic cells whose paths have
100 ps of slack or more from SLVT back to LVT, which has the same footprint.
It took 2,364 cells to 9.50% with the worst slacks unchanged. With the
workload run passing, the sign-off command's IR check judges the grade's
grid: 2.15% (15.0 mV) at the completion queue's memory against 3%, where the
project's own estimate gave 1.95%.

Verification
------------

The testbench of release 1.1 runs with ECO 2's patches on top. The resets run
takes the 32 bytes of the error beat that closes a frame cut by a PSN port
reset as undefined (interface specification, section What each reset does)
and still checks the error flag, the length and every defined byte. The
workload run adds 14 gap cases: one, two and three missing clk_psn beats at
both in-step positions and, through a single ``div_sync`` sample just before
the gap, at the other two slot cycles, a second gap just after a stashed odd
half, and gaps while the slot is out of step after a move by one or three,
before the hold (design review finding L4). The bench prints the slot cycle
and half at which each gap reached the writer, from its own model of the
divider phase, and counts every PSN beat refused after the gaps in FIGURE
``psn_rx_refused_after_gaps``, whose goal is 0 at both levels. The buffer
unit testbench of release 1.3 checks every reader slot and every idle-cycle
user's wait (see `Pointer memory accesses`_).


Release 1.4: repairs at both grades
===================================

Release 1.3's last commit is ``0610a42``. Release 1.4 repairs faults of the
reassembly, the fragmenter, the buffer manager and the AHB slave that releases
1.0 to 1.3 share, and builds both grades again from synthesis: ``pwfr_std`` at
941 ps with release 1.0's flow, constraints, outline and pins, and
``pwfr_fast`` at 799 ps with the grade's own. The repairs stand as patches in
``repair/``, which make applies after ECO 1's and ECO 2's patches to a copy
under ``build/GRADE/src`` (``make grade-sources GRADE=std``). The grade's own
patch follows them. The ECO stages of releases 1.1 and 1.3, their scripts and
configurations stay in the tree and are built at release 1.3's commit.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - header strip
     - Every output beat of a packet dropped for its header carries the drop,
       so admission allocates no record to any of its beats.
   * - context unit
     - The resumed packet of a window give-up frees the joined partial frame
       whether it joins or is dropped in error. An update that restarts or
       stops a context's timer voids an expiry of that context already in the
       event pipeline (`Reassembly pipeline`_).
   * - context unit, fragmenter
     - Sequence numbers skip 0, and a received packet numbered 0 is taken in
       order (interface specification, section PSN frames).
   * - AC receive gearbox, fragmenter
     - The beat that closes a cut AC frame carries no bytes. The fragmenter's
       queue keeps each beat's last byte position, and a fragment that ends at
       the end of a core beat waits for the next beat, so the packet that holds
       the frame's last received byte carries ``psn_tx_err``. An errored eop
       of a dropped frame counts in ``tx_err``.
   * - chain unit, reclaim walker
     - A free goes to the reclaim port only after every link ahead of it has
       been accepted, and the walker starts no request while a link waits at
       the link port, so a walk never reads an entry whose link is in flight
       (`Pointer memory accesses`_).
   * - RX table, TX table
     - Reserved bits of AHB writes are cleared. A queued RX write-back starts
       in the write cycle of the one before, and a TX write-back gives way once
       to a lookup on its macro (`Pseudowire tables`_).
   * - AHB slave
     - ``ahb_hreadyout`` is the slave's ready register or the inverse of
       ``hresetn``, so it is high while ``hresetn`` is low. The registers keep
       the synchronized reset, and an address phase is taken only while the
       ready register is high.
   * - buffer manager
     - ``NUM_BANKS`` must be 4 (`Memories`_).

Every register keeps its synchronous reset, and ``hresetn`` enters only the
first stage of its synchronizer and the gate in front of ``ahb_hreadyout``.
The gate's output changes with ``hresetn`` alone, so no register samples it.
While ``hresetn`` is low the bus may still show the address phase that the
master issued before the reset, and with ``ahb_hreadyout`` forced high the
slave would take it in the middle of its own data phase. The slave takes an
address phase only while its ready register is high, which in normal
operation is the same condition, since the bus's ready is the slave's own
during its data phase.

Testbench
---------

Release 1.4's cases stand in ``tests/cases/release_1.4``, which
``model/generate_cases.py --release 1.4`` and ``tests/corner_cases.py --release
1.4`` write with the release's rules in the reference model. The files of
releases 1.0 to 1.3 in ``tests/cases`` stay as they were. Each repair has a
case that fails on release 1.3's RTL and passes on release 1.4's, in the
system bench (13 cases, run by the sign-off bench of both grades) or in a unit
bench (``make unit-benches GRADE=std``). The chain unit's port order is also
checked by a monitor beside the system bench (``make chain-order GRADE=std``).


Release 1.5: the window across the sequence wrap
================================================

Release 1.4's commit is ``6c48485``. Release 1.5 counts the reassembly window
in the numbers that the far end sends, which leave out 0, so the eight numbers
after the expected one are held where the window crosses 65,535 (interface
specification, section Reassembly). The change stands as patches in
``repair/`` (``window_rtl.patch`` and ``window_tb.patch``), which make applies
after release 1.4's, and both grades are built again from synthesis with
release 1.4's flow, constraints, outline and pins. ``make grade-sources
GRADE=std RELEASE=1.4`` writes release 1.4's copy instead.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - context unit
     - The window decision takes the distance less one where the window
       crosses 65,535, found from the top twelve bits of the packet's number
       and of the expected number. A held number past the crossing goes to
       the slot of the number before it, so the duplicate check reads that
       slot too, and the update turns the slots by one as the expected number
       passes 65,535, which the expiry's skip and the give-up's drain do one
       number at a time (`Context`_).

Release 1.5's cases stand in ``tests/cases/release_1.5``, which
``model/generate_cases.py --release 1.5`` and ``tests/corner_cases.py --release
1.5`` write with the release's rules in the reference model, and the patched
system bench reads them by default. The case ``window_wrap`` runs at the end of
the latency run. It sends the eighth number after each expected number from
65,528 to 65,535 ahead of the eight before it, with and without an open
context, holds numbers on both sides of the crossing with duplicates, gives up
and expires contexts across it, sends numbers in random order within the
window, and checks the late and resynchronising numbers half a lap away. It
fails on release 1.4's RTL and passes on release 1.5's at both grades. The
reorder run's case also changes, because some of its numbers cross 65,535.

Release 1.6: a closing context freed after a drop at step 1
===========================================================

Release 1.5's commit is ``5387c87``. Release 1.6 frees a closing context once
nothing of its pseudowire is in flight, also where what was in flight as its
write-back was done leads to no later update of it (interface specification,
section Reassembly). The change stands as patches in ``repair/``
(``closing_rtl.patch`` and ``closing_tb.patch``), which make applies after
release 1.5's, and both grades are built again from synthesis with release
1.5's flow, constraints, outline and pins. ``make grade-sources GRADE=std
RELEASE=1.5`` writes release 1.5's copy instead.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - context unit
     - A closing context whose release a packet in flight held at the
       write-back is parked, and the parked contexts are tried again in turn,
       one a cycle, against the packets in flight for the pseudowire of each
       (`Reassembly pipeline`_).
   * - admission
     - A second lookup of the packets in flight by pseudowire, for the
       parked context being tried.

Release 1.6's cases stand in ``tests/cases/release_1.6``, which
``model/generate_cases.py --release 1.6`` and ``tests/corner_cases.py --release
1.6`` write, and the patched system bench reads them by default; the bench
also sends frames of 2 to 7 bytes, which a packet's payload length of -6 to -1
stands for. The case ``closing_drop`` runs at the end of the latency run. It
empties contexts with a last fragment and sends packets of the pseudowire that
step 1 drops right behind it, one-beat packets whose byte 4 has bits 7 to 4 set
and frames of 2 to 8 bytes, then checks that the engine goes to sleep and that
the RX entry written afterwards decides the next packets; it moves the
write-back against the drops with last fragments of 56 to 120 bytes, a runt of
another pseudowire between and the drops starting 0 to 2 clk_psn cycles later,
and leaves 80 pseudowires so before a fragmented frame of another one. It fails
on release 1.5's RTL and passes on release 1.6's at both grades.
