Protocol models
===============

Two Murphi models check the reassembly protocol before and beside its RTL. The
messages model (``model/murphi/reassembly_messages.m``) follows packets, held
slots, frames and cells at the level of the reassembly rules. The pipeline
model (``model/murphi/buffer_pipeline.m``) follows the context
read-modify-write and the buffer manager cycle by cycle, with the slot
ownership, the free lists and the hand-over of freed cells. Both are checked
by explicit state enumeration with Rumur, which the project installs from its
Debian package (``.ci/install-model.sh``). ``make model`` builds and runs every
configuration in the table of results and fails if any reports an error.
``make model-naive`` runs the deliberately broken variants, each of which must
fail.

Messages model
--------------

Design
~~~~~~

A far end sends a legal fragment stream on each pseudowire (frg 00 whole,
01 first, 11 middle, 10 last), with payloads of 1 or 2 cells, runts and
errored packets. The network holds a few packets and can reorder, lose and
duplicate them, so late packets and duplicates arise from it. One rule firing
is one packet taken by the reassembly, one cell read by the egress reader, one
timeout, or one event of the far end or the network. The ager is free to
expire an open context at any time, which covers every timer value.

The reassembly applies the rules of the specification to the packet at
distance d = (seq - expected) mod SEQMOD from the expected number:

============================= ================================================
d and state                   action in the model
============================= ================================================
0, frg 00                     any partial frame freed, frame queued
0, frg 01                     any partial frame freed, new partial frame
0, frg 11 or 10               appended to the partial frame, 10 queues it;
                              freed if no frame is open
0, runt                       number consumed, any partial frame freed
0, err                        gap, as if lost; a cut-through frame is queued
                              with its abort mark
0, too few free cells         waits while the reader has cells to give back,
                              else dropped with the partial frame
0, frg 01 or 11, reserve      while any context holds a packet, dropped with
                              the partial frame if it would cut into the
                              reserve; number consumed
1 to WINDOW                   held in slot d; dropped if a duplicate, a runt,
                              errored, or if it would cut into the reserve
WINDOW+1 to HALF-1, closed    resynchronisation, then as d = 0
WINDOW+1 to HALF-1, open      the context is given up by timeouts until it
                              holds nothing, then as closed
HALF and above                late drop
timeout                       partial frame freed, expected number moved to
                              the first held packet, held packets joined
============================= ================================================

After every packet taken at the expected number, held packets that have
become in order are joined in turn. A context opens for a held packet or a
partial frame and closes when it holds neither. Cells are real cell numbers
with a next pointer and an eof flag. The free cells are a set (a flag a cell),
and every partial frame, slot, completion queue entry and the reader hold
cell numbers, never counts. Each
cell carries a content tag (pseudowire, sequence number, frg, cell index,
last cell of its packet), which the reader checks as it frees the cell.

A packet or cell that a state does not expect stops the run with an error
instead of being ignored. The switch that places a packet ends in an error
branch for any frg it does not handle, and the reader stops on any cell that
does not continue its frame.

Checks
~~~~~~

================================ ============================================
check                            how
================================ ============================================
frame integrity                  the reader accepts only a whole frame or a
                                 first, middle and last run of consecutive
                                 numbers of one pseudowire, with all cells of
                                 each packet in order, and eof at its end
order, never twice               every delivered packet must be newer than the
                                 last delivered one of its pseudowire
ownership                        every cell is referenced exactly once by the
                                 free set, a partial frame, a slot, a queued
                                 frame or the reader
reserve                          held cells never exceed NCELL - RESERVE
contexts                         a closed context holds nothing, open contexts
                                 never exceed NCTX
no deadlock                      a state without an enabled rule is an error
drain (liveness)                 from every state a state with every cell free,
                                 an empty queue and an idle reader is reachable
================================ ============================================

Sizes
~~~~~

======================= ========== ========== ==========================
constant                one pw     two pw     engine
======================= ========== ========== ==========================
pseudowires (NPW)       1          2          1024
contexts (NCTX)         1          2          64
sequence space (SEQMOD) 8          8          65536
window (WINDOW)         2          2          8
cells (NCELL)           4          3          512
reserve (RESERVE)       2          1          24 by default
cells a packet (MAXLEN) 2          1          up to 24 (1,514-byte
                                              packet)
