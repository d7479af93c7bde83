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

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 42

   * - unit
     - module
     - clocks
     - function
   * - PSN receive port
     - pwfr_psn_rx
     - clk_psn, clk_core
     - port registers, 512 to 256-bit gearbox
   * - PSN transmit port
     - pwfr_psn_tx
     - clk_psn, clk_core
     - 256 to 512-bit gearbox, port registers
   * - AC receive port
     - pwfr_ac_rx
     - clk_ac, clk_core
     - port registers, 1,024 to 256-bit gearbox
   * - AC transmit port
     - pwfr_ac_tx
     - clk_ac, clk_core
     - 256 to 1,024-bit gearbox, port registers
   * - fragmenter
     - pwfr_fragmenter
     - clk_core
     - TX table, splitting, header insertion, byte rotator, sequence numbers
   * - reassembly
     - pwfr_reassembly
     - clk_core
     - header parse, open-context lookup, RX table, sequence window, context
       update, ager, requests to the buffer and completion queue
   * - buffer manager
     - pwfr_buffer_manager
     - clk_core
     - payload banks, pointer memories, free lists, slots, chain reclaim
   * - egress reader
     - pwfr_egress_reader
     - clk_core
     - completion queue, cell walk with cut-through, byte packing
   * - AHB slave
     - pwfr_ahb_slave
     - hclk
     - AHB-Lite protocol, request handshake to the core
   * - registers
     - pwfr_registers
     - clk_core
     - ID, status, reserve, counters, table ports
   * - clocks and resets
     - pwfr_clock_reset
     - all
     - dividers, clock gates, test clock mux, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers sit behind wrapper
modules.

The reassembly path runs from the PSN receive port registers through the
gearbox, an 8-byte header strip (a fixed shift), the reassembly, the payload
buffer and the egress reader to the AC gearbox and port registers. The
fragmenter path runs from the AC receive port registers through the gearbox
and the fragmenter to the PSN gearbox and port registers. Inside the core all
streams are valid/ready streams of 256-bit beats with sop, eop, a byte count
and an error flag, and run at one beat per clk_core cycle without bubbles in
steady traffic.

Gearboxes
---------

A PSN receive beat becomes two core beats, or one when its eop leaves 32 or
more bytes empty. The core side takes the low half in the clk_core cycle after
the clk_psn edge that loaded the port register and the high half in the next.
The transmit gearbox collects two core beats into one PSN beat, and a packet
starts on a new PSN beat. The AC gearboxes do the same with four core beats
for each 1,024-bit beat. The core side knows the divided-clock phase from
``psn_edge_next`` and ``ac_edge_next``, which are high in the clk_core cycle
that ends with a rising edge of the divided clock. Each crossing between
clk_core and a divided clock is timed in one clk_core period (see
`Gearbox crossings`_).

Fragmenter
----------

The fragmenter reads the pseudowire's TX entry at the sop beat, computes the
number of fragments and all control words from ``ac_rx_len``, and inserts an
8-byte header at the start of each packet. Fragment *k* starts at payload
byte *k* x F. Because F is a multiple of 8 bytes, the header lands at one of
four byte offsets in a 32-byte beat. A four-position rotator (0, 8, 16 and 24
bytes) aligns the payload behind each header. The TX entry is written back
with the advanced sequence number at the frame's end. A following frame of the
same pseudowire takes the new number from a forwarding register, since the
write-back may not yet have reached the memory.

Reassembly pipeline
-------------------

The reassembly handles one packet header at a time in a short pipeline, while
the payload follows in a delay line of a few beats so that the decision is
known when the first payload beat reaches the buffer writer. The stages are,
in order:

1. header capture from the first core beat,
2. open-context lookup (a 64-entry table in flip-flops, compared on the
   pseudowire index) and, with no open context, the RX table read,
3. context read from the four 1R1W register files,
4. classification by the rules of the interface specification, section
   Reassembly,
5. context write, table write-back, and requests to the buffer manager and
   completion queue.

The context read-modify-write is one loop that cannot be pipelined away.
Packets take at least one PSN beat, so two packets of one context are at
least two clk_core cycles apart. The read in stage 3 can miss a
write of the same context that is still in stages 4 and 5, and because a
register-file read in the cycle of a write to the same row returns the old
data, the newest state is forwarded from those stages. The lookup table is
updated in the same cycle as the context write, so that a context opened or
closed by one packet is seen by the next. The exact stage assignment is fixed
in the RTL. The context bit layout is given in the register-level tables of
the interface specification, section Table entries.

