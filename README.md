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

Figures from the sign-off command's bench check and from the placement of commit
`390d21c` (record in [runs/context-lookup.rst](runs/context-lookup.rst)). Timing is at
the slow corner after placement, with ideal clocks and no hold repair; the layout is not
routed yet, so no figure below is signed off.

| target | requirement | measured | from |
|---|---|---|---|
| PSN ingress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| PSN egress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| first-beat latency | at most 26 core cycles | 24 cycles | bench `+test=latency` |
| clk_core setup, 941 ps | no negative slack | -18.6 ps (within 5% at placement) | placement |
| clk_psn, clk_ac, hclk setup | no negative slack | +6.4, +175.6, +1,659.9 ps | placement |
| hold at the fast corner | no negative slack | +1.3 ps before repair | placement |
| utilization, outline | 54%, 1.25 tall to 1 wide | 54.0% planned, 50.3% placed; core 225.2 x 281.6 um | floorplan check |
| scan | 16 chains within 5% | 16 chains of 1,457 to 1,458 flops | floorplan check |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | synthesis settings |
| size | about 50,000 placed cells | 99,362 placed, 86,604 synthesized | placement |
| insertion delay, skew | 350/420 ps, 80 ps | not built | |
| static IR drop | 3% per rail | not run | |
| idle power | at most 15% of full load | not measured | |
| equivalence | placed netlist equal to RTL | proved | `make equivalence` |
| mutants | 26 of 30, 14 of 20 caught | 24 of 30, 18 of 20 | sign-off mutant check |
| early sign-off | constraints and taps | SIGNOFF PARTIAL, all run checks pass | `make early` |

## Status

The design is not signed off. What is closed and what is open:

- Closed: the RTL of every unit at full size with 19 macros; the specification, interface
  specification and design review table; the two Murphi protocol models (`make model`);
  the reference model and the self-checking bench, whose eleven runs pass on the RTL; the
  constraints for both modes; the flow through placement with scan stitching, the floorplan
  check, the equivalence check and the sign-off command's early checks, all in CI.
- Open: clock tree synthesis, routing, GDS and the whole `signoff run` in both modes; the
  idle gates near the root of the three synchronous trees (not built, so the idle-power
  target is open); the clock-tree, IR-drop and idle-power measurements; the placed cell
  count, about twice the plan's estimate; the two protocol holes found by the models and
  the other open rows of the design review table; coverage, gate-level simulation and the
  scan shift and four-state simulations. Items that the bench or the sign-off command
  report are listed in `tb/pending` and `signoff/pending`.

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
