Third whole sign-off run
========================

The whole sign-off run was made again on the same routed layout as the second (commit
``751c5b8``, RTL of ``2a3484a``), with the bench of commit ``5ff70c5``, which no longer
tracks a transmit beat of the power-up state as part of a frame (record Second whole
sign-off run)::

    signoff run signoff/pwfr.toml -j 5 --out build/signoff/whole4

It took 66 minutes and ended SIGNOFF PASS. Excerpt of the report::

    PASS  crossings    7 of 7 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  rtl          6 of 6 items passed, 491 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  bench        16 of 16 items passed, 587 s
    PASS  coverage     3 of 3 items passed, 606 s
    PASS  electrical   13 of 13 items passed, 637 s
    PASS  slack        36 of 36 items passed, 639 s
    PASS  power        4 of 4 items passed, 1096 s
    PASS  ir           2 of 2 items passed, 1352 s
    PASS  routing      6 of 6 items passed, 1488 s
    PASS  gatesim      24 of 24 items passed, 1813 s
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  mutants      2 of 2 items passed, 2681 s
    PASS  clocks       19 of 19 items passed, 3980 s
    PASS  sdc          21 of 21 items passed, 3982 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pwfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the second run (setup +32.3 ps, hold +11.8 ps, 174.7 mW), which
the record check compared with ``runs/signoff.csv``. The DRC deck ran on a sample of the
die's windows, as in every run.

This is not the sign-off of the design. The project's four-state simulation failed on this
layout (``make xcheck``, 13 errors), and the AHB slave was changed for it afterwards
(commit ``e77cd66``), so the current RTL has had no whole run yet.
