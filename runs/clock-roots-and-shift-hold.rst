Clock roots, shift hold and the routed ECO
=========================================

The first whole sign-off run (record First whole sign-off run) missed hold in mode shift by
up to 63 ps, and the flow's own report of the first routed layout put clk_core's insertion
at 363.9 ps at SS (limit 350) with 81.4 ps of spread (limit 80). Four back-end runs on the
RTL of ``9023a5c`` found the causes, and a fifth took the fixes onto the RTL with idle gates
(``2a3484a``). Each ran from synthesis to GDS in 5 to 8 minutes on 4 threads; sign-off's
slack and electrical checks were run on each with ``-D build=...`` and an output folder of
their own.

Causes and fixes
----------------

Clock roots. The placer put the PSN divider and always-open gates against the west edge
(x = 5 um) and the AC gates against the east edge (x = 208 um), so the clk_core net ran
across the die and the tree builder gave it three buffer levels (105 ps) ahead of the
gates. ``flow/clock_roots.tcl`` now places all first- and second-level gates and their
enable register, fixed, at the free sites nearest the core's centre, which lies in the
channel between the payload columns of pair 1 (x = 118 um), before global placement.

SLVT tree. The tree's BUFx12, BUFx16f and BUFx24 are SLVT; every other SLVT cell is barred.

Shift hold. The flow repaired hold with the func constraints, in which the reset inputs
carry no hold check, hclk and clk_core do not meet, and the chains do not shift. After the
func repair the tree stage now reads the shift constraints as a mode of their own, repairs
hold in it (3,786 ends, worst -63.9 ps, 1,835 buffers on the first run), then reads mode
func again with a scene at each corner and repairs both modes together. The routed ECO
(``flow/route_eco.tcl``) extracts the routed layout and repairs setup and hold in both
modes before fill.

Slew. With the gates moved, sign-off found 26 pins over the 320 ps limit at SS, up to
396 ps, all on the scan enable's buffer tree. Under the case analysis of both modes the
flow's timer gives that tree no slew, so no repair saw its weak drivers (an INVxp33 that
synthesis-stage repair had left). Limiting unbuffered wires to 80 um and then 50 um cut the
misses to 10 and 6; timing scan_en as a switching net in the flow cleared them.

Utilization. The outline allowed 25% for hold, port and tree buffers over the scan
netlist, and the routed design used 11.7%, which left it at 51.0% against the floorplan's
54%. The allowance is now 12%.

Figures
-------

Sign-off's slack and electrical checks (worst setup at SS in mode func, worst hold over
both modes and all corners) and the flow's own routed report (clk_core latency at SS with
the 5% derates), in ps:

============================ =========== =========== =========== =========== ===========
Figure                        first route  roots, SLVT  allowance    50 um        idle gates,
                                           shift hold   12%, 80 um                scan_en
============================ =========== =========== =========== =========== ===========
RTL                           390d21c      9023a5c      9023a5c      9023a5c      2a3484a
cells                         107,755      107,887      108,006      110,925      111,196
utilization                   51.0%        50.9%        53.8%        54.1%        54.2%
sign-off setup, func, SS      +45.7        +58.4        +30.8        +68.2        +32.3
sign-off hold, worst          -63.1        +10.5        +10.5        +10.0        +11.8
sign-off slew misses          0            26           10           6            0
clk_core latency              282 to 364   266 to 340   not read     not read     270 to 343
clk_core spread               81.4         74.1         not read     not read     73.1
============================ =========== =========== =========== =========== ===========

The last column's layout is the one of the second whole sign-off run (record Second whole
sign-off run). The project's own clock measurement (``make clock-tree``, without derates)
is given there.
