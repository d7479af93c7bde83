Release 1.6 records
===================

Release 1.6 frees a closing context of the reassembly once nothing of its pseudowire is in
flight. In release 1.5, ``pwfr_rx_context.v`` freed a closing context only in the cycle of
``wb_done`` (``release_context = wb_done & cam_closing[...] & ~wb_done_again &
~free_pending & ~free_event``), and never tried again until another update of the same
context. ``pwfr_rx_admit.v`` counts a header in the header strip's hold register as a pending
packet of its pseudowire (``hold_header & (hold_pw == free_pw)``), also when
``pwfr_rx_strip.v`` drops that packet at step 1 (``bad_word``, ``no_payload``), so that no
event of it ever reaches the context pipeline; an expiry made void in the pipeline holds the
release the same way. ``repair/closing_rtl.patch`` parks such a context and tries the parked
contexts again in turn (specification, section Release 1.6).

Case
----

``closing_drop`` (``model/generate_cases.py --release 1.6``) runs at the end of the latency
run and on its own. Its four parts: for a one-beat packet whose byte 4 has bits 7 to 4 set,
and for a frame of 2 to 8 bytes, a first fragment of 100 bytes and a last of 56 with 24 such
packets of the pseudowire right behind, 3,000 quiet cycles (no receive port ready after 64),
the RX entry written 100 to 20,000 numbers behind and three whole frames from there; the
enable written 0 after such drops; 36 sequences that move the write-back against the drops
(last fragments of 56, 88 and 120 bytes, a runt of another pseudowire between or not, the
drops starting 0 to 2 clk_psn cycles later, both kinds of drop), each followed by 200 quiet
cycles and a frame from a rewritten entry; 80 pseudowires left so, then a frame of two
fragments of another pseudowire. The simulator ran the patched bench (release 1.6's) on each
RTL; at 799 ps on release 1.5's 1.0625 GHz copy, and on release 1.6's 1.0625 GHz copy and
the grade's copy with its ager:

============================ ========================================================
RTL                          result
============================ ========================================================
release 1.5, 941 and 799 ps  ``BENCH FAIL``; first error ``a receive port is ready 65
                             cycles into the idle time`` in part 1, and the bench stops
                             after 20 errors
release 1.5, 941 ps          ``BENCH FAIL``; ``drain timed out ... AC frame 1 of 4
                             missing``, ``AHB read 0x1c80 gave 0x8001a2a2, expected
                             0x800154af`` (the stale expected number written back over
                             the written one), ``rx_drop_late`` 3 where 0 is expected
                             (the case with its quiet checks taken out)
release 1.6, 941 and 799 ps  ``BENCH PASS``
============================ ========================================================

Each part was also written alone into a case file of its own (outside the tree, with the
same generator code and the reference model) and run at 941 ps. Each fails on release 1.5's
RTL and passes on release 1.6's: part 1 and part 3 with ``a receive port is ready 65 cycles
into the idle time``; part 2 with ``unexpected AC frame on pw 802, 100 bytes`` (the enable
written 0 is ignored) and ``rx_drop_disabled`` 0 where 1 is expected; part 4 with ``drain
timed out ... AC frame 64 of 65 missing`` (the other pseudowire's fragmented frame lost) and
then the watchdog. The other cases of ``tests/cases/release_1.6`` equal
release 1.5's, except the latency run's, which gains ``closing_drop``; the reference model's
output for releases 1.0 to 1.5 is unchanged (``--check``).

On release 1.6's RTL ``signoff run signoff/pwfr_std.toml --only
lock,design,bench,coverage,mutants -j 4`` passed (16 of 16 bench items, lines 99.6% and
branches 99.4%, mutants 30 of 30 and control 20 of 20 caught), and so did the same checks of
the grade's copy in its record run (section Record; lines 99.6%, branches 99.4%). ``make unit-benches GRADE=std`` and ``make chain-order
GRADE=std`` (24 frees, 0 sent ahead of a link) pass.

Layouts
-------

``make route GRADE=std`` and ``make route GRADE=fast`` with 8 threads, from synthesis, at
``42e06e3``:

========================== ================== ==================
figure                     1.0625 GHz         1.25 GHz
========================== ================== ==================
synthesized cells          89,124             90,090
cells                      115,782            116,591
utilization                55.00%             54.79%
clk_core setup (flow, SS)  +20.3 ps           +23.2 ps
hold (flow, FF)            +10.9 ps           +12.7 ps
global route overflow      6 GCell edges      59 GCell edges
                           (33 first route)   (62 first route)
router violations          0                  0
DEF SHA-256                ``8134c304``       ``3f13a9a0``
========================== ================== ==================

The global route's overflow has release 1.5's counts and places: six single edges at
1.0625 GHz, and at the grade 17 edges at x 20 to 30 um, y 170 to 180 um and 11 at x 60 to
70 um, y 180 to 190 um (pending list).

Record
------

Both layouts' figures were written with ``--record`` on the working build, at ``42e06e3``
for the layouts (the records themselves are committed at ``cbc2b16`` and after).

* ``signoff run signoff/pwfr_std.toml --record -j 4``, 19:24 to 20:44: SIGNOFF PASS on 28
  checks, 23 figures written (the record check is not applicable to a recording run).
* ``signoff run signoff/pwfr_fast.toml --record --only exceptions,clocks,constrained,sdc
  -j 4`` (the timing audits) from 19:30, beside it, and ``--record --only
  lock,design,bench,coverage,mutants,size,placement,routing,power,slack -j 2`` from 21:02 to
  21:37, which passed its ten checks and wrote 19 figures. A first start of the second run at
  20:45 was stopped after four checks, when the free memory fell to 7 GB beside the
  1.0625 GHz grade's release run.

=========================== ================== ==================
figure                      1.0625 GHz         1.25 GHz
=========================== ================== ==================
setup slack                 +35.6 ps           +27.4 ps
hold slack                  +10.3 ps           +10.6 ps
power at TT                 170.5 mW           197.3 mW
synthesized cells           89,105             90,071
cell area                   17,153.7 um2       17,026.4 um2
wire length                 984,744 um         984,305 um
endpoints under exceptions  397 (353 before)   393 (253 before)
bench figures               unchanged          unchanged
=========================== ================== ==================

Release 1.5 from this tree
--------------------------

``make route GRADE=std RELEASE=1.5`` and the same with ``GRADE=fast``, with a build folder
of their own, in the working tree at ``42e06e3`` with 8 threads, rebuilt release 1.5's
layouts to its release runs' DEF (SHA-256 beginning ``dde8c682`` and ``00c3a57e``). With
``RELEASE=1.4``, ``make grade-sources`` writes at both grades the same patched copy (the same
``patched`` file of SHA-256 sums) as at ``5387c87``, where release 1.4's layouts were rebuilt
to their DEF.

Continuous integration
----------------------

``bash .ci/run`` with an empty HOME on a clean clone of ``6bc75be`` passed in 17 minutes
(21:38 to 21:55), beside the 1.0625 GHz grade's release run.

Release run of the 1.0625 GHz grade
-----------------------------------

``make signoff LEVELS=std SIGNOFF_THREADS=8`` ran in a fresh clone of ``cbc2b16`` (the
sources and layouts of ``42e06e3`` with the grade's record) with an empty build folder of its
own, from 20:45 to 22:00 (exit 0). It built the layout from synthesis to the working build's
DEF (SHA-256 beginning ``8134c304``), ran the sign-off command with ``--release`` and, beside
it, the own checks. From ``build/std/signoff.log``::

    PASS  slack        36 of 36 items passed, 537 s
    PASS  power        4 of 4 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 1466 s
    PASS  gatesim      24 of 24 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 1805 s
    PASS  sdc          21 of 21 items passed, 3914 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=170.48 period_ns=0.941 setup_slack_ns=0.035635 hold_slack_ns=0.010312 timed_endpoints=97840 exceptions=11 excepted_endpoints=397 max_delays_ns=3.141
    SIGNOFF PASS pwfr_std: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The static drop is 2.78% (19.4 mV at VSS, 17.6 mV at VDD). From ``own-checks.txt``::

    own check pwfr_std layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_std clock-tree pass: CLOCK_TREE PASS
    own check pwfr_std scan-sim pass: run time 3 s
    own check pwfr_std xcheck pass: run time 1 s
    own check pwfr_std idle-power pass: PASS: idle standard-cell power is 1.2% of full load (limit 15%)
    own check pwfr_std views-check pass: VIEWS_CHECK PASS

Each own check's spoiled inputs failed (7, 2, 2, 3 and 19 for layout-targets, clock-tree,
scan-sim, idle-power and views-check, from the ``own-CHECK-faults.log`` files). Release 1.6 is
therefore signed off at 1.0625 GHz at ``cbc2b16``, whose sources and layout the later
commits keep.

=========================== ==================================
check                       1.0625 GHz
=========================== ==================================
layout-targets              SLVT 1,338 of 115,782 (1.16%), 55.00%, chains of 1,420 to 1,421
clock-tree (SS)             latest pin 320.9, 310.4, 312.4 ps; spreads 44.6, 23.5, 32.2 ps;
                            crossings 28.4 and -34.2 ps
scan-sim                    2,842 shifts, 0 failed
xcheck                      0 errors
idle-power                  0.746 of 60.608 mW
views-check                 abstract and pin order equal to release 1.0's
=========================== ==================================

Release run of the 1.25 GHz grade
---------------------------------

``make route GRADE=fast`` built the grade's layout in a fresh clone of ``a2244c9`` with an
empty build folder of its own from 21:48 to 21:55, beside the 1.0625 GHz grade's release
run, to the working build's DEF (SHA-256 beginning ``3f13a9a0``). ``make signoff LEVELS=fast
SIGNOFF_THREADS=8`` then ran in that clone from 22:00 to 00:00 (exit 0), with the layout up to
date, the sign-off command with ``--release`` and the own checks beside it. From
``build/fast/signoff.log``::

    PASS  slack        36 of 36 items passed, 417 s
    PASS  power        4 of 4 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1246 s
    PASS  gatesim      24 of 24 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 1594 s
    PASS  exceptions   3 of 3 items passed, 7197 s
    PASS  sdc          21 of 21 items passed, 7200 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=197.31 period_ns=0.799 setup_slack_ns=0.027446 hold_slack_ns=0.010641 timed_endpoints=97864 exceptions=11 excepted_endpoints=393 max_delays_ns=2.999
    SIGNOFF PASS pwfr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The static drop is 2.15% (15.0 mV at VSS, 15 mV at VDD). From ``own-checks.txt``::

    own check pwfr_fast layout-targets pass: LAYOUT_TARGETS PASS
    own check pwfr_fast clock-tree pass: CLOCK_TREE PASS
    own check pwfr_fast scan-sim pass: run time 1 s
    own check pwfr_fast xcheck pass: run time 1 s
    own check pwfr_fast idle-power pass: PASS: idle standard-cell power is 1.3% of full load (limit 15%)
    own check pwfr_fast views-check pass: VIEWS_CHECK PASS

Each own check's spoiled inputs failed (7, 2, 2, 3 and 19 for layout-targets, clock-tree,
scan-sim, idle-power and views-check). Release 1.6 is therefore ``a2244c9``, signed off at
both grades.

=========================== ==================================
check                       1.25 GHz
=========================== ==================================
layout-targets              SLVT 11,077 of 116,591 (9.50%, limit 10%), 54.79%, chains of 1,420 to 1,421
clock-tree (SS)             latest pin 316.2, 302.5, 307.6 ps; spreads 44.9, 22.8, 28.5 ps;
                            crossings 34.8 and 28.7 ps
scan-sim                    2,842 shifts, 0 failed
xcheck                      0 errors
idle-power                  0.918 of 71.352 mW
views-check                 abstract and pin order equal to release 1.0's
=========================== ==================================

``bash .ci/run`` with an empty HOME on a clean clone of ``23bd975`` passed in 15 minutes
(22:33 to 22:48), beside this run.
