Release 1.1 sign-off
====================

Release 1.1 is the ECO of ``eco/`` on the routed release 1.0 layout (record ECO 1 stage,
with the slot hold of record ECO 1 slot hold). ``make signoff`` from a clean checkout of
its commit ``6d22ef2`` passed at both levels (section Clean checkout); two misses of the
buffer unit testbench stay on the pending list (section Open), so the release is not signed
off in full. The sections after that are the sign-off runs of both levels in the working
build that came before it, on the layouts that ``make route`` and ``make route ECO=eco1``
build.

Clean checkout
--------------

``make signoff SIGNOFF_THREADS=8`` ran as one command in a fresh clone of ``6d22ef2`` with an
empty build folder, beside the locked limits as they stood at that commit, from 10:44 to
15:45 (300 minutes), and exited 0. In that order it:

* rebuilt release 1.0 from the sources, synthesis to GDS, in 4 minutes; the layout's
  figures file (113,359 cells, 0 router violations, the flow's slack per clock) equals the
  working build's line for line;
* ran the sign-off command on it with ``--release`` (89 minutes) and the own checks with
  their spoiled inputs (65 minutes);
* applied the patches of ``eco/`` to a copy, synthesized it and ran the ECO stage on the
  routed release 1.0 database, in 1 minute; the ECO layout's figures file (113,376 cells,
  0 router violations) equals the working build's;
* ran the sign-off command on the ECO level with ``--release`` (69 minutes) and the own
  checks of the ECO layout with their spoiled inputs (71 minutes).

Release 1.0 level::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1441 s
    PASS  mutants      2 of 2 items passed, 2230 s
    PASS  clocks       19 of 19 items passed, 5356 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pwfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO level::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 271 s
    PASS  bench        16 of 16 items passed, 358 s
    PASS  rtl          6 of 6 items passed, 505 s
    PASS  gatesim      24 of 24 items passed, 956 s
    PASS  mutants      2 of 2 items passed, 1685 s
    PASS  clocks       19 of 19 items passed, 4160 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pwfr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each level's figures with ``runs/signoff.csv`` and passed. Read
from the two runs' reports, every recorded figure equals the committed one to its rounding,
so the file stays as it is and the figures below stand for the clean checkout too: setup
+30.2 ps and hold +12.0 ps at both levels; 272.05 Gb/s in and out; 0 PSN beats refused
across moves and 26 after the gap cases (ECO level); 169.9 and 170.1 mW; static IR drop
2.78% (19.5 mV); 113,359 and 113,376 cells; 20 cells added, 3 removed, 0 moved and 38 nets
re-routed by the ECO; coverage 99.6%/99.7% and 99.5%/99.6% of lines and branches.

Own checks, from the same run:

============================ ==================================== ===================================
check                        release 1.0 layout                   ECO layout
============================ ==================================== ===================================
layout-targets               SLVT 1,273 of 113,359 (1.12%); core  SLVT 1,273 of 113,376 (1.12%);
                             1.2497 tall to 1 wide; 54.56%; 16    outline as release 1.0; 54.56%;
                             chains of 1,410 to 1,411 flip-flops  the same 16 chains
clock-tree                   passed at SS, TT and FF              passed at SS, TT and FF
scan-sim                     16 chains, 2,822 shifts, 0 failed    16 chains, 2,822 shifts, 0 failed
xcheck                       12 control outputs, 0 errors         12 control outputs, 0 errors
idle-power                   1.2% (0.713 of 60.219 mW)            1.2% (0.718 of 60.225 mW)
views-check                  passed; each mode's SDC read in      passed; abstract (26,398 lines)
                             OpenSTA with the views alone         and pin order equal release 1.0's
spoiled inputs               all failed: layout-targets 7,        all failed: layout-targets 7,
                             clock-tree 2, scan-sim 2,            clock-tree 2, scan-sim 2,
                             idle-power 3, views-check 17         idle-power 3, views-check 19
============================ ==================================== ===================================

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

Open
----

* The buffer unit testbench misses two groups of cases on the patched RTL (signoff/pending).
* What a long wait for the slot hold costs in rate is not measured (specification, section
  Slots).
* A gap of one clk_psn cycle on ``psn_rx`` in sustained traffic can cost up to six refused
  PSN beats, in both releases (design review, finding E9).
