Release 1.3 records
===================

Release 1.3 is ECO 2 at two levels: the ECO on release 1.1's routed layout (``pwfr_eco2``,
record ECO 2 stage) and the 1.25 GHz grade built again with it (``pwfr_fast``, record Grade
with ECO 2: global route over pair 0's pointer memory). This record gives each level's run of
the sign-off command with ``--record``, which writes the figures that later runs compare
with, and the own checks of both layouts in the working build. The clean-checkout runs with
``--release`` follow from the commit that holds both records.

ECO level
---------

``signoff run signoff/pwfr_eco2.toml --record -j 8`` started at ``3c1a280`` at 05:57 and
ended at 07:16 (79 minutes, the timing audits last) with SIGNOFF PASS on 29 checks. It wrote
the level's 23 figures to ``runs/signoff.csv``. From its log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 75 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  bench        16 of 16 items passed, 398 s
    PASS  parasitics   3 of 3 items passed, 448 s
    PASS  electrical   13 of 13 items passed, 450 s
    PASS  slack        36 of 36 items passed, 464 s
    PASS  corners      11 of 11 items passed, 473 s
    PASS  frozen       5 of 5 items passed, 487 s
    PASS  crossings    7 of 7 items passed, 542 s
    PASS  equiv        6 of 6 items passed, 575 s
    PASS  lvs          7 of 7 items passed, 729 s
    PASS  rtl          6 of 6 items passed, 850 s
    PASS  macros       23 of 23 items passed, 1067 s
    PASS  power        4 of 4 items passed, 1369 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 1712 s
    PASS  routing      6 of 6 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 2217 s
    PASS  mutants      2 of 2 items passed, 2222 s
    PASS  exceptions   3 of 3 items passed, 4551 s
    PASS  clocks       19 of 19 items passed, 4552 s
    PASS  constrained  19 of 19 items passed, 4552 s
    PASS  sdc          21 of 21 items passed, 4554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pwfr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================================ ===============================================
figure                                       value
============================================ ===============================================
PSN ingress and egress                       272.05 Gb/s
PSN beats refused across moves, after gaps   0, 0
first-beat latency                           24 cycles
setup, hold (both modes, SS, TT, FF)         +30.2 ps, +12.0 ps
power at TT, static drop                     170.1 mW, 2.78% (19.5 mV)
cells added, removed, resized, moved         6, 4, 0, 0
nets re-routed                               25
coverage, lines and branches                 99.5%, 99.6%
mutants, control mutants                     100%, 100%
============================================ ===============================================

The own checks ran on the same layout (``make ... ECO=eco2`` for each, from 05:26 to 07:12,
the idle-power check's gate-level workload taking 54 minutes). Each passed, and each
spoiled input failed:

=========================== ===================================================================
check                       result
=========================== ===================================================================
layout-targets              SLVT 1,273 of 113,378 cells (1.12%), 54.56%, 16 chains of 1,410 to
                            1,411 flops; 7 spoiled inputs fail
clock-tree                  latest pin 324.6, 320.5 and 313.8 ps, spreads 43.2, 25.2 and 27.5 ps,
                            crossings 38.3 and 28.9 ps (SS), as release 1.1; 2 spoiled inputs fail
scan-sim                    16 chains, 2,822 shifts, 0 failed; 2 spoiled netlists fail
xcheck                      0 errors on the RTL and the routed netlist
idle-power                  1.2% (0.720 of 60.224 mW); 3 spoiled inputs fail
views-check                 abstract and pin order equal to release 1.0's, 54 ports, both modes'
                            constraints read in OpenSTA; 19 spoiled inputs fail
=========================== ===================================================================

The first views check failed, because it compared the views with every SDC in
``constraints/``, which now holds the grade's as well. Each level's check now reads its own
two modes from a folder of their own (``build/.../constraints``), and passed.

Grade
-----

The grade's own checks ran on its routed layout after the threshold recovery (DEF SHA-256
``5c6921e2...``; ``make ... GRADE=fast`` for each, from 06:31 to 07:39). Each passed, and
each spoiled input failed:

=========================== ===================================================================
check                       result
=========================== ===================================================================
layout-targets              SLVT 10,820 of 113,884 cells (9.50%, limit 10%), 54.29%, release
                            1.0's outline, 16 chains of 1,411 or 1,412 flops; 7 spoiled inputs
                            fail
clock-tree                  latest pin 324.3, 316.9 and 321.2 ps, spreads 42.0, 29.1 and 34.3 ps,
                            crossings 32.0 and 34.1 ps (SS); 2 spoiled inputs fail
scan-sim                    16 chains, 2,824 shifts, 0 failed; 2 spoiled netlists fail
xcheck                      0 errors on the RTL and the routed netlist
idle-power                  1.5% (1.050 of 71.202 mW); 3 spoiled inputs fail
views-check                 abstract (26,398 lines, M9 supply pins included) and pin order equal
                            to release 1.0's, both modes' constraints read in OpenSTA under the
                            release's names; 19 spoiled inputs fail
=========================== ===================================================================

``make loop-paths GRADE=fast STAGE=6_final`` before the recovery gave the context loop
+84.9 ps and the free-list loop +71.5 ps (record Grade with ECO 2: global route over pair 0's
pointer memory); the recovery moved only cells with 100 ps of slack or more.

Rebuild from a clean clone
--------------------------

A fresh clone of ``adbd00d`` with an empty build folder ran ``make route``, ``make route
ECO=eco1``, ``make route ECO=eco2`` and ``make route GRADE=fast`` (8 threads each). The first
attempt at ``ebc4826`` stopped in the ECO 2 stage, whose edit data went into a folder that a
clean build had not made yet; ``adbd00d`` makes it first. Every layout came out as in the
working build:

=========== ====================== ====================================================
level       DEF SHA-256            figures file, GDS
=========== ====================== ====================================================
release 1.0 ``ca6a097c...``        equal; GDS equal by ``strmcmp``
release 1.1 ``c9e9509e...``        equal; GDS equal by ``strmcmp``
ECO 2       ``760bd9cf...``        equal; GDS equal by ``strmcmp``
grade       ``5c6921e2...``        equal; GDS equal by ``strmcmp``
=========== ====================== ====================================================

Releases 1.0 and 1.1 keep the DEF checksums of their clean-checkout runs (records Release
1.1 sign-off and Release 1.2 sign-off).

Grade record
------------

``signoff run signoff/pwfr_fast.toml --record -j 8`` started at ``17449b7`` at 07:17 and ended
at 09:22 (125 minutes, the timing audits last) with SIGNOFF FAIL: 27 checks passed and one
failed, crossings. It wrote the grade's 23 figures to ``runs/signoff.csv``. From its log::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 203 s
    FAIL  crossings    5 of 6 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  bench        16 of 16 items passed, 398 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  parasitics   3 of 3 items passed, 479 s
    PASS  electrical   13 of 13 items passed, 479 s
    PASS  lvs          7 of 7 items passed, 487 s
    PASS  slack        36 of 36 items passed, 494 s
    PASS  corners      11 of 11 items passed, 495 s
    PASS  macros       23 of 23 items passed, 817 s
    PASS  routing      6 of 6 items passed, 1333 s
    PASS  gatesim      24 of 24 items passed, 1414 s
    PASS  power        4 of 4 items passed, 1465 s
    PASS  ir           2 of 2 items passed, 1674 s
    PASS  drc          3 of 3 items passed, 1889 s
    PASS  mutants      2 of 2 items passed, 1897 s
    PASS  exceptions   3 of 3 items passed, 6913 s
    PASS  clocks       19 of 19 items passed, 6915 s
    PASS  constrained  19 of 19 items passed, 6915 s
    PASS  sdc          21 of 21 items passed, 6917 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pwfr_fast (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings check found three unlisted crossings, AHB slave registers on hclk that end
scan chains 6 and 7 and so drive ``scan_out[6]`` and ``scan_out[7]``. The grade's stitching on
its new placement ends two chains there, which release 1.2's did not. Releases 1.0 and 1.1 list
such paths with a ``[[crossing]]`` entry (scheme other, bounded in mode func by the hclk to
clk_core maximum delay, which the grade's constraints give at 799 ps), and the grade's
configuration lacked it. With the entry added, ``signoff run signoff/pwfr_fast.toml --only
crossings`` passed 7 of 7. The entry changes no recorded figure.

============================================ ===============================================
figure                                       value
============================================ ===============================================
PSN ingress and egress                       320.40 Gb/s
PSN beats refused across moves, after gaps   0, 0
first-beat latency                           24 cycles
setup, hold (both modes, SS, TT, FF)         +8.6 ps, +10.0 ps
power at TT, static drop                     197.2 mW, 2.15% (15.0 mV)
gate-level simulation                        24 of 24
coverage, lines and branches                 99.6%, 99.6%
mutants, control mutants                     100%, 100%
============================================ ===============================================
