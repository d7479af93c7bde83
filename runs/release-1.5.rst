Release 1.5 records
===================

Release 1.5 counts the reassembly window in the numbers that the far end sends. Release
1.4 made 65,535 followed by 1 (RFC 4385 with erratum 1743), but the context unit still took
the distance as ``p_seq - e`` modulo 65,536 and held a packet in slot ``p_seq[2:0]``. Where
the window crossed 65,535 it counted the unused 0, so it held seven numbers, and the eighth
and the first after ``e`` shared a slot (65,531 and 3 for ``e`` = 65,530). The eighth number
was taken as a resynchronisation, or gave an open context up, and the numbers before it
were then dropped as late. ``repair/window_rtl.patch`` repairs it at its cause in
``pwfr_rx_context.v``, at both grades (specification, section Release 1.5).

Case
----

``window_wrap`` (``model/generate_cases.py --release 1.5``) runs at the end of the latency
run and on its own. Its seven parts: the eighth number after each expected number from
65,528 to 65,535 ahead of the eight before it; the same with the first number held first;
held numbers on both sides of the crossing with a duplicate of each; a give-up of a context
that holds numbers past the crossing; expiries that skip gaps across it; 12 pseudowires
with numbers in random order within the window and duplicates; late and resynchronising
numbers half a lap away. The simulator ran the patched bench on each RTL, at 941 ps and at
799 ps with the grade's ager:

============================ ========================================================
RTL                          result
============================ ========================================================
release 1.4, 941 and 799 ps  ``BENCH FAIL``; first error ``AC frame mismatch on pw 700:
                             got 66 bytes err 0; expected frame 0 of 78 bytes err 0``
                             (the eighth number delivered first), then ``drain timed
                             out ... AC frame 1 of 9 missing``; the bench stops after
                             the first two parts' errors
release 1.5, 941 and 799 ps  ``BENCH PASS``
============================ ========================================================

The reorder run's case changes with the rule, because pseudowire 506 numbers ten frames
across 65,535; on release 1.4's RTL it fails (``AC frame mismatch on pw 506``) and on
release 1.5's it passes. The other cases of ``tests/cases/release_1.5`` equal release
1.4's, except the latency run's, which gains ``window_wrap``. The reference model's output for releases 1.0 to 1.4 is unchanged
(``--check``). Not shown failing on release 1.4's RTL one by one: parts 3 to 7 of the case,
which the bench does not reach there after the first parts' errors.

On release 1.5's RTL the twelve sign-off bench runs and ``window_wrap`` pass at both
periods in the simulator. ``signoff run ... --only lock,design,bench,coverage,mutants`` passed
at both grades (16 of 16 bench items, lines 99.6% and branches 99.4% at 941 ps, mutants 30 of
30 and control 20 of 20 caught), with the bench figures equal to the record's. ``make
unit-benches``, ``make chain-order`` (24 frees, 0 sent ahead of a link) pass at both grades;
``make buffer-unit GRADE=std`` misses 4 of its 40 slot cases, the listed pause cases, as
with release 1.4's buffer manager, which is unchanged.

Layouts
-------

``make route GRADE=std`` and ``make route GRADE=fast`` with 8 threads, from synthesis:

========================== ================== ==================
figure                     1.0625 GHz         1.25 GHz
========================== ================== ==================
cells                      114,050            116,034
utilization                54.83%             54.58%
clk_core setup (flow, SS)  +27.7 ps           +22.7 ps
hold (flow, FF)            +11.7 ps           +12.1 ps
global route overflow      6 GCell edges      59 GCell edges
                           (33 first route)   (62 first route)
router violations          0                  0
DEF SHA-256                ``dde8c682``       ``00c3a57e``
========================== ================== ==================

The global route's overflow has release 1.4's counts and places: six single edges at
1.0625 GHz, and at the grade 17 edges at x 20 to 30 um, y 170 to 180 um and 11 at x 60 to
70 um, y 180 to 190 um (pending list).

Record
------

The grade's setup slack moved from +14.0 to +31.6 ps, beyond the record's 2% of the period,
so ``signoff run signoff/pwfr_GRADE.toml --record --only size,placement,slack,power -j 6``
wrote release 1.5's figures of those checks for each grade (07:20 to 07:34). The other
figures (bench, wire length, endpoints, exceptions) stay those of release 1.4's record runs;
the release run compares every one.

================== ================== ==================
figure             1.0625 GHz         1.25 GHz
================== ================== ==================
setup slack        +34.4 ps           +31.6 ps
hold slack         +11.0 ps           +8.4 ps
power at TT        170.2 mW           197.3 mW
synthesized cells  88,258             88,856
cell area          17,048.7 um2       16,899.7 um2
================== ================== ==================

Release 1.4 from this tree
--------------------------

