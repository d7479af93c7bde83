Sign-off from a clean checkout
==============================

``make signoff`` was run as one command in a fresh clone of commit ``ad195f2`` (the RTL of
``e77cd66``, the bench with the mutant notes of record Mutant survivors)::

    make signoff SIGNOFF_THREADS=5 SIGNOFF_ARGS=--record

It rebuilt synthesis, floorplan, placement, clock tree, routes, the routed ECO and the GDS
from the sources in a few minutes, to the same layout as ``make route`` at ``d5f8e83``
(112,049 cells, 54.41%, 0 router violations). The whole sign-off run then took 75 minutes
and ended SIGNOFF PASS. Excerpt of the report::

    PASS  crossings    7 of 7 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 456 s
    PASS  bench        16 of 16 items passed, 545 s
    PASS  electrical   13 of 13 items passed, 641 s
    PASS  slack        36 of 36 items passed, 644 s
    PASS  power        4 of 4 items passed, 889 s
    PASS  routing      6 of 6 items passed, 1380 s
    PASS  gatesim      24 of 24 items passed, 1704 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  drc          3 of 3 items passed, 2455 s
    PASS  mutants      2 of 2 items passed, 2638 s
            note: survivor 14 (all): rtl/pwfr_clock_reset.v:173: u_clock_reset.core_rst_q stuck at 0 in 'core_rst_q | (~psn_port_open & ~ac_port_open)', in the logic of u_clock_reset.core_rst_q
    PASS  clocks       19 of 19 items passed, 4518 s
    PASS  sdc          21 of 21 items passed, 4527 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pwfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv`` (commit ``6d61e47``).

The own checks that ``make signoff`` runs after the sign-off command all passed except one.
``scan-sim-faults`` could not write its bypass fault, because on this layout the scan
flip-flop that it picks drives its successor through a buffer. ``make signoff`` therefore
ended with ``make signoff failed: scan-sim-faults``. The spoiling script now takes the first
flip-flop from its index on that drives another one's scan input directly (commit
``978918f``), and both spoiled netlists fail again on this layout::

    scan-sim fails with fault bypass in the chain trace: FAIL scan flop \u_ac_tx.u_gear.g_second.data_q[519]$_DFFE_PP_ is on no chain
    scan-sim fails with fault scan-enable in the simulation: ERROR: .../tb/scan/scan_tb.sv:123: chain 12: 384 unknown and 505 wrong bits after 1403 shifts, the first at shift 1403

Figures
-------

======================================= =================================================
figure                                  value
======================================= =================================================
setup, worst over modes and corners     +44.2 ps (func, SS)
hold, worst                             +10.4 ps (FF)
power at TT, workload                   174.9 mW, of which macros 125.7 mW
static IR drop                          2.80% (19.6 mV)
clock insertion at SS (sign-off)        319.5 ps clk_core, 325.2 ps clk_psn, 325.5 ps clk_ac
clock skew, port skew (sign-off)        33.1 ps, 16.8 ps
coverage                                99.6% of lines, 99.7% of branches
mutants                                 29 of 30, 20 of 20
gate-level simulation                   24 of 24
======================================= =================================================

The project's own checks on this layout, from the same ``make signoff``:

============================ =======================================================================
check                        result
============================ =======================================================================
layout-targets               SLVT 1,167 of 112,049 cells (1.04%); core 218.862 x 273.510 um (1.2497);
                             utilization 54.41%; 16 chains of 1,403 to 1,404 flip-flops (0.07%)
clock-tree, SS               clk_core 292.7 to 339.2 ps, spread 46.5 ps; clk_psn 305.6 to 332.1 ps,
                             spread 26.5 ps; clk_ac 301.1 to 339.3 ps, spread 38.2 ps; crossings
                             31.3 ps (clk_psn) and 38.9 ps (clk_ac)
scan-sim                     16 chains, 2,808 shifts, 0 failed
xcheck                       12 control outputs, 0 errors after reset
idle-power                   1.2% (0.718 of 60.121 mW, standard cells at TT)
spoiled inputs               every layout, clock-tree and idle-power fault fails; scan-sim-faults
                             failed to run (above)
============================ =======================================================================

Second run, as a whole
----------------------

``make signoff SIGNOFF_THREADS=5`` was run again in a fresh clone of ``9772a83``, with the
mended fault injection and the views check among the own checks, and without
``--record``, so that the record check compared the figures with ``runs/signoff.csv``. It
rebuilt the same layout, the sign-off run ended SIGNOFF PASS with the record check passing,
every own check passed and every spoiled input failed, and ``make signoff`` exited 0::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pwfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own check scan-sim-faults: scan-sim fails with fault scan-enable in the simulation: ...
    own check views-check: VIEWS_CHECK PASS

RTL freeze
----------

The RTL has not changed since ``e77cd66``, which the four-state simulation called for, and
this run on it passed every check of the sign-off command and every own check that could
run, the scan fault injection aside, which has since been mended. The RTL is frozen at ``e77cd66``. A later change to ``rtl/`` must name the report, review finding or
failing test that calls for it, and the runs above must then be made again.
