==============================
Azha-PWFR integration notes
==============================

The block ``pwfr`` is one flat level, placed on the chip as a hard macro of
221.022 by 275.67 um. ``make views`` writes its hand-off views into
``build/views/`` from the routed layout of release 1.0 (commit ``51a1680``),
and ``make views ECO=eco1`` into ``build/eco1/views/`` from the layout of
release 1.1, the ECO on it. Unless a paragraph says otherwise, the figures
are from release 1.0's layout (113,359 cells) and views, in the run of record
Release 1.0 sign-off, and hold for release 1.1 too.

Release 1.1
===========

Release 1.1 changes the next state of the buffer manager's slot counter, so
that a ``div_sync`` pulse in traffic no longer lowers PSN ingress until the
next release of ``rst_core_n`` (interface specification, section Divider
alignment). It is an ECO on release 1.0's routed layout: 20 cells added
beside the counter, 3 removed, none moved, 38 nets routed again, and nothing
else changed (record ECO 1 stage).

For the chip top only the views change. The abstract (``pwfr.lef``) and the
pin-order files are equal to release 1.0's, which ``make views-check
ECO=eco1`` checks line by line, so the top keeps its floorplan, pin
placement, supply connection and routing. The GDS, netlist, SPEF, DEF,
timing models and SDC are written again from the ECO layout and replace
release 1.0's. The clock tree is release 1.0's, so the insertion delays and
skews of the section Clocks and resets are unchanged (``make clock-tree
ECO=eco1`` gives the same figures at SS, TT and FF). The scan chains keep
their order and lengths. Ports, reset lengths, the ``div_sync`` rule before
the first release of ``rst_core_n`` and after test mode, and the test
procedure are unchanged.

Release 1.2: the 1.25 GHz grade
===============================

