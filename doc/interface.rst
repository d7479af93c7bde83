===================
Azha-PWFR interface
===================

The engine has two stream paths and a register port. On the PSN side (west) it
receives pseudowire packets from the packet processor and sends fragmented
pseudowire packets to it. On the AC side (east) it sends reassembled frames to
the traffic manager and receives frames to be fragmented from it. An AHB-Lite
slave gives access to the pseudowire tables, the counters and a few control
registers. This document gives everything that is seen at these ports. The
implementation is described in the specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - clock
     - source
     - period
     - use
   * - clk_core
     - port ``clk_core``
     - 941 ps
     - core logic, reference for all port timing of the synchronous clocks
   * - clk_psn
     - clk_core divided by 2
     - 1,882 ps
     - PSN ports
   * - clk_ac
     - clk_core divided by 4
     - 3,764 ps
     - AC ports
   * - hclk
     - port ``hclk``
     - 4.0 ns
     - AHB port, asynchronous to the others
   * - scan clock
     - port ``clk_core``
     - 10 ns
     - all flip-flops in shift mode

clk_psn and clk_ac are generated inside the block and are not ports. Each
rising edge of a divided clock coincides with a rising edge of clk_core. The
neighbours divide the same PLL output, and ``div_sync`` from the chip clock
controller makes the phases agree.

hclk may stop between AHB accesses in functional operation. The stream paths
do not depend on it.

The 1.25 GHz grade (release 1.2) runs clk_core at 799 ps, clk_psn at 1,598 ps
and clk_ac at 3,196 ps. hclk, the scan clock, the port timing in picoseconds
and every cycle count of this document stay as given. Two things differ in
time only:

* The ager's tick of 1,024 clk_core cycles is 818.2 ns, against 963.6 ns at
  941 ps, so a T8 field gives a timeout of (T8 - 1) x 818.2 to T8 x 818.2 ns
  (see `Timeout`_).
* An expiry reaches the event pipeline one clk_core cycle later than in
  releases 1.0 and 1.1, which the words "a few cycles later" of `Timeout`_
  cover.

Divider alignment
-----------------

Let ``div_sync`` be sampled high at clk_core rising edge *n*. From edge *n* + 4
on, clk_psn rises at edges *n* + 4 + 2\ *k* and clk_ac at edges
*n* + 4 + 4\ *k* (*k* = 0, 1, 2, ...). A rising edge that would follow the
previous rising edge of the same clock by less than its period (2 or 4
clk_core cycles) is skipped, and that clock next rises one period later.
Edge *n* + 1 still follows the previous phase, and the edges up to *n* + 4
are exactly these:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - edge
     - clk_psn rises
     - clk_ac rises
   * - *n* + 1
     - if it rose at *n* - 1
     - if it rose at *n* - 3
   * - *n* + 2
     - if it did not rise at *n* + 1
     - never
   * - *n* + 3
     - never
     - never
   * - *n* + 4
     - always
     - unless it rose at *n* + 1, and then next at *n* + 8

A realignment therefore never shortens a divided period. At most one period
of each clock is lengthened, that of clk_psn to 3 clk_core cycles and that of
clk_ac to 5, 6 or 7. A pulse that agrees with the current phase changes
nothing.

``div_sync`` is sampled on each rising edge of clk_core and is normally a
single-cycle pulse. A later sample high overrides an earlier one. The phase
counter has no reset and starts in an unknown state at power-up. One
``div_sync`` pulse is required before the first release of ``rst_core_n``, at
least 8 clk_core cycles before the release. After that the phase is kept
through all resets, and ``div_sync`` is not required again. A pulse in
mid-traffic is allowed and moves the phase by the rule above. Scan shift
overwrites the phase, so after test mode a ``div_sync`` pulse is required
again before ``rst_core_n`` is released, as at power-up.

