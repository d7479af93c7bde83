==============================
Azha-PWFR integration notes
==============================

The block ``pwfr`` is one flat level, placed on the chip as a hard macro of
221.022 by 275.67 um. ``make views`` writes its hand-off views into
``build/views/`` from the routed layout. This document describes release 1.0
(tag ``v1.0``). Its figures are from the layout that ``make route`` builds from
the release's sources (113,359 cells) and from its views, in the run of record
Release 1.0 sign-off.

Views
=====

================== =========================================================
file               contents
================== =========================================================
pwfr.gds           the routed layout, merged with the cells and macros
pwfr.lef           abstract with pins, supply straps and obstructions
pwfr_ss.lib        timing model of mode func at SS, library ``pwfr_ss``
pwfr_ff.lib        timing model of mode func at FF, library ``pwfr_ff``
pwfr_shift_ss.lib  timing model of mode shift at SS, library ``pwfr_shift_ss``
pwfr_shift_ff.lib  timing model of mode shift at FF, library ``pwfr_shift_ff``
pwfr.v             routed netlist, with the scan chains
pwfr.spef          parasitics of the routed layout
pwfr.def           the routed layout in DEF
pwfr_func.sdc      constraints of mode func
pwfr_shift.sdc     constraints of mode shift
pins/\*.txt        pin order of the west, north, east and south edges
================== =========================================================

Each timing model is written in a session of its own, with only its own
corner's libraries loaded, with propagated clocks and the extracted wires,
from its mode's constraints without their ``set_driving_cell`` lines, so the
top applies its own drivers.
With both corners loaded, the FF model took the SS minimum period of clk_core
(907 ps for 566 ps). The model writer leaves out exceptions given with
``-through`` or ``-to``. These are the hclk crossings' maximum delays and
false hold paths, which lie between registers inside the block. There is no
model at TT. The models of mode shift hold ``test_mode`` and ``scan_en`` at 1
and time every port on the 100 MHz scan clock at ``clk_core``, as the shift
constraints do.

The reset inputs carry setup checks against clk_core only. The constraints
bound each reset input to the first stage of its synchronizers with a maximum
delay of one clk_core period and set no hold check, so the models hold no
hold arc and no minimum pulse width for them. The minimum asserted times are
those of the interface specification, section Resets, and the top must meet
them itself.

``make views-check`` compares the ports of the abstract, the four models and
the netlist's top module (54 ports, 3,290 bits), looks for arcs of clk_core
and hclk in the func models and of clk_core in the shift models, and checks
that each FF model is faster than its SS twin. Clock to ``ac_rx_ready`` takes
563.4 ps at SS and 326.7 ps at FF in both modes. The minimum period of
clk_core is 919.9 ps at SS and 548.1 ps at FF in mode func, and 1,540.3 ps
and 926.6 ps in mode shift.

Placement and supply
====================

Signal pins are spread evenly along three edges, alternating between two
layers. The south edge has no pins. The pin-order files
(``build/views/pins/``) list the ports along each edge from its first corner,
and each bus is placed in bit order.

====== ==================================== ====== ======= ==========
edge   ports, from the first corner         pins   layers  pitch
====== ==================================== ====== ======= ==========
west   ``psn_rx_*``, then ``psn_tx_*``,     1,046  M4, M6  0.272 um
       from the south
east   ``ac_tx_*``, then ``ac_rx_*``,       2,106  M4, M6  0.135 um
       from the south
north  ``rst_psn_n``, ``hresetn``, AHB,     138    M5, M7  1.649 um
       ``hclk``, ``clk_core``,
       ``div_sync``, ``rst_core_n``,
       ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``,
       ``rst_ac_n``, from the west
====== ==================================== ====== ======= ==========

The abstract obstructs M1 to M9 over the whole block, so the top routes
nothing across it.