Next to each lookup entry the reassembly keeps in flip-flops the open flag,
the pseudowire index, a partial-frame flag, the timeout T8 and the remaining
timer ticks, 28 bits for each of the 64 contexts. The ager scans these
entries, one a cycle, once in each tick of 1,024 clk_core cycles, and does
not read the context files.

Egress reader
-------------

The egress reader takes frames from the completion queue in order, follows
each chain of cells through the pointer memories and reads the cells in its
slots. Cells may be partly filled, because fragment sizes from the far end are
arbitrary. A byte packer joins the valid bytes into full 32-byte beats. The
reader frees each cell once it has been read. In cut-through it stops at the
cell that the writer has not yet committed. A cell marked aborted ends the
frame with an error on the AC side.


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
     - writer, reader, reclaim, links
   * - contexts
     - fakeregfile_64x64
     - 4
     - 64 contexts of 256 bits, 1R1W
     - reassembly, AHB read
   * - RX table
     - fakeram_256x64
     - 2
     - 1,024 entries of 32 bits, two a row
     - reassembly, ager, AHB
   * - TX table
     - fakeram_256x64
     - 2
     - 1,024 entries of 32 bits, two a row
     - fragmenter, AHB
   * - completion queue
     - fakeram7_64x28
     - 1
     - 64 entries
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
cycles. In each slot the writer owns one pair and the reader the other, and
they swap at the end of each slot. The writer places the successive cells of a
packet in alternate pairs and starts each packet in the pair that it owns in
the current slot. The writer and reader therefore do not address one bank or
one pointer memory in the same cycle, whatever the pauses on either side. A
cell takes one slot, one row in each bank of its pair. A reader in cut-through
follows the writer by one slot. A chain that does not alternate, which happens
where a held packet has been joined, costs the reader at most one slot.

With six banks the three pairs rotate, and the third pair is idle in each slot.
With two banks the writer and reader share the one pair in alternate slots,
and the rate without conflicts halves.

Free lists
----------

Each pair has a free list, threaded through its pointer memory, with the
head held in a register. A pop reads the head entry to find the next free
cell, and a push writes the freed cell's entry to point at the old head. The
reader frees a cell in the slot in which it owns that cell's pair, and in the
next slot the writer owns the same pair. The freed cell is then handed straight
to the writer. In steady traffic the pop and the push meet in one cycle and
neither reaches the memory. This bypass is the second loop that stays in one
cycle. After reset the free lists are threaded through all 256 entries of each
pointer memory.

Pointer memory accesses
-----------------------

In each four-cycle period a pointer memory has four access cycles, two in the
writer's slot and two in the reader's slot.

.. list-table::
   :header-rows: 1
   :widths: 34 26 26 14

   * - traffic
     - writer slot
     - reader slot
     - free cycles
   * - both directions at full rate
     - link write (pop bypassed)
     - next-pointer read (push bypassed)
     - 2
   * - writer only
     - link write, pop read
     - none
     - 2
   * - reader only
     - none
     - next-pointer read, push write
     - 2
   * - reader frees while the writer pauses
     - none
     - next-pointer read, push write
     - 2
   * - idle
     - none
     - none
     - 4

The free cycles serve chain reclaim (a read and a push for each cell of a
dropped packet), joins of held packets (one link write) and frees ordered by
the ager. The writer and reader are not delayed by them.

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
fragment field, and the head, tail and fill of one held packet. The 256 bits
are spread over the four register files, 64 bits in each. The bit layout is
given in the register-level tables of the interface specification, section
Context words. The fields fill the 256 bits exactly (16 + 24 + 8 x 27). The
pseudowire index, the open and partial-frame flags, T8 and the timer are kept
beside the lookup table.

Pseudowire tables
-----------------

The RX and TX fields sit in separate macros, and the fragmenter and the
reassembly do not meet on a memory. In each table, pw[9] selects the macro,
pw[8:1] the row and pw[0] the half of the 64-bit row. An entry write is a
read-modify-write of the row, because the macros have no write mask. The unit
that owns the table keeps the row read at the frame's start and merges any AHB
write to that row into it. Its write-back then keeps the other entry.