In release 1.1 a pulse in mid-traffic costs no lasting rate. With packets
offered at full rate, the PSN receive port takes a beat at every clk_psn edge
that occurs, across the move and after it. The buffer slots are realigned to
the new phase inside the block, which has no other effect at the ports
(specification, section Slots). In release 1.0 a pulse that moves the
phase by one or three clk_core cycles lowers the PSN ingress rate below one
beat per clk_psn cycle until the next release of ``rst_core_n``.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.0625 GHz, scan clock in shift mode
   * - hclk
     - in
     - 1
     -
     - AHB clock, 250 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - reset of the whole engine except the AHB slave, active low
   * - rst_psn_n
     - in
     - 1
     - async
     - reset of the PSN port logic, active low
   * - rst_ac_n
     - in
     - 1
     - async
     - reset of the AC port logic, active low
   * - hresetn
     - in
     - 1
     - async
     - reset of the AHB slave, active low
   * - div_sync
     - in
     - 1
     - clk_core
     - divider alignment pulse
   * - psn_rx_data
     - in
     - 512
     - clk_psn
     - PSN receive data
   * - psn_rx_valid, psn_rx_sop, psn_rx_eop, psn_rx_err
     - in
     - 1 each
     - clk_psn
     - PSN receive beat qualifiers
   * - psn_rx_empty
     - in
     - 6
     - clk_psn
     - unused bytes in the eop beat
   * - psn_rx_ready
     - out
     - 1
     - clk_psn
     - PSN receive ready
   * - psn_tx_data
     - out
     - 512
     - clk_psn
     - PSN transmit data
   * - psn_tx_valid, psn_tx_sop, psn_tx_eop, psn_tx_err
     - out
     - 1 each
     - clk_psn
     - PSN transmit beat qualifiers
   * - psn_tx_empty
     - out
     - 6
     - clk_psn
     - unused bytes in the eop beat
   * - psn_tx_ready
     - in
     - 1
     - clk_psn
     - PSN transmit ready
   * - ac_rx_data
     - in
     - 1,024
     - clk_ac
     - AC receive data (frames to fragment)
   * - ac_rx_valid, ac_rx_sop, ac_rx_eop, ac_rx_err
     - in
     - 1 each
     - clk_ac
     - AC receive beat qualifiers
   * - ac_rx_empty
     - in
     - 7
     - clk_ac
     - unused bytes in the eop beat
   * - ac_rx_pw
     - in
     - 10
     - clk_ac
     - pseudowire index, valid with sop
   * - ac_rx_len
     - in
     - 14
     - clk_ac
     - payload length in bytes, valid with sop
   * - ac_rx_ready
     - out
     - 1
     - clk_ac
     - AC receive ready
   * - ac_tx_data
     - out
     - 1,024
     - clk_ac
     - AC transmit data (reassembled frames)
   * - ac_tx_valid, ac_tx_sop, ac_tx_eop, ac_tx_err
     - out
     - 1 each
     - clk_ac
     - AC transmit beat qualifiers
   * - ac_tx_empty
     - out
     - 7
     - clk_ac
     - unused bytes in the eop beat
   * - ac_tx_pw
     - out
     - 10
     - clk_ac
     - pseudowire index, valid with sop
   * - ac_tx_ready
     - in
     - 1
     - clk_ac
     - AC transmit ready
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1 each
     - hclk
     - AHB-Lite select, direction, bus ready
   * - ahb_haddr
     - in
     - 16
     - hclk
     - byte address
   * - ahb_htrans
     - in
     - 2
     - hclk
     - transfer type
   * - ahb_hsize, ahb_hburst
     - in
     - 3 each
     - hclk
     - ignored
   * - ahb_hprot
     - in
     - 4
     - hclk
     - ignored
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - write data
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - slave ready
   * - ahb_hresp
     - out
     - 1
     - hclk
     - always 0 (OKAY)
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - read data
   * - test_mode
     - in
     - 1
     - static
     - 1 in test, 0 in functional operation
   * - scan_en
     - in
     - 1
     - scan
     - 1 during scan shift
   * - scan_in
     - in
     - 16
     - scan
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan
     - chain outputs

Port timing is given in the requirements, section Targets. The PSN and AC
ports are sampled and driven on the divided clocks that the block generates,
with the phase set by ``div_sync``.


Streams
=======

The four streams follow one set of rules.

* A beat is transferred on a rising edge of the port clock at which valid and
  ready are both high.
* Byte *k* of a beat is on data bits 8\ *k* + 7 to 8\ *k*. Byte 0 is the first
  byte on the wire.
* A frame starts on a new beat, marked by sop, and ends on the beat marked by
  eop. A one-beat frame has sop and eop on the same beat.
* ``empty`` is the number of unused bytes at the top of the eop beat. The used
  bytes are 0 to *N* - empty - 1, where *N* is 64 on the PSN side and 128 on
  the AC side. ``empty`` is ignored on other beats and driven 0 on them by the
  engine.
* ``err`` is meaningful on the eop beat only.
* The engine's ready outputs are driven from registers and never depend
  combinationally on valid. A source may see ready go low at any time.
* A receive port holds ready low while its side of the engine sleeps. The
  engine goes to sleep at most 16 clk_core cycles after it holds no frame, no
  cell and no register access. A beat offered to a sleeping port wakes it and
  is taken one port cycle later at the earliest, so the first beat after an
  idle time waits one clk_psn or clk_ac cycle. Nothing is lost, and ready
  still changes only on edges of the port clock.
* Once the engine raises a valid output, it holds valid high and the beat
  unchanged until the beat is transferred.
* A source may hold valid low between beats of a frame, and so may the engine.
* ``ac_rx_pw`` and ``ac_rx_len`` are read with the sop beat. ``ac_tx_pw`` is
  valid with the sop beat and is held for the rest of the frame.

A source that breaks the framing is handled as follows. A beat with sop while
a frame is open ends the open frame as if its last beat had carried err, and
starts a new frame. A beat without sop while no frame is open is discarded.
Neither case has a counter of its own.


PSN frames
==========

