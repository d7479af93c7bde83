Release 1.0 sign-off
====================

Release 1.0 is signed off by ``make signoff`` from a clean checkout of the commit tagged
``v1.0``, which now runs the sign-off command with ``--release``. The design sources are
those of ``1bbc03c`` (record Closure of the review findings). Since then only the
testbench's idle run, the documents and ``make signoff``'s default arguments have
changed.

Release bars in the working build
---------------------------------

``make route`` rebuilt the layout on a new machine in 5 minutes, with the same figures as
the closure run (113,359 cells, 54.56%, setup +21.1 ps and hold +12.3 ps in the flow's own
report, 0 router violations). ``signoff run signoff/pwfr.toml -j 8 --release`` then ran as
a whole in the working build on that layout, in 91 minutes, and ended SIGNOFF PASS, with
the record check comparing its figures with ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  slack        36 of 36 items passed, 606 s
    PASS  gatesim      24 of 24 items passed, 1748 s
    PASS  ir           2 of 2 items passed, 1881 s
    PASS  drc          3 of 3 items passed, 2377 s
    PASS  mutants      2 of 2 items passed, 2385 s
            note: survivor 24 (all): rtl/pwfr_reset_sync.v:32: u_clock_reset.u_ac_reset.resetting inverted
    PASS  clocks       19 of 19 items passed, 5460 s
    PASS  sdc          21 of 21 items passed, 5463 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pwfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the idle-gate testbench does not count, and mutant 24 survived the top-level
bench (29 of 30, 96.7%, still above the bar of 85%). The idle run now checks that both receive
ports hold ready low once the engine has been quiet for 64 clk_core cycles (commit
``9a1ae42``, record Mutant survivors, section Release bars), and catches it. With the new
check ``signoff run signoff/pwfr.toml --only gatesim`` passed 24 of 24 items on both netlists
of this layout.

The own checks that ``make signoff`` runs were run one after another on the same layout,
with the bench before ``9a1ae42``. Layout-targets, clock-tree, scan-sim, xcheck and
idle-power passed, and the spoiled inputs of the first three failed. ``make views-check``
had passed on the same views before the sign-off run. The clean checkout's ``make
signoff`` repeats every own check and spoiled input with the new bench.

Figures
-------

======================================= ==================================================
figure                                  value
======================================= ==================================================
setup, worst over modes and corners     +30.2 ps (func, SS)
hold, worst                             +12.0 ps (FF)
PSN ingress and egress                  272.05 Gb/s, worst of four core release phases
first-beat latency                      24 clk_core cycles
power at TT, workload                   169.9 mW, of which macros 124.9 mW
static IR drop                          2.78% (19.5 mV) on VSS, 2.52% (17.6 mV) on VDD,
                                        both beside the completion queue's memory
coverage, top-level bench alone         99.6% of lines, 99.7% of branches
mutants, top-level bench alone          29 of 30 and 20 of 20 before ``9a1ae42``,
                                        30 of 30 and 20 of 20 after it
gate-level simulation                   24 of 24
======================================= ==================================================

The project's own checks on this layout, in the working build:

============================ =======================================================================
check                        result
============================ =======================================================================
layout-targets               SLVT 1,273 of 113,359 cells (1.12%); core 218.862 x 273.510 um (1.2497);
                             utilization 54.56%; 16 chains of 1,410 to 1,411 flip-flops (0.07%)
clock-tree, SS               clk_core 281.4 to 324.6 ps, spread 43.2 ps; clk_psn 295.3 to 320.5 ps,
                             spread 25.2 ps; clk_ac 286.3 to 313.8 ps, spread 27.5 ps; crossings
                             38.3 ps (clk_psn) and 28.9 ps (clk_ac)
scan-sim                     16 chains, 2,822 shifts, 0 failed
xcheck                       12 control outputs, 0 errors after reset, RTL and routed netlist
idle-power                   1.2% (0.713 of 60.219 mW, standard cells at TT), idle window 845.3 to
                             3,667.5 ns, workload window 21,435.5 to 23,693.1 ns, 100.0% of pins
                             annotated
views-check                  54 ports (3,290 bits) agree in the abstract, the netlist and the four
                             models; clock to ``ac_rx_ready`` 563.4 ps SS, 326.7 ps FF in both modes
spoiled inputs               every layout-targets, clock-tree and scan-sim fault fails
============================ =======================================================================

Clean checkout of v1.0
----------------------

``make signoff SIGNOFF_THREADS=6`` was run as one command in a fresh clone of ``v1.0``
(``51a1680``), beside the locked limits so that the lock check compared them. It rebuilt the
same layout, its DEF identical to the working build's, and the sign-off command with
``--release`` ended SIGNOFF PASS in 97 minutes, with no mutant surviving the top-level
bench::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  bench        16 of 16 items passed, 438 s
    PASS  slack        36 of 36 items passed, 714 s
    PASS  ir           2 of 2 items passed, 1384 s
    PASS  gatesim      24 of 24 items passed, 2153 s
    PASS  drc          3 of 3 items passed, 2748 s
    PASS  mutants      2 of 2 items passed, 2837 s
    PASS  sdc          21 of 21 items passed, 5809 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pwfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own check layout-targets: LAYOUT_TARGETS PASS
    own check clock-tree: CLOCK_TREE PASS
    own check scan-sim: run time 3 s
    own check xcheck: run time 2 s
    own check idle-power: PASS: idle standard-cell power is 1.2% of full load (limit 15%)
    own check views-check: VIEWS_CHECK PASS

Mutants were 30 of 30 (mutant 9 proved equivalent) and 20 of 20, coverage 99.6% of lines
and 99.7% of branches. The own checks gave the figures of the table above: scan shift
through 16 chains in 2,822 shifts with 0 failures, 0 four-state errors on 12 control
outputs, an idle-power ratio of 1.2% (0.713 of 60.219 mW, 100.0% of pins annotated), and
the views of the same ports and corner figures. Every spoiled input of layout-targets (7),
clock-tree (2), scan-sim (2), idle-power (3) and views-check (13) failed. ``make signoff``
took 165 minutes in all and exited 0.