packets a frame         3          2          unbounded
pseudowires sending     1          1          all
fragments (FRAG_PWS)
packets in flight       2          2          unbounded
errored packets, runts  yes        no         yes
======================= ========== ========== ==========================

A window of 2 still shows every collision of the rules. Two slots can hold a
frame end and the next frame's start, or two whole frames, so a frame
boundary inside one context and a join of more than one held packet both
occur. A held packet can be duplicated, overtaken by a resynchronising or
late packet, or cut off by the reserve. With SEQMOD = 8 and HALF = 4, the
distances 1 and 2 are held, 3 resynchronises or is a window drop, and 4 to 7
are late, so every class of d is reached. The reserve equals the largest
packet, as in the engine. In the two-pseudowire configuration both
pseudowires share the buffer and its reserve, so one pseudowire's in-order
traffic can take cells that the other's gap packet needs. Only pseudowire 0
sends fragments there, and pseudowire 1 sends whole frames.

The far end obeys two assumptions that the engine gets from its 16-bit
numbers. No packet stays in the network or the buffer while half the number
space is sent after it, and a number is reused only when every copy of the
earlier packet with that number has left the network and the buffer. For
packets held in a context the first assumption stands for a timeout shorter
than half a lap. The configuration ``messages_lap`` drops it for them
(``LAP_BOUND`` false): a context may then stay open while the far end sends
any number of packets, and the ager never expires it, as with a timeout
longer than a lap. In its place, a packet beyond the window of its
pseudowire's expected number is never lost. With SEQMOD = 8 that is one
number, which stands for the engine's 32,759 numbers beyond the window, of
which at least one must arrive.

To keep equal situations in one state, each pseudowire's numbers are turned
after every step so that its expected number is 0 (the rules only compare
differences), the network is kept sorted, cells are a scalarset with symmetry
reduction, and every unused field of a packet, slot, chain, cell or queue
entry is undefined.

Pipeline model
--------------

Design
~~~~~~

One rule firing is one clk_core cycle. The inputs of the cycle are chosen
freely: a packet header for the context part, a new packet for the writer and
whether the writer's data for the cycle are there, whether the AC side takes
data, and the release or drop of a held packet.

The context part is the read-modify-write of the 1R1W context file. A header
reads its context at stage 1, the read data are registered at stage 2 where
the update is computed, and stage 3 writes the result. Because the file
returns the old word when it is read and written at one address in the same
cycle, the stage-1 read also captures the value that stage 3 writes in that
cycle. At stage 2 the pending stage-3 value wins over the captured value,
which wins over the file's data. The context word is reduced to a one-bit
count, and a reference count updated in program order must match at stage 2.

The buffer part has two bank pairs of CELLS cells. Each pair has its pointer
memory, holding the free list threaded through it and each used cell's next
pointer and eof flag. Slots are two cycles long; the writer owns pair
``slot`` and the reader the other, and they swap every slot. In its slot the
writer writes the even bank at phase 0 and the odd bank and the cell's
pointer entry at phase 1. The reader reads the even bank and the entry at
phase 0 and the odd bank at phase 1, then frees the cell.

==================== ============================================================
item                 behaviour in the model
==================== ============================================================
spare cell           the writer keeps one cell of each pair taken off the free
                     list ahead of use, so a cell's entry can name the next
                     cell in the cell's own slot
hand-over            the cell the reader frees in its slot waits in a register
                     of its pair; in the writer's next slot on that pair it
                     becomes the spare (no memory access), or, if the spare is
                     full, is pushed onto the free list at phase 0
pop                  if the spare is empty and no hand-over came, phase 0 pops
                     the free-list head (one pointer read)
next cell            the other pair's spare, else this pair's spare (the chain
                     then does not alternate and the reader waits a slot)
no cell              an in-order packet keeps its last entry unwritten and
                     waits while the reader, the reclaim walker, a hand-over or
                     a free list can still supply a cell; otherwise it is
                     dropped and its cells reclaimed