A PSN frame is an 8-byte header followed by the payload. The same format is
used in both directions.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - byte
     - transmit
     - receive
   * - 0
     - {6'b0, pw[9:8]}
     - bits 1 to 0 give pw[9:8], bits 7 to 2 are ignored
   * - 1
     - pw[7:0]
     - pw[7:0]
   * - 2, 3
     - 0
     - ignored
   * - 4
     - {4'b0000, flags[3:0]} with flags 0
     - bits 7 to 4 must be 0, flags are ignored
   * - 5
     - {frg[1:0], length[5:0]} with length 0
     - frg is used, length is ignored
   * - 6
     - seq[15:8]
     - seq[15:8]
   * - 7
     - seq[7:0]
     - seq[7:0]
   * - 8 on
     - payload
     - payload

Bytes 4 to 7 are the Ethernet pseudowire control word (RFC 4385) with the
fragmentation bits of RFC 4623. The length field is not used. It is sent as 0
and ignored on receive, so PSN packets must reach the engine without padding.
The fragment field ``frg`` takes these values:

====== ======================
frg    meaning
====== ======================
2'b00  whole frame
2'b01  first fragment
2'b11  intermediate fragment
2'b10  last fragment
====== ======================

Sequence numbers are 16 bits and follow RFC 4385, section 4, with its
erratum 1743. The number that follows 65,535 is 1. A received packet numbered
0 carries no sequence number. It is taken in order (see `In-order packets`_)
and leaves the expected number unchanged, unless the expected number is 0,
which then advances to 1. A TX entry that holds 0 sends its first packet
numbered 0, so software should write a number from 1 to 65,535.


AC frames
=========

An AC frame carries the payload alone, with no header. ``ac_rx_pw`` and
``ac_tx_pw`` give the pseudowire index on the sop beat. ``ac_rx_len`` gives
the payload length in bytes on the sop beat, from 1 to 16,383. The fragmenter
uses it to set the control words of all fragments before the frame has
arrived.

Frames of 1 to 59 bytes are taken and fragmented by the same rules as longer
ones. A far-end reassembly of this design drops a whole frame under 60 payload
bytes as a runt (see `Checks and classification`_), so such a frame crosses a
pseudowire between two of these engines only when it is sent in fragments.

``ac_tx_err`` on the eop beat marks a frame that could not be completed. This
happens only to a frame sent in cut-through (see `Cut-through`_) whose PSN
packet ended in error, including a PSN packet cut by ``rst_psn_n``. Such a
frame carries the payload bytes that were received before the error.


Fragmentation
=============

The fragmenter takes frames from the AC receive port and sends PSN packets
on the PSN transmit port. It reads the pseudowire's TX entry (see
`Table entries`_) at the sop beat and computes the control words of all
fragments from ``ac_rx_len`` at that time.

* A frame whose pseudowire has enable 0 is discarded whole and counted in
  ``tx_drop_disabled``. The sequence number is unchanged.
* A frame with ``ac_rx_len`` = 0 is discarded whole and counted in
  ``tx_drop_length``. The sequence number is unchanged.
* The fragment size is F = 8 x F8 bytes. When F8 = 0 or len <= F, the frame is
  sent as one whole packet (frg 00). Otherwise it is sent as
  n = ceil(len / F) fragments.
* Fragment *k* (*k* = 0 to n - 1) carries payload bytes *k* x F to
  min((*k* + 1) x F, len) - 1. Fragment 0 has frg 01, fragment n - 1 has
  frg 10, and the others have frg 11.
* Each packet takes the next sequence number (see `PSN frames`_). With S the
  entry's sequence number at the sop beat, packet *k* carries the *k*-th
  number after S, and the entry is written back with the n-th number after S
  once all n packets have been planned, which can be before
  the frame's last beat has arrived. A frame that is dropped writes nothing
  back.
* Each packet starts on a new PSN beat and has the header of section
  `PSN frames`_, with flags 0 and length 0.
* A frame of exactly len bytes with ``ac_rx_err`` = 1 on its eop beat has its
  last packet sent with ``psn_tx_err`` = 1.
* A frame that ends before len bytes ends in the packet that holds its last
  received byte, and that packet is sent with ``psn_tx_err`` = 1, whatever
  ``ac_rx_err``. A frame that ends exactly at a fragment boundary ends with
  that fragment. No further packet of the frame is sent, but the entry is
  still written back with the n-th number after S, so the numbers of the
  packets not sent stay missing at the far end.
* A frame that runs past len bytes is sent as computed from len without
  error, whatever ``ac_rx_err``. Its excess beats are discarded.
* A frame that a new sop or ``rst_ac_n`` ends is treated as if its last
  received beat had carried err. Ended before len bytes, it ends in the packet
  that holds its last received byte, with ``psn_tx_err`` = 1, and that packet
  carries no byte beyond it. Ended after all len bytes have arrived, it is sent
  as computed from len with ``psn_tx_err`` = 0 on its last packet, which can
  leave before the end is known. Either way it is counted in ``tx_err`` and
  ``tx_drop_length``.

A frame whose beats hold fewer or more bytes than len is counted once in
``tx_drop_length``, and a frame with ``ac_rx_err`` = 1 on its eop beat is
counted in ``tx_err``, whichever of the cases above applies.
A frame dropped as disabled is not counted in ``tx_drop_length``.

F8 ranges from 1 to 4,095, so F ranges from 8 to 32,760 bytes. A fragment size
of 64\ *j* - 8 bytes gives PSN packets of exactly *j* beats.


Reassembly
==========

The reassembly takes PSN packets, checks them, holds those that arrive early
and joins fragments into frames for the AC transmit port. Each pseudowire has
an expected sequence number. While anything of a pseudowire is held, the
pseudowire has an open context, which holds the expected number, the partial
frame in progress and up to eight early packets. A context that has become
empty is written back to the RX entry and is closing until that write is
done while no packet of its pseudowire is in flight. While no other packet of
its pseudowire arrives, a context stays closing for at most 38 clk_core cycles
after the update that emptied it, and for 5 on an idle RX table. At most five
table operations of three cycles end before the write or with it (the one in
progress, two AHB accesses, the write-back queued ahead and its own), and each
lookup in one of their read or write cycles holds the table one cycle. A
lookup comes with each packet header, at most one per clk_psn cycle and five
for packets already inside the block, so at most 23 fall in 38 cycles. A
packet of the pseudowire that arrives before the write is done keeps the
context closing until it has been classified, and the time starts again from
its update. A packet that step 1 drops makes no update, and the context then
closes at most 2 x *P* + 1 clk_core cycles after that packet has left the
header strip, where *P* is the number of contexts (1 to 64) that are closing
so at once. There are 64 contexts, open or closing. The number *d* below
counts the numbers from the expected one to seq in the order that the far end
sends them, 0 left out: (seq - expected) mod 65,535, or seq while the expected
number is 0.

Checks and classification
-------------------------

Each packet is checked in the order of the table. The first row that applies
decides, and the packet is counted in that row's counter only. A context is
open here when it holds a partial frame or a held packet.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - condition
     - outcome
   * - 1
     - frame shorter than 9 bytes, or bits 7 to 4 of byte 4 not 0
     - dropped, ``rx_drop_hdr``, expected number unchanged
   * - 2
     - no context, open or closing, and the RX entry has enable 0
     - dropped, ``rx_drop_disabled``, expected number unchanged
   * - 3
     - seq = 0
     - in order as d = 0, with the expected number kept (see `PSN frames`_)
   * - 4
     - d >= 32,768 (behind)
     - dropped, ``rx_drop_late``
   * - 5
     - 9 <= d <= 32,767 with an open context
     - the context is given up (see `Timeout`_) and counted in
       ``rx_drop_window``, then the packet continues as in step 6
   * - 6
     - 9 <= d <= 32,767 with no open context
     - resynchronisation: expected := seq, ``rx_resync`` counted, and the
       packet continues as in order (d = 0)
   * - 7
     - 1 <= d <= 8 and a packet with the same sequence number is held
     - dropped, ``rx_drop_dup``
   * - 8
     - 1 <= d <= 8, and the packet ends with ``psn_rx_err`` = 1 or is a
       runt (frg 00, fewer than 60 payload bytes)
     - dropped, ``rx_drop_err`` or ``rx_drop_runt``, number left missing
   * - 9
     - 1 <= d <= 8, and the free cells fell below RESERVE + 4 at one of its
       beats, or no context is free
     - dropped, ``rx_drop_nobuf``, expected number unchanged (see
       `Held packets`_)
   * - 10
     - 1 <= d <= 8
     - held (see `Held packets`_)
   * - 11
     - d = 0
     - in order (see `In-order packets`_)

While a pseudowire has a context, open or closing, the expected number, the
enable bit and the timeout come from the context, and the RX entry is not
read. The entry's enable bit is checked only for packets of a pseudowire
with no context.

A packet taken in order (step 3, 5, 6 or 11) that ends with ``psn_rx_err`` = 1 is
dropped and counted in ``rx_drop_err``. Its cells are freed and its sequence
number stays missing, as if the packet had been lost, so the partial frame
and the held packets wait for the timeout. A frame in cut-through is the
exception (see `Cut-through`_). A packet dropped at another step is counted
at that step, whatever its err bit. Every packet except those dropped at
steps 1 and 2 is written to the buffer before it is classified, and the
cells of a dropped packet are then freed.

In-order packets
----------------

An in-order packet is placed according to its fragment field and the partial
frame of its pseudowire. A partial frame exists after a first fragment has
been accepted and until its last fragment arrives.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - frg
     - partial frame
     - outcome
   * - 00
     - none
     - Whole frame. Delivered, in cut-through when the conditions of
       `Cut-through`_ hold.
   * - 00
     - open
     - The partial frame is freed and counted in ``rx_drop_frag``. The packet
       is then delivered as a whole frame.
   * - 01
     - none
     - Starts a partial frame. With no context free, the packet is freed and
       counted in ``rx_drop_nobuf``.
   * - 01
     - open
     - The partial frame is freed and counted in ``rx_drop_frag``. The packet
       starts a new partial frame.
   * - 11
     - open
     - Appended to the partial frame.
   * - 10
     - open
     - Appended. The frame is complete and is delivered.
   * - 11 or 10
     - none
     - The packet is freed and counted in ``rx_drop_frag``.

An in-order packet that ends without error consumes its sequence number,
whatever its outcome above. The expected number then advances to the next
number (see `PSN frames`_), and held
packets at the new expected number are taken in turn by the same rules
(joining). A whole frame (frg 00) with fewer than 60 payload bytes is a runt.
It consumes its sequence number, is counted in ``rx_drop_runt``, frees a
partial frame as any whole frame does, and is not delivered. A whole frame of
a pseudowire that finds no context free is delivered, and its new expected
number is written back to the RX entry.

Held packets
------------

A packet with 1 <= d <= 8 is held in its pseudowire's context, in the slot
given by the low three bits of its sequence number, less one for a number that
lies past 65,535 from the expected number. A context is opened for
it if none is open. A held packet is taken when the expected number reaches
its sequence number, and is then handled as an in-order packet.

* The reserve is checked at every beat of a packet, against the free-cell
  count as the buffer manager reports it, which leaves out the cell that the
  writer holds for its next write and cells being reclaimed. A packet at
  whose beats the count was ever below RESERVE + 4 is not held. It is dropped,
  its cells are freed, and it is counted in ``rx_drop_nobuf``. The 4 cells
  cover the writer's latency behind the check.
* Cells that the egress reader has read are counted free a cycle later.
  Cells of a dropped packet or a freed chain are counted free only as the
  reclaim walker reaches them. The walker takes chains one at a time in the
  order in which they were freed and returns one cell per step. Each step,
  the first of a chain included, asks for its pointer memory 2 clk_core cycles
  after the step before and waits at most 4 cycles, plus 4 for each link write
  or spill of its pair (specification, section Pointer memory accesses).
  While chains wait, the walker therefore returns at least one cell every 6
  cycles, plus 4 for each such link write or spill. A freed chain is
  counted free at most 6 x n + 4 x k + 4 cycles after it is freed, where n
  counts its own cells and those of the chains that the walker takes before
  it, and k the link writes and spills in that time. A chain freed behind a
  delivery that waits for room in the completion queue waits with it. The
  count can therefore lag by all the cells of the chains that wait for the
  walker, which after a context with long chains is given up can be most of
  the buffer.
* The reserve is kept for in-order packets whose cells leave the buffer once
  they are taken: whole frames and last fragments. An in-order first or middle
  fragment stays in the buffer until its frame ends, so while any context
  holds a packet it meets the reserve as a held packet does (see
  `Buffer rules`_). A whole frame or last fragment that closes a gap
  therefore finds its cells once the reader has given back those of the
  frames already delivered.
* When a context is needed and all 64 are open or closing, a held packet is
  dropped, counted in ``rx_drop_nobuf``, and leaves the expected number
  unchanged.
* A runt or a packet that ends with ``psn_rx_err`` = 1 is never held, and its
  number stays missing until the timeout.

Buffer rules
------------

The buffer holds 512 cells of 64 bytes. Each packet starts in a new cell. An
in-order packet may use any free cell, the reserve included. When a packet
needs a cell and none is free, the writer waits while a frame remains to be
read or cells remain to be freed, and ``psn_rx_ready`` falls. The writer also
waits while a packet, a timeout or a chain operation is still being processed
behind it, because a timeout can deliver a frame and so free cells. When the
writer has found no free cell for 32 cycles with nothing to read, nothing to
free and nothing being processed, the packet being written is given up and its cells are freed. If it
was in order, it is counted in ``rx_drop_nobuf``, the partial frame of its
context is freed without a count of its own, and the expected number
advances past the packet.

An in-order first or middle fragment (frg 01 or 11) at whose beats the free
cells fell below RESERVE + 4, taken while any context holds a packet, is
dropped in the same way. It is counted in ``rx_drop_nobuf``, its cells and the
partial frame of its context are freed, and the expected number advances past
it, so the rest of its frame is dropped by the rules of `In-order packets`_.
A fragment that ends with ``psn_rx_err`` = 1 is dropped as an errored packet
instead. While no context holds a packet, fragments wait for cells like any
in-order packet, so a stalled AC port still holds the PSN port back rather
than dropping packets.

A frame of n fragments of F bytes holds n x ceil(F / 64) cells until its last
fragment arrives. It can take all 512 cells while no context holds a packet
and no other packet is in the buffer. While any context holds a packet, its
first and middle fragments together can take at most 512 - RESERVE cells,
less the cells of the other packets in the buffer. A frame that needs more is
always given up and counted in ``rx_drop_nobuf``. With the default RESERVE, a
far end that must always be reassembled keeps n x ceil(F / 64) within 488
cells, so that 16,383-byte frames need F8 of 5 or more.

Timeout
-------

A context's timer restarts when the context goes from empty to holding a
partial frame or a held packet, and whenever its expected number advances
while it stays open. Drops of any kind do not restart it. The timer counts
ticks of 1,024 clk_core cycles, where T8 is the timeout field that the RX
entry held when the context opened (T8 = 0 means 256 ticks). The timer
expires at the T8-th tick after the restart, between (T8 - 1) x 1,024 and
T8 x 1,024 clk_core cycles after it, and the expiry takes effect a few cycles
later. At expiry:

1. the partial frame, if any, is freed without a count of its own,
2. the expected number skips to the held sequence number with the lowest d, and
3. held packets are then joined by the in-order rules, so that complete frames
   behind the gap are delivered.

Each expiry of an open context is counted once in ``rx_timeout``. If the
joined packets end at a further gap, the timer restarts and that gap takes
another expiry. A context that holds nothing after the expiry closes with its
expected number unchanged. A context closes whenever it holds nothing, and
its expected number is then written back to the RX entry.

A packet 9 to 32,767 ahead of an open context's expected number (step 5 of
`Checks and classification`_) gives the context up at once. The steps of an
expiry are repeated until the context holds nothing: every gap is skipped,
the complete frames behind the gaps are delivered in order, and partial
frames are freed without a count of their own. The context is counted once
in ``rx_drop_window``, not in ``rx_timeout``. The packet is then taken as a
resynchronisation of a pseudowire with no open context, so it is counted in
``rx_resync`` and is never sent in cut-through. Packets of the pseudowire that
follow it wait until it has been taken. A lost packet therefore holds a
pseudowire up only until the ninth number after it arrives, whatever T8 is.

