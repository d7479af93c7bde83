Placement after the reassembly timing changes
=============================================

The engine was synthesized, floorplanned and placed again with the team flow, on the
committed RTL whose files hash to ``68e4d92d`` (sha256 of the per-file sums). It holds the
shortened context update of the reassembly. clk_core now meets its period at the slow corner
after placement, with 12.5 ps to spare, against -59.5 ps at the first placement.

Cause
-----

At the first placement the failing clk_core endpoints were all in the reassembly: the
admission register ``u_admit.adv``, the write data of the context file and the write-back
queue of the RX table. Admission waited on the 64-entry context lookup, and the context
update chained the same-context select, the increments and the window decision in one
cycle.

Fix
---

The reassembly now registers the same-context select, computes the increments ahead of the
window decision, reads the due slot before the advance, and admits a packet without waiting
on the lookup. The flow and its settings were not changed. The outline is derived from the
new netlist, so the core grew by 0.8% to 64,681 um2.

Results
-------

Slow corner, ideal clocks, placement parasitics, in ps:

================ ============ ============ ========= ========= ========= ========== ==========
Run              clk_core WNS clk_core TNS clk_psn   clk_ac    hclk      hold, fast cells
================ ============ ============ ========= ========= ========= ========== ==========
first placement  -59.5        -307.2       181.3     202.9     1677.4    -2.6       101,669
this run         12.5         0.0          249.2     201.8     1698.3    -4.6       103,130
================ ============ ============ ========= ========= ========= ========== ==========

The worst clk_core paths after placement now end outside the reassembly's admission logic::

    u_psn_rx.u_gear.beat_bytes[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)        870.51  857.99   12.52 (MET)
    u_reassembly.u_context.lw_data[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  880.37  856.85   23.52 (MET)

Synthesis estimated the clock met with 17 ps to spare, where it had estimated a miss of
42 ps before. At the floorplan clk_core missed by 3.6 ps (11.0 ps before). Global placement
ended at an overflow of 0.0992, utilization is 50.19%, and the placed netlist was proved
equal to the RTL (see the record of the equivalence check for what that claims).

What failed or went unchecked
-----------------------------

Hold at the fast corner is -4.6 ps before any hold repair. A later copy of the RTL
(``4f2544ee``), with an uncommitted change to the fragmenter's table access, missed
clk_core by 44.1 ps (TNS -160.2 ps) on the address of TX table 1. That is inside the limit of
-47 ps, but in the same placement the admission register missed by 33.1 ps, so it stays close
to the limit when the cells around it move::

    u_fragmenter.u_table_1.u_ram/addr_in[6] (fakeram_256x64)   862.70  906.83  -44.13 (VIOLATED)
    u_reassembly.u_admit.adv$_DFF_P_/D (SDFHx2_ASAP7_75t_R)     859.48  892.55  -33.07 (VIOLATED)

Routing, the clock tree and hold repair were not run, so no DRC count exists.
