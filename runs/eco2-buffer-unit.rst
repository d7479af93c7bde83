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

============== ========================================================================
user           bound asserted
============== ========================================================================
link write     4 cycles
spill          4 cycles
reclaim step   4 cycles, and 4 more for each link write or spill of its pair in the wait
refill         4 cycles, and 4 more for each link write, spill or reclaim step
============== ========================================================================

A reclaim step or a refill has no fixed bound. While the reader streams the cells of one pair
and the writer takes none from it, every read fills the cache to four and the spill takes the
slot's idle cycle. The longest reclaim wait below, 638 cycles at two banks, lost its pair's
idle cycle to 160 grants.

The slot and wait checks first ran as processes of their own, and the extra process moved
the bench's random streams, so that seed 3 at four banks on ECO 2's RTL made 17 moves
instead of 24. They now run inside the existing port-check process, and every seed drives
the same traffic as ECO 1's bench.

Results
-------

Longest waits in cycles over the seeds of each row:

=============== ========= ========== =========== ============ ===============
run             RTL       link       spill       reclaim      refill
=============== ========= ========== =========== ============ ===============
moves, 4 banks  ECO 2     3 to 4     2 to 4      18 to 34     5 to 7
moves, 4 banks  ECO 1     3 to 4     3 to 4      12 to 20     6 to 11
moves, 2 banks  both      3 to 4     3           246 to 526   18 to 29
random, 4 banks ECO 2     3 to 4     4           34 to 128    15 to 18
random, 4 banks ECO 1     3          3 to 4      12 to 216    10 to 22
random, 2 banks both      4          4           505 to 638   29 to 51
=============== ========= ========== =========== ============ ===============

No wait exceeded its bound in any run. ECO 2's writer wrote two entries in 571 to 964 writer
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
under ``build/unit`` and runs ``+test=moves`` at four banks, seed 1. Both runs failed in
their own check:

.. code-block:: text

   buffer-unit fails with fault reader_back_to_back: reader slot check: 1102339 slots (30 held,
   132 with two reads), 102 writer slots with two pointer writes, 131 failed
   ERROR t=1117000: reader slot of pointer memory 1: 2 reads in 2 cycles
   buffer-unit fails with fault idle_order_reversed: WAIT link write: longest 49 cycles
   (0 taken above it), bound 4, 96 served, 13 over
   ERROR t=28899000: link write of pointer memory 1 waits 5 cycles, bound 4

Open
----

The pause cases and the two-bank moves runs stay listed misses. The reclaim step and the
refill have no fixed wait, and their bounds depend on the grants above them. Timing, area and
equivalence of ECO 2 were not run here, nor were the system testbench and the pipeline model.