A context can live across a lap of 65,535 numbers only if none of the 32,759
numbers beyond its window arrives while it is open, every one being lost or
arriving more than half the sequence space late. Its held packets would then
be joined behind the next lap's packet at the expected number.

Cut-through
-----------

A whole frame (frg 00) of an enabled pseudowire is sent in cut-through when
its sequence number equals the RX entry's expected number, its pseudowire has
no context, open or closing, and no earlier packet or delivery of its
pseudowire is still being processed in the reassembly. Otherwise it is
handled as a stored frame. An in-order whole frame of a pseudowire with no
context is certain to be sent in cut-through when its first beat is accepted
9 or more clk_psn cycles after the last beat of the pseudowire's previous
packet, and never when it is accepted within 7 cycles. The 9 cycles hold
while the completion queue has room and the event pipeline has no work of
other pseudowires queued. A join of eight held packets of another pseudowire
just ahead raised them to 12.

A frame in cut-through is queued for the AC transmit port when the buffer
writer reports its first cell, and it is read while it is still being
written. Its sequence number is consumed when it is accepted, whether or not
the frame reaches the AC side. If the PSN packet ends with ``psn_rx_err`` = 1,
or is cut by ``rst_psn_n``, the packet is counted in ``rx_drop_err``. When the
error is known before the writer reports the first cell, the frame is dropped
without reaching the AC side. Otherwise the AC frame ends with
``ac_tx_err`` = 1 on its eop beat. An error always keeps a frame of 60 to 96
payload bytes from the AC side. For 97 to 160 payload bytes either outcome can
occur, depending on pauses of the source and on how soon the writer commits
the first cell. A frame of 161 payload bytes or more always reaches the AC
side with ``ac_tx_err``. A stored whole frame that ends in error is dropped and leaves its number
missing. A runt is never sent in cut-through, because it fits in one cell and
is found to be a runt before that cell is complete.

