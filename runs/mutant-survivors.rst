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
14 (all)     ``core_rst_q`` no longer holds itself            no test (see below)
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
so it differs only where a port is open while ``core_sync_rst`` and ``core_rst_q`` are both
1. A port's synchronizer also takes ``rst_core_n``, so after a core reset has begun a port
can open only where its own reset (``rst_psn_n`` or ``rst_ac_n``) was released within about
one clk_ac cycle before ``rst_core_n`` fell, so that the port's synchronizer sees the
release before the core reset. The mutant then lets the core logic out of reset for up to
two clk_ac cycles inside the core reset. The port stays closed in that window, because the
gearbox's ready also waits for the core's ready, which the table initialisation holds low,
and the core reset then starts again with the same end state.

What could show it is an AHB register access that completes in that window, while the
specification makes it wait for the end of the core reset. The bench does not time such
an access against that window, and no test for it was written. The mutant stays a
survivor.

Results
-------

=============================== =================== ================== =====================
run                             all modules         control logic      survivors
=============================== =================== ================== =====================
third whole run (bench 5ff70c5) 27 of 30            18 of 20           14, 21, 27, 90, 96
``fn_a121`` (bench a1210ac)     28 of 30            19 of 20           14, 27, 90
=============================== =================== ================== =====================

``fn_a121`` was ``signoff run signoff/pwfr.toml --only bench,coverage,mutants,gatesim -j 4
--out build/signoff/fn_a121``. Its gate-level simulation passed 24 of 24 and coverage stayed
at 99.6% of lines and 99.7% of branches.
