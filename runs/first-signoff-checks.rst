Sign-off checks on the first routed layout
==========================================

The sign-off command's slack, electrical, clocks, placement and routing checks were run on
the routed layout of commit ``f7e7431`` (``build/route/pwfr.def`` and ``pwfr.gds``, made
by ``make route``), with parasitics extracted by the command itself::

    signoff run signoff/pwfr.toml --only slack,electrical,clocks,placement,routing -j 6

Excerpt of the report::

    PASS  placement    4 of 4 items passed, 29 s
    PASS  electrical   13 of 13 items passed, 332 s
    FAIL  slack        33 of 36 items passed, 334 s
            fail hold/shift/SS: -0.063072 ns (at least 0), rst_core_n to u_clock_reset.u_ac_reset.sync_meta$_SDFF_PP1_/D; 3 of 46720 endpoints miss, by 0.1267 ns in all
            fail hold/shift/TT: -0.048351 ns (at least 0), rst_core_n to u_clock_reset.u_ac_reset.sync_meta$_SDFF_PP1_/D; 33 of 46720 endpoints miss, by 0.2328 ns in all
            fail hold/shift/FF: -0.042231 ns (at least 0), rst_psn_n to u_clock_reset.u_psn_reset.sync_meta$_SDFF_PP1_/D; 75 of 46720 endpoints miss, by 0.5401 ns in all
    PASS  routing      6 of 6 items passed, 626 s

Mode func meets setup and hold at SS, TT and FF. The worst reported paths give, in ps:

====== ======= =======
corner  setup   hold
====== ======= =======
SS      +45.7   +26.8
TT      +292.4  +16.0
FF      +354.2  +6.1
====== ======= =======

Mode shift misses hold at every corner, at most by 63 ps, on paths from the reset input
ports into the first stage of their synchronizers and on shift paths behind them. The flow
repairs hold in mode func only, where the reset inputs are bounded by a maximum delay and
carry no hold check (a false path on hold, with its reason in the constraints). The shift
constraints give every port a minimum delay of 0 on scan_clk, and the flow reads only the
func constraints, so nothing repairs those paths yet. The next step is a hold repair with
the shift constraints loaded as well; the paths themselves were not examined further.

The clocks check was started in the same run, which a 25-minute limit then stopped before
that check reported, so it has no result. Not run on this layout: the whole sign-off run, IR drop, power, DRC, LVS, antennas and equivalence of the routed netlist.
