Release 1.1 sign-off
====================

Release 1.1 is the ECO of ``eco/`` on the routed release 1.0 layout (record ECO 1 stage,
with the slot hold of record ECO 1 slot hold). These are the sign-off runs of both levels in
the working build, on the layouts that ``make route`` and ``make route ECO=eco1`` build. No
``make signoff`` from a clean checkout of the release 1.1 commit has been run; with both
levels it takes about five hours.

Release 1.0 level
-----------------

``signoff run signoff/pwfr.toml -j 6 --release`` at ``8945b56`` (the release 1.0 RTL,
testbench, constraints and layout, with the locked limits of release 1.1) ended SIGNOFF PASS
in 90 minutes, with every figure that the record check compares equal to release 1.0's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 706 s
    PASS  gatesim      24 of 24 items passed, 2629 s
    PASS  mutants      2 of 2 items passed, 3413 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pwfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks then ran one after another on the same layout, each spoiled input with
them. All passed, and every spoiled input failed. views-check now also reads the written
SDC of each mode in OpenSTA (design review, finding H1), and its 17 spoiled inputs failed.

ECO level
---------

``signoff run signoff/pwfr_eco1.toml -j 8 --record`` at ``d43804f`` ended SIGNOFF PASS in
88 minutes and wrote the level's figures to ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 392 s
    PASS  slack        36 of 36 items passed, 448 s
    PASS  frozen       5 of 5 items passed, 484 s
    PASS  rtl          6 of 6 items passed, 972 s
    PASS  gatesim      24 of 24 items passed, 2071 s
    PASS  drc          3 of 3 items passed, 2355 s
    PASS  mutants      2 of 2 items passed, 2410 s
    PASS  clocks       19 of 19 items passed, 5288 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS pwfr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/pwfr_eco1.toml -j 8 --release`` then ran on the same layout, with the
record just written and the same sources (``47a17ae`` with that record), and ended
SIGNOFF PASS with its release bars, the record check comparing 25 figures::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 1639 s
    PASS  mutants      2 of 2 items passed, 2237 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pwfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

======================================= ============================= =============================
figure                                  release 1.0 level             ECO level
======================================= ============================= =============================
setup, worst over modes and corners     +30.2 ps                      +30.2 ps
hold, worst over modes and corners      +12.0 ps                      +12.0 ps
PSN ingress and egress                  272.05 Gb/s                   272.05 Gb/s, also after each
                                                                      of twelve moves
PSN beats refused across moves          not measured by its bench     0 (12 moves, 28 directed)
first-beat latency                      24 clk_core cycles            24
power at TT, workload                   169.9 mW                      170.1 mW
static IR drop                          2.78% (VSS)                   2.78% (VSS), 2.52% (VDD)
synthesized cells                       87,536                        89,157
cells, cell area                        113,359; 16,888 um2           113,376; 16,889 um2
wire length                             963,964 um                    about 964,150 um
ECO cells added, removed, moved         none                          20, 3, 0; 38 nets re-routed
coverage, top-level testbench           99.6% lines, 99.7% branches   99.5%, 99.6%
mutants, top-level testbench            30 of 30, 20 of 20            30 of 30, 20 of 20
gate-level simulation                   24 of 24                      24 of 24
======================================= ============================= =============================

Each level's power comes from its own workload run, and the ECO level's includes the phase
moves, so the two power figures are not from the same activity. The ECO level's synthesized
netlist has 1,621 more cells than release
1.0's because the patched RTL was synthesized anew; only the slot counter's cones of it
enter the layout.

Own checks of the ECO layout
----------------------------

============================ =======================================================================
check                        result
============================ =======================================================================
layout-targets               SLVT 1,273 of 113,376 cells (1.12%); core and utilization as release
                             1.0; 16 chains of 1,410 to 1,411 flip-flops
clock-tree                   the figures of release 1.0 at SS, TT and FF (clk_core 281.4 to 324.6 ps
                             at SS, spread 43.2 ps)
scan-sim                     16 chains, 2,822 shifts, 0 failed
xcheck                       12 control outputs, 0 errors after reset, patched RTL and ECO netlist
idle-power                   1.2% (0.718 of 60.225 mW, standard cells at TT), with the released
                             testbench's idle and workload runs (tools notes)
views-check                  54 ports (3,290 bits) agree in the abstract, netlist and four models;
                             the abstract (26,398 lines) and the pin order equal release 1.0's; both
                             modes' SDC read in OpenSTA with the views alone
spoiled inputs               every layout-targets (7), clock-tree (2), scan-sim (2), idle-power (3)
                             and views-check (19) fault fails
============================ =======================================================================

The first run of the idle-power check took the patched testbench, whose workload had reached
45 of its 112 us at gate level after 40 minutes, and was stopped. The check now takes the
released testbench at both levels. The first run of views-check's spoiled inputs crashed on
the new pin-order fault (an index past the one-line south pin file), which counts as no
catch. The fault was mended and all 19 spoiled inputs failed in a second run.

Not run
-------

* ``make signoff`` from a clean checkout of the release 1.1 commit, at either level.
* The buffer unit testbench misses two groups of cases on the patched RTL (signoff/pending).
* What a long wait for the slot hold costs in rate (specification, section Slots).
