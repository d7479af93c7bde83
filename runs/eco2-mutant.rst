Release 1.3 testbench: the reader's error flag
=============================================

The egress reader keeps up to three cells that it has read in a queue ahead of the realigner.
A read lands one cycle after it is issued (``read_wait``) and writes the entry at
``fifo_write`` with both halves of the cell, their byte counts, the pseudowire and the flags
of the cell's pointer memory entry. The error flag ``cell_err`` is the entry's abort bit. The
realigner takes the head entry half by half and passes the flag on to ac_tx only with a
frame's last beat.

The mutant
----------

The sign-off command's mutant check on the ECO 2 level and on the grade passed with one
survivor of the control logic:

.. code-block:: text

   note: survivor 101 (control): build/eco2/src/rtl/pwfr_egress_reader.v:159: u_buffer_manager.u_reader.read_wait stuck at 1 as the condition of 'if (read_wait) begin', in the logic of u_buffer_manager.u_reader.cell_err

With the mutant ``cell_err[fifo_write]`` is written in every cycle. While the queue has a
free entry, ``fifo_write`` points at it and the next landing writes it again, so nothing
changes at the ports. With three entries held, ``fifo_write`` equals ``fifo_read``, and every
cycle without a landing copies bit 15 of the pointer memory's read port into the head's flag.
That port shows the entry of the last cell that landed, or whatever the writer, a link write,
a spill, a reclaim step or a refill last put through the same memory, since the memory is
write-through. When an errored frame's last cell waits at the head of a full queue behind
the next frame's cells, its flag takes the next frame's abort bit, and the frame leaves ac_tx
without err.

The reader issues at most one read in two cycles and the realigner takes one half a cycle,
so at the full ac_tx rate the queue holds one cell. Only the fragments and stress runs send
errored frames. In the fragments run every errored frame is followed by a drain, so that no
next frame can fill the queue behind it. With the ac_tx gaps of the stress runs (50 to 200
per mille) the queue held three cells for 60 cycles of seed 1 and 187 of seed 2 at 941 ps,
and never with an errored last cell at its head.

The case
--------

The stress and fragments runs now hold ac_tx back behind each errored frame. From the first
accepted beat of a PSN packet that ends with ``psn_rx_err`` and has an expected AC frame,
``ac_tx_ready`` is driven low at every other clk_ac edge until that frame is taken or given
up, for at most 256 clk_ac edges. The random gap stream is drawn as before, so every other
beat of the runs is unchanged. No run or check is added, and the runs' list in the design
files stays as it is. The testbench prints the number of packets that started the hold
(8 in fragments, 5 in stress seed 1 and 8 in stress seed 2).

The ac_tx port takes 128 bytes at an edge, so the cells that wait at the head of a full queue
during a pause lie at fixed positions of each frame. Whether an errored frame's last cell is
one of them depends on the frame's length, and on a following frame being ready to read. A
monitor of the reader's queue, built beside the testbench and not kept, counted the errored
frames whose flag the mutant changes at the head. No hold ended at the 256-edge limit.

============= ======================= ============================= ============================
run           errored frames read     changed by the mutant, before changed by the mutant, after
============= ======================= ============================= ============================
fragments     3                       0                             0
stress seed 1 5                       0                             2 (pw 800, pw 756)
stress seed 2 8                       0                             4 (pw 484 twice, 609, 340)
============= ======================= ============================= ============================

The counts were the same at 941 and 799 ps. The opposite case, a good frame's last cell taking
an abort bit that the writer puts through the memory during a pause, was not produced by any
run.

Runs
----

The mutant was applied by hand to copies of the ECO 2 and grade RTL under ``build/mut101``,
with the flag written outside ``if (read_wait)``. The simulator ran the three runs with
errored frames on them. With release 1.3's earlier testbench every run passed. With the new
one both stress runs fail at both periods and fragments passes:

.. code-block:: text

   stress +seed=1, 941 ps: ERROR at 7505.9 ns (core edge 7977): AC frame mismatch on pw 800: got 1755 bytes err 0; expected frame 62 of 1755 bytes err 1
   stress +seed=2, 941 ps: ERROR at 3459.6 ns (core edge 3677): AC frame mismatch on pw 484: got 369 bytes err 0; expected frame 33 of 500 bytes err 0
   stress +seed=1, 799 ps: ERROR at 6868.6 ns (core edge 8597): AC frame mismatch on pw 800: got 1755 bytes err 0; expected frame 62 of 1755 bytes err 1
   stress +seed=2, 799 ps: ERROR at 3167.6 ns (core edge 3965): AC frame mismatch on pw 484: got 369 bytes err 0; expected frame 33 of 500 bytes err 0

In stress seed 2 the errored frame of pw 484 may also be dropped, so it is skipped, and the
frame without err is then compared with the next expected frame of its pseudowire.

On the real RTL all twelve runs passed on the ECO 2 copy at 941 ps and on the grade's copy at
799 ps, and the spoiled testbench copy still fails the resets run at 941 ps
(``make ECO=eco2 eco2-bench-faults``, not run at 799 ps). The sign-off command, with ``--only
bench,coverage,mutants -j 4``:

.. code-block:: text

   signoff/pwfr_eco2.toml
   PASS  bench        16 of 16 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 416 s
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   signoff/pwfr_fast.toml
   PASS  bench        16 of 16 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 365 s
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

Both ended SIGNOFF PARTIAL, since only these checks were asked for. Coverage stayed at 99.5%
of lines and 99.6% of branches on the ECO 2 level and at 99.6% and 99.6% on the grade. The
bench figures are unchanged at both levels (PSN rate 272.05 and 320.4 Gb/s), with no PSN beat
refused across the moves or after the gaps.

Run times
---------

The "before" runs of coverage and mutants are the ones that showed the survivor. Their
command did not run the bench check, which ran once more with each testbench on the ECO 2
level (``--only bench``).

=================================== ============ ============ ============ ============
figure                              ECO 2 before ECO 2 after  grade before grade after
=================================== ============ ============ ============ ============
workload, bench check alone         4.3 s        3.9 s        not run      not run
workload, in the command            not run      5.1 s        not run      5.5 s
bench check alone                   23 s         22 s         not run      not run
bench check in the command          not run      88 s         not run      68 s
coverage check                      65 s         91 s         66 s         66 s
mutant check                        416 s        416 s        437 s        365 s
whole command                       6 min 58 s   6 min 58 s   7 min 19 s   6 min 7 s
=================================== ============ ============ ============ ============

The ECO 2 level's "after" command ran beside the grade's "before" command, and the grade's
"after" command beside the two bench checks alone, each with 4 threads, so the wall times
differ by the load more than by the testbench. The workload run has no errored frame and
simulates the same 160,575 cycles at 941 ps with either testbench (170,880 at 799 ps). The
hold lengthens stress seed 1 from 17,217 to 17,944 simulated cycles, stress seed 2 from
19,423 to 19,576 and fragments from 21,468 to 21,544 at 941 ps.