Delivery order
--------------

Frames leave the AC transmit port in the order in which they are queued. A
frame in cut-through is queued at its first cell, ahead of stored frames of
other pseudowires that are complete but still waiting in the reassembly for
their links to be written, and any other frame when it is complete. Frames
of one pseudowire leave in sequence order. While the AC port is stalled, up
to 62 frames wait in the queue, and further frames hold the reassembly,
which lowers ``psn_rx_ready``.


AHB slave
=========

The slave is AHB-Lite with 32-bit data. A transfer starts at a rising edge of
hclk at which ``ahb_hsel`` = 1, ``ahb_hready`` = 1 and ``ahb_htrans`` is
NONSEQ or SEQ. IDLE and BUSY transfers complete with no wait state.

* All accesses are 32-bit word accesses. ``ahb_hsize`` is ignored, and
  ``ahb_haddr[1:0]`` are ignored.
* ``ahb_hburst`` and ``ahb_hprot`` are ignored. Each beat of a burst is handled
  as a single access with its wait states.
* ``ahb_hresp`` is always 0 (OKAY).
* ``ahb_hreadyout`` is low from the first cycle of the data phase until the
  access completes. Read data is valid on ``ahb_hrdata`` in the cycle in which
  ``ahb_hreadyout`` returns high. While ``hresetn`` is high, ``ahb_hrdata``
  changes only at an edge at which ``ahb_hreadyout`` returns high, and holds
  its value between accesses.
  After a write it holds a value that has no meaning. Write data is taken from ``ahb_hwdata`` in the
  data phase.
