Grade bench: gap before a move
==============================

The 1.25 GHz grade is judged by release 1.1's testbench at ``+period_ns=0.799`` on the copy
that ``make grade-sources GRADE=fast`` writes. With ECO 1's patches alone that copy failed one
bench run:

.. code-block:: text

   signoff run signoff/pwfr_fast.toml --only lock,design,bench -j 4 --out build/signoff/fb
   FAIL  bench        15 of 16 items passed, 22 s
   ERROR at 50635.4 ns (core edge 63374): 1 PSN beats refused across a directed move by 3,
   one clk_psn edge without a beat, 4 core edges before, against 0 without the move

The same bench binary at ``+period_ns=0.941`` passed all twelve runs. The traces below come
from the same Verilator build with a monitor module bound into the testbench, kept outside the
project (the monitor build). Core edges are the testbench's own count.

Failing case
------------

The gap case runs twice on one clk_ac phase, 524 core cycles apart: first a clk_psn edge
without a beat and no pulse, then the same gap with a ``div_sync`` four core edges after it.
Only the beats refused beyond the first run count against the move. At 0.799 the first gap
(core edge 62523) fell between two packets, the next packet's first half reached the writer on
slot cycle 0, and nothing was refused. The second gap (core edge 63047) fell between the two
halves of a cell:

================ ===================================================================
core edge        event
================ ===================================================================
63046 to 63047   ``psn_rx_valid`` low for one clk_psn edge
63052 to 63055   ``div_sync`` sampled four times, the last sample moving the phase by three
63053            even half of cell A written in pair 1 on slot 2, then two cycles with no
                 beat at the writer's input
63056            odd half of A reaches the writer on slot 1 (pair 0) and goes to the stash,
                 and the following cell B is taken from pair 0
63057            A's odd half is flushed and committed while B's even half (pair 0, slot 2)
                 goes to the stash, and the slot's low bit is now level with the phase's
63058            B's odd half finds the stash full and the writer stalls
63059 to 63060   writer queue full, ``bw_ready`` low, the admission stage holds one cycle
63062            ``psn_rx_ready`` low, and the beat offered at this clk_psn edge is refused
================ ===================================================================

From there each cell passes through the stash a slot late, with a bank or order clash every
few cycles. The writer never runs dry inside the count window, so no cycle meets the hold's
terms (specification, section Slots). With ``div_sync`` held low by the monitor at the same
point of the traffic, the same gap refused 2 beats, so the move adds nothing of its own.

Cause
-----

This is the weakness of finding E9 (design review), not of ECO 1's hold. The slot counter runs
alike with and without the pulse until a hold, and no hold came. When the writer places a
cell's second half it takes the following cell from the other pair. After a gap between the
halves the second half is stashed in the slot after its own, the following cell arrives in the
slot of the first pair, and every later cell waits in the stash behind the one before until
the queue runs dry. At 0.941 the first run of this case also had its gap inside a cell and
refused 2 beats, so the case passed there. At 0.799 hclk stays at 4 ns, the AHB set-up ends on
other core cycles, and the packets meet the pulses at other points.

Candidate fix, not adopted
--------------------------

A change of the buffer writer alone was tried on a copy of the grade's RTL. When the beat that finishes a cell
goes to the stash, the following cell is taken from the same pair, and its first half is then
written beside the flush in the next slot of that pair. A finishing beat written directly
keeps the other pair, so full-rate traffic alternates as before. The rule reads the beat's pair
and its ownership, which the direct-write decision already uses. It adds no register and leaves
the slot counter, the hold and the ownership decode as they are. With two banks there is one
pair, and the logic is unchanged. A chain that does not alternate costs the reader at most one
slot (specification, section Slots).

A first version took the pair owned in the next cycle. It cleared the gap cases, but with the
traffic moved the case of a move by three and a second pulse three cycles later refused one
beat (a trial run). The released RTL refuses two beats when the monitor
places the same two pulses on the same packet, so that is the same weakness at another
alignment. The candidate covers it too.

