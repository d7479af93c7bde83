ECO 2 stage
===========

The ECO stage (``make route ECO=eco2``) edits release 1.1's routed database into the
layout of the ECO 2 level (specification, section Release 1.3: the buffer writer after a
gap (ECO 2)). The bounds of its figures are ECO 1's and were set in the specification before
the first run.

Method
------

The patched RTL changes the writer's next-pair select, which feeds the stash, place and
consume decisions, so about 870 registers have a new next-state function. Their cones are
not rebuilt (design review finding L1). ``scripts/eco_select.py`` reads release 1.1's
routed netlist (``6_final.v`` of the ``eco1`` flow variant) and the SS Liberty functions of
its cells, and gives every net whose value depends only on eleven registers its truth table
over them: the writer's ``head_first`` and ``cur_cell[8]``, ``slot[1]``, and each free
cache's ``count`` and ``list_empty``. The register outputs are QN pins, and the tables
matched the release's rule only with each register's value taken as the complement of its
output net, which the script therefore assumes. It found:

========================================= ================================================
function                                  nets or cells
========================================= ================================================
the beat's pair and its complement        3 and 2 nets
each cache's non-empty and empty test     1 or 2 nets each
the next pair's select                    ``_040453_``, driven by ``_105446_`` (OA33x2)
the alternative pair's condition          ``_040362_``, driven by ``_105355_`` (OA33x2)
cache tests selected by the beat's pair   ``_114803_`` (AO33x2), pins A2 and B2
reader's ownership net and complement     ``_021498_`` (``slot[1]`` QN), ``_024414_``
========================================= ================================================

The next pair's select and the alternative pair's condition have no cell of their own
that takes the preferred pair, because synthesis merged it with the fallback to the beat's
pair. The two drivers are therefore replaced by three cells each that compute the new rule
from the ownership net, the beat's pair and the caches' tests, and the third cell's two
select pins move to the ownership net and its complement. The script evaluates the new
cells on the same tables and stops if they do not give the new rule.

``flow/eco2_edit.tcl`` then, in one session on a copy of release 1.1's ``6_final.odb``,
finds each named net and cell, creates the six cells, moves the sinks of the two old nets
and the third cell's pins, removes the old drivers and every cell left driving nothing,
places the new cells at the old select with the nearest fillers giving way and every
released cell locked, and routes the changed nets incrementally. ``flow/eco2_finish.tcl``
is ECO 1's finish step: both modes on the extracted layout, the routed repair where the
edit cost slack, and fill.

Results
-------

The stage ran in under two minutes at 8 threads::

    ECO edit: 6 cells added, 4 removed, 20 nets touched
    ECO removed: _105355_ OA33x2_ASAP7_75t_L
    ECO removed: _105446_ OA33x2_ASAP7_75t_R
    ECO removed: _087677_ INVx1_ASAP7_75t_R
    ECO removed: rebuffer15175 INVx1_ASAP7_75t_R
    ECO placement: 6 fillers removed, 5.616 um freed for 2.43 um of cells

The new cells lie at x 121.4 to 122.6 um, y 149.0 to 149.6 um. The detailed route ended with
0 violations. The finish step's first reading, on the quick extraction, put FF hold at
-17.5 ps, as in release 1.1's ECO stage, so the routed repair ran. It read the layout at
+21.1 ps of setup and +12.3 ps of FF hold and changed no cell (113,378 cells, two more than
release 1.1).

================================== ============ ============ ===========
figure                             bound        release 1.1  ECO 2
================================== ============ ============ ===========
cells added                        40                        6
cells removed                      30                        4
cells moved                        0                         0
nets re-routed                     200                       25
setup clk_core, SS (flow)                       +21.0 ps     +21.1 ps
hold, FF (flow)                                 +12.3 ps     +12.3 ps
router violations                               0            0
================================== ============ ============ ===========

``signoff run signoff/pwfr_eco2.toml --only frozen,equiv,rtl,structure,crossings`` passed
all five (frozen 5 of 5, equiv 6 of 6, rtl 6 of 6) and wrote the four ECO figures above.
The project's own equivalence job on the routed netlist against the patched RTL, without
the synthesis stages of that netlist as hints, failed: it ended undecided (inconclusive, no
relation between the registers found) at its 600 s budget. The ECO netlist's proof is
therefore the sign-off command's equivalence check above. Timing at every corner, the own checks and the views of this layout are in
the level's sign-off records.
