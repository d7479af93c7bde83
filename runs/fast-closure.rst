Closure of the 1.25 GHz grade
=============================

The grade's RTL (release 1.1 with ``grade/fast_ager.patch``) was implemented from synthesis
at 799 ps with ``make route GRADE=fast`` (8 threads), release 1.0's floorplan scripts, outline,
pin order and grid, and SLVT cells allowed to setup repair alone. The whole sign-off run and
the own checks then ran on that layout. The layout picture is ``runs/fast-layout.png``, drawn by
``make build/fast/route/layout.png GRADE=fast``. That layout was later built again with the
grade's own grid below M9, which is the layout of release 1.2 (record Grade routed with its
grid).

Stages
------

The flow repairs timing first after the clock tree, so the placed figure is before any
timing repair, with ideal clocks. The tree stage is still a placed database, with the tree
and the repair of both modes.

================== ========== ========= ======== ======== ======== ======== ==========
stage              cells      util.     WNS      failing  hold SS  hold FF  GCells
                                        core              (ps)     (ps)     over
================== ========== ========= ======== ======== ======== ======== ==========
placement          102,253    53.71%    -138.3   2,595    +24.0    +0.5
clock tree         109,020    53.83%    +22.1    0        +33.5    +14.5
global route       114,531    54.39%    +18.7    0        +32.7    +11.2    14
routed, repaired   114,794    54.41%    +32.8    0        +32.3    +11.8
================== ========== ========= ======== ======== ======== ======== ==========

At placement the worst classes were the update stage to the context files' write pins
(-138.3 ps) and the core reset register's fanout before its buffer tree (-114.3 ps); the
ager's pick no longer appears. The plan asked for placed timing within about 5% of the
period before routing. This flow's placement carries no timing repair, so that was judged at
the tree stage and at global route, where no endpoint failed.

Global route left 14 GCells one track over capacity, 13 of them on M6 where its supply
straps leave six tracks. More rip-up iterations (100 instead of 30) gave the same 14, and a
lower placement density (0.25 added instead of 0.20) gave 29. The detailed route was started
with these 14 and ended with 0 router violations, and the sign-off command's routing check
passed.

The routed repair read the extracted layout at +89.3 ps of setup and -50.5 ps of hold in mode
func at SS, and left +32.9 ps and +32.3 ps, and +11.7 ps of hold at FF.

The two loops
-------------

``make loop-paths GRADE=fast STAGE=6_final`` on the routed database (global-route
parasitics, propagated clocks):

=================================== ========== ========= ===================================
path                                slack      launch    capture, common path
=================================== ========== ========= ===================================
context file read to ``cur``        +195.9 ps
``lw_data`` to ``lw_data`` (loop)   +42.0 ps   378.5 ps  311.8 ps, 28.2 ps
free cache to free cache            +97.3 ps
=================================== ========== ========= ===================================

Launch and capture latencies are derated (late and early). The loop met timing with the
tree that release 1.0's scripts build, so no branch of its own was built for the context
files and their forwarding registers, and the plan's local skew of about 20 ps among them
was not measured.

Own checks
----------

===================== =============================================================== ======
check                 result                                                          spoiled
===================== =============================================================== ======
layout-targets        SLVT 11,144 of 114,794 cells, 9.71% (plan 10%); outline 1.2497; pass   7 fail
                      utilization 54.41%; 16 chains of 1,411 to 1,412 flops
clock-tree            clk_core 287.0 to 332.7 ps at SS, spread 45.7 ps; clk_psn       2 fail
                      300.4 to 328.5 ps, 28.1 ps; clk_ac 299.4 to 327.0 ps, 27.6 ps;
                      crossings 33.9 and 33.0 ps; pass at SS, TT and FF
scan-sim              16 chains, 2,824 shifts, 0 failed                               2 fail
xcheck                12 control outputs, 0 errors                                    none
idle-power            1.3% (0.933 of 71.146 mW at TT), 100.0% of pins annotated       3 fail
views-check           abstract and pin order equal to release 1.0's; 54 ports         19 fail
                      (3,290 bits) in all views; both SDC files read in OpenSTA
===================== =============================================================== ======

Sign-off command
----------------

The whole run (``signoff run signoff/pwfr_fast.toml -j 8``, 2 h 42 min on a loaded machine)
ended::

    PASS  slack        36 of 36 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 425 s
    PASS  rtl          6 of 6 items passed, 493 s
    PASS  drc          3 of 3 items passed, 1798 s
    PASS  exceptions   3 of 3 items passed, 9725 s
    FAIL  gatesim      22 of 24 items passed, 1315 s
    ERROR power        0 of 1 items passed, 998 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: ...
    SIGNOFF FAIL pwfr_fast (not signed off): 20 passed; failed: gatesim, crossings, power,
    ir, goals, record; open: bench, coverage, mutants

with setup slack +36.4 ps and hold slack +11.7 ps over both modes and all corners, 97,256
timed endpoints, 89,178 cells after synthesis and a die of 60,929 um2. Lock, size,
placement, structure, grid, design, equivalence, parasitics, electrical, slack, corners,
LVS, macros, routing, DRC, exceptions, clocks, constrained and SDC passed.

Of the failures, crossings came from a configuration entry copied from release 1.0 for a
scan chain that ends in the AHB slave, which no chain of the grade does. With the entry
removed, ``--only crossings`` passed (6 of 6). Gatesim, power, IR and the rate goals fail
only through the workload run's miss, and record through the grade's missing row in
``runs/signoff.csv``. Each of these is now a row of the pending list, which the run read
before they were added.

Not run or not met
------------------

* The workload run of the locked testbench misses one directed case at 0.799 ns (record
  Grade bench: gap before a move). The sign-off command therefore takes no figure from it,
  and coverage, mutants, power and IR drop, which need that run, were not judged. The goals
  on rate are unjudged for the same reason, although the run printed 320.40 Gb/s in and out.
* The sign-off command did not judge the static drop. This layout has release 1.0's grid,
  for which the project's own analysis of the placement gives about 3.3% at the grade's
  power, over the 3% limit. The candidate grid of finding G4 gives about 2.2% there and is
  not yet in the flow (record Power grid of the 1.25 GHz grade).
* SLVT is at 9.71%, close to the plan's 10%. The routed setup slack before the routed repair
  (+89.3 ps) shows room to give some of them back.
