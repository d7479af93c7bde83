Grade routed with its grid
==========================

The grade's grid of the record Power grid of the 1.25 GHz grade (``flow/fast_pdn.tcl``: M9 as
released, M8 at half the pitch, own M6 straps over the memories other than the payload
banks) is now the grade's grid, set as ``PDN_TCL`` in ``flow/fast_config.mk``. The grade was
built again with ``make route GRADE=fast`` (8 threads) from the floorplan on, with nothing
else changed. Two builds from the same files gave the same DEF (SHA-256 ``2968bb23...``).
Releases 1.0 and 1.1 keep ``flow/pdn.tcl``.

Before and after
----------------

================================ ===================== =====================
figure                           release 1.0's grid    grade's grid
================================ ===================== =====================
cells                            114,794               115,578
utilization                      54.41%                54.63%
SLVT share                       9.71%                 8.18%
tree stage, setup clk_core       +22.1 ps              +21.0 ps
global route, setup clk_core     +18.7 ps              +17.2 ps
global route, GCells over        14                    21, all on M6
routed, before the routed repair +89.3 / -50.5 ps      +93.1 / -51.9 ps
routed, setup clk_core           +32.8 ps              +31.2 ps
routed, hold SS / FF             +32.3 / +11.8 ps      +27.8 / +11.7 ps
router violations                0                     0
================================ ===================== =====================

The flow's figures are from ``build/fast/route/figures.txt`` and the stage reports. The routed
repair line gives setup and hold in mode func at SS on the extracted layout.

Congestion
----------

The 21 GCells are one track over on M6. Twelve of them form one row at y = 209.8 um over pair 0's
pointer memory (x = 64.4 to 70.7 um) with three more over the same memory, two over context
file 2, one over pair 1's pointer memory, and three single ones elsewhere. The detailed route
ended with 0 violations.

Since M6 is the only horizontal layer over the memories, a build with the pointer memories
moved to the payload banks' grid (M5 straps only, no own M6) was tried. The own analysis had
put their drop at 3.2 to 3.5 mV with the grade's grid and 5.4 to 5.6 mV with the release grid,
below the completion queue's either way. That build overflowed 97 GCells on M6, most of them
in rows over payload bank ``g_pair[0].g_used.u_odd.u_low`` (y = 112.3 um) and over context
file 2, with 10 still over pair 0's pointer memory, and it reached +20.9 ps of setup and
+9.0 ps of FF hold after the routed repair. The straps over the pointer memories were
therefore not the cause, and that change was not kept. The overflow moves with the
placement, which the grid changes through the routability-driven passes.

The two loops
-------------

``make loop-paths GRADE=fast STAGE=6_final`` now reads the routed layout's extracted
parasitics for both corners and reports the clock arrival at the loop's registers from the
same session:

=================================== ========== ========== ==========================
path                                slack      launch     capture, common path
=================================== ========== ========== ==========================
context file read to ``cur``        +118.5 ps
``lw_data`` to context file 3       +74.3 ps   342.2 ps   287.5 ps, 34.2 ps
free cache to free cache            +104.2 ps
=================================== ========== ========== ==========================

The loop's 520 clock pins (the four files' read and write clocks, 256 ``cur`` and 256
``lw_data`` registers) hang on 28 leaf nets, with late arrivals from 326.3 to 347.3 ps at SS,
a spread of 21.0 ps. On the worst loop path launch less capture less the common path is
20.5 ps. On the release grid's layout the same measure gave 25.8 ps over the same pins, with
+66.6 ps on the worst loop path (``lw_data`` to ``lw_data``). No branch of its own was built
for the loop.

Layout checks
-------------

``signoff run signoff/pwfr_fast.toml --only drc,lvs,grid,routing,macros,placement,antenna -j 6
--out build/signoff/fast_grid_layout`` on this layout::

    PASS  placement    4 of 4 items passed, 44 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  macros       23 of 23 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 266 s
    PASS  routing      6 of 6 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1180 s
    N/A   antenna      the kit has no antenna rules