An RX access occurs when a packet of a pseudowire with no open context is
looked up, when such a packet consumes a sequence number, and when a context
closes. A packet occupies at least one PSN beat, two clk_core cycles. A
packet causes at most one access except a packet with no open context that
consumes its number, which causes two. In valid traffic such a packet is a
whole frame of at least 60 payload bytes, which is 68 bytes with its header
and takes two PSN beats. The RX macro is then busy at most one cycle in two,
and AHB and the ager find an idle cycle. Only runts and orphan fragments of
one beat can raise the rate to one access a cycle. An AHB access that has
waited 8 clk_core cycles then takes the next cycle, and the packet waits one
cycle. The TX macro takes a read
and a write for each AC frame, which is at least one AC beat of four clk_core
cycles. It is busy at most one cycle in two.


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

The phase counter is clocked from a free clk_core branch and has no reset.
Only ``div_sync`` loads it, so the divided clocks run through all resets and
keep the phase of the neighbours. ``div_sync`` enters a port register on a
free clk_core branch, and a counter compares the time since the last divided
pulse with the period, to skip a pulse that would come too early. The timing
seen at the ports is given in the interface specification, section Divider
alignment.

Two gates on each branch
------------------------

Each register branch of the three synchronous clocks sits behind exactly two
clock gates of the same cell, counted from the clk_core root. Free and gated
branches, and both sides of each crossing, start with the same delay, and the
tree builder balances them to the insertion targets.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - branch
     - first gate
     - second gate
     - registers
   * - clk_core_free
     - always open
     - always open
     - state machines, valid bits, handshakes, counters, phase counter,
       div_sync port register
   * - clk_core_gated
     - always open
     - core idle gate
     - core datapath registers
   * - clk_psn_free
     - clk_psn divider
     - always open
     - PSN handshakes and state
   * - clk_psn_gated
     - clk_psn divider
     - PSN idle gate
     - PSN data registers
   * - clk_ac_free
     - clk_ac divider
     - always open
     - AC handshakes and state
   * - clk_ac_gated
     - clk_ac divider
     - AC idle gate
     - AC data registers

The enable of an always-open gate comes from a register, not from a tie,
because static timing passes no clock through a gate whose enable is a
constant.
That register is clocked from the clk_core port ahead of all gates, loads 1 on
each edge and has no reset. Whatever value it powers up with, it holds 1 after
the first edge and cannot stop its clock. It is kept out of the scan chains
for the same reason.

The idle gates are enabled from registered activity signals of the units.
Only datapath registers are on the gated branches. Anything that must react to
a new input stays on a free branch and opens the gate one cycle ahead of the
data. Synthesis may add register-bank gates below these.

Test clock
----------

In ``test_mode`` the test enables of all gates are high and the gates pass
clk_core, and a clock mux behind its wrapper puts clk_core on the hclk tree.
One clock then reaches all flip-flops in shift mode.

Clock tree targets
------------------

The insertion delay is measured from the clk_core port, through the gates, to
the register clock pins. The targets are 350 ps for clk_core and 420 ps for
the divided clocks. Skew is held to 80 ps within each domain and between
clk_core and the divided clocks at crossing registers. A root buffer and about
100 um of wire from the north edge to the centre take about 30 ps at SS, the
two gates about 100 ps, and four buffer levels to about 12,200 sinks about
160 ps, which gives about 290 ps for each branch.


Resets
======

Each reset input enters a two-flop synchronizer in its domain, and both
assertion and release are synchronous. The synchronizers are the only
flip-flops that sample an asynchronous input. All other flip-flops have a
synchronous reset or none and map to scan flops.
``rst_psn_n`` and ``rst_ac_n`` are each ANDed with ``rst_core_n`` ahead of
their synchronizers.

From each synchronizer the clock and reset unit derives a registered
``port_open`` and a registered reset for the domain's logic. ``port_open``
falls one clock before the reset rises and rises one clock after it falls. Port
ready and valid registers are cleared by the reset and ANDed with
``port_open``. A port therefore closes before the logic behind it is reset and
opens after that logic is out of reset, and its outputs change only on edges
of its clock. An asynchronous assertion could instead change them just before a
running neighbour's edge.

The core logic lies behind all four stream ports. For ``rst_core_n`` the core
reset rises one clk_core cycle after the core synchronizer has seen the reset
and both the PSN and AC ports have closed. On release the core logic
leaves reset first. The receive ports open only once ``core_ready`` is 1.

The AHB slave has a separate reset, ``hresetn``. The core side of its
handshake is reset by ``rst_core_n`` and acknowledges nothing while in reset.
An access waits for it.

What each reset clears on its own, and what is seen at the ports meanwhile,
is listed in the interface specification, section Resets.

