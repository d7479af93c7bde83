Trial of the 1.25 GHz grade
===========================

The trial took release 1.1's RTL as it is (``rtl/`` with ECO 1's patches) through synthesis
and placement at the grade's clocks: clk_core 799 ps, clk_psn 1,598 ps, clk_ac 3,196 ps, with
the grade's constraints (``constraints/pwfr_fast_func.sdc``: 24, 48 and 96 ps of setup
uncertainty, 5% early and late derates, twice that on the memories), scan flops, the clock
gates and release 1.0's floorplan. It decided which path classes the grade's RTL changes.

The trial is repeated with the grade's patches left out::

    make GRADE=fast BUILD=/var/cache/pwfr/trial place \
        GRADE_PATCHES="eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco1_unit.patch"

Two such runs, at 8 threads, gave the same placement figures.

Synthesis and placement
-----------------------

Synthesis gave 89,017 cells with 22,593 registers and estimated the clock missed by 85 ps
(10.7%) after layout, on a path from the event pipeline's update stage
(``u_reassembly.u_context.s4_ev``) to the chain's ``op_space``. Placement, whose only repair
is for slew and capacitance, gave these figures at SS with ideal clocks:

================================ ==================
figure                           trial placement
================================ ==================
cells                            101,914
utilization                      53.62%
setup WNS clk_core               -101.5 ps
setup TNS clk_core               -128,179 ps
failing endpoints                3,028
setup WNS clk_psn, clk_ac        -26.4 ps, +84.3 ps
hold WNS SS, FF                  +23.3 ps, +3.3 ps
================================ ==================

The outline and utilization passed the floorplan check, so the grade fits release 1.0's
outline at this stage (design review G3).

Path classes
------------

``make path-classes GRADE=fast STAGE=3_place`` groups the failing endpoints by start and end
register. The worst classes were:

======== ========= ===================================================================
slack    endpoints start and end
======== ========= ===================================================================
-101.5   10        ``u_ager.expired`` to ``u_context.s2_ev``
-94.4    132       ``u_context.cont_q`` to ``u_rx_table.wb_fifo``
-90.7    64        ``u_context.cam_pw`` to ``u_context.cam_enable``
-89.6    576       ``u_context.cont_q`` to ``u_ager.timer``
-89.2    512       ``u_context.cam_pw`` to ``u_context.cam_ticks``
-84.1    64        ``u_context.cont_q`` to ``u_ager.armed``
-80.0    152       ``u_context.cont_q`` to the context files' write pins
-75.7    8         ``u_ager.expired`` to ``u_ager.expired``
-72.6    195       ``u_context.cont_q`` to ``u_context.lw_data``
-50.4    38        ``u_reader.fifo_read`` to ``u_realigner.rot_data``
======== ========= ===================================================================

Three groups remain: the ager's choice of the next expired context (a 64-way priority pick
and a 64-way select of the pseudowire index behind it), the update stage of the event
pipeline with everything that it writes, and the lookup's CAM compare into the table's
flags. All lie in the reassembly.

The two loops
-------------

``make loop-paths STAGE=3_place`` reported the loops at SS with ideal clocks. In the RTL the
context files' read data is registered (``cur``) before the update stage, so the loop runs
from that register and the forwarded last write (``lw_data``) through the update to the
files' write pins and back into ``lw_data``, and the macro's clock to output is not part of
it:

================================== ========== ========== ==========================
path                               arrival    slack      budget
================================== ========== ========== ==========================
context file read to ``cur``       415.6 ps   +317.0 ps  one stage of its own
``cur`` to context file write      759.0 ps   -34.0 ps   725 ps (799 - 24 - 50)
free cache count to count          703.1 ps   +41.2 ps   about 744 ps
================================== ========== ========== ==========================

The context loop's logic is 688 ps after its register's 71 ps, or about 655 ps without the
late derate. The plan's figure of about 400 ps took the macro's clock to output into the
loop. With the read registered, the loop's budget at zero skew is about 620 ps of nominal
logic, and the trial placement was 35 ps over it before any timing repair.

Back end of the trial
---------------------

The trial went on through the clock tree and global route with release 1.0's flow, whose
timing repair keeps SLVT cells out. After the repair the worst class was the update stage
to the ager's timers (-53.8 ps, 576 endpoints), then the ager's pick (-51.0 ps).

A second run let the setup repair take SLVT cells and kept them out of hold repair and every
other step (specification, section Release 1.2). With the RTL unchanged:

============================== ============= ================
figure at global route         LVT and RVT   SLVT in setup
============================== ============= ================
cells                          114,603       113,142
utilization                    54.84%        54.66%
setup WNS clk_core             -52.2 ps      +4.2 ps
failing endpoints              1,715         0
SLVT share                     1.1%          4.67%
GCells over capacity           36            20
============================== ============= ================

Decision
--------

The RTL changes only the ager's pick, the worst class in both runs and the path that the
plan names (arrival 858 ps after the clock pin in release 1.1). The update stage and the
lookup close with SLVT cells in the setup repair at 4.67% of the cells, under the plan's
10%. The loops are not pipelined and keep their structure. Figures of the grade's own
placement and layout are in the record Closure of the 1.25 GHz grade.

Not checked in the trial: the static IR drop on this placement (record Power grid of the
1.25 GHz grade), hold at the routed layout, and the testbench, which runs on the RTL.
