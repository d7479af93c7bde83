Release 1.2 sign-off
====================

Release 1.2 is the 1.25 GHz grade at commit ``8b5ee3b``: release 1.1's function with
``grade/fast_ager.patch``, implemented from synthesis at 799 ps with the grade's own grid
below M9 (record Grade routed with its grid). It is not signed off. The workload run of the
locked testbench misses one directed case at 799 ps (record Grade bench: gap before a move),
and the checks that take that run stay open with it on the pending list.

Clean checkout
--------------

``make signoff LEVELS=fast SIGNOFF_THREADS=8`` ran in a fresh clone of ``8b5ee3b`` with an
empty build folder, beside the locked limits. A first attempt at 23:20 passed
``--release --record``, which the sign-off command refuses ("CI and releases compare figures
with the record; write it in a run of your own"). It had built the layout and was stopped
during its own checks. The same command with the default ``--release`` then ran from 23:30
to 03:20 in the same clone, whose stamps left the layout as built. Together they:

* rebuilt the grade from the sources, synthesis to GDS, in about 9 minutes, with 8 threads:
  115,578 cells, 54.63%, 0 router violations, the same DEF as the working build's (SHA-256
  ``2968bb23...``);
* ran the sign-off command on it with ``--release`` (156 minutes, from 23:30 to 02:07; the
  timing audits ended last, at 9,388 s);
* ran the own checks with their spoiled inputs (73 minutes). make then exited 2, as it must while the
  sign-off command does not end SIGNOFF PASS ("pwfr_fast failed: signoff"); no own check
  failed.

Sign-off command, from its log::

    PASS  lock         3 of 3 items passed, 1 s
    ERROR coverage     1 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 108 s
    FAIL  bench        15 of 16 items passed, 177 s
    PASS  crossings    6 of 6 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 384 s
    ERROR mutants      0 of 1 items passed, 384 s
    PASS  rtl          6 of 6 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  slack        36 of 36 items passed, 532 s
    ERROR power        0 of 1 items passed, 699 s
    ERROR ir           0 of 1 items passed, 699 s
    FAIL  gatesim      22 of 24 items passed, 1382 s
    PASS  routing      6 of 6 items passed, 1491 s
    PASS  drc          3 of 3 items passed, 1934 s
    PASS  exceptions   3 of 3 items passed, 9384 s
    PASS  clocks       19 of 19 items passed, 9385 s
    ERROR goals        2 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pwfr_fast (not signed off): 21 passed; failed: bench, coverage, mutants,
    gatesim, power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every failure comes from the workload run's miss (bench ``run/test=workload``: "1 PSN beats
refused across a directed move by 3, one clk_psn edge without a beat, 4 core edges before,
against 0 without the move"), which coverage, mutants, the workload's gate-level runs, power,
IR drop and the three rate goals need, or from the record's missing row. With ``--release``
an item on the pending list fails the run, so the verdict is SIGNOFF FAIL and not SIGNOFF
OPEN.

Own checks, from the same run:

===================== =============================================================== ========
check                 result                                                          spoiled
===================== =============================================================== ========
layout-targets        SLVT 9,453 of 115,578 cells, 8.18% (plan 10%); outline 1.2497;  7 fail
                      utilization 54.63%; 16 chains of 1,411 to 1,412 flops
clock-tree            clk_core 285.2 to 330.8 ps at SS, spread 45.7 ps; clk_psn       2 fail
                      297.7 to 322.7 ps, 25.0 ps; clk_ac 290.9 to 327.9 ps, 36.9 ps;
                      crossings 34.9 and 39.5 ps; pass at SS, TT and FF
scan-sim              16 chains, 2,824 shifts, 0 failed                               2 fail
xcheck                12 control outputs, 0 errors on the RTL and the routed netlist  none
idle-power            1.3% (0.923 of 71.555 mW at TT), 100.0% of pins annotated       3 fail
views-check           abstract (26,398 lines) and pin order equal to release 1.0's;   19 fail
                      54 ports (3,290 bits) in all views; both SDC files read in
                      OpenSTA with the views alone
===================== =============================================================== ========

Releases 1.0 and 1.1
--------------------

In the same clone, while the sign-off command ran, ``make route`` and ``make route
ECO=eco1`` rebuilt release 1.0 from synthesis and the ECO on its routed database, with 8
threads:

================= ======================== ======================== ==========================
level             cells, router violations DEF SHA-256              figures file, GDS
================= ======================== ======================== ==========================
release 1.0       113,359, 0               ``ca6a097c...``          equal to the release 1.1
                                                                    clean checkout's; GDS equal
                                                                    by ``strmcmp``
release 1.1 (ECO) 113,376, 0               ``c9e9509e...``          the same
================= ======================== ======================== ==========================

The reference is the build of release 1.1's clean checkout (record Release 1.1 sign-off),
whose DEF checksums the release 1.0 and 1.1 layouts have kept since.

Record
------

The sign-off command writes figures to ``runs/signoff.csv`` only in a run without
``--release``. A run with ``--only size,placement,routing,slack --record`` on the same
layout in the working build wrote the grade's first 8 figures (setup +38.2 ps, hold
+11.4 ps, 16,933.8 um2 of cells, 59,860.9 um2 of core, 60,929.1 um2 of die, 89,178
synthesized cells, 991,647 um of wire, period 0.799 ns). The clean-checkout run of
``8b5ee3b`` had no row to compare, so its record check fails, as the pending list states.
The bench, power, IR drop and timing-audit figures have no recorded value while the workload
run fails.

Figures
-------

======================================= ==============================================
figure                                  release 1.2
======================================= ==============================================
setup, worst over modes and corners     +38.2 ps (func, SS)
hold, worst over modes and corners      +11.4 ps (func, FF)
PSN ingress and egress                  320.40 Gb/s printed by the workload run, 0 beats
                                        refused across moves; not judged (run fails)
first-beat latency                      24 clk_core cycles
power, static IR drop                   not judged; own estimate of the drop 1.95%
synthesized cells                       89,178
cells, cell area                        115,578; 16,934 um2
die, core                               60,929 um2; 59,861 um2
wire length                             991,647 um
timed endpoints, exceptions             97,256; 10 exceptions on 368 endpoints
clock latency, skew (sign-off clocks)   316.7 ps, 28.4 ps
gate-level simulation                   22 of 24 (the workload run on both netlists)
coverage, mutants                       not judged (the workload run fails)
======================================= ==============================================

Open
----

* The workload run misses one directed case (design review, findings E9 and K4), so
  coverage, mutants, the workload's gate-level runs, power, IR drop and the rate goals are
  not judged.
* The static drop of the grade's grid is an estimate of the project's own analysis, about
  1.95% (record Grade routed with its grid).
* The record holds 8 figures of the grade.