* Reads of unmapped addresses return 0. Writes to unmapped addresses and
  read-only registers are ignored. Neither gives an error response.

All accesses are carried out on the core side. Once ``core_ready`` is 1 and no
reset is active, an access completes within 16 wait states. The testbench
saw at most 8. Table and context accesses wait for an idle cycle of the
memory (see `Concurrent requests`_). While ``rst_core_n`` is active, and until the initialisation after
it has ended, table and context accesses wait with ``ahb_hreadyout`` low.
Register and counter accesses wait only while the core side is in reset.


Register map
============

Addresses are byte addresses on ``ahb_haddr``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 48

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x5057_0001
   * - 0x0004
     - STATUS
     - RO
     - bit 0 core_ready (initialisation done), other bits 0
   * - 0x0008
     - RESERVE
     - RW
     - bits 9 to 0, cells kept for in-order packets, reset value 24, other
       bits read 0
   * - 0x0100 + 4\ *i*, *i* = 0 to 31
     - counter *i*
     - RW
     - see `Counters`_, a write clears
   * - 0x1000 + 4\ *pw*
     - RX entry
     - RW
     - see `Table entries`_
   * - 0x2000 + 4\ *pw*
     - TX entry
     - RW
     - see `Table entries`_
   * - 0x4000 + 32\ *c* + 4\ *w*
     - context *c*, word *w*
     - RO
     - *c* = 0 to 63, *w* = 0 to 7, see `Context words`_

A RESERVE value of 512 or more makes each held packet a ``rx_drop_nobuf``
drop. Its reset value holds back one packet of up to 1,536 payload bytes.


Table entries
=============

Both pseudowire tables have one 32-bit entry for each of the 1,024
pseudowires. After ``rst_core_n`` all entries are 0, which is a disabled
pseudowire with no fragmentation, the longest timeout and sequence number 0.
Reserved bits read 0 and are ignored on write.

RX entry
--------

======== ========== ===================================================
bits     field      meaning
======== ========== ===================================================
31       enable     1 accepts packets of this pseudowire
30 to 24 reserved
23 to 16 T8         timeout in ticks of 1,024 clk_core cycles, 0 = 256
15 to 0  expected   next expected sequence number
======== ========== ===================================================

While a context of the pseudowire is open, its expected number lives in the
context, and the entry's expected field is out of date until the context
closes.

TX entry
--------

======== ========== ===================================================
bits     field      meaning
======== ========== ===================================================
31       enable     1 accepts frames of this pseudowire
30 to 28 reserved
27 to 16 F8         fragment size in units of 8 bytes, 0 = no
                    fragmentation
15 to 0  sequence   sequence number of the next packet
======== ========== ===================================================

Context words
-------------

A context is 256 bits, read as eight words. Word *w* holds context bits
32\ *w* + 31 to 32\ *w*. The words of a closed context hold stale values. Cell
fields are 9-bit cell indices, and fill fields give the number of bytes in a
cell minus one.

========== =========== ============================================
bits       field       meaning
========== =========== ============================================
15 to 0    expected    next expected sequence number
24 to 16   chain head  first cell of the partial frame
33 to 25   chain tail  last cell of the partial frame
39 to 34   chain fill  fill of the partial frame's last cell
255 to 40  slots       eight slots of 27 bits
========== =========== ============================================

Slot *k* (*k* = 0 to 7) holds the held packet whose sequence number has
*k* in its low three bits, or *k* + 1 for a number that lies past 65,535 from
the expected number, and occupies context bits 40 + 27\ *k* to 66 + 27\ *k*,
with these fields:

========== =========== ============================================
slot bits  field       meaning
========== =========== ============================================
0          valid       the slot holds a packet
2 to 1     frg         fragment field of the held packet
11 to 3    head        first cell of the held packet
20 to 12   tail        last cell of the held packet
26 to 21   fill        fill of the held packet's last cell
========== =========== ============================================

The pseudowire index, the open flag, the partial-frame flag, T8 and the timer
of each context are held beside the context lookup and are not readable.


Counters
========

