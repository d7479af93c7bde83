ECO 2 buffer unit
=================

Release 1.3 changes only the buffer writer's choice of the next cell's pair (specification,
section Pointer memory accesses). This record gives the runs of the buffer unit testbench with
release 1.3's patches (``make buffer-unit ECO=eco2``) on ECO 2's RTL and on ECO 1's
(``BUFFER_RTL=build/eco1/src/rtl``), for ``+test=moves`` and ``+test=random``, at four banks
with seeds 1 to 4 and at two banks with seeds 1 to 3. Each run used one simulator thread.

Checks
------

The four-cycle pointer window of release 1.1 stretched to five cycles around a held slot and
failed there without a port clash. It is replaced by checks on each slot of each pointer
memory. A reader slot may read at most two cells and must keep at least one idle cycle, so a
two-cycle slot reads at most once. A writer slot writes at most two entries. The check for two
requests on a macro port in one cycle, the bank check and every other check are kept.

The wait of an idle-cycle user is the number of cycles in which it asks for its memory and is
not served. Each held cycle in the wait adds one cycle to every bound.

============== ================================================================ ===========
user           bound asserted                                                   fixed bound
============== ================================================================ ===========
link write     4 cycles                                                         4
spill          4 cycles                                                         4
reclaim step   4 cycles, and 4 more for each link write or spill of its pair    2,052
refill         4 cycles, and 4 more for each link write, spill or reclaim step  3,076
============== ================================================================ ===========

Any fixed-priority choice meets the relative bounds, so the fixed ones were added. They
allow 256 spills and 256 link writes in one wait of a reclaim step, and 256 reclaim steps
more for a refill (specification, section Pointer memory accesses). The bench also fails a
refill granted into a cache of four cells and a cache that would pass four, and in every
cycle it checks that each pair's cache, list, cells with the writer and cells in chains
(the walker's among them) add up to 256, counting a list update still pending.

Two directed cases follow the random moves in ``+test=moves``, so the earlier streams are
unchanged. The exhausted-pair case holds 255 single-cell frames in pair 0, then writes a
three-cell frame whose head takes the pair's last cell, with a one-cycle pause that puts
the head cell's odd half into the reader's slot of pair 0. It asserts that the beat is
placed within 2 cycles, because the slot cannot hold while a beat waits and the writer owns
the pair in the next slot, that its next cell is in pair 1, and that every frame comes out
whole with no cell lost or taken twice. The drain case holds 236 single-cell frames and one
reclaimed frame of 16 single-cell packets in pair 0, leaves the writer idle and releases
them together, so that the reader streams the pair while a reclaim step waits and a refill
is pending at the start. It runs at both bank counts, and the exhausted-pair case only at
four.

The slot and wait checks first ran as processes of their own, and the extra process moved
the bench's random streams, so that seed 3 at four banks on ECO 2's RTL made 17 moves
instead of 24. They now run inside the existing port-check process, and every seed drives
the same traffic as ECO 1's bench.

Results
-------

Longest waits in cycles over the seeds of each row, with the two directed cases in the
moves runs:

=============== ========= ========== =========== ============ ===============
run             RTL       link       spill       reclaim      refill
=============== ========= ========== =========== ============ ===============
moves, 4 banks  ECO 2     3 to 4     2 to 4      930          5 to 7
moves, 4 banks  ECO 1     3 to 4     3 to 4      930          6 to 11
moves, 2 banks  both      3 to 4     3           930          18 to 29
random, 4 banks ECO 2     3 to 4     4           34 to 128    15 to 18
random, 4 banks ECO 1     3          3 to 4      12 to 216    10 to 22
random, 2 banks both      4          4           505 to 638   29 to 51
=============== ========= ========== =========== ============ ===============

The 930 cycles of every moves run come from the drain case, in which the reclaim step
waited behind 232 spills, and lie within both bounds. The random rows are as before.

Directed cases at every seed:

=============== ========= ================================================ ============
case            RTL       result                                           check
=============== ========= ================================================ ============
exhausted pair  ECO 2     odd half of cell 255 waits 2 cycles, then is     pass
                          written directly, next cell 256, 2 input stalls
exhausted pair  ECO 1     odd half stashed at once, next cell 256          pass
drain           both      236 reads, 250 spills, 16 reclaim steps, no      pass
                          cell taken by the writer, refill waits 2 to 3
=============== ========= ================================================ ============

On ECO 2's RTL the reader's pair has no free cell, so the stashed beat has no next cell and
waits until its own slot, as the rule gives. No slot, cache or conservation check failed,
and no wait passed a relative or fixed bound, in any of the 28 runs.

ECO 2's writer wrote two entries in 571 to 964 writer
slots of a moves run at four banks, against 30 to 40 with ECO 1's (a flush and a direct write
each finishing a cell). Held reader slots read two cells twice at seed 3 and once at seed 4
on ECO 2's RTL, and 3 to 6 times in each two-bank run. With two banks the RTLs are the same,
and each run gave the same figures on both.