``make route GRADE=std RELEASE=1.4 BUILD=build/release-1.4`` and the same with
``GRADE=fast``, in the working tree at ``f670f8d`` with 8 threads, rebuilt release 1.4's
layouts to its release run's DEF (SHA-256 beginning ``4af92902`` and ``e49af8d3``), with
equal figures files.

Continuous integration
----------------------

``bash .ci/run`` with an empty HOME on a clean clone of ``f670f8d`` passed in 15 minutes
(08:20 to 08:35), while the release run's first level was in its timing audits.

Release run
-----------

``make signoff SIGNOFF_THREADS=8`` ran in a fresh clone of ``f670f8d`` with an empty build
folder of its own and 8 threads for the flow, from 07:35 to 10:40 (exit 1). The 1.0625 GHz
level built its layout from synthesis and ran the sign-off command until 08:34; the 1.25 GHz
grade's layout was built in the same clone by ``make route GRADE=fast`` while the first
level's timing audits ran (08:12 to 08:20), and the second level ran from 08:43 to 10:39.
Both routed DEFs equal the working build's (SHA-256 beginning ``dde8c682`` and
``00c3a57e``). A first start at ``0669fe3`` was stopped after its layout was built, when the
grade's checks showed its setup slack outside the record; the record was renewed first
(section Record).

The sign-off command with ``--release`` at each level, from ``build/std/signoff.log`` and
``build/fast/signoff.log``::

    1.0625 GHz (pwfr_std)
    PASS  slack        36 of 36 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  sdc          21 of 21 items passed, 3363 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pwfr_std: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    1.25 GHz (pwfr_fast)
    PASS  slack        36 of 36 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 1397 s
    PASS  drc          3 of 3 items passed, 1620 s
    PASS  sdc          21 of 21 items passed, 6964 s
    FAIL  record       24 of 25 items passed, 0 s
            fail excepted_endpoints: 253, recorded as 301 (within 0.02)
    SIGNOFF FAIL pwfr_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

This run therefore signed release 1.5 off at 1.0625 GHz and not at 1.25 GHz. The grade's only
failure is the record: the count of endpoints under exceptions comes from the timing audits,
whose figures the partial record runs did not renew, so it was compared with release 1.4's
301. In the new netlist the hclk crossings' max-delay and false-path exceptions reach 66 and
55 endpoints at SS against 78 and 67 in release 1.4's, and the exceptions, constrained and
sdc checks pass (then pending row ``pwfr_fast:record:excepted_endpoints``, removed after the
record below). The other figures
equal the record runs' (setup +34.4 and +31.6 ps, hold +11.0 and +8.4 ps, 170.2 and
197.3 mW); the static drop is 2.78% (19.5 mV, VSS) and 2.15% (15.0 mV), as in release 1.4.

Every own check passed at both levels, and each spoiled input failed (7, 2, 2, 3 and 19 for
layout-targets, clock-tree, scan-sim, idle-power and views-check)::

    own check pwfr_std layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_std clock-tree pass: CLOCK_TREE PASS
    own check pwfr_std scan-sim pass: run time 1 s
    own check pwfr_std xcheck pass: run time 1 s
    own check pwfr_std idle-power pass: PASS: idle standard-cell power is 1.2% of full load (limit 15%)
    own check pwfr_std views-check pass: VIEWS_CHECK PASS
    own check pwfr_fast layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_fast clock-tree pass: CLOCK_TREE PASS
    own check pwfr_fast scan-sim pass: run time 1 s
    own check pwfr_fast xcheck pass: run time 1 s
    own check pwfr_fast idle-power pass: PASS: idle standard-cell power is 1.4% of full load (limit 15%)
    own check pwfr_fast views-check pass: VIEWS_CHECK PASS

=========================== ================================== ==================================
check                       1.0625 GHz                         1.25 GHz
=========================== ================================== ==================================
layout-targets              SLVT 1,250 of 114,050 (1.10%),     SLVT 10,360 of 116,034 (8.93%,
                            54.83%, chains of 1,411 to 1,412   limit 10%), 54.58%, the same
clock-tree (SS)             latest pin 325.8, 312.3, 316.4 ps; latest pin 338.2, 323.5, 326.5 ps;
                            spreads 41.6, 23.7, 36.5 ps;       spreads 46.4, 26.5, 29.1 ps;
                            crossings 30.7 and 33.0 ps         crossings -36.0 and 29.1 ps
scan-sim                    2,824 shifts, 0 failed             2,824 shifts, 0 failed
xcheck                      0 errors                           0 errors
idle-power                  0.751 of 60.362 mW                 1.023 of 71.286 mW
views-check                 abstract and pin order equal to    the same
                            release 1.0's
=========================== ================================== ==================================

Record after the release run
----------------------------

