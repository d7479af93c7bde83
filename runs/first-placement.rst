First placement of the engine
=============================

The first complete RTL of ``pwfr`` was synthesized, floorplanned and placed through
detailed placement with the team flow, on a copy of ``rtl/*.v`` whose files hash to
``cf2dc23e`` (sha256 of the per-file sums). It decided the outline and showed that the
design is more than twice the size that the architecture plan estimated.

Outline
-------

The outline follows from the synthesized netlist: 13,418 um2 of cells, 1,702 um2 more for
their scan twins, and a 25% allowance for hold, port and tree buffers give 18,899 um2 of
expected cells. With 15,771 um2 of memories at 54% the core is 226.6 by 283.2 um (planned
utilization 54.01%). The floorplan check passed all 293 of its items, among them 16 chains
of 1,457 to 1,458 flops.

Size
----

============= ========= ========== =========================
Stage          Cells     Registers  Cell area (um2)
============= ========= ========== =========================
synthesis      88,551    23,342     13,087
floorplan      88,983    23,342     15,508 (scan flops, taps)
placement      101,669   23,342     16,488
============= ========= ========== =========================

The registers by unit, from the synthesized netlist's names: reassembly 6,592, buffer
manager 3,683, AC receive 3,475, AC transmit 3,141, fragmenter 2,117, PSN receive 1,840,
PSN transmit 1,571, registers 808, AHB slave 87, clocks and resets 27. The plan counted
37,000 synthesized and 50,000 to 56,000 placed cells. The placed netlist already holds more
than the locked ceiling of 100,000 cells before the clock tree and hold repair, which the
plan put at another 9,000 to 15,000.

Timing
------

Slow corner, ideal clocks, placement parasitics, in ps:

========== ======== ======== ======== ========
Stage       clk_core  clk_psn  clk_ac   hclk
========== ======== ======== ======== ========
floorplan   -11.0     381.3    311.6    1830.6
placement   -59.5     181.3    202.9    1677.4
========== ======== ======== ======== ========

TNS on clk_core was -307 ps at placement, over a few endpoints in the reassembly (the
context admission register ``u_admit.adv``, the context file's write data and the RX
table's write-back queue). Synthesis estimated the clock missed by 42 ps. Hold at the
fast corner was -2.6 ps before any hold repair. Global placement ended at an overflow of
0.0991.

Checks on this placement
------------------------

Sign-off's early run passed lock, placement (taps), exceptions and constrained, and failed
sdc on items that the sign-off configuration has to give: the port drivers and loads, and
the scan ports' budgets in mode func.

::

    FAIL  sdc          15 of 21 items passed, 195 s
            fail driver/func: ac_rx_data[0], ... driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
            fail load/func: ac_rx_ready, ... no [[timing.port]] gives load_ff (the SDC has 5)

The equivalence check of the placed netlist against the RTL ended after 13 minutes with no
answer (exit 2): registers of the reference were left without a partner, and the check asked
for the reset to be named. Synthesis warns of reads past the end of short arrays in the
receive gearboxes and the egress reader, which leave x in the reference.

Not checked
-----------

Routing, the clock tree and hold repair were not run, so no DRC count exists.