Initialisation
--------------

After the core reset falls, each unit that owns a memory initialises it and
raises its ``init_done``. The pseudowire tables are written with 0, which is a
disabled pseudowire with no fragmentation, the longest timeout and sequence
number 0. The free lists are threaded through the pointer memories. Each of
these memories has 256 rows, and they are written in parallel. The walk takes
about 260 clk_core cycles. ``core_ready``, the AND of all ``init_done``
signals, then rises. Until then the receive ports stay closed and AHB table
accesses wait. An access made in the first cycle after a reset is carried out
on the initialised table. The contexts and the completion queue need no
walk, because their valid state is in reset flip-flops.

Minimum lengths
---------------

With edges counted on the domain's clock after the input falls, the first
synchronizer flop holds the reset after the first edge, or after the second
when the first samples it in its metastable window. The second flop follows
one edge later, ``port_open`` falls after the third or fourth edge, and the
reset rises one edge after that. Release runs through the same stages. An
input held low for more than two periods is sampled cleanly at least once, so
the reset reaches the logic for at least one edge. One more period is counted
below for the metastable sample, three in all.

``rst_core_n`` has the longest sequence. The AC port closes at most four
clk_ac periods, 16 clk_core cycles, after the input falls, and the core reset
rises one or two clk_core cycles later. The core synchronizer releases two or
three clk_core cycles after the input rises. For the core reset to be seen
for at least one edge the input must stay low for about 20 clk_core
cycles. The minimum of 32 clk_core cycles (8 clk_ac cycles) leaves 12 cycles
of margin. ``rst_psn_n`` and ``rst_ac_n`` need more than 3 periods of their
clocks (6 and 12 clk_core cycles) and are given the same 32 clk_core cycles.
``hresetn`` needs more than 3 hclk periods and is given 4. The figures are
listed in the interface specification, section Resets.


Modes and test
==============

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 by case analysis, and the scan clock runs at 100 MHz
(10 ns) on the ``clk_core`` port and reaches all flip-flops through the open
gates and the hclk mux. In shift all ports have 3.0 ns input and output delay
on the scan clock.

Plain flip-flops are replaced by scan flip-flops after the floorplan, and 16
chains are stitched in placement order after the first global placement,
from ``scan_in[i]`` to ``scan_out[i]``. These flip-flops stay out of the chains:

* the reset and clock-domain synchronizers, whose inputs are asynchronous, so
  their captured values are unknown to pattern generation,
* the enable register of the always-open gates, which would stop its clock if
  a 0 were shifted into it.

About 12,200 flip-flops less about 30 exclusions leave about 760 for each
chain, and the chains must be balanced within 5%. A pattern load then takes
about 760 shift cycles, 7.6 us. Scan shift overwrites the divider phase
counter, which is in the chains. A ``div_sync`` pulse is required after test
mode before ``rst_core_n`` is released.

The divider phase counter, the synchronizers and the always-open enable
register have no reset. A short four-state simulation, with a ``div_sync``
pulse during reset, checks that no control output is unknown after reset.


Model checking
==============

The ordering rules of the reassembly (sequence window, slots, joins, timeout,
resynchronisation and the buffer rules) and the two single-cycle loops (the
context read-modify-write with forwarding, and the free-list handoff between
the reader and the writer) are model-checked in Murphi before their RTL. The
models check that each cell has one owner at a time, that frames are
delivered whole and in sequence order, and that no state deadlocks. Their
sizes, what they leave out and what their counterexamples showed are given in
the protocol models document. Each counterexample becomes a bench test.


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
two cycles. The reader reads the same cells in the same number of slots.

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
and end in the third PSN beat.

.. list-table::
   :header-rows: 1
   :widths: 70 12 18

   * - step
     - cycles
     - time at end
   * - second and third PSN beats accepted
     - 4
     - 4
   * - low half of the third beat registered in the core
     - 1
     - 5
   * - header strip, payload beat 3 formed
     - 1
     - 6
   * - delay line while the header decision completes
     - 2
     - 8
   * - buffer write of payload beat 3
     - 1
     - 9
   * - reader one slot behind the writer, plus one slot of alignment
     - 4
     - 13
   * - read data registered
     - 1
     - 14
   * - byte packer
     - 1
     - 15
   * - fourth core beat in the AC gearbox
     - 1
     - 16
   * - wait for a clk_ac edge, port register loaded
     - 1 to 4
     - 20
   * - transfer at the next clk_ac edge
     - 4
     - 24

