Grade with ECO 2: global route over pair 0's pointer memory
===========================================================

The grade takes ECO 1, ECO 2 and its own patches and runs its whole flow from synthesis in
``build/fast`` (``make route GRADE=fast``, 8 threads). Release 1.2's global route had ended
with 21 GCells one track over, all on M6, most of them in one row over pair 0's pointer
memory (design review finding L2). This record gives the three builds that decided the
grade's one change for it.

Cause
-----

Pair 0's pointer memory (``fakeram7_256x32``, 8.36 x 42 um at x 64.3 um, y 177.1 um) has
all its pins on its west edge. Its write data come from the pointer-write selects about
40 to 50 um east of it, near the writer, so every such net crosses the memory to reach its
pin. Over the memory M6 is the only horizontal routing layer. The GCells that overflowed
lie mostly between the memory grid's M6 straps, where the router counts 6 tracks after the
flow's 25% layer adjustment and the nets ask for 7. In the build with release 1.2's grid
the sources of the row at y = 200.6 um were the memory's ``wd_in[11]`` and ``wd_in[12]``
nets from x = 110.6 and 111.1 um and five nets that pass over it.

Builds
------

All three use the ECO 2 RTL, the grade's constraints and the same settings. Figures are
from the flow's reports: the per-layer table of the first global route (GRT-0096,
``build/fast/flow/logs/global_route.log``), the GCell edges still over after the
global-route repair (``congestion_post_recover_power.rpt``), and the stage figures.

=================================== ================= ================= =================
figure                              grid of 1.2       pointer straps    pair 0's pointer
                                                      0.160 um          memory turned
=================================== ================= ================= =================
first route over, M2 / M4 / M6      3 / 12 / 47                         0 / 1 / 29
GCell edges over after repair       46                55                19
  of them over pair 0's memory      26                29                4
setup clk_core, global route        +15.9 ps          +15.4 ps          -21.7 ps
setup clk_core, routed (flow)       not routed        +15.4 ps          +0.7 ps
hold FF, routed (flow)                                +10.7 ps          +11.0 ps
router violations                                     0                 0
=================================== ================= ================= =================

The per-layer table of the narrowed build was not kept. Narrower M6 straps over the
pointer memories free about four tracks in each 2.7 um of height, but most overflowing
GCells lie between the straps, and the overflow moved with the placement. Turning the
memory in place (orientation MY, ``flow/fast_macros.tcl``) puts its pins on its east edge,
facing its logic, so its nets no longer cross it. It stays in release 1.0's position and
passes the floorplan check (in the core, fixed, its halo clear of every other macro's, 10 um
from the edges). The completion queue's memory stands 4 um east of it, with its pins on its
west edge over 6 um of height. The grade takes the turned memory.

The worst clk_core path at global route of the adopted build ran from
``u_reassembly.u_context.s4_ev[83]`` to ``u_reassembly.u_ager.timer[2][5]``, and on the routed
layout from ``u_reassembly.u_context.nb_pw[9]`` to ``u_reassembly.u_chain.op_space``; neither
touches the pointer memory or the completion queue. The sign-off command's slack check on
that layout (``--only slack``) passed 36 of 36 with +8.6 ps of setup and +10.0 ps of hold.
Two builds from the same inputs in different folders gave the same DEF (sha256 ``1702659f``).

Loops
-----

``make loop-paths GRADE=fast STAGE=6_final`` on the adopted layout:

==================================== ==========
path                                 slack
==================================== ==========
context file read to ``cur``         +214.3 ps
context loop, ``cur`` to ``lw_data`` +84.9 ps
free-list loop                       +71.5 ps
==================================== ==========

The 520 clock pins of the context loop lie on 21 leaf nets within 15.7 ps (325.4 to
341.1 ps at SS).

Static drop
-----------

With the workload run passing at 799 ps, the sign-off command's power and IR checks now run
on the grade. ``signoff run signoff/pwfr_fast.toml --only
placement,macros,grid,routing,antenna,drc,lvs,power,ir -j 6`` on the adopted layout passed
all eight that apply (antenna is not applicable), with 197.29 mW of power and a worst static
drop of 2.14% on VDD and 2.15% on VSS (15.0 mV), at the completion queue's memory, against
the 3% limit. The project's own analysis (``scripts/static_drop.tcl`` with release 1.2's
settings) of the same routed DEF, scaled group by group on release 1.0's sign-off with
``scripts/drop_groups.py``, gave 1.84% and 1.95% there:

================== =============== =============== ===============
group (VSS)        own, raw        own, scaled     sign-off
================== =============== =============== ===============
completion queue   7.76 mV         13.67 mV, 1.95% 15.03 mV, 2.15%
standard cells     4.54 mV         9.85 mV, 1.41%  5.86 mV, 0.84%
context files      5.43 mV         7.41 mV, 1.06%  9.05 mV, 1.29%
tables             7.44 mV         5.84 mV, 0.83%  4.57 mV, 0.65%
pointer memories   3.29 mV         3.61 mV, 0.52%  4.30 mV, 0.61%
payload banks      3.99 mV         2.88 mV, 0.41%  3.10 mV, 0.44%
================== =============== =============== ===============

The scaled estimate was 0.2 points low at the worst node, and the group ratios of release
1.0 do not carry over to the grade's grid group by group (the standard cells read at less
than half the scaled figure). The sign-off figure stands, and the pending row fast-ir goes.

Open
----

Global route still ends with 19 GCell edges one track over (30 at the first route, M4 1
and M6 29), and the detailed route is clean. The item stays on the
pending list, and the sign-off routing and DRC checks decide the layout.