Each counter is 32 bits wide and saturates at 0xFFFF_FFFF. A write of any
value clears it. ``rst_core_n`` clears all counters. Counters 20 to 31 read 0.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - *i*
     - name
     - event counted
   * - 0
     - rx_frames
     - a frame delivered without error, counted when the reassembly decides
       its delivery, which for a frame in cut-through is after its last beat
   * - 1
     - rx_drop_hdr
     - a PSN packet shorter than 9 bytes, or with bits 7 to 4 of byte 4 not 0
   * - 2
     - rx_drop_disabled
     - a PSN packet of a disabled pseudowire with no open context
   * - 3
     - rx_drop_runt
     - a whole frame (frg 00) with fewer than 60 payload bytes, without
       error, that was in order or would have been held
   * - 4
     - rx_drop_late
     - a PSN packet with d >= 32,768
   * - 5
     - rx_drop_window
     - an open context given up for a PSN packet with 9 <= d <= 32,767
   * - 6
     - rx_drop_dup
     - a PSN packet with 1 <= d <= 8 whose slot already holds a packet
   * - 7
     - rx_drop_frag
     - a partial frame freed because a whole frame, a runt or a first
       fragment was taken in order while it was open, or a last or
       intermediate fragment taken in order with no frame open, one count
       for each freed item. A partial frame freed by a timeout or for lack of
       cells is not counted here.
   * - 8
     - rx_drop_err
     - a PSN packet that ended with ``psn_rx_err`` = 1, including a packet
       cut by ``rst_psn_n``, and was in order, would have been held, or was
       a frame in cut-through
   * - 9
     - rx_drop_nobuf
     - a packet at 1 <= d <= 8 refused by the reserve or for lack of a
       context, an in-order first fragment that found no context free, or an
       in-order packet given up for lack of cells
   * - 10
     - rx_resync
     - a resynchronisation (9 <= d <= 32,767 with no open context)
   * - 11
     - rx_timeout
     - a context timer expiry while the context was open
   * - 12
     - tx_frames
     - an AC frame of an enabled pseudowire with len >= 1, counted when its
       first beat leaves the fragmenter
   * - 13
     - tx_fragments
     - a PSN packet with frg other than 00, counted when its last beat
       leaves the fragmenter, including a packet ended early by a short
       frame
   * - 14
     - tx_drop_disabled
     - an AC frame of a disabled pseudowire
   * - 15
     - tx_drop_length
     - an AC frame with ``ac_rx_len`` = 0, or whose beats hold fewer or more
       bytes than ``ac_rx_len``, or that a new sop or ``rst_ac_n`` ends after
       all ``ac_rx_len`` bytes, counted once for each frame
   * - 16
     - tx_err
     - an AC frame with ``ac_rx_err`` = 1 on its eop beat, including a frame
       dropped as disabled or for its length, and a frame ended by a new sop
       or cut by ``rst_ac_n``
   * - 17
     - ac_tx_frames
     - a frame whose eop beat has passed from the egress reader to the AC
       transmit gearbox, with or without ``ac_tx_err``, including a frame
       that ``rst_ac_n`` then stops at the port
   * - 18
     - psn_rx_cut
     - a PSN receive frame ended with an error because ``rst_psn_n`` cut it
   * - 19
     - ac_rx_cut
     - an AC receive frame ended with an error because ``rst_ac_n`` cut it

An AC frame cut by ``rst_ac_n`` while all of its beats are still in the AC
receive gearbox is discarded with the gearbox's entries. It is counted in no
counter, and no packet of it is sent.

A counter counts at most one event per clk_core cycle. Each event is
registered once before it is counted.


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either order can occur, and the result is
always that of one order or the other, not a mixture.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AHB access to the TX table and traffic using the same memory
     - The AHB access takes any cycle in which the memory is free and no
       write-back follows. A frame start arriving in the write cycle of an
       AHB table write waits one cycle. An access that has waited 8 cycles
       holds off frame starts until it is taken.
   * - AHB access to the RX table and traffic using the same memory
     - A lookup for a packet always takes its cycle. The AHB access and the
       write-backs of closing contexts take turns in the cycles between
       lookups. An AHB write and a write-back each read the row and write it
       back, in two cycles free of lookups.
   * - AHB write to a TX entry and the sop beat of a frame of the same
       pseudowire reaching the table
     - Order free. The frame uses either the old or the new entry.
   * - AHB write to a TX entry between the lookup of a frame of that
       pseudowire and its write-back
     - The frame uses the entry read at its sop beat. The write is merged
       into the row held for the frame, and the write-back replaces only the
       sequence field (S + n). The written enable and F8 apply from the next
       frame, and a written sequence number is lost.
   * - AHB write to an RX entry while a whole frame of that pseudowire is in
       progress or its context is open
     - Packets of the open context or frame keep using the values they were
       started with. When the frame ends or the context closes, the engine
       writes only the expected field. The written enable and T8 apply to the
       next packet that reads the entry, and a written expected number is
       replaced.
   * - AHB write to one pseudowire's entry while the engine writes back the
       other entry of the same memory row (pw and pw ^ 1)
     - Both take effect. The engine's write-back leaves the other entry
       unchanged.
   * - AHB read of an RX entry while a context of that pseudowire is open
     - Returns the table contents, whose expected field is out of date.
   * - AHB read of a context word while the context is updated
     - Returns the word before or after the update. Words read by separate
       accesses can come from different updates.
   * - Two PSN packets of one pseudowire back to back
     - Handled in arrival order. The second sees all effects of the first
       (expected number, slots, partial frame, context opened or closed).
   * - Two AC frames of one pseudowire back to back
     - The second frame's first packet carries S + n of the first.
   * - Counter event and counter write in one clk_core cycle
     - The clear is applied first and the event is counted, so the counter
       holds 1.
   * - Counter event and counter read in one clk_core cycle
     - The read returns the value before the event.
   * - Context timer expiry and a packet of the same context
     - Order free. If the packet comes first and advances the expected number,
       the timer restarts and no expiry occurs.
   * - RESERVE write during traffic
     - Applies to cell decisions after the write completes. Cells already
       taken are kept.
   * - AHB table or context access during initialisation after
       ``rst_core_n``
     - Waits with ``ahb_hreadyout`` low until ``core_ready`` is 1, and is then
       carried out on the initialised table.
   * - Frame in cut-through read while it is being written
     - The reader never passes the writer. When the PSN side pauses,
       ``ac_tx_valid`` may fall between beats of the frame.
   * - Completion queue full (62 frames)
     - The reassembly waits, and ``psn_rx_ready`` falls.


