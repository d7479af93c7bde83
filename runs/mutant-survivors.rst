Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control
logic. On the RTL of ``e77cd66`` with the bench of ``5ff70c5`` five survived (record Second
whole sign-off run). Each was applied to a copy of the RTL by hand and the whole bench run
on it (``signoff run signoff/pwfr.toml --only bench``), before and after the bench changes
below.

============ ================================================ ==================================
mutant       change                                           bench with the mutant, after
============ ================================================ ==================================
21 (all)     hclk mux select stuck at the functional clock    tables fails
96 (control) AHB read data loaded in every cycle but ``done`` every run fails
27 (all)     admission ``back_idle`` stuck at 1               reorder fails
90 (control) RX table ``wb_done`` also for a spare write-back reorder fails
14 (all)     ``core_rst_q`` no longer holds itself            ahb_resets fails
============ ================================================ ==================================

Bench changes
-------------

Commit ``a1210ac``. The interface specification now states that ``ahb_hrdata`` changes
only at an edge at which ``ahb_hreadyout`` returns high, and the bench checks it at every
hclk edge after the first reset. Mutant 96 changes the read data while the access waits::

    ERROR at 315.3 ns (core edge 335): ahb_hrdata changed from 0x00000000 to 0x00000001 with ahb_hreadyout 0 before and 0 after

The specification now states that ``hclk`` is unused in ``test_mode``. The tables run reads
the ID and reserve registers in ``test_mode`` with ``hclk`` held high and the AHB inputs
driven on clk_core. With mutant 21 the hclk tree stays high::

    ERROR at 631.1 ns (core edge 671): ahb_hreadyout high in the first data phase cycle of a read in test_mode
    ERROR at 631.1 ns (core edge 671): AHB read of 0x0000 in test_mode gave 0x00000018, expected 0x50570001 under mask 0xffffffff

Commit ``ad195f2``. A write-back of a packet that found no context carries context number
0. In note 7 of the reorder run all 64 contexts are open, context 0 closes, a whole frame
of another pseudowire finds no context, and a frame of context 0's pseudowire follows. The
real design keeps context 0 until that frame has used it. Mutant 90 releases it at the
spare write-back, and the frame opens a fresh context with a stale expected number::

    ERROR at 26548.0 ns (core edge 28213): AC frame 216 (pw 701) arrived before frame 215 (pw 700)
    ERROR at 27261.3 ns (core edge 28971): AHB read 0x1af0 gave 0x80000003, expected 0x80009c43 under mask 0xffffffff

In note 11 two pseudowires fill the buffer with partial frames, and a marker context's
expiry aligns the case to the ager's tick. 24 contexts then expire in one tick, which keeps
the context stage busy for about 200 cycles, and the last of them delivers a 1,472-byte
frame. A 5,056-byte frame stalls the writer with no free cell early in that run. The real
design waits, since the back end is busy, and delivers the frame. Mutant 27 gives up the
packet after 32 cycles::

    ERROR at 85631.5 ns (core edge 91001): drain timed out: 0 PSN and 0 AC packets unsent, PSN fragment -1 of 0 and AC frame 491 of 495 missing

The interface specification, section Buffer rules, now says that the writer also waits
while anything is being processed behind it. Note 11 depends on the writer's and the ager's
timing. With the real RTL, waits of 600 to 800 cycles before the stall pass, except 650, and
all of them fail with the mutant. A later RTL change that moves either by some tens of
cycles can make the note pass with the mutant, so it must be checked again after one.

The whole bench takes 36 s with these notes (``-j 3``), against 32 s before.

Mutant 14
---------

``core_rst_q <= core_sync_rst & (core_rst_q | (~psn_port_open & ~ac_port_open))`` holds
the core reset once both divided port sides have closed. The mutant drops the hold term,
so it differs only where a port opens while ``core_sync_rst`` and ``core_rst_q`` are both
1. A port's synchronizer also takes ``rst_core_n``, and it opens its port after the fourth
edge of its clock that follows the first sample of a released input. The AC port can
therefore open inside the core reset only where ``rst_ac_n`` rises before the first of three
clk_ac edges that sample it high, ``rst_core_n`` falls after the third and before the
fourth, and ``rst_psn_n`` is low. The core reset rises 5 clk_core cycles after the fall, at
the latest with the fourth edge, and the port opens after that edge. It is open for one
clk_ac cycle and the core stays in reset through it. The PSN port opens 4 clk_core cycles
after its third sample, before the core reset rises, unless a ``div_sync`` lengthens one of
those two clk_psn periods. The mutant lets the core logic out of reset for
that cycle and then resets it again. The port stays closed at its ready and valid outputs
in both, because the gearbox's ready also waits for ``core_ready``.

