Release 1.3 testbench: gap cases and cut frames
===============================================

Release 1.3 (ECO 2) changes only the buffer writer's choice of the pair of a packet's next
cell, which now comes from the pair that the writer does not own in that cycle. Its system
testbench patch (``eco/eco2_tb.patch``) adds gap cases placed against the slot to the workload
run and treats the closing error beat of a cut frame as undefined in the resets run. Every case
of release 1.1's testbench stays.

Resets run
----------

With ECO 2 the resets run at 799 ps failed because the testbench compared the 32 bytes of the
error beat that closes a frame cut by a PSN port reset (record Grade bench: gap before a move).
The testbench now accepts a cut frame on the AC side when it ends with err, is 32 bytes longer
than whole core beats of the PSN frame less its 8-byte header, is cut before its end, and
matches the expected payload in every byte before the last 32. A frame that matches in all its
bytes is still accepted as before.

The spoiled copy ``eco/faults/eco2_tb_cut_byte.patch`` changes the testbench's expectation,
not the RTL. It inverts the low bit of the last defined byte of such a frame, and the resets
run fails on it at both periods:

.. code-block:: text

   make eco2-bench-faults
   resets run fails with fault eco2_tb_cut_byte: ERROR at 14047.7 ns (core edge 14929): unexpected AC frame on pw 43, 664 bytes, err 1
   make eco2-bench-faults ECO2_BENCH_PERIOD=0.799
   resets run fails with fault eco2_tb_cut_byte: ERROR at 12925.0 ns (core edge 16177): unexpected AC frame on pw 43, 792 bytes, err 1

Gap cases
---------

