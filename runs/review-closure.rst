Closure of the review findings
==============================

The design review's findings F1 to F7 came after the RTL freeze at ``e77cd66``. F1 to F3
changed the RTL, F4 the testbench, and F5 to F7 the documents. This record gives the
rebuild on the frozen outline and its sign-off.

Changes
-------

* F1: the core reset loads the buffer manager's slot counter from the divider phase instead
  of clearing it (commit ``6a65c5c``). The workload and latency runs now measure after a
  core release at each of the four clk_core phases of a clk_ac period (``4948d62``).
* F2: a packet 9 to 32,767 ahead of an open context gives the context up and is then taken
  as a resynchronisation (``1c1d9fc``).
* F3: while any context holds out-of-order packets, an in-order first or middle fragment
  does not take the reserve (``18e7049``).
* F4: notes 15 to 17 of the ahb_resets run catch mutant 14 (``4c450af``).
* The flow takes the frozen core of 218.862 by 273.51 um instead of deriving it from the
  netlist (``493c45b``), so the die stays at 221.022 by 275.67 um (60,929 um2).
* The hand-off views gained timing models of mode shift (``d7354ef``, ``840cbe8``).

Rebuild
-------

``make route`` rebuilt synthesis, floorplan, placement, clock tree, routes, the routed ECO
and the GDS in 4 minutes. Timing closed without a change to the flow's scripts or settings.
The sign-off command then ran as a whole in the working build (``make signoff
SIGNOFF_THREADS=5 SIGNOFF_ARGS=--record`` at ``1bbc03c``, figures committed in
``5af79d3``) and ended SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 546 s
    PASS  slack        36 of 36 items passed, 675 s
    PASS  power        4 of 4 items passed, 1077 s
    PASS  ir           2 of 2 items passed, 1427 s
    PASS  gatesim      24 of 24 items passed, 1681 s
    PASS  mutants      2 of 2 items passed, 2624 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pwfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is the ager's choice of the next expired context, a chain of
64 AND-OR stages from ``u_reassembly.u_ager.expired[63]`` to ``expired[15]``, which the
RTL changes did not touch::

    u_reassembly.u_ager.expired[63]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)       0.3283
    _104156_/Y (AO21x1_ASAP7_75t_L)                                           0.4544
    ... twelve AO331, OA331 and AOI21 stages ...
    u_reassembly.u_ager.expired[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)         1.1862
    slack (MET) 0.030 ns

Before and after
----------------

The "before" column is the sign-off from a clean checkout of the frozen RTL (record Sign-off
from a clean checkout). The rates and latency before are those of the new workload and
latency runs on ``e77cd66``.

============================== ============================== ==============================
figure                         before (``e77cd66``)           after
============================== ============================== ==============================
PSN rate, worst release phase  270.46 Gb/s (phases 1 and 3)   272.05 Gb/s at every phase
first-beat latency, worst      26 cycles                      24 cycles
setup, worst                   +44.2 ps (func, SS)            +30.2 ps (func, SS)
hold, worst                    +10.4 ps (FF)                  +12.0 ps (FF)
cells after synthesis          86,466                         87,536
placed cells, routed           112,049                        113,359
utilization (own check)        54.41%                         54.56%
die                            221.022 x 275.67 um            the same (frozen)
power at TT                    174.9 mW                       169.9 mW
static IR drop                 2.80% (19.6 mV)                2.78% (19.5 mV)
coverage, lines and branches   99.6%, 99.7%                   99.6%, 99.7%
mutants                        29 of 30, 20 of 20             30 of 30, 20 of 20
gate-level simulation          24 of 24                       24 of 24
clk_core mean at port regs     319.5 ps                       303.6 ps
============================== ============================== ==============================

The project's own checks on this layout, from the same ``make signoff``:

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
idle-power                   1.2% (0.713 of 60.219 mW, standard cells at TT), windows of the idle run and of
                             the last workload window (21,435.5 to 23,693.1 ns)
views-check                  54 ports (3,290 bits) agree in the abstract, the netlist and the four models;
                             clock to ``ac_rx_ready`` 563.4 ps SS, 326.7 ps FF
spoiled inputs               every layout-targets, clock-tree, scan-sim, idle-power and views-check
                             fault fails
============================ =======================================================================

Empty region east of the payload array
--------------------------------------

The layout picture shows an empty region east of the payload array, just south of the
middle of the east edge: about 50 by 30 um at x = 140 to 190 um and y = 100 to 130 um,
with a narrower part down to y = 70 um at x = 170 to 190 um. Counted in 10 um squares of
the routed DEF, the fifteen squares of its core hold 0 to 27 cells each, against 300 to
500 in the squares around it. The maps below are drawn by ``make maps`` from the routed
layout of this run (generated files, committed with this
record).

.. image:: maps/review-closure-units.png

Registers by unit: AC receive (green) and fragmenter (cyan) in the north-east, AC transmit
(yellow) along the south half of the east edge, buffer manager (magenta) beside the
payload array, reassembly (red), PSN receive and transmit on the west edge.

.. image:: maps/review-closure-density.png

.. image:: maps/review-closure-rudy.png

The AC pins take the whole east edge, ``ac_tx_*`` in its south half and ``ac_rx_*`` in
its north half (specification, section Pins). The AC transmit gearbox's 3,142 registers
are pulled to the south half, and the AC receive gearbox and the fragmenter to the north
half, where the TX tables stand. The buffer manager's reader sits beside the array it
reads. No data path runs through the middle of the east side, and the estimated routing
demand there is among the lowest of the core. The region is the free area of a 54% utilization
left where no unit's connections pull cells. The floorplan has no blockage, halo or macro
there, so the floorplan is not its cause, and the outline is kept.

Clean checkout
--------------

``make signoff SIGNOFF_THREADS=5`` in a fresh clone of ``5af79d3`` rebuilt the same layout
(its DEF identical to the working build's) and passed as a whole::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pwfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own check layout-targets: LAYOUT_TARGETS PASS
    own check clock-tree: CLOCK_TREE PASS
    own check idle-power: PASS: idle standard-cell power is 1.2% of full load (limit 15%)
    own check views-check: VIEWS_CHECK PASS

The rebuild took 4 minutes, the whole sign-off run 74 and the own checks another 46, most
of them in the idle-power runs on the routed netlist, since the workload now holds four
release phases (28,231 core cycles).
