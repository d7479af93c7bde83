==============================
Azha-PWFR integration notes
==============================

The block ``pwfr`` is one flat level, placed on the chip as a hard macro of
221.022 by 275.67 um. ``make views`` writes its hand-off views into
``build/views/`` from the routed layout. The figures in this document are from
the views of the layout that ``make route`` builds from commit ``e77cd66``'s
RTL (112,049 cells).

Views
=====

================== =========================================================
file               contents
================== =========================================================
pwfr.gds           the routed layout, merged with the cells and macros
pwfr.lef           abstract with pins, supply straps and obstructions
pwfr_ss.lib        timing model of mode func at SS, library ``pwfr_ss``
pwfr_ff.lib        timing model of mode func at FF, library ``pwfr_ff``
pwfr.v             routed netlist, with the scan chains
pwfr.spef          parasitics of the routed layout
pwfr.def           the routed layout in DEF
pwfr_func.sdc      constraints of mode func
pwfr_shift.sdc     constraints of mode shift
pins/\*.txt        pin order of the west, north, east and south edges
================== =========================================================

Each timing model is written with only its own corner's libraries loaded,
with propagated clocks and the extracted wires, from the func constraints
without their ``set_driving_cell`` lines, so the top applies its own drivers.
With both corners loaded, the FF model took the SS minimum period of clk_core
(907 ps for 566 ps). The model writer leaves out exceptions given with
``-through`` or ``-to``. These are the hclk crossings' maximum delays and
false hold paths, which lie between registers inside the block. There is no
model of mode shift and none at TT.

``make views-check`` compares the ports of the abstract, both models and the
netlist's top module (54 ports, 3,290 bits), looks for arcs of clk_core and
hclk in both models, and checks that the FF model is faster than the SS one.
Clock to ``ac_rx_ready`` takes 627.8 ps at SS and 355.7 ps at FF, and the
minimum period of clk_core is 906.7 ps at SS and 566.5 ps at FF.

Placement and supply
====================

Signal pins are on M4 and M6 along the west (PSN) and east (AC) edges, and on
M5 and M7 along the north edge (AHB, clocks, resets, div_sync and test). The
south edge has no pins. The pin-order files give the order along each edge,
and the specification, section Pins, the pitches. The abstract obstructs M1
to M9 over the whole block, so the top routes nothing across it.

The supply pins are ten VDD and ten VSS straps on M9, 1.6 um wide, running
the height of the block at 21.6 um per net. The top connects its grid to
them. The block's static drop was analysed with its M9 straps as ideal
sources and used 2.80% of the 3% per rail of the requirements, so the top's
grid down to these straps has 0.2% left unless the budget is shared out
again. That figure is an upper bound: the analysis adds each macro's stated
power to the power of its Liberty view, so the macros draw 125.7 mW in it
against the 58.5 mW that the requirements state (specification, section
Power grid).

Clocks and resets
=================

============ =========== ===================================================
port         frequency   use
============ =========== ===================================================
clk_core     1,062.5 MHz core clock; clk_psn and clk_ac are divided from it
                         inside the block
hclk         250 MHz     AHB slave
div_sync     pulse       from the chip clock controller, sets the phase of the
                         divided clocks, sampled on clk_core
============ =========== ===================================================

The PSN ports are timed on clk_psn (531.25 MHz) and the AC ports on clk_ac
(265.625 MHz), each from the divider inside the block. A neighbour that
clocks these ports on its own divided clock must start its divider from the
same ``div_sync`` pulse. The insertion delay inside the block is about 326 ps
on clk_core and 315 ps on the divided clocks at SS, and the timing models
carry it, so the top balances its clock tree to the models' clock pins.

The four resets ``rst_core_n``, ``rst_psn_n``, ``rst_ac_n`` and ``hresetn``
are asynchronous and active low, and are synchronized inside the block. Their
minimum lengths and what each one clears are given in the interface
specification, section Resets.

Test
====

In mode shift ``test_mode`` and ``scan_en`` are 1, and the scan clock
(100 MHz) enters on ``clk_core``. It reaches every flip-flop through the open
clock gates and the hclk mux, so ``hclk`` is not used in test. The 16 chains
run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,403 or 1,404 scan
flip-flops each. ``make scan-sim`` flushes a pattern through every chain of
the routed netlist. Scan shift overwrites the divider phase, so a
``div_sync`` pulse is required after test mode before ``rst_core_n`` is
released, as at power-up (interface specification, section Divider
alignment).