Commit ``4c450af`` adds notes 15 to 17 of the ahb_resets run, which build this window with
a reset record flag. A ``div_sync`` sampled 7 clk_core cycles after the fall stretches the
open clk_ac cycle to 7 clk_core cycles. Without it the core is out of reset for 4 cycles,
its acknowledge lasts 2, and hclk sees it only at some phases. A RESERVE write is issued 6
clk_core cycles before the fall, so that its request reaches the core side 3 to 8 cycles
after the fall for any hclk phase. The real design leaves the write waiting until
``rst_core_n`` has been released and then carries it out. The mutant acknowledges it in
the window and the second reset clears RESERVE::

    ERROR at 15266.3 ns (core edge 16224): the RESERVE write inside the core reset finished before rst_core_n rose
    ERROR at 15613.3 ns (core edge 16592): AHB read 0x0008 gave 0x00000018, expected 0x00000064 under mask 0xffffffff

All three notes fail in this way with the mutant. In a run of 40 such notes, outside the
project, the request arrived 3 to 8 cycles after the fall, the real design passed every
note and the mutant failed every one.

Note that the check is stricter than the interface specification, which lets an access in
progress when ``rst_core_n`` falls be carried out before the reset, and lets the core
logic enter reset up to 21 clk_core cycles after the fall. It follows the specification,
section Resets, where the core reset falls only with the core synchronizer's reset and the
core side acknowledges nothing while in reset. A design that entered the core reset later
could fail these notes and still meet the interface specification.

Results
-------

=============================== =================== ================== =====================
run                             all modules         control logic      survivors
=============================== =================== ================== =====================
third whole run (bench 5ff70c5) 27 of 30            18 of 20           14, 21, 27, 90, 96
``fn_a121`` (bench a1210ac)     28 of 30            19 of 20           14, 27, 90
bench 4c450af                   29 of 30            20 of 20           none
=============================== =================== ================== =====================

``fn_a121`` was ``signoff run signoff/pwfr.toml --only bench,coverage,mutants,gatesim -j 4
--out build/signoff/fn_a121``. Its gate-level simulation passed 24 of 24 and coverage stayed
at 99.6% of lines and 99.7% of branches.

The run on bench ``4c450af`` was ``signoff run signoff/pwfr.toml --only
bench,coverage,mutants -j 4`` on the RTL of ``6270816``. The remaining mutant of all
modules, 9, is one that the command proves equivalent. The bench passed 16 of 16 items, and
coverage stayed at 99.6% of lines and 99.7% of branches.

Release bars
------------

At a release the idle-gate testbench no longer counts, and the top-level bench alone must
catch the mutants. The trial of the release bars on the RTL of ``1bbc03c`` (record Release
1.0 sign-off) passed with one survivor among all modules::

    PASS  mutants      2 of 2 items passed, 2385 s
            note: survivor 24 (all): rtl/pwfr_reset_sync.v:32: u_clock_reset.u_ac_reset.resetting inverted

Mutant 24 keeps the AC side's awake register set whenever the AC reset is not in progress,
so the AC branch never sleeps. Only power changes, which the idle-gate testbench saw at the
ports and the top-level bench did not check. The interface specification states that a
receive port holds ready low while its side sleeps, and that the engine sleeps at most 16
clk_core cycles after it holds nothing. The idle run now checks, in its quiet window, that
both receive ports hold ready low from 64 clk_core cycles on, which leaves room for the
hold-off, the tail of the last register access and the port clocks (commit ``9a1ae42``).

With mutant 24 applied by hand to the connection of ``u_ac_reset`` in a copy of the RTL,
``signoff run signoff/pwfr.toml --only bench`` fails the idle run alone::

    fail run/test=idle: BENCH FAIL: too many errors, after: ERROR at 873.7 ns (core edge 929): a receive port is ready 65 cycles into the idle time

With the idle-gate testbench taken out of a scratch copy of the configuration,
``signoff run signoff/pwfr.toml --only bench,coverage,mutants`` then gave 30 of 30 (mutant
9 proved equivalent) and 20 of 20, with mutant 24 caught by the idle run. The bench passed
16 of 16 items with unchanged figures, and coverage stayed at 99.6% of lines and 99.7% of
branches.
