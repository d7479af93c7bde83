Release 1.4 records
===================

Release 1.4 builds both grades again from synthesis with the repairs (record Release 1.4
repairs): ``pwfr_std`` at 941 ps with release 1.0's flow and constraints, and ``pwfr_fast``
at 799 ps. This record gives each grade's layout, its run of the sign-off command with
``--record``, which writes the figures that later runs compare with, and the own checks of
both layouts in the working build, a fresh clone's rebuild of both layouts, and the release
run: ``make signoff`` from a clean checkout of ``6c48485``, which signs release 1.4 off.

Layouts
-------

``make route GRADE=std`` and ``make route GRADE=fast`` with 8 threads, from synthesis to GDS
in about five minutes each. The flow's figures after the routed ECO stage:

========================== ================== ==================
figure                     1.0625 GHz         1.25 GHz
========================== ================== ==================
cells                      114,303            115,606
utilization                54.55%             54.56%
clk_core setup (flow, SS)  +31.7 ps           +9.7 ps
hold (flow, FF)            +12.2 ps           +11.0 ps
global route overflow      6 GCell edges      59 GCell edges
                           (33 first route)   (62 first route)
router violations          0                  0
========================== ================== ==================

The 1.0625 GHz grade is release 1.0's flow on release 1.4's RTL. A first build of release
1.3's RTL with the same flow met timing with +14.4 ps, and release 1.4's RTL with the first
round of the AHB slave's repair with +23.4 ps; the last constraints change (the path from
``hresetn`` to ``ahb_hreadyout``) brought it to +31.7 ps. The grade's global route
ends with 59 GCell edges one track over against 19 in release 1.3's grade, mostly beside
the west column of small macros and beside pair 0's pointer memory. Each is over by one
track and the detailed route ends clean, so they stand on the pending list.

1.0625 GHz grade
----------------

``signoff run signoff/pwfr_std.toml --record -j 8`` started at ``c43e27b`` at 22:31 and ended
at 23:39 (67 minutes, the timing audits last) with SIGNOFF PASS on 28 checks. It wrote the
grade's 23 figures to ``runs/signoff.csv``. From its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  electrical   13 of 13 items passed, 315 s
    PASS  slack        36 of 36 items passed, 324 s
    PASS  corners      11 of 11 items passed, 326 s
    PASS  bench        16 of 16 items passed, 334 s
    PASS  crossings    7 of 7 items passed, 338 s
    PASS  rtl          6 of 6 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 395 s
    PASS  routing      6 of 6 items passed, 1001 s
    PASS  power        4 of 4 items passed, 1029 s
    PASS  macros       23 of 23 items passed, 1203 s
    PASS  ir           2 of 2 items passed, 1349 s
    PASS  gatesim      24 of 24 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1787 s
    PASS  exceptions   3 of 3 items passed, 4004 s
    PASS  clocks       19 of 19 items passed, 4005 s
    PASS  constrained  19 of 19 items passed, 4005 s
    PASS  sdc          21 of 21 items passed, 4007 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pwfr_std: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================ ===============================================
figure                                       value
============================================ ===============================================
PSN ingress and egress                       272.05 Gb/s
PSN beats refused across moves, after gaps   0, 0
first-beat latency                           24 cycles
setup, hold (both modes, SS, TT, FF)         +39.4 ps, +11.6 ps
worst output path                            ``hresetn`` to ``ahb_hreadyout``, +156.7 ps (SS)
power at TT, static drop                     169.8 mW, 2.78% (19.5 mV, VSS)
coverage, lines and branches                 99.6%, 99.4%
mutants, control mutants                     100%, 100%
============================================ ===============================================