The worst case over both clk_ac phases is 24 cycles against the limit of 26.
The header decision starts when the first core beat arrives at time 1 and has
until time 5 (lookup, RX table read, classification), when the first payload
beat leaves the delay line. The frame is queued when its first cell is
complete at time 7. A reader that starts at time 8 reads payload beat 3 at
time 11, so the slot of alignment in the table is the margin for the
completion queue.


Floorplan
=========

Outline
-------

The utilization of 54% is taken, as in the floorplan step, from the
synthesized netlist's cell area with the macros included. The core is a
rectangle 1.25 times as tall as it is wide.

================================================ ==========================
item                                             area
================================================ ==========================
8 fakeram_256x128, 16.72 x 84.00 um              11,235.8 um2
4 fakeram_256x64, 16.72 x 42.00 um               2,809.0 um2
2 fakeram7_256x32, 8.36 x 42.00 um               702.2 um2
1 fakeram7_64x28, 14.63 x 6.00 um                87.8 um2
4 fakeregfile_64x64, 8.36 x 28.00 um             936.3 um2
macros                                           15,771.1 um2
12,200 flip-flops at 0.2916 um2                  3,557.5 um2
26,800 other cells at about 0.08 um2             2,144 um2
standard cells after synthesis                   5,702 um2
core area, (5,702 + 15,771) / 0.54               39,765 um2
width, sqrt(39,765 / 1.25)                       178.4 um
height, 1.25 x width                             223.0 um
================================================ ==========================

The outline is about 180 um wide and 225 um tall. It is recomputed from the
first synthesized netlist and then frozen. Scan flip-flops (0.3645 um2 each),
hold and port buffers, the clock tree, repair and tap cells add about 2,000 to
2,600 um2 after placement, which brings the placed density to 59 to 61%. The
figures below are for the 178.4 by 223.0 um outline.

Cell estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 58 16 26

   * - part
     - flip-flops
     - cells
   * - port registers and gearboxes (3,072 data bits, two entries on each
       receive side)
     - 6,100
     - 10,000
   * - reassembly, context lookup and ager (28 bits for each of 64 contexts)
     - 2,900
     - 9,000
   * - buffer manager at four banks
     - 700
     - 5,000
   * - egress reader and byte packer
     - 800
     - 5,000
   * - fragmenter and rotator
     - 700
     - 5,000
   * - AHB slave, registers, 20 counters of 32 bits, clocks and resets
     - 1,000
     - 5,000
   * - synthesized
     - 12,200
     - 39,000
   * - hold buffers at 1,832 macro inputs, 3 to 5 each
     -
     - 5,500 to 9,200
   * - buffers at 3,290 ports
     -
     - 3,300
   * - hold buffers at 1,671 input ports, 1 to 3 each
     -
     - 1,700 to 5,000
   * - clock tree
     -
     - 800
   * - timing repair
     -
     - 1,500 to 3,000
   * - placed
     -
     - 51,800 to 60,300

The macro inputs count address, data, chip enable and write enable. The
register-file write masks are tied off and need no buffers. At FF a hold
buffer (HB1xp67) delays about 15 ps and a flip-flop's clock to output is about
35 ps, against the macro's 50 ps hold plus 10 ps uncertainty and the local
skew, which gives 3 to 5 buffers a pin. The input-port hold buffers cover the
skew of the port registers about the mean arrival. The range of the total is
set by the local skew at FF. Two banks would save about 4,000 cells but halve
the rate without conflicts. The bank count stays at four, the smallest that
keeps one beat a cycle in both directions.

Macro placement
---------------

The payload array stands on the south edge between the reassembly (west) and
the egress reader (east). Each bank pair is a block of two by two macros
around a vertical channel 14 um wide. The even bank is on the west of the
channel, mirrored (MY) so that its pins face east, and the odd bank is on the
east in R0, with its pins facing west. The low half of each bank is in the
lower row. The RX tables and contexts sit west of the array next to the
reassembly logic. The pointer memories and TX tables stand in a band along the
north edge, at the tops of the channels, and face them. The completion queue
sits north of the contexts. Each macro has a halo of 2 um, in which no
standard cell is placed, and no macro is nearer than 22 um to the west or east
edge.