Results of ``make buffer-unit``, before (ECO 1's bench) and after (ECO 2's bench):

=================== ========= =============================== ===============================
run                 RTL       ECO 1's bench                   ECO 2's bench
=================== ========= =============================== ===============================
moves, 4 banks      ECO 2     4 pause cases miss, 8 errors,   4 pause cases miss, 8 errors
                              and 1 window error at seeds 3
                              and 4
moves, 4 banks      ECO 1     4 pause cases miss, 16 errors   the same
moves, 2 banks      both      slot cases not run, 3, 6 and 3  slot cases not run, 1 error
                              window errors (seeds 1 to 3)
random, both banks  both      PASS                            PASS
=================== ========= =============================== ===============================

Pause cases
-----------

On ECO 2's RTL the slot of each pause case holds once, at *t* + 23, and the phase ends three
cycles ahead after a move by one and one after a move by three, as the case expects. Two
checks still miss in each: one half is stashed in the frames after the moved one, and the
sequence of an even half at slot cycle 1, a hold and a stashed odd half never occurs. The
hold's terms (specification, section Slots) are first met at *t* + 23, so the cause is the
hold, as in release 1.1, and not the writer's pair. The first cell of the next frame is split
once, and the writer then comes back in step behind its stash:

.. code-block:: text

   t+3 phase 1 slot 3 | head odd half of cell 2 | writer stashed | reader waits for cell 2
   t+4 phase 2 slot 0 | head empty | writer -, stash to cell 2, commit 2 | reader -
   t+5 phase 3 slot 1 | head even half of cell 1 | writer direct | reader -
   t+6 phase 0 slot 2 | head odd half of cell 1 | writer stashed | reader reads cell 2
   t+7 phase 1 slot 3 | head even half of cell 0 | writer waits | reader -
   t+8 phase 2 slot 0 | head even half of cell 0 | writer direct, stash to cell 1, commit 1 | reader -

ECO 1's RTL stashes 24 halves in the later frames and takes no hold. No expectation of the
cases was changed, since ECO 2 changes no rule of the hold or of the split cells. The pause
cases stay a listed miss.

Two banks
---------

ECO 1's bench gave 3 window errors at seed 3 in these runs, where release 1.1's pending list
gives 7. With the slot checks the two-bank moves runs have no pointer error. The one error left is that
the directed cases need four banks and do not run, so the row stays a listed miss.

Spoiled copies
--------------

``make buffer-unit-faults`` applies each patch in ``eco/faults`` to a copy of ECO 2's RTL
under ``build/unit`` and runs ``+test=moves`` at four banks, seed 1. All seven runs failed
in their own check:

==================== ======================================================= ======================
copy                 bug                                                     check that failed
==================== ======================================================= ======================
reader_back_to_back  reader issues in consecutive cycles                     reader slot
idle_order_reversed  idle-cycle order reversed                               link write wait
spill_uncounted      a spill leaves the list count as it was                 conservation
refill_full_cache    two-bit count compare, refill no longer yields to the   full cache
                     spill
walk_after_empty     the reclaim step waits for an empty cache               fixed reclaim bound
refill_list_inverted the refill's list test is inverted                      fixed refill bound
next_in_beat_pair    the next cell stays in the beat's own pair              exhausted-pair case
==================== ======================================================= ======================

.. code-block:: text

   buffer-unit fails with fault next_in_beat_pair: CASE exhausted pair: head cell 255,
   finishing beat stashed after 69 cycles (bound 2), next cell 0, input stalls 71: MISS
   buffer-unit fails with fault refill_full_cache: cache check: 801412 refills, 800480 into
   a full cache, 0 over four cells
   buffer-unit fails with fault refill_list_inverted: WAIT refill, fixed bound 3076 cycles:
   longest 2402378, 84 over
   buffer-unit fails with fault spill_uncounted: conservation: 2308963 cycles on each pair,
   4605838 failed; most cells out 252 (writer 2, walker 1)
   buffer-unit fails with fault walk_after_empty: WAIT reclaim step, fixed bound 2052 cycles:
   longest 2301093, 1 over

With next_in_beat_pair the writer waited until the bench released the held frames after 64
stalled cycles, and the reader's frees gave the pair a cell again.

Open
----

The pause cases and the two-bank moves runs stay listed misses, the latter still with one
error because the slot cases need four banks. The fixed bounds take each link write as
joining a cell once while it stays in a chain. A reassembly that joined one-cell packets of
one pair in every reader slot while the writer kept taking that pair's cells could hold a
reclaim step longer, and no case drives that. Only the fixed bounds of the reclaim step and
the refill were seen to fail on a spoiled copy, and the link and spill bounds are unchanged.
Parallel ``make buffer-unit`` calls in one work tree race on the sources stamp, so the runs
here were made one at a time. Timing, area and equivalence of ECO 2 were not run here, nor
were the system testbench and the pipeline model.
