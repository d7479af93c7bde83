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

The figures below are from the routed layout of commit `751c5b8` (RTL of `2a3484a`, built by
`make route`) and from the whole sign-off runs on it ([runs/second-whole-signoff.rst](runs/second-whole-signoff.rst),
[runs/third-whole-signoff.rst](runs/third-whole-signoff.rst)), except where the last
column names another source. The second run failed only the gate-level simulation, on a
bench fault fixed in `5ff70c5`; the third, with that bench, ended SIGNOFF PASS.
Commit `e77cd66` then changed the AHB slave, after the four-state simulation had failed on
this layout; a layout built from it passes that simulation, but has not had a whole
sign-off run yet, so the design is not signed off.

| target | requirement | measured | from |
|---|---|---|---|
| PSN ingress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| PSN egress rate | at least 272 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| first-beat latency | at most 26 core cycles | 24 cycles | bench `+test=latency` |
| setup, both modes | no negative slack at SS, TT, FF | +32.3 ps worst (func, SS) | sign-off slack |
| hold, both modes | no negative slack at SS, TT, FF | +11.8 ps worst | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| insertion delay | clk_core 350 ps, divided clocks 420 ps | 326.3, 314.7, 316.1 ps at SS | `make clock-tree` (no derates) |
| skew within a domain | 80 ps | 42.6, 30.1, 31.5 ps at SS | `make clock-tree` |
| skew at crossing registers | 80 ps | 36.9 ps (clk_psn), 29.5 ps (clk_ac) at SS | `make clock-tree` |
| idle power | at most 15% of full load, standard cells at TT | 1.2% (0.70 of 59.90 mW) | `make idle-power` |
| SLVT share | at most 25% of cells | 1.1% (1,207 of 111,196) | `make layout-targets` |
| utilization, outline | 54%, 1.25 tall to 1 wide | 54.2%; core 218.9 x 273.5 um (1.249) | `make layout-targets` |
| scan | 16 chains within 5% | 1,403 to 1,404 flops, 0.07% apart; shift passes | `make layout-targets`, `make scan-sim` |
| static IR drop | 3% per rail | 2.80% (19.6 mV) | sign-off ir |
| DRC, LVS, routing | clean | clean; 0 router violations | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.6% lines, 99.7% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 caught | 27 of 30, 18 of 20 | sign-off mutants |
| gate-level simulation | bench on both netlists from random starts | 24 of 24 | sign-off gatesim, third run |
| no unknown control output after reset | four-state simulation | fails on `751c5b8` (`ahb_hreadyout`); 0 errors on the RTL and a routed netlist of `e77cd66` | `make xcheck` |
| size | about 50,000 placed cells | 111,196 routed | flow |

## Status

The design is not signed off. What is closed and what is open, as of the commit that last
changed this file:

- Closed: the RTL of every unit at full size with 19 macros, now with idle gates on the
  three synchronous trees; the specification, interface specification and design review
  table; the Murphi protocol models; the reference model and the self-checking bench with
  twelve runs; scan with 16 chains; the clock trees, route, routed ECO and GDS with both
  modes closed at every corner; the whole sign-off run on that layout, which ended SIGNOFF
  PASS with the bench of `5ff70c5`; the project's own
  checks of the targets that the sign-off command does not measure (`make signoff` runs
  them all); coverage and mutants in CI.
- Open: the whole sign-off run on a layout of the current RTL. The AHB slave change of
  `e77cd66` (it now clears its handshake after three reset cycles with no transfer, which
  the four-state simulation called for) came after the runs above. Its layout (`make route` at `d5f8e83`,
  112,049 cells, 54.4%) passed the sign-off command's slack and electrical checks in both
  modes at every corner (+44.2 ps setup, +10.4 ps hold), its function checks, the
  four-state and scan shift simulations, the layout targets and CI, but has had no whole
  sign-off run. With it the RTL freeze is not recorded yet, and `make signoff` has not yet been run as one command
  from a clean checkout (its parts were run one by one). Also open: five mutant survivors
  (listed in the second run's record), the protocol-model holes M1 and M2, which have no
  bench run, the throughput's dependence on the core reset's phase to the divided clocks (a
  release one or three core cycles later than the bench's gives 268.54 Gb/s), and the cell
  count, about twice the plan's estimate. No open item of the sign-off command or of the
  project's own checks is known on the current RTL, so `signoff/pending` is empty and
  absent.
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
- [Runs](runs/): the table of layout runs and a record of each run that decided something.