.. list-table::
   :header-rows: 1
   :widths: 36 28 12 24

   * - macros
     - lower left (x, y) in um
     - orient.
     - pins face
   * - pair 0 even bank, low and high
     - (55.00, 2.00), (55.00, 90.00)
     - MY
     - channel 0
   * - pair 0 odd bank, low and high
     - (85.72, 2.00), (85.72, 90.00)
     - R0
     - channel 0
   * - pair 1 even bank, low and high
     - (106.44, 2.00), (106.44, 90.00)
     - MY
     - channel 1
   * - pair 1 odd bank, low and high
     - (137.16, 2.00), (137.16, 90.00)
     - R0
     - channel 1
   * - RX table 0 and 1
     - (24.00, 4.00), (24.00, 50.00)
     - MY
     - reassembly
   * - contexts 0 and 1
     - (24.00, 96.00), (24.00, 128.00)
     - MY
     - context channel
   * - contexts 2 and 3
     - (40.36, 96.00), (40.36, 128.00)
     - R0
     - context channel
   * - completion queue
     - (24.00, 164.00)
     - MY
     - reassembly
   * - TX table 0 and 1
     - (55.00, 178.00), (106.44, 178.00)
     - MY
     - channel tops
   * - pointer memory 0 and 1
     - (85.72, 178.00), (137.16, 178.00)
     - R0
     - channel tops

The array spans x = 55.00 to 153.88 um and y = 2.00 to 174.00 um. The band
macros end at y = 220.00 um, 3 um inside the north edge. This leaves a strip
of 22 um along the west edge for the PSN port logic, one of 22.5 um along the
east edge for the AC port logic and the byte packer, and the north-west corner
for the AHB slave, registers and counters. Write data from the reassembly
crosses the even banks on M6 to reach the channels. The placement script finds
the macros by master name and instance path and derives their positions from
the core edges by these rules.

Pins
----

============ ============================== ====== ============== ===========
edge         group                          pins   layers         spacing
============ ============================== ====== ============== ===========
west, north  psn_tx_*                       523    M4, M6         0.192 um
west, south  psn_rx_*                       523    M4, M6         0.192 um
east, north  ac_rx_*                        1,060  M4, M6         0.096 um
east, south  ac_tx_*                        1,046  M4, M6         0.096 um
north        AHB, clocks, resets, div_sync, 138    M5             0.48 um
             test
south        none
============ ============================== ====== ============== ===========

Neighbouring pins alternate between M4 and M6. Each layer carries a pin at a
pitch of 0.384 um on the west edge (8 M4 tracks, 6 M6 tracks) and 0.192 um on
the east edge (4 M4 tracks, 3 M6 tracks). The east groups take
1,060 x 0.096 = 101.8 um of the 111.5 um half edge. Each bus is placed in bit
order from south to north, with its control pins at the end nearer the middle
of the edge. Along the north edge, from west to east: ``rst_psn_n``,
``hresetn``, ``hclk``, the AHB pins, ``test_mode``, ``scan_en``, ``scan_in``,
``clk_core``, ``div_sync``, ``rst_core_n``, ``scan_out``, ``rst_ac_n``. The
``clk_core`` pin lies in the gap between pointer memory 0 and TX table 1, near
x = 100 um, where the clock root enters near the middle of the block.

Power grid
----------

Signals are routed on M1 to M7. M8 and M9 carry only power.

=========== ========== ========== ================ ===============================
layer       direction  width      pitch, each net  use
=========== ========== ========== ================ ===============================
M1, M2      horizontal 0.018 um   0.54 um          standard-cell rails
M5          vertical   0.48 um    4.0 um           straps over macros only
M8          horizontal 1.2 um     12.0 um          mesh
M9          vertical   1.2 um     12.0 um          mesh, block power pins
=========== ========== ========== ================ ===============================

VDD and VSS straps are offset by half a pitch. The M9 straps are the block's
power pins and run the full height. Via stacks connect M9 to the M2 rails at
the crossings over standard-cell rows. M8 ties the M9 straps together. Over
each macro the M5 straps cross the macro's M4 supply pins and connect up to
M8. The mesh takes 20% of M8 and M9.

The static drop is estimated with the macros at their stated power (8 x 4 mW
+ 4 x 4 mW + 7 x 1.5 mW = 58.5 mW) and about 20 mW for the standard cells,
about 112 mA at 0.7 V. The block is one level, and its whole budget of 3% per
rail, 21 mV, applies from its M9 pins to the cell rails. The standard-cell
figures assume twice the average power density, 4 uW/um2.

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

The estimate leaves a margin of about 16 mV. The sign-off analysis uses the
placed power instead of these assumptions.