The new V6 arrays of the memory grid and the M8 straps at the new pitch pass the deck.
``make views GRADE=fast`` and ``make views-check GRADE=fast`` passed, with the abstract
equal to release 1.0's line for line (26,398 lines) and the pin order equal.
``make clock-tree GRADE=fast`` passed at SS, TT and FF: at SS clk_core 285.2 to 330.8 ps with
a spread of 45.7 ps, clk_psn 297.7 to 322.7 ps (25.0 ps), clk_ac 290.9 to 327.9 ps (36.9 ps),
and 34.9 and 39.5 ps of skew on the crossings. ``make layout-targets GRADE=fast`` passed:
SLVT 9,453 of 115,578 cells (8.18%), utilization 54.63%, 16 chains of 1,411 or 1,412 flops.

Static drop
-----------

The own analysis (``scripts/static_drop.tcl``, grade power 200.2 mW as in the record Power
grid of the 1.25 GHz grade) was run on the routed DEF of each grade layout, and on release
1.0's routed DEF at release 1.0's power. ``scripts/drop_groups.py`` takes the worst node of
each group of instances and compares release 1.0's with the voltage files of its sign-off run
(record Release 1.0 sign-off). The ratio of the two differs by group, so each group of the grade
is scaled by its own ratio:

================== ========= ========= ====== ================= =================
group (VSS)        1.0 own   1.0       ratio  grade, release    grade, grade
                             sign-off         grid, scaled      grid, scaled
================== ========= ========= ====== ================= =================
completion queue   11.04 mV  19.45 mV  1.76   23.00 mV, 3.29%   13.64 mV, 1.95%
context files      9.21 mV   12.56 mV  1.36   14.64 mV, 2.09%   7.41 mV, 1.06%
standard cells     5.01 mV   10.87 mV  2.17   15.77 mV, 2.25%   10.06 mV, 1.44%
tables             8.32 mV   6.53 mV   0.79   7.68 mV, 1.10%    5.82 mV, 0.83%
payload banks      5.76 mV   4.16 mV   0.72   4.95 mV, 0.71%    2.86 mV, 0.41%
pointer memories   4.69 mV   5.15 mV   1.10   6.12 mV, 0.87%    3.61 mV, 0.52%
================== ========= ========= ====== ================= =================

On VDD the worst scaled figure is the completion queue's, 20.85 mV (2.98%) with the release
grid and 12.80 mV (1.83%) with the grade's grid, and the standard cells' 10.78 mV (1.54%).
Unscaled, the worst node reads 1.86% and 1.11% on the two routed grade layouts and 1.58% on
release 1.0's. The group ratios run from 0.72 to 2.17. The own analysis spreads the memories'
current more evenly than the sign-off command does and underrates the standard cells by half.

The release grid scaled this way gives 3.29%, as the single factor of the placed analysis
gave (3.29%). The grade's grid gives 1.95% against 2.18% from the placement.

Not checked
-----------

The sign-off command's ir check still does not run on the grade, because it takes its activity
from the failing workload run, so the drop stays an estimate (pending list, ``fast-ir``). The
group ratios come from one layout and one power map, and the grade's grid changes the
current paths that they describe.

Runs
----

======================================= ====================================================
figure                                  run
======================================= ====================================================
grade's grid                            ``make route GRADE=fast`` at this commit, twice
release 1.0's grid                      the record Closure of the 1.25 GHz grade
pointer memories on the payload grid    the same with the change in ``flow/fast_pdn.tcl``,
                                        not kept
loops                                   ``make loop-paths GRADE=fast STAGE=6_final``
own analysis                            ``scripts/static_drop.tcl`` on each routed DEF, as in
                                        the record Power grid of the 1.25 GHz grade
group ratios                            ``scripts/drop_groups.py --own GRADE_OWN --scale
                                        build/signoff/pwfr/ir RELEASE_OWN``
======================================= ====================================================
