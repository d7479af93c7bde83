=====================
Azha-PWFR release 1.0
=====================

Release 1.0 of ``pwfr``, the pseudowire fragmentation and reassembly engine, is
the commit tagged ``v1.0``. It is delivered to chip integration as a hard macro
of 221.022 by 275.67 um in ASAP7 with 19 SRAM macros, closed at 1.0625 GHz in
modes func and shift at SS and FF. It is the first release.

Contents
========

==================================== ==================================================
part                                 where
==================================== ==================================================
RTL, one module per file             ``rtl/``
memory models for simulation         ``tb/sram/``
testbench, unit testbenches, cases   ``tb/``, ``tests/``
reference model, protocol models     ``model/``
constraints of modes func and shift  ``constraints/``
synthesis, scan, floorplan, grid,    ``flow/``, ``tools/``, ``Makefile``
placement, clock tree, route, ECO
sign-off configuration               ``signoff/``
specification, interface             ``doc/``
specification, integration notes,
design review, protocol models
run records                          ``runs/``
==================================== ==================================================

The hand-off views are not committed. ``make views`` builds them from the
sources into ``build/views/``: the GDS, the LEF abstract, the timing models of
modes func and shift at SS and FF, the routed netlist, the SPEF, the SDC of
each mode and the pin-order files. The integration notes describe each view,
how it was written and what it leaves out.

Sign-off
========

Release 1.0 is signed off by ``make signoff`` from a clean checkout of
``v1.0``. It builds the layout from synthesis to GDS, runs the sign-off
command with its release bars (``--release``), and then the project's own
checks of the targets that the command does not measure, each with its
spoiled inputs. It fails unless the command ends SIGNOFF PASS and every own
check passes. At a release the idle-gate testbench no longer counts for
coverage and mutants, so those figures come from the top-level testbench
alone. A trial of the release bars found one mutant that only the idle-gate
testbench caught, and the idle run now checks that the receive ports sleep
(record Mutant survivors, section Release bars). No item is open in the
sign-off command, so there is no pending list.

The figures below are from the run Release 1.0 sign-off, whose record is
kept with the other runs.

======================================= ==============================================
figure                                  result
======================================= ==============================================
sign-off command                        SIGNOFF PASS with ``--release``
setup, worst over modes and corners     +30.2 ps (func, SS)
hold, worst over modes and corners      +12.0 ps (FF)
PSN ingress and egress                  272.05 Gb/s, worst of four core release phases
first-beat latency                      24 clk_core cycles
static IR drop                          2.78% (19.5 mV), an upper bound
power at TT, workload                   169.9 mW, of which macros 124.9 mW
idle-power ratio, standard cells at TT  1.2% (0.713 of 60.219 mW)
clock insertion, latest pin at SS       324.6 ps clk_core, 320.5 ps clk_psn,
                                        313.8 ps clk_ac
skew at SS, in a domain and at          43.2, 25.2, 27.5 ps; 38.3 ps (clk_psn),
crossing registers                      28.9 ps (clk_ac)
cells, utilization, die                 113,359 cells; 54.56%; 60,929 um2
SLVT share                              1.12%
scan                                    16 chains of 1,410 or 1,411 flip-flops
coverage, top-level testbench           99.6% of lines, 99.7% of branches
mutants, top-level testbench            30 of 30 and 20 of 20
======================================= ==============================================

Known limitations
=================

* A ``div_sync`` pulse that moves the divider phase by one or three clk_core
  cycles without a later release of ``rst_core_n`` lowers PSN ingress below
  272 Gb/s (270.46 Gb/s in a trial run that is not part of the testbench)
  until the next release. The chip clock controller must send ``div_sync``
  before it releases ``rst_core_n`` (interface specification, section
  Divider alignment).
* A context can outlive a sequence lap only if every one of the 32,759
  numbers beyond its window is lost while it is open (interface
  specification, section Timeout). The protocol model's lap configuration
  runs without expiries and without lost far packets.
* The timing models leave out the exceptions given with ``-through`` or
  ``-to``, hold no hold arcs and no minimum pulse widths for the reset
  inputs, and exist at SS and FF only.
* The memories have typical timing views only. Their paths are timed with
  twice the cell derate at SS and FF, and their timing, power and IR figures
  are estimates.
* The block has about 113,000 cells, twice the requirements' estimate of
  50,000 placed cells, as derived in the specification, section Size.
* Notes 15 to 17 of the bench run ``ahb_resets`` rely on the core reset's
  timing in this design, and note 11 of ``reorder`` on the writer's and
  ager's timing. Both must be checked again after a change in those units.
