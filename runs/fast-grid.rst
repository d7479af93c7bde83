Power grid of the 1.25 GHz grade
================================

At 799 ps the grade's full-load power rises from the 169.9 mW of release 1.0 to about
200 mW, and the static drop with it. Release 1.0's sign-off read 2.78% (19.5 mV on VSS,
beside the completion queue's memory) against the limit of 3%, so the same grid would
give about 3.27% at the grade's power. The block's supply pins are its M9 straps, which
must stay exactly as released so that the chip top swaps only the views. The grade
therefore keeps M9 and adds metal below it where the drop is worst. The candidate grid is
``flow/fast_pdn.tcl``. When this study ran it was not yet the grade's grid: the routed layout
of the record Closure of the 1.25 GHz grade has release 1.0's ``flow/pdn.tcl``, and the
candidate was built in a build folder of its own with ``PDN_TCL`` given on make's command
line. It has since become the grade's grid (record Grade routed with its grid). Releases
1.0 and 1.1 keep ``flow/pdn.tcl``.

Every figure below comes from the grade's trial placement (``make GRADE=fast place
THREADS=4`` at ``b4502e0``, 102,180 cells, 53.53%), built once with the release grid and
once with the new one.

Sign-off on the placement
-------------------------

The sign-off command cannot judge the trial placement yet. With the placed DEF and the
synthesized netlist copied into a scratch build folder, ``signoff run
signoff/pwfr_fast.toml --only power,ir -j 4 -D build=SCRATCH --out
build/signoff/ir_trial`` printed, for both grids (the second run's out folder was
``build/signoff/ir_trial_grid``)::

    ERROR power        0 of 1 items passed, 472 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: 1 errors, after: ERROR at 50635.4 ns (core edge 63374): 1 PSN beats refused across a directed move by 3, one clk_psn edge without a beat, 4 core edges before, against 0 without the move; see .../activity/run.log
    ERROR ir           0 of 1 items passed, 472 s
            error run: the workload test=workload fails on the final netlist: ...
    SIGNOFF FAIL pwfr_fast (not signed off): 0 passed; failed: power, ir; ...

The miss is in the grade's RTL and not in the layout: ``signoff run
signoff/pwfr_fast.toml --only bench -j 4 --out build/signoff/bench_trial`` fails the same
workload case on the patched RTL (and, with the first version of the ager's change that
this commit held, the reorder run with a drain time-out). Power and IR
drop take their activity from that run, so they have no figure until the workload passes.

Own analysis
------------

``scripts/static_drop.tcl`` measures the drop with OpenROAD's ``analyze_power_grid`` on
the placed DEF. Each net is fed at every node of its M9 straps, which are the block pins
that sign-off feeds. Layer resistances are the platform's, with
``flow/layer_rc.tcl`` for M8 and M9, and parasitics are estimated from placement. The
supply is 0.7 V.

The power is set to the grade's full load at TT, derived from release 1.0's sign-off
figures. For every memory sign-off adds the stated figure to the power that its Liberty
view gives, so release 1.0's memories drew 124.9 mW in its analysis against 58.5 mW
stated, 2.135 times as much. Each memory is given its grade figure times 2.135
(10.06 mW for the 256x128 and 256x64 memories, 3.78 mW for the others, 147.2 mW in all).
The standard cells take release 1.0's 45.0 mW scaled by 941/799, 53.0 mW. The total is
200.2 mW. The cells' vectorless power gives only the spread over the core. Before the
clock tree every clock net hangs on its root gate, so the charge of the clock nets is
taken at the clock sinks.

The solver shows a drop even with every instance at zero power: up to 21.5 mV on VDD and
11.5 mV on VSS at the row ends beside the clock root gates in pair 1's channel, and a
median of 0.26 mV. The script therefore solves each net a second time with every
instance at zero and takes each node's difference.

The analysis was calibrated on release 1.0's own placement (``make place THREADS=4`` at
the same commit) at release 1.0's power (45.0 mW of cells, memories at 8.54 and
3.20 mW). It reads 2.00% (14.02 mV on VSS) at the completion queue's memory, where
release 1.0's sign-off read 2.78% on the routed layout (record Release 1.0 sign-off). The
own figure on a placement is therefore taken as 1.39 times low. With that factor the
release grid gives 3.29% on the grade, which agrees with the expected 3.27%.

Cause
-----

The worst node on both nets is the completion queue's memory (fakeram7_64x28), at the top
of pair 0's channel. It is 14.63 um by 6 um and draws its 3.78 mW through a single M6
strap of each net, so the whole current runs along the memory's 0.12 um M5 straps to that
strap and then along M6 to the nearest M7 strap. The 256x64 tables follow at about 9 mV and the
context files at about 7 mV. The payload banks draw the lowest current per unit area of all the
memories and stay near 5 mV. The standard cells' worst (8.3 mV) is in the north rows
beside the transmit tables.

Change
------

