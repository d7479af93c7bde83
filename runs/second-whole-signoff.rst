Second whole sign-off run
=========================

The whole sign-off run was made on the routed layout of commit ``751c5b8`` (RTL of
``2a3484a``, with idle gates; ``make route``), both modes at SS, TT and FF, and its main
figures were written to ``runs/signoff.csv``::

    signoff run signoff/pwfr.toml -j 4 --record --out build/signoff/whole3

It took 83 minutes and ended SIGNOFF FAIL with 27 checks passed and one failed. Excerpt of
the report::

    PASS  structure    7 of 7 items passed, 65 s
    PASS  crossings    7 of 7 items passed, 292 s
            note: listed with a reason, and not verified: other/u_ahb_slave.*
    PASS  equiv        6 of 6 items passed, 380 s
    PASS  lvs          7 of 7 items passed, 451 s
    PASS  power        4 of 4 items passed, 875 s
    PASS  electrical   13 of 13 items passed, 973 s
    PASS  slack        36 of 36 items passed, 978 s
    PASS  coverage     3 of 3 items passed, 1060 s
            note: lines: 99.6% by the design's own bench alone, which is what binds at a release
            note: branches: 99.7% by the design's own bench alone, which is what binds at a release
    PASS  bench        16 of 16 items passed, 1060 s
    PASS  rtl          6 of 6 items passed, 1077 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  macros       23 of 23 items passed, 1384 s
    PASS  routing      6 of 6 items passed, 2130 s
    FAIL  gatesim      12 of 24 items passed, 2564 s
            fail final/test=workload: fails from seed2: BENCH FAIL: 1 errors, after: ERROR at 11.8 ns (core edge 13): ac_tx beat outside a frame
            (the same for the other eleven runs on the routed netlist)
    PASS  drc          3 of 3 items passed, 3662 s
            note: the deck ran on 129 of the die's 644 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4056 s
    PASS  clocks       19 of 19 items passed, 4952 s
    PASS  constrained  19 of 19 items passed, 4952 s
    PASS  sdc          21 of 21 items passed, 4954 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pwfr (not signed off): 27 passed; failed: gatesim

Figures of the run
------------------

======================================= ===========================================
figure                                   value
======================================= ===========================================
setup, worst (func, SS)                  +32.3 ps
hold, worst (both modes, FF)             +11.8 ps
setup and hold, mode shift               +5,965.7 ps, +11.8 ps
cells, placed and routed                 111,196 (86,938 synthesized, 22,476 registers)
utilization, as the command counts it   54.75%
signal wire                              980,241 um, 1,177,952 vias
power at TT on the workload              174.7 mW, of which memories 125.7 mW
static drop                              2.80% (19.6 mV), limit 3%
DRC                                      0 violations (78,139 markers in rules that stock blocks break too)
coverage                                 99.6% of lines, 99.7% of branches
mutants                                  90% of all, 90% of control logic
======================================= ===========================================

The mutant survivors: ``core_rst_q`` stuck at 0 inside the wait for both port sides to
close, the hclk mux's functional select stuck at 1, the admission's ``back_idle`` stuck at
1, the RX table's ``op_spare`` stuck at 0, and the AHB slave's ``done`` inverted as the
read data's load condition. None has a better test yet.

Gate-level simulation
---------------------

All twelve runs passed on the synthesized netlist from every start, and on the routed
netlist from starts 1, 3 and all ones. From start 2 every run on the routed netlist failed
at core edge 13 with a transmit beat outside a frame: the power-up state of the AC port
register offered a beat before the AC reset had reached it. The bench allows such beats
for the first 4 port edges of a reset, but still tracked them as part of a frame, which
judged an output before the reset had acted. After the fix (commit ``5ff70c5``), the
function checks were run again on the same netlists::

    signoff run signoff/pwfr.toml --only design,bench,coverage,mutants,gatesim -j 4 --out build/signoff/gs2

    PASS  design       14 of 14 items passed, 52 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  gatesim      24 of 24 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 689 s

A first form of the fix, which skipped frame tracking in every reset, failed
``+test=resets`` from every start, since the frames cut by a reset in mid-traffic need it;
the fix applies only until each domain's first reset release.

Own checks
----------

The project's own checks were run on the same layout. All passed except the four-state
simulation.

============================ ======================================================== ========
check                         result                                                   verdict
============================ ======================================================== ========
``make layout-targets``       SLVT 1.09% of 111,196 cells; core 218.9 x 273.5 um, 1.249; PASS
                              utilization 54.19%; 16 chains of 1,403 to 1,404 flops
``make clock-tree``           clk_core 283.8 to 326.3 ps at SS, spread 42.6 ps; clk_psn PASS
                              314.7 ps, spread 30.1; clk_ac 316.1 ps, spread 31.5;
                              crossing skew 36.9 (clk_psn) and 29.5 ps (clk_ac); TT and
                              FF lower
``make scan-sim``             16 chains, 2,808 shifts, 0 failed                        PASS
``make idle-power``           idle 0.70 mW against 59.90 mW of workload standard-cell  PASS
                              power at TT, 1.2% (limit 15%); 465,058 of 465,067 pins
                              annotated
``make xcheck``               ``ahb_hreadyout`` unknown after reset in the RTL         FAIL
                              (7 errors); in the routed netlist the unknown AHB request
                              also reaches the idle-gate enables (13 errors)
============================ ======================================================== ========

Each check's spoiled inputs (``layout-targets-faults``, ``clock-tree-faults``,
``scan-sim-faults``, ``idle-power-faults``) were run and each failed as it should. The clock
measurement takes the SDC's derates off; with them, the flow's own report gives clk_core
270 to 343 ps at SS.

``make signoff`` was not run as one command: its parts (``make route``, the whole run and the
own checks) were run one by one on the same build.
