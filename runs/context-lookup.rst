Placement after the context lookup change
=========================================

Commit ``dd67e65`` placed with clk_core at -97.0 ps at the slow corner, outside the 5% of
the period (47 ps) allowed at placement, although the previous placement of nearly the same
RTL had given -38.4 ps. The worst path ran from an entry register of the 64-entry
open-context table through the pseudowire compare and 21 further gates to the context file's
read index::

    u_reassembly.u_context.cam_pw[56][2]  ->  u_reassembly.u_context.s2_idx[0]
    ...  AO331x1  AO331x1  AO331x1  AO331x1  AO331x1  AO331x1  AO331x1  AO331x1 ...
    -97.01   slack (VIOLATED)

The RTL took the hit index by priority, last match wins, and synthesis built that as a chain
through all 64 entries. A pseudowire holds at most one entry, so the index is the or of the
one-hot terms; commit ``390d21c`` writes it so. Nothing else changed.

Slow corner, ideal clocks, placement parasitics, in ps:

=================== ============== ==============
Figure               dd67e65        390d21c
=================== ============== ==============
placed cells         99,967         99,362
clk_core WNS         -97.0          -18.6
clk_core TNS                        -88.6
clk_psn WNS          +124.4         +6.4
clk_ac WNS           +198.5         +175.6
hclk WNS                            +1,659.9
hold, fast corner    +1.7           +1.3
utilization          50.28%         50.29%
=================== ============== ==============

The three worst clk_core endpoints are now the RX table's forwarding register and two TX
table address pins, at -18.6, -17.1 and -15.7 ps. clk_psn keeps 6.4 ps on the PSN transmit
gearbox's empty field. The figures of the README come from this run. The clock tree,
routing and hold repair were not run.