reserve              before each cell of an out-of-order packet, the free count
                     (free lists, spares and hand-overs) must exceed RESERVE,
                     else the packet is dropped and its cells reclaimed
held packets         an out-of-order packet is held in its context until it is
                     released to the completion queue or dropped
reclaim walker       frees a dropped chain one cell at a time, reading the
                     entry and then pushing the cell, in pointer-memory cycles
                     that neither writer nor reader uses
==================== ============================================================

Checks
~~~~~~

================================ ============================================
check                            how
================================ ============================================
context update                   value at stage 2 equals the reference count
ownership                        every cell is referenced exactly once by a
                                 free list, a spare, a hand-over, the packet
                                 being written, a held packet, a queued frame,
                                 the reader or the reclaim walker
data                             each cell read carries the frame's packet
                                 number and the next cell index
order                            cells of a frame come in index order and the
                                 frame ends at eof
port use                         no bank and no pointer memory gets two users
                                 in one cycle, and writer and reader never use
                                 the same pair in one cycle
no deadlock, drain (liveness)    as in the messages model, with the writer
                                 idle as well
================================ ============================================

Sizes
~~~~~

============================= ======== ==============================
constant                      model    engine
============================= ======== ==============================
bank pairs                    2        2 (NUM_BANKS = 4)
cells a pair (CELLS)          2        256
cells a packet (MAXLEN)       2        up to 17
contexts (NCTX)               2 and 1  64
context pipeline stages       3        3
reserve (RESERVE)             1        24 by default
packet numbers (NPID)         2        not applicable
============================= ======== ==============================

The two parts do not share state, and their product was too large to
enumerate in the time limit, so they are run as two configurations of the
same file: the context part alone with two contexts, and the buffer part
alone with one context.

Decisions
---------

The following points are open in the interface contract and were fixed
while writing the models. The specification must record them.

#. An errored packet at d = 0 that is not a cut-through frame is a gap, as if
   lost. The expected number does not move, so held packets behind it wait for
   the timeout.
#. A runt or errored packet at 1 <= d <= 8 is dropped and not held. Its number
   stays a gap until the timeout.
#. When all contexts are open, a packet that needs a new context is dropped
   (rx_drop_nobuf). An in-order first fragment consumes its number, and the
   rest of its frame is then freed by the frg rules.
#. The no-buffer drop at d = 0 frees the context's partial frame whatever the
   frg of the arriving packet.
#. A timeout with no held packet frees the partial frame, leaves the expected
   number and closes the context. A timeout moves the expected number to the
   first held packet only; a further gap keeps the context open with a new
   timer.
#. The PSN header carries no usable length, so the reserve rule is applied
   per cell: an out-of-order packet is dropped, and its cells reclaimed, at the
   first cell that would leave fewer than RESERVE free cells. The free count
   includes spare and hand-over cells.
#. The writer keeps one spare cell per pair, and writes each cell's pointer
   entry (next, eof) at phase 1 of the cell's own slot. If the other pair has
   no cell, the packet's next cell is taken from the same pair.
#. A cell freed by the reader is handed to the writer's next slot on its pair
   through a register. It fills the writer's spare, or is pushed onto the free
   list with one pointer write at phase 0.
#. An in-order packet that finds no cell waits, with its last entry
   unwritten, while the reader, the reclaim walker, a hand-over or a free list
   can still supply one. It is dropped only when none can.
#. The reclaim walker takes two pointer accesses a cell (read the entry, push
   the cell), in cycles that writer and reader leave idle.
#. The context read-modify-write forwards the stage-3 value to stage 2, and
   captures the stage-3 write data in the cycle of the stage-1 read, because
   the regfile returns old data on a read during a write.
#. A packet beyond the window of an open context gives the context up as
   repeated timeouts would, until it holds nothing, and is then taken as a
   resynchronisation. With window drops instead, the packets that follow a
   lost gap packet were dropped until the timeout, and a context could stay
   open across a lap of 65,535 numbers and join the previous lap's held
   packets behind the next lap's packet at the expected number. The rule
   needs no limit on the timeout. It leaves one case open: a context whose
   32,759 numbers beyond the window are all lost or more than half a lap
   late while it is open.