The grade is the block for a chip whose PLL runs at 1.25 GHz. ``make views
GRADE=fast`` writes its views into ``build/fast/views/`` from the grade's own
routed layout, under the same file names as release 1.0's, the constraints
included (``pwfr_func.sdc`` holds the grade's clocks). The abstract and the
pin-order files are equal to release 1.0's, which ``make views-check
GRADE=fast`` checks, so the top keeps its floorplan, pin placement, supply
connection at the M9 straps and routing, and swaps the views.

What changes for the chip top:

* clk_core is 799 ps, clk_psn 1,598 ps and clk_ac 3,196 ps, and the timing
  models and SDC are those of the grade's layout, in both modes at SS and FF;
* the ager's tick of 1,024 clk_core cycles is 818.2 ns, so the timeout that
  software writes into an RX entry counts shorter times (interface
  specification, section Clocks);
* the clock tree is built again. Its insertion and skew at SS, TT and FF are
  given in the record Release 1.2 sign-off, against the same targets in
  picoseconds;
* the scan chains are stitched again on the grade's placement, 16 chains of
  1,411 or 1,412 flops, with the same ports;
* the power at full load rises with the clock (specification, section
  Release 1.2);
* below the M9 straps the grid is the grade's own, with M8 at half the
  released pitch and denser M6 over the memories other than the payload
  banks. In release 1.2 the sign-off command did not judge its static drop,
  which the project's own analysis put at about 1.95% of the 3% budget. In
  release 1.3 its IR check gives 2.15% (15.0 mV) on the grade's layout, which
  leaves 0.85% of the budget to the chip grid.

What does not change: the ports, the port budgets of the neighbours, the
reset lengths in cycles, the ``div_sync`` rule, the register map and the
test procedure.

Release 1.3
===========

Release 1.3 changes only the buffer writer's choice of the pair of a
packet's next cell (ECO 2), so that a source that leaves out clk_psn beats
inside a packet costs no later PSN beat (interface specification, section What
each reset does). It comes in two levels, and the chip top takes the one that
matches its PLL.

The ECO level ``pwfr_eco2`` (1.0625 GHz) is an ECO on release 1.1's routed
layout: 6 cells added beside the writer, 4 removed, none moved and 25 nets
routed again (record ECO 2 stage). ``make views ECO=eco2`` writes its views
into ``build/eco2/views/``. As for release 1.1, the abstract and the pin-order
files are equal to release 1.0's (``make views-check ECO=eco2``), the clock
tree and the scan chains are release 1.1's, and the top swaps the GDS,
netlist, SPEF, DEF, timing models and SDC.

The grade ``pwfr_fast`` (1.25 GHz) is built again from synthesis with ECO 2,
in ``build/fast/``. Its views replace release 1.2's under the same names, and
its abstract, pin order and M9 supply straps are again equal to release
1.0's (``make views-check GRADE=fast``). Inside the block pair 0's pointer
memory is turned so that its pins face its logic (record Grade with ECO 2:
global route over pair 0's pointer memory), which the top does not see. The
clock tree and the scan chains are built again, as for release 1.2, and the
sign-off command now judges the grade's static drop (section Placement and
supply).

What does not change at either level: the ports, the port budgets, the reset
lengths, the ``div_sync`` rule, the register map and the test procedure.

Release 1.6
===========

Release 1.6 frees a closing context of the reassembly once nothing of its
pseudowire is in flight, also after packets that are dropped for their header
(specification, section Release 1.6), and builds both grades again from
synthesis, in ``build/std/`` and ``build/fast/`` as release 1.5. The outline,
pins, pin order, supply pins, ports, port budgets and register map are release
1.5's, and the top swaps every view. Packets dropped for their header no
longer keep the engine awake, hold a context or set aside an RX entry that
software writes.

Release 1.5
===========

Release 1.5 holds the eight numbers after the expected one where the
reassembly window crosses 65,535 (specification, section Release 1.5) and
builds both grades again from synthesis, in ``build/std/`` and
``build/fast/`` as release 1.4. The outline, pins, pin order, supply pins,
ports, port budgets and register map are release 1.4's, and the top swaps
every view. A far end that reorders packets within eight places across the
wrap no longer loses frames there.

Release 1.4
===========

Release 1.4 repairs faults of the reassembly, the fragmenter, the buffer
manager and the AHB slave (specification, section Release 1.4) and builds both
grades again from synthesis: ``pwfr_std`` at 1.0625 GHz in ``build/std/``
(``make views GRADE=std``) and ``pwfr_fast`` at 1.25 GHz in ``build/fast/``.
Each keeps release 1.0's outline, pins, pin order and supply pins, and the top
swaps every view, the clock tree and the scan chains being built again.

For the chip top:

* ``ahb_hreadyout`` is high while ``hresetn`` is low, through a gate from
  ``hresetn``. The path from ``hresetn`` to ``ahb_hreadyout`` is timed with
  the AHB ports' budget (2.2 ns less the 1.8 ns output delay), so ``hresetn``
  must rise on an hclk edge, as AHB resets do.
* Sequence numbers follow RFC 4385: 65,535 is followed by 1, and a received
  packet numbered 0 is taken in order. Software should write a sequence
  number from 1 to 65,535 into each TX entry, and the far end's first number
  into each RX entry.
* Reserved bits of table entries read 0, and ``ahb_hwdata`` bits 28 to 30 are
  read by no register.
* ``NUM_BANKS`` must be 4.

What does not change: the ports, the port budgets, the reset lengths, the
``div_sync`` rule, the register map and the test procedure.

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
pwfr_func.sdc      constraints of mode func, resolved on the routed layout
pwfr_shift.sdc     constraints of mode shift, resolved on the routed layout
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
and 926.6 ps in mode shift. The same check reads the constraints of each mode
with the views alone, as described under Constraints.

The views of the ECO level are written by the same rules:
``make views views-check ECO=eco1`` reads the routed database of the flow
variant ``eco1`` and the layout in ``build/eco1/route/``, and writes
``build/eco1/views/``. Its check also compares the abstract and the pin order
with those of release 1.0 in ``build/views/``.

Constraints
===========

The constraints of the repository take their port budgets from the mean
clock arrival at the registers, through a procedure of the sign-off command
that they source from its install. Chip integration has no such file, so
the SDC of each mode in the views is written by the timer (``write_sdc``)
instead. It is written in a session of its own, which reads the mode's
constraints on the routed layout at SS, drivers included, with the tree
built, propagated clocks and the extracted wires, as the sign-off timing
reads them there. The written file sources nothing and calls no command
beyond those of SDC. It is written for a session whose top is ``pwfr``.
Times are in ps and capacitances in fF, the units of the kit's Liberty
files, because the file sets no units of its own. Its first lines are
comments of the writer, which list the SS libraries of that session. The
figures of this section are from ``make views`` and ``make views-check`` on
the release 1.0 layout.

=================== =================================== ===================================
item                mode func                           mode shift
=================== =================================== ===================================
clocks              clk_core (941 ps) on ``clk_core``,  scan_clk (10,000 ps) on
                    hclk (4,000 ps) on ``hclk``         ``clk_core``
generated clocks    clk_psn (edges 1 2 5) and clk_ac    none
                    (edges 1 2 9) of clk_core, on pin
                    ``GCLK`` of the divider gates
                    ``u_clock_reset.u_psn_div.u_cell``,
                    ``u_clock_reset.u_ac_div.u_cell``
uncertainty         as in the repository's constraints  as in the repository's constraints
port delays         1,663 inputs and 1,619 outputs,     1,670 inputs and 1,619 outputs,
                    -min and -max each, on four         -min and -max each, on one
                    reference pins                      reference pin
case analysis       ``test_mode`` 0, ``scan_en`` 0      ``test_mode`` 1, ``scan_en`` 1
exceptions          six, listed below                   none
derates             5% early and late on cells and      as in mode func
                    nets, 10% on the five memories
drivers and loads   ``BUFx4_ASAP7_75t_L`` (pin Y) on    as in mode func
                    every input, 5 fF on every output
=================== =================================== ===================================

Each port delay carries ``-reference_pin``. It counts from its clock's
arrival at the clock pin of one register, the one whose arrival lies
nearest the mean of its clock's registers at SS. A session that times the
block with the view netlist and SPEF therefore takes the budgets from the
block's own tree at every corner. At FF, a session of the flow that read
the same constraints at that corner found the arrival at each of the five
reference pins 0.2 to 0.8 ps from its clock's mean there. The reference pins
are instance names of the routed netlist, so the SDC belongs to the views of
one layout and is written again with them.

=========== ====================================================================== ========================================
clock       reference pin                                                          ports, maximum delay (minimum 0)
=========== ====================================================================== ========================================
clk_psn     ``u_psn_rx.u_gear.data_1[37]$_DFFE_PP_/CLK``                           PSN ports, 750 ps
clk_ac      ``u_ac_rx.u_gear.data_0[635]$_DFFE_PP_/CLK``                           AC ports, 1,880 ps
hclk        ``u_ahb_slave.rdata_q[2]$_DFFE_PP_/CLK``                               AHB ports, 1,800 ps
clk_core    ``u_reassembly.u_context.cam_pw[40][8]$_DFFE_PP_/CLK``                 ``div_sync`` 420 ps, scan ports 282 ps
scan_clk    ``u_buffer_manager.u_reader.u_realigner.partial[181]$_DFFE_PP_/CLK``   every port but ``clk_core``, 3,000 ps
=========== ====================================================================== ========================================

The writer drops the comments of the constraints, so the reasons for the
exceptions and case analysis are given here.

============================================== =====================================================
constraint                                     reason
============================================== =====================================================
``set_max_delay 941 -ignore_clock_latency``    The AHB request and acknowledge pass two-flop
from hclk to clk_core and from clk_core to     synchronizers, and the address, write data and read
hclk, each with ``set_false_path -hold``       data are held until the far side has seen the
                                               handshake. The bound keeps the skew among the held
                                               bits within one clk_core period.
``set_max_delay 941 -ignore_clock_latency``    Each reset input enters only the first stage of its
from ``rst_core_n``, ``rst_psn_n``,            reset synchronizers. The bound keeps the input wire
``rst_ac_n`` and ``hresetn``, with             within one clk_core period of every synchronizer it
``set_false_path -hold``                       reaches.
``test_mode`` 0 (func)                         selects hclk at the clock mux and closes the test
                                               enables of the clock gates
``scan_en`` 0 (func)                           selects the functional data input of every scan flop
``test_mode`` 1 (shift)                        holds the clock gates open and puts clk_core on the
                                               hclk tree at the clock mux
``scan_en`` 1 (shift)                          selects the scan input of every scan flop
============================================== =====================================================

``make views-check`` reads each mode's SDC in a plain OpenSTA session of its
own, with only the view netlist, the view SPEF and 20 Liberty files: the
kit's SS libraries of LVT, RVT and SLVT cells and the five memories'. It
fails on any error or warning while the SDC is read, such as a missing
file, an unknown command or an object that matches nothing. It also fails
on a ``source`` command of any file, on clocks or case analysis that differ
from the repository's constraints, and on a reference pin that is no
register clock pin. The ``source`` test is needed because the sign-off
helper is installed on the build machines, where a plain copy of the
repository's constraints reads without error. Both files pass.

=========================================== =============== ===============
figure of ``make views-check``               mode func       mode shift
=========================================== =============== ===============
clocks, of which generated                  4, 2            1, 0
input and output delay commands             3,326, 3,238    3,340, 3,238
reference pins, on register clock pins      4, 4            1, 1
exceptions                                  6               0
derates                                     12              12
driver and load commands                    1,671, 1,619    1,671, 1,619
errors and warnings while read in OpenSTA   0               0
=========================================== =============== ===============

``make views-check-faults`` spoils the SDC four ways, and each must fail: a
copy of mode func that sources a missing file, one that calls
``at_mean_arrival``, a copy of mode shift whose reference pin names no
instance, and the repository's constraints of mode shift in place of the
view's. Each run of the check takes about a minute, most of it in reading
the libraries and the SPEF.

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
first release of ``rst_core_n`` and again after scan test. In release 1.0
later pulses must keep the phase, because a pulse that moves it by one or
three clk_core cycles lowers PSN ingress until the next core reset. In
release 1.1 such a pulse may come in traffic at any time.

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

* Release 1.0 only: a ``div_sync`` pulse that moves the divider phase by one
  or three clk_core cycles without a following release of ``rst_core_n``
  leaves the buffer's slots one cycle off the clk_psn edges, and PSN ingress
  stays below 272 Gb/s until the next release (interface specification,
  section Divider alignment). With release 1.0 the chip clock controller
  should send ``div_sync`` before releasing ``rst_core_n``.
* Release 1.1 realigns the slots once the buffer writer runs dry, which took
  8 or 9 core cycles in the sustained workload and up to 1,077 cycles with
  back-pressure on both sides. What such a long wait costs was not measured.
* In both releases a gap of one clk_psn cycle in sustained traffic on
  ``psn_rx`` can cost up to six refused PSN beats afterwards (design review,
  finding E9).
* A context can outlive a sequence lap only if every one of the 32,759
  numbers beyond its window is lost while it is open (interface
  specification, section Timeout).
* The memories have typical timing views only. Their paths are timed with
  twice the cell derate at SS and FF, and the sign-off command marks them as
  estimates. The power and IR figures of the macros are estimates as well.
* The timing models leave out exceptions given with ``-through`` or ``-to``,
  hold no hold arcs or pulse widths for the reset inputs, and exist at SS and
  FF only.