======================================= ======================== ========================
layer                                   release 1.0 grid         grade grid
======================================= ======================== ========================
M1, M2 rails, M5, M6, M7 core straps    unchanged                unchanged
M8                                      1.6 um at 21.6 um        1.6 um at 10.8 um
M9 (supply pins)                        1.6 um at 21.6 um        unchanged
payload banks                           M5 0.12 um at 2.7 um     unchanged
other memories                          M5 0.12 um at 2.7 um     M5 unchanged, own M6
                                                                 0.288 um at 2.7 um
======================================= ======================== ========================

Over the other memories the core grid's M6 straps give way to the memory grid's, which
connect to M7 at the same cut pitch of 0.078 um as the core grid. The M6 to M7 and M8 to
M9 cut pitches are kept. The DEF's supply pins and every M9 strap are byte for byte those
of the release grid.

The candidates were compared on the same placement, with the grid ripped up and rebuilt
by pdngen in a scratch session:

============================================================ ==================
grid                                                         worst drop (VSS)
============================================================ ==================
release grid                                                 2.37%
M8 at 10.8 um                                                2.25%
and M5 over every memory 0.216 um wide                       2.01%
and M5 over every memory 0.312 um wide                       1.99%
and M5 over every memory at 1.35 um                          1.88%
and M6 at 2.7 um over every memory                           1.59%
and M6 at 2.7 um over the memories other than the payload    1.57%
============================================================ ==================

Wider M5 gains little once the memories' single M6 strap is the bottleneck. Denser M6
over the payload banks gains nothing, and M6 is the horizontal layer that carries signals
across the payload array, so the banks keep the release grid.

Results
-------

Trial placement, own analysis at 200.2 mW:

=================================== =============== =============== ==============
node                                release grid    grade grid      expected at
                                                                    sign-off
=================================== =============== =============== ==============
worst, VSS (completion queue)       16.57 mV, 2.37% 11.00 mV, 1.57% 2.18%
worst, VDD (completion queue)       14.90 mV, 2.13% 10.87 mV, 1.55% 2.16%
256x64 tables, worst                9.23 mV         5.51 mV
payload banks, worst                5.48 mV         3.63 mV
standard cells, worst (north rows)  8.29 mV         7.44 mV
=================================== =============== =============== ==============

Routing tracks that the supply nets block, over the core and over the memories
(``scripts/grid_share.tcl``, tracks within wide-metal spacing of a strap or via pad):

====== ================ ================ ================ ================
layer  core, release    core, grade      memories,        memories,
                                         release          grade
====== ================ ================ ================ ================
M2     9.3%             9.3%             0.0%             0.0%
M3     0.2%             0.2%             0.0%             0.0%
M4     1.4%             1.4%             1.8%             1.8%
M5     10.2%            10.2%            16.7%            16.7%
M6     15.7%            15.5%            15.8%            18.2%
M7     13.0%            13.0%            16.4%            16.5%
M8     15.4%            29.6%            16.1%            31.7%
M9     15.4%            15.4%            15.9%            15.9%
====== ================ ================ ================ ================

The signal layers M2 to M7 lose no tracks over the core as a whole. Over the memories M6
rises from 15.8% to 18.2%, all of it over the memories other than the payload banks, and
M8, which carries no signals, takes twice its release share.

Runs
----

============================== ================================================================
figure                         run
============================== ================================================================
grade, release grid            ``make GRADE=fast place THREADS=4`` at ``b4502e0``; own analysis
                               into ``build/fast/drop/before``
grade, grade grid              the same with ``PDN_TCL=flow/fast_pdn.tcl``; own analysis into
                               ``build/fast/drop/after``
calibration                    ``make place THREADS=4``; own analysis into
                               ``build/drop/release``
sign-off attempts              ``build/signoff/ir_trial``, ``build/signoff/ir_trial_grid``,
                               ``build/signoff/bench_trial``
track shares                   ``scripts/grid_share.tcl`` on both placed DEFs
============================== ================================================================

The own analysis of the grade was run as::

    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DROP_DEF=build/fast/place/pwfr.def \
    DROP_SDC=constraints/pwfr_fast_func.sdc DROP_CELL_MW=53.0 DROP_VOLTS=0.7 \
    DROP_MACRO_MW="fakeram_256x128 10.06 fakeram_256x64 10.06 fakeram7_256x32 3.78 fakeram7_64x28 3.78 fakeregfile_64x64 3.78" \
    DROP_LIBS="..." DROP_OUT=build/fast/drop/after openroad -exit -no_init scripts/static_drop.tcl

with DROP_LIBS the TT Liberty files of the L, R and SL cells and of the five memories. The
calibration run took ``constraints/pwfr_func.sdc``, 45.0 mW and memories at 8.54 and
3.20 mW. Each run takes about 12 minutes.

Not checked
-----------

The drop is an estimate until the sign-off command's own power and IR checks run, which
needs a passing workload. The placement leaves out the clock tree, the hold and repair
buffers, the routed wires, the SLVT leakage of setup repair and the workload's activity,
and the factor of 1.39 rests on one pair of figures. DRC of the new straps and vias (the
memory grid's M6 ends beside the core grid's, the new V6 arrays and the M8 straps at the
new pitch) shows only in a routed run, and so does their effect on routing congestion.
The views check of the grade's abstract against release 1.0's pins needs the routed
views.