#. The reserve is kept for packets that close a gap. An in-order first or
   middle fragment keeps its cells until its frame ends, so while any context
   holds a packet it is dropped, number consumed, if it would cut into the
   reserve. Whole frames and last fragments give their cells back through
   the reader and may take the reserve. Keeping the reserve for in-order
   packets of contexts that hold packets, with every other in-order packet
   treated as a held one, was also considered. It would drop whole frames of
   other pseudowires as well, for instance while the AC port is stalled, and
   it lets a gap-closing first fragment keep reserve cells after its context
   has joined its last held packet. That variant passes the two-pseudowire
   configuration, whose network holds too few packets to reach the second
   case.

Counterexamples and directed bench cases
----------------------------------------

Every counterexample found is listed with the packets that replay it on the
engine. Packets are given as (pw, seq, frg, payload bytes). Unless stated,
the pseudowire is enabled with T8 = 0, RESERVE is 24, and ac_tx_ready is
high.

Stale held packet after a sequence lap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in the messages model before its far end was bound by the timeout
assumption. A packet held in a slot survived while the far end sent a whole
lap of numbers, and the new packet at the expected number joined it.

#. (1, 0, 00, 64) is lost (not sent).
#. (1, 1, 00, 64) is sent with a payload marked A, then (1, 2, 00, 64) to
   (1, 8, 00, 64). All eight are held.
#. (1, 9, 11, 8) to (1, 65535, 11, 8) are sent back to back, one PSN beat
   each, which takes about 123 us (128 ticks). Each is a window drop.
#. (1, 0, 00, 64) is sent with a payload marked B.

With window drops, frame B is delivered and the eight held frames of the
previous lap, A first, follow it. With decision 12, packet 9 gives the
context up: the eight held frames are delivered, the fragments are taken as
resynchronisations and dropped by the frg rules, and B is delivered last.
The bench sends (5, 9, 11, 8), (5, 20000, 11, 8), (5, 40000, 11, 8),
(5, 60000, 11, 8) and (5, 65535, 11, 8) as the far end's lap, with the
numbers in between lost (``+test=reorder``, note 12). The RTL frozen at
``e77cd66`` delivered B first. The released RTL, with the fix of design
review finding F2, delivers the eight held frames and then B, and the note
passes (run Closure of the review findings).

Stall of an in-order packet with no reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The naive variant ``naive_nobuf_wait`` has no reserve and lets an in-order
packet wait for cells instead of dropping it. Two held packets of two cells
fill the four cells, and the packet at the expected number can never be
written until the timeout.

The bench case scales this to the engine's buffer with RESERVE = 0:

#. On pseudowires 1, 2 and 3: (p, 0, 00, 1514) is lost, and (p, 1, 00, 1514)
   to (p, 8, 00, 1514) are sent. They hold 3 x 8 x 24 = 576 cells, more than
   the 512 cells, so the last of them are dropped as rx_drop_nobuf.
#. (1, 0, 00, 1514), (2, 0, 00, 1514) and (3, 0, 00, 1514) are sent.

Expected with RESERVE = 0: no stall. The reader is idle, so each gap packet
that finds no cell is dropped with rx_drop_nobuf, its expected number
advances, and the held frames behind it are delivered at once. Expected with
RESERVE = 24: out-of-order packets stop 24 cells short, and every gap packet
is delivered, followed by its held frames, with no timeout.

Gap packet dropped because another pseudowire took the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This was a hole in the rules, found with the contract's rules in the
two-pseudowire configuration with GAP_CLOSER_CHECK set. That check now runs in
``messages_two_pw``, and the variant ``gap_closer_drop`` keeps the old rule
(``FRAGMENT_RESERVE`` false). Pseudowire 1 holds two packets behind a gap, which leaves exactly the
reserve free. Pseudowire 0 then takes the reserve with an in-order first
fragment, which is allowed because the reserve is shared by every in-order
packet. The packet that closes pseudowire 1's gap finds no cell while the
reader is idle, and is dropped (rx_drop_nobuf). The reserve protects the gap
packet against held packets, but not against in-order partial frames of
other pseudowires.