Resets
======

Each reset input is asserted and released asynchronously by its source and
is synchronised inside the block, assertion and release alike. Each stream
port closes one cycle of its clock before the logic behind it enters reset,
and opens one cycle after that logic leaves reset. While closed, its
ready and valid outputs are low, so no transfer takes place.

Port timing
-----------

For a reset that acts on a port's clock domain, with edges counted on that
port's clock:

* after the reset input falls, a transfer can still occur at the first four
  rising edges, and none occurs from the fifth edge on,
* after the reset input rises, no transfer occurs at the first six rising
  edges, and from the seventh edge on the port transfers normally,
* an input that changes in the setup window of the first edge moves each of
  these limits one edge later,
* the receive ports open only when ``core_ready`` is also 1.

``rst_core_n`` closes the PSN and AC ports by these rules. The core logic
enters reset only after both have closed, at most 21 clk_core cycles after
``rst_core_n`` falls.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset
     - clears
     - keeps
   * - rst_core_n
     - all core logic, the PSN and AC port logic, the buffer, contexts and
       completion queue, all counters, RESERVE (to 24), and both pseudowire
       tables (to 0, by the initialisation after release)
     - the divider phase and the divided clocks, which keep running, and the
       AHB slave on hclk
   * - rst_psn_n
     - the PSN port registers and the clk_psn side of the PSN gearboxes
     - the core, tables, buffer and counters
   * - rst_ac_n
     - the AC port registers and the clk_ac side of the AC gearboxes
     - the core, tables, buffer and counters
   * - hresetn
     - the hclk side of the AHB slave
     - everything on the core side, registers and counters included

After ``rst_core_n`` is released, the engine initialises its tables and free
lists with the ports closed. STATUS.core_ready rises within 300 clk_core cycles
of the release. Until then the receive ports stay closed and table accesses
wait.

A frame in progress when a port reset acts is handled as follows.

* PSN receive: beats held in the port registers are lost, and so is a beat
  transferred at the edge at which the port closes. If part of the frame has
  passed to the core, the core ends it with an error beat that carries 32
  bytes of undefined data. The reassembly counts the packet in
  ``rx_drop_err``, and a frame in cut-through ends on the AC side with
  ``ac_tx_err``. The cut is counted in ``psn_rx_cut``.
* AC receive: the core ends the frame at its last received byte, and the
  fragmenter ends it as `Fragmentation`_ gives for a frame that ``rst_ac_n``
  ends. The frame is also counted in ``ac_rx_cut``.
* PSN transmit and AC transmit: the frame whose first beat has reached the
  port register when the port closes stops without an eop beat. Its remaining
  beats are discarded at the port rate, and the frames behind it wait until
  the port opens. A frame that the core starts while the port is closed waits
  the same way.

A source that leaves out one to three clk_psn beats inside a
packet in sustained traffic costs no later beat. The PSN receive port was
measured to refuse none after such a gap, in step and after a ``div_sync``
move, at 941 and 799 ps. The 32 bytes of the error beat that closes a PSN
frame cut by a port reset remain undefined.

An AHB access in progress when ``hresetn`` is asserted is lost to the master.
The core side completes an access that it has started, and the slave starts no
new access until the handshake has returned to idle. A write so caught may or
may not take effect. While ``hresetn`` is low the master keeps
``ahb_htrans`` at IDLE, and ``ahb_hreadyout`` is high, driven by ``hresetn``
itself. An address phase on the bus at the first hclk edge at which
``hresetn`` is low is not carried out if the slave was still in a data phase. The
slave's own reset ends four or five hclk edges after ``hresetn`` rises, but a
transfer may start in the first hclk cycle after the rise. It waits with
``ahb_hreadyout`` low until the slave's reset has ended, and is then carried
out. A write whose address phase is sampled at the first edge after
``hresetn`` rises takes its data from ``ahb_hwdata`` in the next cycle, as
any write does. At power-up the slave's handshake state is cleared once three
cycles of its reset pass with no transfer, or replaced by the first transfer,
so no spurious access follows power-up.

An access in progress when ``rst_core_n`` is asserted is carried out before
the reset, after it, or both. An access that the core side acknowledged
before the reset is complete, and the reset may then clear what it wrote. An
access not yet acknowledged is carried out again after the reset, table
accesses after the initialisation. The result is always that of one write.

Minimum lengths
---------------

Each reset input must stay asserted for at least the time in the table. The
derivation is given in the specification, section Resets.

============ ================================================
reset        minimum asserted time
============ ================================================
rst_core_n   32 clk_core cycles (8 clk_ac cycles)
rst_psn_n    32 clk_core cycles (16 clk_psn cycles)
rst_ac_n     32 clk_core cycles (8 clk_ac cycles)
hresetn      4 hclk cycles
============ ================================================

At power-up ``rst_core_n`` must be asserted with clk_core running, and a
``div_sync`` pulse must occur before its release (see `Divider alignment`_).
