First global and detailed route
===============================

The engine with the clock tree of the record First clock tree was routed globally and in
detail and merged into a GDS with the flow's back-end targets (``make global-route`` and
``make route``). Global routing left no gcell edge over its tracks, setup and hold were met
at global route, and detailed routing ended with no violation. From synthesis to the routed
figures the flow took about 2 minutes on 8 threads.

Global route
------------

The router keeps back a quarter of each layer (the platform's adjustment of 0.25 on M2 to
M7). Against that adjusted capacity 30 gcell edges were one track over after the first
route, all horizontal on M6, and 12 after the repairs, and every one of them still had free
tracks. No edge was over its physical capacity, and the tightest gcell took 98% of what
detailed routing can fill. Layer use after the first route:

====== ======== ====== ====== ====== ====== ====== =======
layer   M2       M3     M4     M5     M6     M7     total
====== ======== ====== ====== ====== ====== ====== =======
use     13.4%    23.9%  26.6%  16.7%  32.4%  18.9%  21.7%
====== ======== ====== ====== ====== ====== ====== =======

The edges over the adjusted capacity lie at the edges of memories: the odd bank of pair 1
(x = 127 to 128 um, y = 2 to 9 um), the even bank of pair 1 (y = 141 to 143 um) and the
context files (x = 27 to 29 um, y = 172 to 181 um). The memories block M1 to M4, so over
them M6 is the only horizontal layer, and it also carries the grid's M6 straps. The nets
that cross a memory column and those that turn down to its pins meet on M6 at its edges.

A lower adjustment on M6 was tried once and taken back. At 0.15 only 4 edges were over the
adjusted capacity, but the router put more wire into the same spots, and the tightest gcell
rose to 108% of what detailed routing can fill, with 0.6% of the die above 100%.

====================================== ================ ================
Figure                                  M6 at 0.25       M6 at 0.15
====================================== ================ ================
edges over the adjusted capacity        12               4
edges over the physical capacity        0                0
tightest gcell, of detailed capacity    98%              108%
die above detailed capacity             0.0%             0.6%
clk_core WNS                            +21.5            +18.9
hold, fast corner                       +6.4             +7.0
cells                                   107,755          107,717
====================================== ================ ================

Timing
------

Setup at the slow corner for each clock and hold at both corners, in ps. Global route uses
the router's wires; the routed layout is extracted, and each corner reads its own
parasitics:

=================== ============== ============== ==============
Figure               tree           global route   routed
=================== ============== ============== ==============
clk_core WNS         +11.9          +21.5          +39.5
clk_psn WNS          +158.3         +169.6         +168.3
clk_ac WNS           +162.7         +185.5         +183.7
hclk WNS             +1,634.9       +1,651.6       +1,665.8
TNS, all clocks      0.0            0.0            0.0
hold, slow corner    +19.9          +24.3          +14.4
hold, fast corner    +6.0           +6.4           +1.0
cells                105,312        107,755        107,755
utilization          50.67%         51.02%         51.02%
=================== ============== ============== ==============

The worst routed paths::

    u_reassembly.u_context.cam_ticks[2][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1215.21 1175.73   39.48 (MET)
    u_ac_rx.u_gear.data_1[785]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  230.65  231.69    1.04 (MET)

The second is a hold check at the fast corner. Clock latency as the timer reports it
(earliest early to latest late arrival, 5% derates included), in ps:

=========== ======================= ======================= =======================
clock        tree, slow              routed, slow            routed, fast
=========== ======================= ======================= =======================
clk_core     306.8 to 403.8 (97.0)   282.4 to 363.9 (81.4)   175.9 to 242.0 (66.1)
clk_psn      319.1 to 381.5 (62.4)   298.0 to 358.8 (60.8)   185.8 to 229.3 (43.5)
clk_ac       309.2 to 375.3 (66.1)   291.5 to 353.9 (62.4)   176.3 to 223.5 (47.3)
hclk         150.5 to 180.0 (29.5)   143.6 to 171.6 (28.0)   88.5 to 107.4 (18.9)
=========== ======================= ======================= =======================

The latest clk_core pin is still the clock pin of TX table 1. Its buffer could not stand
beside the pin, because the pins of TX table 1 face TX table 0 across the 4 um of their two
halos.

Detailed route and GDS
----------------------

The router's own checker found no violation (``5_route_drc.rpt`` is empty). Signal wire is
966,931 um with 1,132,714 vias, on M2 to M7 only. The GDS was merged by KLayout with the
memories as empty cells; it holds vias on V1 to V8 and the five memory masters without
shapes.

============================ =========
Stage, 8 threads              time
============================ =========
clock tree and repair         30 s
global route and repair       15 s
detailed route                11 s
fill and final report         8 s
GDS merge                     12 s
routed figures                about 10 s
============================ =========

What failed or went unchecked
-----------------------------

The 12 edges over the adjusted capacity remain, so global routing did not end at zero
overflow as the router counts it. Detailed routing was run because no edge was over its
physical capacity, and it ended clean. clk_core's insertion (364 ps) and spread (81.4 ps)
still miss 350 and 80 ps at the slow corner. Hold at the fast corner keeps 1.0 ps, timed
with both corners in one session, where a divided clock can take the slow corner's latency
up to its gate: sign-off's timing, one corner at a time, was not run, nor its drc, routing
and power checks, because its configuration reads the layout from the default build folder.
The KLayout DRC deck, the equivalence check of the routed netlist and an IR-drop analysis
with the real feed points were not run. The flow's final report gave 19 mV of drop on VDD,
fed over its top straps.
