First whole sign-off run
========================

The whole sign-off run, both modes at SS, TT and FF, was made on the routed layout of the
record First global and detailed route (RTL ``390d21c``, layout of ``f7e7431``), with the
configuration's time-outs scaled by ``patience = 4``::

    signoff run signoff/pwfr.toml -j 4 --out build/signoff/whole1

It took 88 minutes and ended SIGNOFF FAIL with 25 checks passed. DRC took 65 of them.
Excerpt of the report::

    FAIL  structure    4 of 6 items passed, 54 s
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_hburst[0], ...
    FAIL  crossings    1 of 2 items passed, 132 s
            fail unlisted/func: 88 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_clock_reset.u_hclk_reset.sync_meta (hclk), ...
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  rtl          6 of 6 items passed, 709 s
    PASS  electrical   13 of 13 items passed, 717 s
    FAIL  slack        33 of 36 items passed, 721 s
            fail hold/shift/SS: -0.063072 ns (at least 0), rst_core_n to u_clock_reset.u_ac_reset.sync_meta$_SDFF_PP1_/D; 3 of 46720 endpoints miss
            fail hold/shift/TT: -0.048351 ns (at least 0), rst_core_n to u_clock_reset.u_ac_reset.sync_meta$_SDFF_PP1_/D; 33 of 46720 endpoints miss
            fail hold/shift/FF: -0.042231 ns (at least 0), rst_psn_n to u_clock_reset.u_psn_reset.sync_meta$_SDFF_PP1_/D; 75 of 46720 endpoints miss
    PASS  bench        15 of 15 items passed, 907 s
    PASS  power        4 of 4 items passed, 1004 s
    PASS  routing      6 of 6 items passed, 1285 s
    PASS  ir           2 of 2 items passed, 1296 s
    PASS  macros       23 of 23 items passed, 1687 s
    PASS  gatesim      22 of 22 items passed, 2215 s
    PASS  drc          3 of 3 items passed, 3905 s
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4284 s
    PASS  clocks       19 of 19 items passed, 5248 s
    PASS  sdc          21 of 21 items passed, 5255 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pwfr: run once with --record, and commit it

Main figures: power 176.6 mW at TT on the workload (127.1 mW of it in the memories, as their
stated full-rate power), static drop 2.85% (limit 3%), 966,931 um of signal wire, setup
+45.7 ps at SS and hold +6.1 ps at FF in mode func.

Diagnosis and fixes
-------------------

- structure: the AHB slave answers OKAY to every access and reads only the word address,
  the transfer type's upper bit, the write flag and the data. Both were listed under
  [[allow]] with that reason.
- crossings: the configuration had no [[crossing]] entries. The run's drafts were checked
  against the RTL and entered: the request, acknowledge and busy handshake as
  synchronizers, the held address, write flag and data in both directions as qualified by
  that handshake, and the four reset inputs as resets.
- slack in mode shift: the flow repaired hold with the func constraints alone, in which the
  reset inputs carry no hold check and the chains do not shift. The clock-tree stage now
  repairs hold in mode shift as well, and the routed ECO repairs both modes (record
  Clock roots, shift hold and routed ECO).
- record: a run with ``--record`` writes ``runs/signoff.csv``, which the final run commits.

The bench, mutant and RTL checks of this run read the RTL while the idle gates were being
added to it, so those three results may not belong to the layout's RTL. The layout's own RTL passed
them in the continuous integration of ``f7e7431``.