At ``67788c0``, ``signoff run signoff/pwfr_GRADE.toml --record --only routing`` at each grade
renewed the wire length: 965,393 um at 1.0625 GHz (from 955,454) and 979,370 um at 1.25 GHz
(from 997,274). A first run of the
grade's timing audits with ``--record`` was stopped unfinished.

At ``820a6a4``, on the working build's layout of the grade (DEF SHA-256 beginning
``00c3a57e``), ``signoff run signoff/pwfr_fast.toml --record --only
exceptions,clocks,constrained,sdc -j 4`` ran from 12:57 to 14:58 and wrote the four figures of
the timing audits::

    PASS  exceptions   3 of 3 items passed, 7282 s
    PASS  constrained  19 of 19 items passed, 7283 s
    PASS  clocks       19 of 19 items passed, 7283 s
    PASS  sdc          21 of 21 items passed, 7285 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/excepted_endpoints: nothing fails under the pending row pwfr_fast:record:excepted_endpoints: remove the row
            note: 4 figures were written to runs/signoff.csv, not compared
    figures: timed_endpoints=97284 exceptions=11 excepted_endpoints=253 max_delays_ns=2.999

Only ``excepted_endpoints`` changed (301 to 253); the other three equal release 1.4's. The
record check failed only because the pending row that it names was still open; the row was
then removed.

Release run of the 1.25 GHz grade
---------------------------------

``make signoff LEVELS=fast SIGNOFF_THREADS=8`` ran in a fresh clone of ``5387c87`` with an
empty build folder of its own, from 14:58 to 17:04 (exit 0). It built the grade's layout from
synthesis by 15:07, to the working build's DEF (SHA-256 beginning ``00c3a57e``), and ran the
sign-off command with ``--release`` and the own checks beside it. From
``build/fast/signoff.log``::

    PASS  slack        36 of 36 items passed, 414 s
    PASS  gatesim      24 of 24 items passed, 1351 s
    PASS  power        4 of 4 items passed, 1482 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1774 s
    PASS  exceptions   3 of 3 items passed, 7320 s
    PASS  sdc          21 of 21 items passed, 7324 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=197.26 period_ns=0.799 setup_slack_ns=0.031605 hold_slack_ns=0.008405 timed_endpoints=97284 exceptions=11 excepted_endpoints=253 max_delays_ns=2.999
    SIGNOFF PASS pwfr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    own check pwfr_fast layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_fast clock-tree pass: CLOCK_TREE PASS
    own check pwfr_fast scan-sim pass: run time 2 s
    own check pwfr_fast xcheck pass: run time 0 s
    own check pwfr_fast idle-power pass: PASS: idle standard-cell power is 1.4% of full load (limit 15%)
    own check pwfr_fast views-check pass: VIEWS_CHECK PASS

Each own check's spoiled inputs failed (7, 2, 2, 3 and 19 for layout-targets, clock-tree,
scan-sim, idle-power and views-check, from the ``own-CHECK-faults.log`` files). Release 1.5 is therefore signed off at 1.25 GHz at ``5387c87``, whose
sources and layouts are ``f670f8d``'s, where the 1.0625 GHz grade was signed off.

``bash .ci/run`` with an empty HOME on a clean clone of ``5387c87`` passed in 16 minutes
(15:14 to 15:30), beside this run.

Release run of the 1.0625 GHz grade at ``5387c87``
--------------------------------------------------

``make signoff LEVELS=std SIGNOFF_THREADS=8`` then ran in the same clone of ``5387c87``, from
17:04 to 18:06 (exit 0). It built the layout from synthesis to the working build's DEF (SHA-256
beginning ``dde8c682``). From ``build/std/signoff.log``::

    PASS  slack        36 of 36 items passed, 435 s
    PASS  power        4 of 4 items passed, 1366 s
    PASS  gatesim      24 of 24 items passed, 1464 s
    PASS  ir           2 of 2 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  sdc          21 of 21 items passed, 3335 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=170.22 period_ns=0.941 setup_slack_ns=0.034427 hold_slack_ns=0.010999 timed_endpoints=97260 exceptions=11 excepted_endpoints=353 max_delays_ns=3.141
    SIGNOFF PASS pwfr_std: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From ``own-checks.txt``::

    own check pwfr_std layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_std clock-tree pass: CLOCK_TREE PASS
    own check pwfr_std scan-sim pass: run time 6 s
    own check pwfr_std xcheck pass: run time 2 s
    own check pwfr_std idle-power pass: PASS: idle standard-cell power is 1.2% of full load (limit 15%)
    own check pwfr_std views-check pass: VIEWS_CHECK PASS

Each own check's spoiled inputs failed (7, 2, 2, 3 and 19, from the ``own-CHECK-faults.log``
files). With this run release 1.5 at ``5387c87`` is signed off at both grades by ``make
signoff`` from one clean checkout.