Bench case (``+test=reorder``, note 14), with RESERVE = 24 and every
pseudowire expecting 100:

#. Pseudowires 1, 2, 3, 4 and 10 each send (p, 101, 00, 1472) to
   (p, 104, 00, 1472), and pseudowire 11 sends (11, 101, 00, 768). They hold
   472 cells behind their lost packet 100.
#. (12, 100, 01, 1472), an in-order first fragment, takes 23 of the 40 free
   cells.
#. (p, 100, 00, 1472) is sent for the six pseudowires, then (12, 101, 10, 100).

With every in-order packet free to take the reserve, the first gap packet
finds no cell and is dropped with rx_drop_nobuf, and pseudowire 1's held
frames are delivered after it. With decision 13, the first fragment of
pseudowire 12 is dropped instead, its last fragment is dropped by the frg
rules, and every gap packet is delivered with its held frames.

Lost context update without write forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The naive variant ``naive_context_forward`` forwards only the pending
stage-3 value at stage 2 and does not capture the value that stage 3 writes
in the cycle of a stage-1 read. Headers for contexts 0, 1 and 0 in three
consecutive cycles make the second read of context 0 coincide with the first
write of context 0, which returns the old word, and the update is lost.

Bench case: three one-beat PSN frames (payload 24 bytes or less, so each is
one core beat) queued behind a stall so that they reach the reassembly on
consecutive cycles: (1, 0, 01, 24), (2, 0, 01, 24), (1, 1, 10, 24), with
(2, 1, 10, 24) after them. Expected: two frames of 48 bytes, one per
pseudowire, no rx_drop_frag and no rx_drop_dup, and expected numbers 2 on
both. A lost update shows as the second packet of pseudowire 1 taken against
a stale context.

Writer and reader on one bank after a PSN pause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The naive variant ``naive_row1_slot`` lets the writer finish a cell's odd row
at phase 1 of whichever slot its data arrive in. A one-cell frame is written
and queued, the next frame opens its first cell in the same pair, its data
pause for one slot, and the writer finishes the odd row in the slot in which
the reader reads the first frame from that pair. This is the case of the
design review's bank-steering finding.

Bench case: (1, 0, 00, 60) then (1, 1, 00, 128), with psn_rx_valid low for
one clk_psn cycle after the first PSN beat of the second frame, and an
assertion that no payload bank and no pointer memory gets two requests in a
cycle. Expected: both frames delivered intact, the assertion never fires.

Results
-------

The runs were made with Rumur v2025.02.02 on two threads. The generated
verifiers were compiled with ``cc -O2 -mcx16 -o X X.c -lpthread``. Every
run uses ``rumur --threads 2 --deadlock-detection stuck``.

``make model`` runs the five configurations below and stops at the first
that reports an error. ``make model-naive`` runs the five variants after them,
each of which must report the error shown. The verifiers and their logs are
placed in ``murphi/`` of the build folder (``BUILD``, by default ``build``). Times are the verifiers' own figures for the
search and the liveness proof on two threads, without the generation and
compilation (about half a minute each).

================== ====================== ========== ============ ====== ===========================================
configuration      constants set          states     rules fired  time   result
================== ====================== ========== ============ ====== ===========================================
messages_one_pw    NPW=1 NCTX=1           448,497    2,358,578    37 s   no error
messages_two_pw    MAXFRAG=2 MAXLEN=1     2,074,263  11,024,000   154 s  no error
                   NCELL=3 RESERVE=1
                   ERRORS=false
                   RUNTS=false FRAG_PWS=1
                   GAP_CLOSER_CHECK=true
messages_lap       as messages_one_pw,    651,659    3,138,288    48 s   no error
                   LAP_BOUND=false
pipeline_context   BUFFER_PART=false      720        2,160        0 s    no error
pipeline_buffer    CONTEXT_PART=false     719,665    6,757,844    113 s  no error
                   NCTX=1
