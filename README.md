# Azha-PWFR

Azha-PWFR is the pseudowire fragmentation and reassembly engine of a provider-edge
router ASIC, one of eight engines on the chip. Frames from the traffic manager (AC side,
east) are split at each pseudowire's fragment size and sent to the packet processor (PSN
side, west) with the Ethernet pseudowire control word. Packets from the packet processor
are checked, reordered within a window of eight and joined into frames for the traffic
manager. The block is one flat level, `pwfr`, in ASAP7 at 1.0625 GHz with 19 SRAM macros
and a 256-bit core datapath that carries one beat per cycle in each direction.

![routed layout: memories in columns on the south and west, TX tables at the north-east, cells around them](doc/layout.png)

## Targets and results

The figures below are from `make signoff` run as one command in a clean checkout of commit
`ad195f2` (RTL frozen at `e77cd66`), which rebuilt the layout and ended SIGNOFF PASS
([runs/clean-checkout-signoff.rst](runs/clean-checkout-signoff.rst)), except where the last
column names another source. The same run's own checks all passed except the scan fault
injection, which could not spoil this layout's netlist and was mended in `978918f`. The picture
is drawn by `make picture` from the same layout.

| target | requirement | measured | from |
|---|---|---|---|
| PSN ingress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| PSN egress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| first-beat latency | at most 26 core cycles | 24 cycles | bench `+test=latency` |
| setup, both modes | no negative slack at SS, TT, FF | +44.2 ps worst (func, SS) | sign-off slack |
| hold, both modes | no negative slack at SS, TT, FF | +10.4 ps worst (FF) | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| insertion delay | clk_core 350 ps, divided clocks 420 ps | 339.2, 332.1, 339.3 ps at SS | `make clock-tree` (no derates) |
| skew within a domain | 80 ps | 46.5, 26.5, 38.2 ps at SS | `make clock-tree` |
| skew at crossing registers | 80 ps | 31.3 ps (clk_psn), 38.9 ps (clk_ac) at SS | `make clock-tree` |
| idle power | at most 15% of full load, standard cells at TT | 1.2% (0.718 of 60.121 mW) | `make idle-power` |
| SLVT share | at most 25% of cells | 1.04% (1,167 of 112,049) | `make layout-targets` |
| utilization, outline | 54%, 1.25 tall to 1 wide | 54.41%; core 218.862 x 273.510 um (1.2497) | `make layout-targets` |
| scan | 16 chains within 5% | 1,403 to 1,404 flops, 0.07% apart; shift passes | `make layout-targets`, `make scan-sim` |
| static IR drop | 3% per rail | 2.80% (19.6 mV) | sign-off ir |
| power | none | 174.9 mW at TT, macros 125.7 mW | sign-off power |
| DRC, LVS, routing | clean | clean; 0 router violations | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.6% lines, 99.7% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 caught | 29 of 30, 20 of 20 | sign-off mutants |
| gate-level simulation | bench on both netlists from random starts | 24 of 24 | sign-off gatesim |
| no unknown control output after reset | four-state simulation | 0 errors on the routed netlist | `make xcheck` |
| hand-off views | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC, pin order | written; 54 ports (3,290 bits) agree in all | `make views-check`, on the layout of `d5f8e83` |
| size | about 50,000 placed cells | 112,049 routed | flow |

## Status

What is closed and what is open, as of the commit that last changed this file:

- Closed: the RTL of every unit at full size with 19 macros and idle gates, frozen at
  `e77cd66`; the specification, interface specification, integration notes and design
  review table; the Murphi protocol models; the reference model and the self-checking bench
  with twelve runs; scan with 16 chains; the clock trees, route, routed ECO and GDS with
  both modes closed at every corner; `make signoff` from a clean checkout, whose sign-off
  run ended SIGNOFF PASS; the project's own checks of the targets that the sign-off command
  does not measure, each with spoiled inputs that fail; the hand-off views (`make views`);
  coverage and mutants in CI. A second `make signoff` from a clean checkout of `9772a83`
  passed as a whole (exit 0, SIGNOFF PASS with the record check).
- Open: Mutant 14 (`core_rst_q` holding
  itself) survives without a test, for the reason in
  [runs/mutant-survivors.rst](runs/mutant-survivors.rst). The protocol-model holes M1 and M2
  of the design review table have no fix in the RTL and no bench run; M1 is held by a limit
  on the timeout in the interface specification. The throughput depends on the core
  reset's phase to the divided clocks (a release one or three core cycles later than the
  bench's gives 268.54 Gb/s). The cell count is about twice the plan's estimate. No open
  item of the sign-off command is known, so `signoff/pending` is absent.
- Not applicable: flat timing across a hierarchy, since the block is one flat level.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks, then the flow through placement with its own checks
(constraints that match nothing, the floorplan check and its spoiled inputs, the
equivalence check of the placed netlist with the RTL) and the sign-off command's early
checks on the placed layout.

| target | what it does |
|---|---|
| `make synth` | synthesis of `rtl/*.v` to `build/synth/pwfr.v` |
| `make floorplan`, `make place` | floorplan and placement, with a database after each stage |
| `make cts`, `make global-route`, `make route` | clock tree, global route, detailed route with the routed ECO, fill and GDS in `build/route/` |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check-floorplan` | floorplan, pin, macro, scan and layer targets on the placed design |
| `make layout-targets`, `make clock-tree` | Vt mix, outline, utilization, chains; insertion and skew at SS, TT and FF |
| `make scan-sim`, `make xcheck`, `make idle-power` | scan shift, four-state simulation, idle-power ratio |
| `make signoff` | everything above from a clean checkout to GDS, the whole sign-off run and the own checks with their spoiled inputs; fails unless all pass (`SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`) |
| `make views`, `make views-check` | hand-off views in `build/views/`, and their ports, clock arcs and corners compared |
| `make picture` | `doc/layout.png` from the routed layout |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

Each stage is redone when the content of its inputs or its flow command line changes, not
their dates. The thread count is part of that command line (`THREADS`, 8 by default).

## Required tools

- `signoff`, the sign-off command, which judges the design; only its SIGNOFF PASS is a
  sign-off.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and
  KLayout.
- The team's synthesis, place-and-route, simulation and equivalence tools. Everything that
  names them is in [tools/](tools/README.rst), which lists their versions and the step each
  one runs.

## Documents

- [Specification](doc/specification.rst): units, pipeline, memories, clocking, resets,
  floorplan and power grid, with the main sizes derived.
- [Interface specification](doc/interface.rst): ports, frame formats, reassembly rules,
  registers, tables, counters and resets, as seen from outside.
- [Design review](doc/design_review.rst): findings, fixes and the tests that cover them.
- [Protocol models](doc/protocol_models.rst): the Murphi models and their results.
- [Integration notes](doc/integration.rst): the hand-off views, pins, supply, clocks and
  test for the chip top.
- [Runs](runs/): the table of layout runs and a record of each run that decided something.
