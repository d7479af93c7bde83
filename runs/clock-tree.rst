First clock tree
================

The placed engine (the placement of the context lookup change, 99,362 cells) was given its
first clock tree with the back-end settings of the flow (``make cts``). The flow builds the
tree at both corners, reads the constraints again once the tree stands, so that the port
budgets count from the mean clock arrival, and repairs setup and hold at both corners with
a hold margin of 5 ps. The divided clocks meet their targets at both corners. At the slow
corner the latest clk_core pins lie 54 ps over the 350 ps allowed and its latency spreads
over 97 ps, and at the fast corner over 82 ps, against 80 ps.

Cause
-----

The first tree was built of BUFx12 alone, with leaves aimed at the libraries' clock slew
(37.5 ps), and each memory clock pin was joined to the leaf whose buffer stood nearest. At
the slow corner the registers reached 345 to 423 ps, and the TX table 1 memory 450 ps. The
tree ran 9 to 12 cells deep from the clk_core port. Two things lengthened it.

* The root. Placement had put the six clock gates beside the clk_core pin on the north edge,
  and the tree builder moved each divider and open gate pair to the middle of its own
  registers: the clk_core pair to the die's centre, the clk_psn pair to the west edge and
  the clk_ac pair to the east edge. Port, root buffers and gate pair then take 110 to 160 ps
  before the first buffer below the gates, and five buffer levels span the 227 by 284 um
  core below them (27 to 76 ps each at the slow corner).
* The memories. A memory clock pin is 25 fF in the memory models, the load of about forty
  register clock pins. The two TX tables stand 34 and 51 um from the nearest leaf buffer.
  In a later build, which joined each memory to the leaf with the nearest pin, a leaf of
  64 registers that took both pins of a context file had 104 ps of slew at them.

Fix
---

Each memory gets a leaf buffer of its own, placed beside its clock pin and fed from the
parent net of the nearest leaf. The tree may use BUFx16f and BUFx24 above the BUFx12
leaves, and its leaves aim at 50 ps of slew. Clock wires are estimated as M5, which the
tree is routed near.

The tree's cells and slew were chosen from builds of the tree alone on the same placement,
at the slow corner, with the memories off the net (latency of the registers and gates, in
ps, 5% derates included):

========================================== =============== =======================
tree                                        leaf slew aim   clk_core latency
========================================== =============== =======================
BUFx12                                      37.5 ps         345.5 to 418.5
BUFx12, BUFx16f, BUFx24                     37.5 ps         319.8 to 394.8
BUFx12                                      50 ps           315.3 to 385.2
BUFx12                                      60 ps           329.3 to 401.0
BUFx12, BUFx16f, BUFx24                     50 ps           306.2 to 382.5
same in SLVT (not in the flow)              50 ps           278.4 to 353.6
========================================== =============== =======================

Results
-------

Latency from the clk_core port to the register and memory clock pins as the timer reports
it (earliest early and latest late arrival, 5% derates included, no pessimism removal),
placement estimates, after repair, in ps:

=================== ============================ ============================
clock, corner        first tree                   this tree
=================== ============================ ============================
clk_core, slow       345.0 to 449.7 (104.8)       306.8 to 403.8 (97.0)
clk_psn, slow        348.9 to 414.6 (65.7)        319.1 to 381.5 (62.4)
clk_ac, slow         344.9 to 422.6 (77.7)        309.2 to 375.3 (66.1)
hclk, slow           156.4 to 186.4 (30.0)        150.5 to 180.0 (29.5)
clk_core, fast       203.5 to 288.2 (84.7)        191.5 to 273.9 (82.4)
clk_psn, fast        207.7 to 252.9 (45.1)        200.4 to 248.0 (47.6)
clk_ac, fast         203.4 to 258.5 (55.1)        188.7 to 239.2 (50.5)
clock buffers        564                          427 and 19 for memories
cells                104,723                      105,312
clk_core WNS         +1.9                         +11.9
hold, fast corner    +5.0                         +6.0
=================== ============================ ============================

In both trees the latest clk_core pin is the clock pin of TX table 1. The tree builder's own
figure for the registers, without derates, went from 379 to 402 ps to 344 to 364 ps, with
20 ps of skew. The timer's skew report, which adds the clock uncertainty and removes common
path pessimism, gives clk_psn 78.5 ps and clk_ac 140.6 ps (56.5 and 113 ps of uncertainty
included). For clk_core it gives 326.9 ps between the open-gate enable register and the
clock pin of the clk_core divider gate, a clock gating check and no register pair: the
enable register is balanced with the registers while the gates sit near the root.

The same balancing hurt the enables of the gates before repair. The clk_psn divider's enable
register stood with its gate on the north edge, and after the tree it drove the gate, now on
the west edge, across the die::

    u_clock_reset.psn_enable$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   101.86   493.14
    _094180_/Y (INVxp33_ASAP7_75t_R)                          1014.19  1507.33
    u_clock_reset.u_psn_div.u_cell/ENA (ICGx2_ASAP7_75t_L)     278.06  1785.38
    -798.09   slack (VIOLATED)

Repair closed it and every other setup and hold miss of the tree (79 clk_core endpoints,
3,725 hold endpoints at the fast corner) with 5,504 cells. INVxp33 is among the barred cells,
yet the placed netlist holds 10,305 cells of the barred ``*xp*`` kinds. The synthesized
netlist has none and the floorplan stage 13,541, whose timing repair runs without the list
of barred cells.

What failed or went unchecked
-----------------------------

clk_core's insertion is 404 ps at the slow corner against 350 ps. The registers alone reach
383 ps there (in the build of the tree without memories), so the tree misses the target
without the memories too. Its spread, 97 ps at the slow corner and 82 ps at the fast one, is
over the 80 ps allowed because of the memories, against 76 ps for the registers alone in
that build, about 35 ps of which are the early and late derates. The divided clocks meet
420 ps and 80 ps at both corners. The SLVT tree was built
in a trial session only: it needs the SLVT library in the flow and a rule on where SLVT may
be used. Latency and skew come from the timer's reports with both corners loaded in one
session, and no project script measures them yet. The clock slew limit at the typical corner,
crossing skew between clk_core and the divided clocks, and sign-off's clocks check were not
run.