naive_nobuf_wait   as messages_one_pw,    9,745      24,561       0 s    in-order packet stalls until the timeout
                   RESERVE=0
                   NOBUF_DROP=false
gap_closer_drop    as messages_two_pw,    9,815      24,600       0 s    gap-closing packet dropped for lack of
                   FRAGMENT_RESERVE=false                                cells
naive_window\_     as messages_lap,       391,936    1,603,103    13 s   deadlock
drop               FAR_ENDS_CONTEXT=false
naive_context\_    as pipeline_context,   109        108          0 s    context update lost
forward            FORWARD_WRITE_AT_READ
                   =false
naive_row1_slot    as pipeline_buffer,    251        691          0 s    two users on one bank in a cycle
                   ROW1_IN_OWN_SLOT=false
================== ====================== ========== ============ ====== ===========================================

The naive variants stop at their first error, and the number of states they
reach before it changes from run to run with the two threads. Without
timeouts and with window drops, ``naive_window_drop`` stops with held packets
that nothing can release, so the pseudowire stays blocked. The delivery of a
previous lap's frames, which needs a timeout longer than a lap rather than
none, is the counterexample of section Stale held packet after a sequence lap.
A first version of ``messages_lap`` that let the ager expire contexts and
protected a packet beyond the window from loss only while its context was
open failed with that delivery: a packet beyond the window was lost before
the context opened, and an expiry then brought the expected number close
enough for it to count.

The messages model takes about 4 minutes in its three configurations and the
pipeline model about 2 minutes, each run under the limit of five minutes. A first
two-pseudowire run with fragments on both pseudowires, two-cell packets,
errored packets and runts passed 10 million states without finishing in five
minutes, which is why the second configuration is cut down. With one context
for two pseudowires it did not finish either, so the rule for a packet that
finds no free context (decision 3) is in the model but is not reached by
any configuration that ``make model`` runs.

While the models were written, the first versions also failed on faults of
the models themselves (a slot shift missing after a runt, a timeout that
moved the expected number one short, an order check that did not allow for
the far end wrapping its numbers). Those are not listed as bench cases.

What the models leave out
-------------------------

The messages model leaves out header errors, disabled pseudowires, the
counters, the RX table's split from the open contexts, and the timing of
cut-through: a packet is taken in one step, so a cut-through frame is either
written whole or aborted whole. Its far end sends only legal fragment streams,
so frg violations arise only from loss, timeout and drops. Frames have at most
three packets (two in the two-pseudowire run), packets at most two cells (one
in the two-pseudowire run), and errored packets and runts are left out of the
two-pseudowire run, which the one-pseudowire run covers.

The pipeline model carries whole-frame packets only. It leaves out the link
port that joins the packets of a fragmented frame, the cut-through reader
that follows the writer, the reassembly rules themselves, and the AHB and ager
accesses to the context file. The context part and the buffer part are checked
separately.

Buffer timing outside the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model follows the slot plan, in which the writer finishes a cell
inside its own slot of two cycles. The buffer manager's RTL differs from it in
the points below, and the sequences that they allow are out of the model's
reach.

================= ============================ ===============================================
item              pipeline model               RTL
================= ============================ ===============================================
ownership         the writer owns pair           ownership is decoded in each cycle from the
                  ``slot`` for a whole slot      slot register, so the two halves of a cell can
                                                 fall in two slots
stash             none                           one beat for a pair that the writer does not
                                                 own is held and written in the first owned
                                                 cycle. A direct write of the same half waits
                                                 for it (bank check), and so does a second
                                                 commit in the same cycle (order check)
reads             two cycles a cell              both halves and the pointer entry in one cycle
free cells        one spare cell and one         a cache of up to four cells in front of each
                  hand-over register a pair      free list
slot length       always two cycles              from release 1.1, one slot lasts three cycles
                                                 after a ``div_sync`` move of the divider phase
                                                 by one or three cycles
================= ============================ ===============================================

