Placement after the gearbox reduction
=====================================

The engine was synthesized and placed again with the team flow on commit ``74b39ef``, whose
RTL holds the fixes for the failing bench runs: one 512-bit entry less in each PSN gearbox, a
TX table port that serves AHB in any free cycle, the egress port reset that back-pressures
frames behind a cut one, and the clamped reads of the three-entry queues. It is the placement
that the figures of the README come from.

Results
-------

Slow corner, ideal clocks, placement parasitics, in ps:

=================== ============== ============== ============
Figure               first          after           this run
                     placement      reassembly
                                    timing
=================== ============== ============== ============
synthesized cells    88,551         90,622          86,340
registers            23,342                         22,455
placed cells         101,669        103,130         97,603
utilization          50.26%         50.19%          50.21%
clk_core WNS         -59.5          +12.5           -38.4
clk_core TNS         -307.2         0.0             -61.2
clk_psn WNS          +181.3                         +199.4
clk_ac WNS           +202.9                         +181.8
hclk WNS             +1677.4                        +1547.7
hold, fast corner    -2.6           -4.6            +0.6
=================== ============== ============== ============

The two failing clk_core endpoints are the write data of context file 0 (bits 1 and 3),
at -38.4 and -22.8 ps, through the single-cycle context update. Both lie within the 5% of
the period (47 ps) allowed at placement. clk_psn, clk_ac and hclk keep more than 180 ps.
The register count fell by 887 and the placed cell count by 5,527 against the previous run.

Not checked
-----------

The clock tree, routing and hold repair were not run. The placed cell count is still about
twice the plan's 50,000; the register count by unit is in the first placement's record.