It was not adopted. Finding E9 is open in both releases and is not part of the grade, whose
RTL changes only where its timing needs it, and the candidate drops the specification's rule
that following cells alternate pairs. With it the workload passes, but the resets run fails
instead (below), so the grade would still carry a failing run. The figures stand here for the
release that takes up E9.

Results of the candidate
------------------------

Every bench run at 0.799, without and with the candidate:

========================================== ===================== =====================
run                                        release 1.1 writer    candidate
========================================== ===================== =====================
workload                                   FAIL                  PASS
``psn_rx_refused_across_moves``            1                     0
``psn_rx_refused_after_gaps``              10                    0
``psn_rx_gbps``, ``psn_tx_gbps``           320.40, 320.40        320.40, 320.40
resets                                     PASS                  FAIL
the other ten runs                         PASS                  PASS
========================================== ===================== =====================

The same two binaries at ``+period_ns=0.941`` pass all twelve runs, and
``psn_rx_refused_after_gaps`` falls from 26 to 0. The monitor build counted every beat that
``psn_rx`` offered and the block refused outside port resets, over each whole run at 0.799:

===================== ======== ========
run                   before   after
===================== ======== ========
workload              18       0
resets                151      12
ahb_resets            35       0
stress, seed 1        45       0
stress, seed 2        74       0
corners               2,528    2,545
gaps, random pulses   4,327    4,272
reorder               615      611
===================== ======== ========

Corners, gaps and reorder refuse hundreds or thousands of beats with either RTL, and their
counts move by under 1%.
With the monitor placing the workload's two pulses three core cycles apart at 32 consecutive
core edges, the released RTL refused 19 beats at 15 of them and the candidate none.

``make buffer-unit`` (``+test=moves``) on the grade's copy, without and with the candidate:

=============================== ================================ ================================
seeds                           before                           after
=============================== ================================ ================================
four banks, 1 and 2             4 pause cases miss, 16 errors    4 pause cases miss, 8 errors
four banks, 3 and 4             4 pause cases miss, 16 errors    as above, and 1 window error
two banks, 1 to 3               3, 6 and 3 window errors         the same
=============================== ================================ ================================

In the pause cases the slot is now held once, at t+23, and the phase ends in step, but one half
is still stashed after the move and the even-half, hold and stashed-odd-half sequence does not
occur. The window error at seeds 3 and 4 comes from the pointer-access check of the two-bank
row. A hold lengthens a reader slot to three cycles, and the reader reads two consecutive cells
of one pair in it (cells 377 and 258 at seed 3, at 39,789 and 39,793 ns). No cycle has two
requests.

Resets run
----------

The resets run fails at its tenth phase:

.. code-block:: text

   reset 0x2 asserted at 12887.6 ns (core edge 16130, clk_ac phase 1)
   ERROR at 12925.0 ns (core edge 16177): unexpected AC frame on pw 43, 792 bytes, err 1

The PSN port reset cuts a frame in cut-through after 760 bytes, and the gearbox closes it with
an error beat whose 32 bytes are undefined (interface specification, section What each reset
does). The testbench compares those bytes with the frame's next ones. They match only when
the source offered the next beat at the edge where the port closed, because the gearbox writes
its entry on every edge with ready high. Without the candidate the source had refused 59 beats up to
the cut and offered the next beat there. With it the source had refused 2, ran two clk_psn
edges later and sat in one of its own gaps, so the error beat repeated bytes 696 to 727 of the
frame. The released RTL fails the same way when the monitor holds ``psn_rx_valid`` low with the
last beat on the bus at that edge:

.. code-block:: text

   ERROR at 12918.6 ns (core edge 16169): unexpected AC frame on pw 43, 792 bytes, err 1

Open
----

The grade keeps the writer of release 1.1, and its workload run stays a listed miss with the
coverage and mutant checks that it stops. With the candidate, the resets run would need a
testbench that treats the closing beat's bytes as undefined. Timing, area and equivalence of
the candidate were not run. It puts a select on the next-cell path into the pointer write data
and the cache pops, not on the macro enables.