In release 1.1 these sequences are directed cases of the buffer unit testbench
(``+test=moves``) and are not added to the model. The cases come with the
release 1.1 patches of the testbench, which also give it a file list of its
own (``tb/unit/buffer_bench.f``, with paths relative to the list). The RTL is
read from a folder given to the simulator as a library (``-y`` and
``+libext+.v``), so the same cases run on the released and the patched RTL.

Release 1.3 (ECO 2) takes the cell after a stashed finishing beat from the
pair that the writer does not own, so that cell stays in the stashed beat's
pair. The pipeline model does not take this rule and is not changed. Its
writer finishes every cell inside its own slot and has no stash, and it takes
the next cell from the other pair's spare, which is already the pair that it
does not own, so the case that the rule changes cannot arise in it. The case
is covered by the buffer unit testbench with release 1.3's patches
(``make buffer-unit ECO=eco2``). In its pause cases (``+test=moves``, four
banks, seeds 1 to 4) a finishing beat is stashed and the next cell follows it
in the same pair, and its slot checks count the two entry writes in one writer
slot and the two reads in a held reader slot in every run (record ECO 2
buffer unit).

Cases
^^^^^

The testbench drives the buffer manager's divider phase from a counter of its
own. The counter advances by one in each cycle and by 1 + *m* in the cycle of
a move by *m*. The release 1.0 testbench tied the phase to 0, which holds the
patched slot counter at slot 0 for good. Each case begins with a core reset, which leaves the slot one
cycle behind the phase. A cut-through frame of 12 cells is then written at full
rate while the reader follows it, and three frames of 8 cells come after it.
The writer's input follows the clk_psn edges decoded from the phase, as the
clock block decodes them. A packet opens only at an edge, and a beat reaches
the writer's head in each of the first two cycles of a clk_psn period, a lag
of 0, 2 or 4 cycles later. The move falls in the first or second cycle of the frame's
seventh cell, at slot 0, 1, 2 or 3. In the four pause cases the even half of
the seventh cell reaches the writer one cycle late, and the frame ends with
that cell. In the traces, *t* is the cycle whose next phase is moved.

====================== ==========================================================
check                  expected
====================== ==========================================================
premises               the move falls at the chosen slot, the reader follows the
                       frame, the writer's input keeps its cadence, and no half
                       is stashed before the move
slot                   the slot holds in exactly the cycles that follow one in
                       which the hold's four terms are met (specification,
                       section Slots), taken from the phase and ``bw_valid``
                       that the testbench drives and the slot and the writer's
                       queue, stash and half registers. One hold falls after a
                       move by one or three and none after a move by two. From
                       the hold, or from a move by two, to the next move the
                       slot's low bit differs from the phase's. The phase ends
                       one cycle ahead of the slot after a move by three and
                       three cycles ahead after a move by one or two
split cells            at most lag / 2 halves stashed in the moved frame after
                       the move, one more in a pause case, and none in the
                       frames after it
sequence (pause cases) an even half written directly at slot cycle 1, a hold
                       before its odd half is stashed, the reader held back on
                       that cell, and then the stash committed
data and cells         every frame and byte leaves as it was written, and every
                       cell is back in a cache or a free list before the next
                       reset
port use               no bank and no pointer memory gets two requests in a
                       cycle, and the reader never reads a cell before the
                       writer has committed it
====================== ==========================================================

The port and cell checks of the testbench stay on in every cycle of every
case. The commit check was added to them in release 1.1 and runs in every
test. After the 40 cases, ``+test=moves`` runs random traffic with a move of
random size every 200 to 800 cycles and applies the slot check after each.

Results
^^^^^^^

The cases were run on the final rule of release 1.1 (the patched RTL that
``make eco1-sources`` writes under ``build/eco1/src``) and on the released
RTL, with four banks, for seeds 1 to 4. Every case gave the same figures for
each seed. *t* + *n* is the cycle in which the held slot is seen.

============== ======= =================================== ===================================
cases          count   patched RTL                         released RTL
============== ======= =================================== ===================================
move by one    12      pass. One hold, at *t* + 3, 5 or 7  miss. No hold where the rule gives
                       at slot 0 or 2 and *t* + 2, 4 or 6  one, and the slot stays level with
                       at slot 1 or 3 for a lag of 0, 2    the phase. The moved frame has 3 to
                       or 4. The slot ends three cycles    5 halves stashed after the move,
                       behind the phase. Nothing is        and the frames after it have 24
                       stashed
