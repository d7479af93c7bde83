ECO 1 stage
===========

The ECO stage (``make route ECO=eco1``) edits the routed release 1.0 database into the
layout of release 1.1 (specification, section Release 1.1: slot realignment (ECO 1)). This
record gives its three runs, one for each rule of the slot hold (record ECO 1 slot hold),
and the checks of the sign-off command that ran on them with ``--only``. The bounds of the
ECO's figures were set in the specification before the first run and not changed since.

Method
------

Synthesis of the patched copy took 14 s. ``scripts/eco_cone.py`` takes from that netlist the
fan-in cone of the D input of each changed register (``u_buffer_manager.slot[0]`` and
``slot[1]``) back to register outputs, with buffers taken as their inputs, and writes it as
a Tcl list. ``flow/eco1_edit.tcl`` then, in one session on a copy of the released
``6_final.odb``:

* finds the registers of the cones by their RTL names, creates the cone's cells and nets,
  moves each D input to its new cone, and removes the old cone's cells that drive nothing
  (``7_1_edit.odb``),
* places the new cells at the first counter register, frees the nearest fillers as wide as
  the widest new cell until twice the new cells' width is free, and legalizes with every
  released cell locked (``7_2_place.odb``),
* removes the wires of the nets whose pins changed, closes the incremental global route
  that was opened before the edit (``7_3_grt.odb``), and routes in detail
  (``7_4_route.odb``).

``flow/eco1_finish.tcl`` times both modes on the extracted layout, runs the routed repair if
the edit cost slack, fills the freed gaps (``7_5_repair.odb``, ``7_6_fill.odb``), and the
flow's final stage writes the final database, SPEF, netlist and GDS.

Runs
----

=============================== ============ ============ ============ =========
figure                          bound        rule P       rule C       rule E
=============================== ============ ============ ============ =========
cells added                     40           12           16           20
cells removed                   30           3            3            3
cells resized, moved            0 moved      0, 0         0, 0         0, 0
nets re-routed                  200          25           not run      38
fillers freed, put back         none         10, not      10, not      16, 19
                                             counted      counted
router violations               0            0            0            0
flow setup, hold (ps)           none         +21.1, +12.3 +21.1, +12.3 +21.1, +12.3
cells of the layout             none         113,368      113,372 (by  113,376
                                                          the edit log)
=============================== ============ ============ ============ =========

The cells added, removed, resized and moved and the nets re-routed are the sign-off
command's (``--only frozen``), which counts no filler. Each run removed the same three cells
(two ``AO32x1`` and one ``XOR2x2``), the release's next-state logic of the counter. Rule E's
cone reads ten registers: the counter, the divider phase, the core reset, the writer's queue
count, stash flag and half, and the admission stage's output valid. Its 20 cells lie at x 124.1 to
125.4 um, y 138.5 to 140.9 um, around the counter's bit 0 at (124.4, 139.9) um. The detailed route took
5 s, and the whole stage, with the final report and GDS, under two minutes.

The finish step's first reading put hold at -17.5 ps at FF, and the routed repair therefore
ran. Its own extraction, with coupling, read the layout at +21.0 ps of setup and +12.3 ps of
hold, the release's figures, and it changed no cell. The first reading is on the quick
extraction that the finish step starts from, which the release's routed ECO also starts
from, and it is not a sign-off figure.

With rule E the sign-off command passed, with ``--only``: frozen (ports, pins, pin order,
outline and clock tree unchanged), equiv and rtl (the ECO's netlist equal to the synthesized
patched RTL and to the patched RTL), structure and crossings. With rule P it also passed
slack (36 of 36) and electrical, and ``make layout-targets``, ``make scan-sim`` and ``make
clock-tree`` passed on that layout. The synthesized patched netlist of rule P was proved
equal to the patched RTL by the project's equivalence check (``make equivalence-synth
ECO=eco1``) in 23 s.