The own checks ran on the same layout (``make ... GRADE=std`` for each, from 22:32 to 23:42,
the idle-power check's gate-level runs taking 44 minutes). Each passed, and each spoiled input
failed:

=========================== ===================================================================
check                       result
=========================== ===================================================================
layout-targets              SLVT 1,200 of 114,303 cells (1.05%), 54.55%, 16 chains of 1,411 to
                            1,412 flops; 7 spoiled inputs fail
clock-tree                  latest pin 320.6, 305.8 and 310.6 ps, spreads 46.0, 24.4 and
                            31.5 ps, crossing pairs 33.6 and 32.5 ps (SS); 2 spoiled inputs fail
scan-sim                    16 chains, 2,824 shifts, 0 failed; 2 spoiled netlists fail
xcheck                      0 errors on the RTL and the routed netlist
idle-power                  1.1% (0.674 of 59.780 mW); spoiled inputs fail
views-check                 views written; abstract and pin order equal to release 1.0's; 19
                            spoiled inputs fail
unit-benches                reassembly, reassembly with the buffer, fragmenter, fragmenter
                            chain, ports, buffer link order and random traffic, AHB: all pass
chain-order                 24 frees, 0 sent ahead of a link
buffer-unit                 4 of 40 directed slot cases miss (the pause cases, listed)
=========================== ===================================================================

1.25 GHz grade
--------------

``signoff run signoff/pwfr_fast.toml --record -j 8`` started at ``e074ad1`` at 23:40 and
ended at 01:13 (93 minutes, the timing audits last) with SIGNOFF PASS on 28 checks. It wrote
the grade's 23 figures to ``runs/signoff.csv``, in place of release 1.3's grade's. From its
log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  crossings    7 of 7 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  bench        16 of 16 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 319 s
    PASS  electrical   13 of 13 items passed, 320 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  corners      11 of 11 items passed, 334 s
    PASS  rtl          6 of 6 items passed, 380 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  power        4 of 4 items passed, 1115 s
    PASS  macros       23 of 23 items passed, 1171 s
    PASS  routing      6 of 6 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1445 s
    PASS  gatesim      24 of 24 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 1701 s
    PASS  mutants      2 of 2 items passed, 1755 s
    PASS  exceptions   3 of 3 items passed, 5549 s
    PASS  clocks       19 of 19 items passed, 5550 s
    PASS  constrained  19 of 19 items passed, 5551 s
    PASS  sdc          21 of 21 items passed, 5552 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pwfr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================ ===============================================
figure                                       value
============================================ ===============================================
PSN ingress and egress                       320.40 Gb/s
PSN beats refused across moves, after gaps   0, 0
first-beat latency                           24 cycles
setup, hold (both modes, SS, TT, FF)         +14.0 ps, +10.3 ps
worst output path                            ``hresetn`` to ``ahb_hreadyout``, +105.2 ps (SS)
power at TT, static drop                     197.1 mW, 2.15% (15.0 mV)
coverage, lines and branches                 99.6%, 99.3%
mutants, control mutants                     100%, 100%
============================================ ===============================================

The own checks ran on the same layout (``make ... GRADE=fast`` for each, from 23:40 to
00:53, the idle-power check's gate-level runs taking 47 minutes). Each passed, and each
spoiled input failed:

=========================== ===================================================================
check                       result
=========================== ===================================================================
layout-targets              SLVT 10,984 of 115,606 cells (9.50%, limit 10%), 54.56%, 16 chains
                            of 1,411 to 1,412 flops; 7 spoiled inputs fail
clock-tree                  latest pin 332.9, 323.7 and 322.9 ps, spreads 47.7, 28.0 and
                            34.5 ps, crossing pairs 32.4 and 32.2 ps (SS); 2 spoiled inputs fail
scan-sim                    16 chains, 2,824 shifts, 0 failed; 2 spoiled netlists fail
xcheck                      0 errors on the RTL and the routed netlist
idle-power                  1.4% (0.972 of 70.981 mW); spoiled inputs fail
views-check                 views written; abstract and pin order equal to release 1.0's; 19
                            spoiled inputs fail
unit-benches                as at 1.0625 GHz: all pass
chain-order                 24 frees, 0 sent ahead of a link (799 ps)
buffer-unit                 4 of 40 directed slot cases miss (the pause cases, listed)
=========================== ===================================================================

Clean checkout
--------------

A fresh clone of ``95ef023``, the commit that holds both records, with a build folder of its
own, rebuilt both grades with ``make route GRADE=std`` and ``make route GRADE=fast`` to the
working build's DEF (SHA-256 beginning ``4af92902`` and ``e49af8d3``), figures files and GDS
(``strmcmp`` finds no difference). On the 1.0625 GHz grade of that clone the sign-off command
with ``--release`` (``signoff run signoff/pwfr_std.toml --release -j 8``, 01:21 to 02:28)
ended::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pwfr_std: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks ran on the identical layout in the working build (above).

Release run
-----------

``make signoff SIGNOFF_THREADS=8`` ran in a fresh clone of ``6c48485`` (the records' commit
with ``make signoff`` running each level's own checks beside the sign-off command), with an
empty build folder of its own and 8 threads for the flow. It started at 02:48 and ended with
exit 0 at 05:24, after 9,397 s. The 1.0625 GHz level built its layout from synthesis and ran
from 02:51 to 03:57; the 1.25 GHz grade's layout was built in the same clone by ``make route
GRADE=fast`` while the first level's timing audits ran (03:53 to 03:57), so the second level
found it up to date and ran from 03:57 to 05:24. Both routed DEFs equal the records' layouts
(SHA-256 beginning ``4af92902`` and ``e49af8d3``).

The sign-off command with ``--release`` at each level, from ``build/std/signoff.log`` and
``build/fast/signoff.log``::

    1.0625 GHz (pwfr_std), 02:51 to 03:56
    PASS  slack        36 of 36 items passed, 390 s
    PASS  gatesim      24 of 24 items passed, 1541 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  sdc          21 of 21 items passed, 3880 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pwfr_std: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    1.25 GHz (pwfr_fast), 03:57 to 05:24
    PASS  slack        36 of 36 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 1487 s
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  sdc          21 of 21 items passed, 5257 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pwfr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each run's figures line equals its record's (setup +39.4 and +14.0 ps, hold +11.6 and
+10.3 ps, 169.8 and 197.1 mW, 272.05 and 320.40 Gb/s, 24 cycles). The own checks, from the
run's ``own-checks.txt`` of each level (the last line of each check's log)::

    own check pwfr_std layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_std layout-targets-faults pass: layout-targets fails with fault chain-sync-end: ...
    own check pwfr_std clock-tree pass: CLOCK_TREE PASS
    own check pwfr_std clock-tree-faults pass: clock-tree fails with fault no-spef: ...
    own check pwfr_std scan-sim pass: run time 2 s
    own check pwfr_std scan-sim-faults pass: scan-sim fails with fault scan-enable in the simulation: ...
    own check pwfr_std xcheck pass: run time 1 s
    own check pwfr_std idle-power pass: PASS: idle standard-cell power is 1.1% of full load (limit 15%)
    own check pwfr_std idle-power-faults pass: idle-power fails with fault missing: ...
    own check pwfr_std views-check pass: VIEWS_CHECK PASS
    own check pwfr_std views-check-faults pass: views-check fails with fault pin-order-swapped: ...
    own check pwfr_fast layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_fast layout-targets-faults pass: layout-targets fails with fault chain-sync-end: ...
    own check pwfr_fast clock-tree pass: CLOCK_TREE PASS
    own check pwfr_fast clock-tree-faults pass: clock-tree fails with fault no-spef: ...
    own check pwfr_fast scan-sim pass: run time 2 s
    own check pwfr_fast scan-sim-faults pass: scan-sim fails with fault scan-enable in the simulation: ...
    own check pwfr_fast xcheck pass: run time 1 s
    own check pwfr_fast idle-power pass: PASS: idle standard-cell power is 1.4% of full load (limit 15%)
    own check pwfr_fast idle-power-faults pass: idle-power fails with fault missing: ...
    own check pwfr_fast views-check pass: VIEWS_CHECK PASS
    own check pwfr_fast views-check-faults pass: views-check fails with fault pin-order-swapped: ...

A faults line names the last spoiled input of the check; each one before it failed too (the
loop stops at the first that passes): 7, 2, 2, 3 and 19 spoiled inputs for layout-targets,
clock-tree, scan-sim, idle-power and views-check at each level, all failing. The checks' figures equal the working build's above:
SLVT 1.05% and 9.50%, clk_core latest pin 320.6 and 332.9 ps with spreads 46.0 and 47.7 ps
at SS, 2,824 shifts with none failed, 0 four-state errors, idle standard-cell power 0.674 of
59.780 mW and 0.972 of 70.981 mW. The unit testbenches, the chain-order monitor and the
buffer unit testbench are not part of ``make signoff``; their results are the working
build's above, with the buffer unit pause cases a listed miss.