move by two    12      pass. No hold, nothing stashed      pass, with the same figures
move by three  12      pass, as a move by one, and the     miss, as a move by one
                       slot ends in step
pause          4       miss. No cycle meets the hold's     miss. No hold, one half stashed in
                       terms before the case ends, and     the moved frame and 24 in the
                       the slot stays level with the       frames after it
                       phase. One half is stashed in the
                       moved frame and 24 in the frames
                       after it, and the sequence does
                       not occur
random moves   16 to   pass                                miss. The slot check failed after
               25                                          9 to 18 moves
============== ======= =================================== ===================================

The pause cases make a move by one or three at slot 0 or 2, and their miss on
the patched RTL is kept. The even half of the seventh cell is written directly
at slot cycle 1 (*t* + 1), so the writer's next half is 1 in the following
cycle, which is slot cycle 0, and the odd half then reaches the writer and is
stashed. Every later frame opens on a clk_psn edge, so its first beat enters
the writer's queue in slot cycle 1 with the writer's next half 0, and inside a
frame the stash is never empty. The hold's terms are therefore met in no cycle
while the traffic keeps the clk_psn cadence. The trace of the move by one at
slot 0 shows the first cells:

.. code-block:: text

   t+1 phase 3 slot 1 | head even half of cell 2 | writer direct | reader reads cell 256
   t+2 phase 0 slot 2 | head empty | writer - | reader -
   t+3 phase 1 slot 3 | head odd half of cell 2 | writer stashed | reader waits for cell 2
   t+4 phase 2 slot 0 | head empty | writer -, stash to cell 2, commit 2 | reader -
   t+5 phase 3 slot 1 | head even half of cell 1 | writer direct | reader -
   t+6 phase 0 slot 2 | head odd half of cell 1 | writer stashed | reader reads cell 2

The data stay intact on both RTLs, and no port, commit or cell check failed.

With two banks the cases are not run, and ``+test=moves`` fails on that
account. Its random traffic with moves ran for seeds 1 to 3 on both RTLs. On
the patched RTL the testbench's four-cycle pointer check failed 3, 6 and 7
times, with ``writer 2, reader 2`` or ``writer 1, reader 2`` accesses. Each
failure came two cycles after a hold, 16 of the 40 holds in the three runs
were followed by one, and all but one of those were holds of slot 2. The held
slot lasts three cycles, so the window that the check counts from slot 0 to
slot 0 holds five cycles and two reads. No cycle had two requests. The
released RTL showed only slot misses in the same runs.

Each changed check failed on a spoiled input. The spoiled RTL copies were made
under the build folder for these runs only.

================================================ ================================================
spoiled input                                    checks that failed
================================================ ================================================
released RTL                                     slot (rule cycles, hold count), split cells,
                                                 sequence
hold of the first rule, whenever the low bits    slot (rule cycles) in the 24 cases of a move
are level                                        by one or three, and the random moves
hold without its phase term                      slot (rule cycles, low bits apart, hold
                                                 count) and sequence in the pause cases, and
                                                 the random moves
================================================ ================================================

The premises, data, port and commit checks are unchanged. They failed on the
inputs below when they were written.

================================================ ================================================
spoiled input                                    checks that failed
================================================ ================================================
reader without its wait for the writer's commit  port use (commit), data and cells, sequence
stash written without ownership                  port use (commit), data and cells
frame opened two slots late                      premises (slot at the move)
stored frame instead of cut-through              premises (reader), split cells
pause eight cycles before the move               premises (cadence, stash), split cells
writer's input one cycle off its cadence         premises (the moved frame never opens)
expected byte count one frame short              data and cells
reader forced onto the writer's pair             port use (requests)
================================================ ================================================

``make buffer-unit`` runs the testbench on either RTL (``BUFFER_RTL``,
``BUFFER_TEST``, ``BUFFER_BANKS`` and ``SIM_SEED``, see the tools notes).
