ECO 1 slot hold
===============

Release 1.1 realigns the buffer manager's slot counter after a ``div_sync`` move by one or
three clk_core cycles (specification, section Slots). This record gives the bench runs that
chose the hold's rule. Every run is the patched testbench (``eco/eco1_tb.patch``) in the
simulator with the sign-off command's Verilator options, on a copy of the RTL with the rule
under trial. The workload run sends twelve moves in sustained traffic, by one, two and three
cycles at each clk_ac phase, and counts every PSN beat that ``psn_rx`` offers and the block
refuses from just before each pulse to the end of a 256-cycle clk_psn window that starts 96
cycles after it. Moves at positions that a single pulse cannot reach are sent as
``div_sync`` held high for up to four samples, which the interface allows.

Released RTL
------------

Release 1.0 never realigns. After a move by one or three its slots stay one cycle off, and
the rate stays down until the next core reset:

================= =========================== ============================
move              PSN ingress after the move  beats refused across it
================= =========================== ============================
by one            270.99 Gb/s                 2 at each clk_ac phase
by two            272.05 Gb/s                 0
by three          269.93 Gb/s                 4 at each clk_ac phase
================= =========================== ============================

The workload run reports ``psn_rx_gbps`` 269.93 and 24 refused beats, and fails on both.
PSN egress holds 272.05 Gb/s in every case.

Rules tried
-----------

=== ================================================================ ============ ==========
    hold when the slot's low bit equals the phase's and                refused      ingress
=== ================================================================ ============ ==========
P   always (the plan: the cycle after the move)                       54           272.05
A   the writer holds no beat (queue and stash empty)                  18           272.05
B   as A, but until the slot is fully in step (up to three holds)     41           272.05
C   as A, and the writer's next half equals the slot's cycle          0            272.05
E   as C, and a beat enters the writer's queue in that cycle          0            272.05
=== ================================================================ ============ ==========

The refused column is the total over the twelve moves and the ingress column the worst
window after a move. Rule P held the counter while the writer's queue still held a beat. The
first half of the next cell then fell into the second cycle of a slot, its second half went
to the stash, and the stash's flushes stalled the writer about every 16 cycles until its
queue ran dry, six beats refused after a move by one or three. Rule A waited for the writer
to run dry, but at a packet that ended on a first half the writer is dry in the second cycle
of a slot, and a hold there puts the next packet's first half on the wrong cycle. A trace of
the move by one at clk_ac phase 0 showed it: the hold at core edge 1940 left the writer with
``cur_half`` 0 on slot cycle 1, and every later cell was split. Rule B held up to three times
to end fully in step, and the extra holds split cells after moves by three as well. Rule C
takes the hold only where the writer's next half matches the slot's cycle, and refused no beat
in any of the twelve moves. The ``gaps`` run with random pulses in mid-frame passed its
scoreboard with each rule.

The design review of rule C (finding E7) showed by traced cycles that it can still take the
hold too early: when the writer runs dry after the phase has changed but before beats accepted
before the move have reached it, the next cell lands on the wrong cycle. Rule E adds that a
beat must enter the writer's queue in the cycle of the hold, so that the hold lines up the
beat that actually comes next. The workload's twelve moves cannot tell C from E; the
directed cases of that review are listed with its finding.

With rule E the hold came 8 or 9 core cycles after each move of the workload (0 where the
engine was idle), and waited up to 1,077 cycles in the ``gaps`` run with random pulses and
back-pressure on both sides, where the writer seldom runs dry.

Result
------

Rule E is release 1.1's (``eco/eco1_rtl.patch``). It adds no register: it reads the slot and
phase registers, the writer's queue count, stash flag and ``cur_half``, and the admission
stage's output valid register. Its cells in the ECO layout are recorded in ECO 1 stage.
