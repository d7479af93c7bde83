# Azha-PWFR

Azha-PWFR is the pseudowire fragmentation and reassembly engine of a provider-edge
router ASIC, one of eight engines on the chip. Frames from the traffic manager (AC side,
east) are split at each pseudowire's fragment size and sent to the packet processor (PSN
side, west) with the Ethernet pseudowire control word. Packets from the packet processor
are checked, reordered within a window of eight and joined into frames for the traffic
manager. The block is one flat level, `pwfr`, in ASAP7 at 1.0625 GHz with 19 SRAM macros
and a 256-bit core datapath that carries one beat per cycle in each direction.

![placed layout](doc/layout.png)

## Targets and results

The layout of commit `f7e7431` (RTL of `390d21c`) has been routed and merged into a GDS with
the flow's first back-end settings (records in [runs/first-route.rst](runs/first-route.rst)
and [runs/clock-tree.rst](runs/clock-tree.rst)). The sign-off command's slack, electrical,
placement and routing checks were run on it alone (`--only`); the whole sign-off run has
not been made, so nothing below is signed off. Rates and latency come from the bench check.

| target | requirement | measured | from |
|---|---|---|---|
| PSN ingress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| PSN egress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| first-beat latency | at most 26 core cycles | 24 cycles | bench `+test=latency` |
| setup, mode func | no negative slack at SS | +45.7 ps worst (all clocks) | sign-off slack, routed |
| hold, mode func | no negative slack at SS and FF | +26.8 ps at SS, +6.1 ps at FF | sign-off slack, routed |
| hold, mode shift | no negative slack | -63.1 ps (SS), -48.4 ps (TT), -42.2 ps (FF), reset inputs into their synchronizers | sign-off slack, routed |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical, routed |
| routing | no open, short or rule marker | met, 0 router violations | sign-off routing, routed |
| insertion delay | clk_core 350 ps, divided clocks 420 ps | 364, 359, 354 ps at SS | flow's clock report, routed |
| skew within a domain | 80 ps | 81.4, 60.8, 62.4 ps at SS | flow's clock report, routed |
| utilization, outline | 54%, 1.25 tall to 1 wide | 54.0% planned, 51.0% routed; core 225.2 x 281.6 um | floorplan check |
| scan | 16 chains within 5% | 16 chains of 1,457 to 1,458 flops | floorplan check |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | synthesis settings |
| size | about 50,000 placed cells | 107,755 routed, 86,604 synthesized | flow |
| static IR drop | 3% per rail | not run | |
| idle power | at most 15% of full load | not measured | |
| equivalence | netlist equal to RTL | placed netlist proved | `make equivalence` |
| mutants | 26 of 30, 14 of 20 caught | 27 of 30, 18 of 20 | sign-off mutant check |
| early sign-off | constraints and taps | all run checks pass | `make early` |

## Status

The design is not signed off. What is closed and what is open, as of the commit that last
changed this file:

- Closed: the RTL of every unit at full size with 19 macros; the specification, interface
  specification and design review table; the two Murphi protocol models (`make model`);
  the reference model and the self-checking bench, whose eleven runs pass on the RTL; the
  mutant bars; the constraints for both modes; the flow through placement with scan
  stitching, the floorplan check, the equivalence check and the sign-off command's early
  checks, all in CI; a first clock tree, route and GDS.
- Open: the whole `signoff run` in both modes (only slack, electrical, placement and routing
  were run on the routed layout), with hold in mode shift from the reset inputs into
  their synchronizers; clk_core insertion (364 ps against 350) and spread (81.4 ps against
  80); the idle gates near the root of the three synchronous trees, which are not built,
  so the idle-power target is open; IR drop, DRC, LVS, coverage, gate-level simulation,
  and the scan shift and four-state simulations, none run yet; the placed cell count,
  about twice the plan's estimate; the two holes found by the protocol models and the
  other open rows of the design review table. The open-item list `signoff/pending` is
  empty because CI runs no check that fails.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design and bench
checks, then the flow through placement with its own checks (constraints that match
nothing, the floorplan check and its spoiled inputs, the equivalence check of the placed
netlist with the RTL) and the sign-off command's early checks on the placed layout.

| target | what it does |
|---|---|
| `make synth` | synthesis of `rtl/*.v` to `build/synth/pwfr.v` |
| `make floorplan`, `make place` | floorplan and placement, with a database after each stage |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check-floorplan` | floorplan, pin, macro, scan and layer targets on the placed design |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

Each stage is redone when the content of its inputs changes, not their dates.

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
- [Runs](runs/): the table of layout runs and a record of each run that decided something.