The supply pins are ten VDD and ten VSS straps on M9, 1.6 um wide, running
the height of the block at 21.6 um per net. The top connects its grid to
them. The block's static drop was analysed with its M9 straps as ideal
sources and used 2.78% of the 3% per rail of the requirements, so the top's
grid down to these straps has 0.22% left unless the budget is shared out
again. That figure is an upper bound: the analysis adds each macro's stated
power to the power of its Liberty view, so the macros draw 124.9 mW in it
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
same ``div_sync`` pulse. When ``div_sync`` is sampled high at clk_core edge
*n*, clk_psn rises at edges *n* + 4 + 2\ *k* and clk_ac at edges
*n* + 4 + 4\ *k*, and a neighbour's dividers must follow the same rule
(interface specification, section Divider alignment). ``div_sync`` arrives
with an input delay of 420 ps on clk_core. It is required once before the
first release of ``rst_core_n`` and again after scan test. Later pulses must
keep the phase, because a pulse that moves it by one or three clk_core cycles
lowers PSN ingress until the next core reset (see Known limitations).

The insertion delay inside the block is given in three ways, which measure
different things. All figures below are at SS, from ``make signoff`` in the run
of record Release 1.0 sign-off.

======================================== ========================= ==========================================
figure                                   clk_core, clk_psn, clk_ac method
======================================== ========================= ==========================================
latest clock pin                         324.6, 320.5, 313.8 ps    ``make clock-tree``: propagated clocks,
                                                                   extracted wires, OCV derates taken off,
                                                                   late arrival at every register and memory
                                                                   clock pin. The clk_core figure is a
                                                                   context register file's clock pin
earliest to latest (skew in a domain)    43.2, 25.2, 27.5 ps       ``make clock-tree``, as above
mean at the port registers               303.6, 311.2, 302.1 ps    sign-off clocks check: mean arrival at the
                                                                   registers that ports reach. At each pin
                                                                   it names, its arrival lies between the
                                                                   early and late arrivals of
                                                                   ``make clock-tree`` (293.6 ps against
                                                                   283.0 and 301.6 ps), so it carries no
                                                                   derate either
======================================== ========================= ==========================================

The timing models carry no separate latency figure. Each arc from clk_core
holds the propagated arrival at the register that it starts or ends at,
computed with the 5% OCV derates of the mode's constraints, so the top
balances its tree to the models' ``clk_core`` pin and adds nothing for the
block's own tree.

The four resets are asynchronous and active low, and are synchronized inside
the block, assertion and release alike. What each one clears is given in the
interface specification, section Resets, and its minimum asserted time is
below.

============ ============================== ==================================
reset        clears                         minimum asserted time
============ ============================== ==================================
rst_core_n   core, ports, tables, counters  32 clk_core cycles
rst_psn_n    PSN port logic                 32 clk_core cycles
rst_ac_n     AC port logic                  32 clk_core cycles
hresetn      AHB slave                      4 hclk cycles
============ ============================== ==================================

At power-up ``rst_core_n`` is asserted with clk_core running, and a
``div_sync`` pulse must come at least 8 clk_core cycles before its release.

Test
====

In mode shift ``test_mode`` and ``scan_en`` are 1, and the scan clock
(100 MHz) enters on ``clk_core``. It reaches every flip-flop through the open
clock gates and the hclk mux, so ``hclk`` is not used in test. The 16 chains
run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,410 or 1,411 scan
flip-flops each. ``make scan-sim`` flushes a pattern through every chain of
the routed netlist. Scan shift overwrites the divider phase, so a
``div_sync`` pulse is required after test mode before ``rst_core_n`` is
released, as at power-up (interface specification, section Divider
alignment).

Known limitations
=================

* A ``div_sync`` pulse that moves the divider phase by one or three clk_core
  cycles without a following release of ``rst_core_n`` leaves the buffer's
  slots one cycle off the clk_psn edges, and PSN ingress stays below
  272 Gb/s until the next release (interface specification, section Divider
  alignment). The chip clock controller should send ``div_sync`` before
  releasing ``rst_core_n``.
* A context can outlive a sequence lap only if every one of the 32,759
  numbers beyond its window is lost while it is open (interface
  specification, section Timeout).
* The memories have typical timing views only. Their paths are timed with
  twice the cell derate at SS and FF, and the sign-off command marks them as
  estimates. The power and IR figures of the macros are estimates as well.
* The timing models leave out exceptions given with ``-through`` or ``-to``,
  hold no hold arcs or pulse widths for the reset inputs, and exist at SS and
  FF only.