A PSN beat missing at clk_psn edge *g* inside a packet holds back the odd half of the cell
before it, which takes its last 8 bytes from that beat. At full rate that half would have
reached the writer 6 core cycles after *g*. The testbench keeps its own copy of the divider
phase (loaded with 1 at the edge after a ``div_sync`` sample) and of the slot counter (the
previous cycle's phase during a core reset, counting afterwards), and prints the slot at
*g* + 6. It reads no signal inside the block. The slot model ignores the hold, so it is
valid only up to the first hold after a move. The slot monitor checks the latency and the
printed slots against the block's registers in RTL runs (section Slot model).

In step an odd half meets the writer on the second cycle of a slot, so slots 1 and 3 are taken
directly. Slots 0 and 2 are reached through a single ``div_sync`` sample one core edge after a
clk_psn edge, with the gap at the first clk_psn edge of the new phase. The lengthened clk_psn
period and the gap then reach the writer together, before the slot counter can hold. The move
by one gives slot 0 and the move by three slot 2. Moves are counted as in the specification
(loaded phase less the phase that it replaces). Each case counts every beat refused from its
set-up to 320 core edges after the last missing beat. The counts go to
``psn_rx_refused_after_gaps``, and the testbench prints the ac_tx rate of each window. The
workload run now has 15 directed rounds, and ``GAP_CASES`` is 22 (8 old and 14 new).

======= ====================================================== ========== ======================
round   case                                                   moves      slot at the writer
======= ====================================================== ========== ======================
9       one edge without a beat, twice                         none       1, 3
9       one edge without a beat                                by one     0
10      two edges without a beat, twice                        none       1, 3
10      one edge without a beat                                by three   2
11      three edges without a beat, twice                      none       1, 3
11      two edges without a beat                               by one     0
12      one edge, one beat, one edge without a beat, twice     none       1 and 1, 3 and 3
12      two edges without a beat                               by three   2
13      three edges without a beat                             by one     0
14      three edges without a beat                             by three   2
======= ====================================================== ========== ======================

The slots are the same at both periods. A trace of the writer's registers in the workload run
at 941 ps shows the hold in the dry cycles that follow a gap after a move. For example, after the move by one at 941 ps the slot stayed
at 1 for a second cycle at core edge 93778, and the odd half went to the stash and was
flushed in the next slot beside the next cell's even half.

Results
-------

PSN beats refused in each new case, with release 1.1's writer and with ECO 2's:

============================================== ========= =========== ========= ===========
case (slot)                                    941 ps    941 ps      799 ps    799 ps
                                               1.1       ECO 2       1.1       ECO 2
============================================== ========= =========== ========= ===========
one edge, in step (1)                          5         0           5         0
one edge, in step (3)                          1         0           1         0
one edge, move by one (0)                      1         0           1         0
two edges, in step (1)                         0         0           0         0
two edges, in step (3)                         0         0           0         0
one edge, move by three (2)                    1         0           1         0
three edges, in step (1)                       5         0           1         0
three edges, in step (3)                       1         0           1         0
two edges, move by one (0)                     0         0           0         0
second gap after a stashed odd half (1)        0         0           0         0
second gap after a stashed odd half (3)        0         0           0         0
two edges, move by three (2)                   0         0           0         0
three edges, move by one (0)                   1         0           3         0
three edges, move by three (2)                 3         0           3         0
``psn_rx_refused_after_gaps``, whole run       44        0           26        0
``psn_rx_refused_across_moves``                0         0           1         0
workload run                                   FAIL      PASS        FAIL      PASS
resets run                                     PASS      PASS        PASS      PASS
============================================== ========= =========== ========= ===========

With release 1.1's writer the whole-run figure also holds the old gap cases' baselines (26 at
941 ps and 10 at 799 ps, as before). A gap of two clk_psn edges delays the rest of the packet
by a whole four-cycle period, so its halves meet their own slots again and no beat is refused
with either writer. Over the 14 windows the lowest ac_tx rate was 227.69 Gb/s at 941 ps and
268.15 Gb/s at 799 ps, with either writer, after two edges without a beat and a move by one.
These windows are 300 ns long, and the rate depends on where frames end in them.

The twelve sign-off bench runs pass on both ECO 2 copies:

.. code-block:: text

   signoff run signoff/pwfr_eco2.toml --only lock,design,bench -j 3 --out build/signoff/tb13-eco2-941
   PASS  bench        16 of 16 items passed, 22 s
   signoff run signoff/pwfr_fast.toml --only lock,design,bench -j 3 --out build/signoff/tb13-fast-799
   FAIL  bench        16 of 17 items passed, 22 s
           fail pending/run/test=workload: nothing fails under the pending row pwfr_fast:bench:run/test=workload: remove the row

At 799 ps all twelve runs pass. The bench check still fails only because the grade's pending
list keeps a row for the workload miss, which no longer occurs. That row, and the rows that
follow from it, are left as they are.

The workload run took 3.6 s at both periods in the sign-off runs (151 and 137 us
simulated), against 3.0 and 3.2 s before. The limit is 40 s times the patience of 4.

Slot model
----------

The slot monitor (``tb/eco2_slot_monitor.sv``, added by ``eco/eco2_tb.patch``) is compiled as
a second top beside the testbench in RTL runs only, because it reads the buffer writer's
registers. The testbench file itself is unchanged. For each gap the monitor keeps the last
PSN beat accepted before it, whose bytes 8 to 39 are the even half of the held-back cell and
whose bytes 40 to 63 start its odd half. It finds the cycle in which the writer places that
even half and the cycle in which the odd half, late, appears at the writer's input
(``bw_valid``). The input latency of the late half from the beat that completes it then
gives the cycle in which the missing half would have entered the writer's queue. The half
reaches the writer one cycle later, or in the cycle after the even half where that is later
(a queue that is not empty). The design's ``slot`` in that cycle is compared with the slot
that the testbench prints, which the monitor takes from the testbench's own ``slot_at`` when
the case is counted.

The 8 directed-move cases of release 1.1 print no slot. For them the monitor compares the
model's slot at *g* + 6 for the record, and a difference there does not fail the run. A gap
that falls between two packets holds no half back and is listed as such. The run passes
only when all 22 cases were checked, every gap inside a packet was followed to the writer,
and no printed slot differs from the design's.

In every gap followed to the writer the missing half was due 6 cycles after the missing edge,
and the even half ahead of it had been placed by then, so the writer's queue never delayed it.
All 16 printed slots
of the 14 slot cases agree with the design at both periods:

======= ====================================================== ========== ================= =================
round   case                                                   moves      printed (design)  printed (design)
                                                                          941 ps            799 ps
======= ====================================================== ========== ================= =================
9       one edge without a beat, twice                         none       1 (1), 3 (3)      1 (1), 3 (3)
9       one edge without a beat                                by one     0 (0)             0 (0)
10      two edges without a beat, twice                        none       1 (1), 3 (3)      1 (1), 3 (3)
10      one edge without a beat                                by three   2 (2)             2 (2)
11      three edges without a beat, twice                      none       1 (1), 3 (3)      1 (1), 3 (3)
11      two edges without a beat                               by one     0 (0)             0 (0)
12      one edge, one beat, one edge without a beat, twice     none       1 and 1 (1, 1),   1 and 1 (1, 1),
                                                                          3 and 3 (3, 3)    3 and 3 (3, 3)
12      two edges without a beat                               by three   2 (2)             2 (2)
13      three edges without a beat                             by one     0 (0)             0 (0)
14      three edges without a beat                             by three   2 (2)             2 (2)
======= ====================================================== ========== ================= =================

In the directed-move cases each case has two gaps, one without the pulse and one with it.
The table gives the model's slot and, in parentheses, the design's, or "between" for a gap
between packets:

======= ============================================= ======================== ========================
round   case (testbench's naming)                     941 ps                   799 ps
======= ============================================= ======================== ========================
1       move by 1, gap 1 core edge before             3 (3), 3 (3)             1 (1), 1 (1)
1       move by 1, gap 2 core edges before            between, 1 (3)           1 (3), 1 (3)
2       move by 1, gap 3 core edges before            between, between         3 (3), 3 (3)
2       move by 1, gap 4 core edges before            1 (3), 1 (3)             between, 1 (3)
3       move by 3, gap 1 core edge before             between, between         between, between
3       move by 3, gap 2 core edges before            between, 1 (3)           1 (3), 1 (3)
4       move by 3, gap 3 core edges before            3 (3), 3 (3)             between, between
4       move by 3, gap 4 core edges before            1 (3), between           between, 1 (3)
======= ============================================= ======================== ========================

The model is off in 5 of the 9 gaps followed at 941 ps and in 6 of 10 at 799 ps, always in the
second case of a round and always by two. After the first case's move and the pulse back
that ends it, the design's slot is two ahead of the model, because the model leaves out the
slot counter's hold (specification, section Slots). The low bit still agrees, so the slot
cycle of the half is right and only the pair is wrong. These slots are not printed and the
cases do not depend on them. Each round of slot cases starts with a core reset and ends with
its case after a move, so every printed slot is taken before the first hold of its round.

The spoiled copy ``eco/faults/slot_model_hold_at_move.patch`` changes the testbench's model so
that the slot holds for one cycle at every load of the divider phase. The testbench still
passes, and the monitor fails in the 6 slot cases after a move at both periods:

.. code-block:: text

   make eco2-bench-monitor-faults
   slot monitor fails with fault slot_model_hold_at_move: 6 printed slots off, BENCH PASS
     first slot monitor: case 11, round 9, gap at core edge 93770 (1 edge): printed slot 3, design slot 0 at core edge 93776, 6 cycles after the gap: MISMATCH
   make eco2-bench-monitor-faults ECO2_BENCH_RTL=build/fast/src/rtl ECO2_BENCH_PERIOD=0.799
   slot monitor fails with fault slot_model_hold_at_move: 6 printed slots off, BENCH PASS
     first slot monitor: case 11, round 9, gap at core edge 99722 (1 edge): printed slot 3, design slot 0 at core edge 99728, 6 cycles after the gap: MISMATCH

Both monitor runs pass:

.. code-block:: text

   make eco2-sources && make GRADE=fast grade-sources
   make eco2-bench-monitor
   slot monitor: 22 of 22 gap cases checked, 16 printed slots compared, 0 mismatched
   slot monitor: directed-move gaps, 9 model slots compared, 5 off, 7 between packets
   SLOT MONITOR PASS
   make eco2-bench-monitor ECO2_BENCH_RTL=build/fast/src/rtl ECO2_BENCH_PERIOD=0.799
   slot monitor: 22 of 22 gap cases checked, 16 printed slots compared, 0 mismatched
   slot monitor: directed-move gaps, 10 model slots compared, 6 off, 6 between packets
   SLOT MONITOR PASS

Each run takes about 4 s. The monitor was not run on release 1.1's writer, and it cannot run
on a netlist.

Commands
--------

.. code-block:: text

   make eco2-sources && make GRADE=fast grade-sources
   make eco2-bench                                                      # ECO 2, 941 ps
   make eco2-bench ECO2_BENCH_RTL=build/eco1/src/rtl                    # release 1.1's writer, 941 ps
   make eco2-bench ECO2_BENCH_RTL=build/fast/src/rtl ECO2_BENCH_PERIOD=0.799
   mkdir -p build/rtl-fast-writer11 && cp -r build/fast/src/rtl build/rtl-fast-writer11/
   patch -d build/rtl-fast-writer11 -p1 -R < eco/eco2_rtl.patch
   make eco2-bench ECO2_BENCH_RTL=build/rtl-fast-writer11/rtl ECO2_BENCH_PERIOD=0.799

The per-case figures come from these simulator runs. The sign-off runs above gave the same
figures.

Open
----

Release 1.1's testbench names a move after the clk_ac phase of its ``div_sync`` sample. That
is the specification's move by four less that phase, so the old cases' "move by 1" is the
specification's move by three, and the reverse. Their lines are unchanged. The new cases were
not run on the gate-level netlists, and the random-move run (``+test=gaps``) does not place
gaps against the slot.
