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

Release 1.0 is the commit tagged `v1.0`. Every figure below is from the run Release 1.0
sign-off ([runs/release-1.0.rst](runs/release-1.0.rst)): the sign-off command with its
release bars and the project's own checks, on the layout that `make route` builds from the
release's sources. `make signoff` from a clean checkout of `v1.0` repeats that run, and
its record check holds the figures to `runs/signoff.csv`. The last column names the check
that gave each figure. The picture is drawn by `make picture` from the same layout.

| target | requirement | measured | from |
|---|---|---|---|
| PSN ingress rate | at least 272 Gb/s | 272.05 Gb/s, worst of four core release phases | bench `+test=workload` |
| PSN egress rate | at least 272 Gb/s | 272.05 Gb/s, worst of four core release phases | bench `+test=workload` |
| first-beat latency | at most 26 core cycles | 24 cycles, worst over release and clk_ac phases | bench `+test=latency` |
| setup, both modes | no negative slack at SS, TT, FF | +30.2 ps worst (func, SS) | sign-off slack |
| hold, both modes | no negative slack at SS, TT, FF | +12.0 ps worst (FF) | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| insertion delay | clk_core 350 ps, divided clocks 420 ps | latest pin 324.6, 320.5, 313.8 ps at SS | `make clock-tree` (no derates; other measures in the integration notes) |
| skew within a domain | 80 ps | 43.2, 25.2, 27.5 ps at SS | `make clock-tree` |
| skew at crossing registers | 80 ps | 38.3 ps (clk_psn), 28.9 ps (clk_ac) at SS | `make clock-tree` |
| idle power | at most 15% of full load, standard cells at TT | 1.2% (0.713 of 60.219 mW) | `make idle-power` |
| SLVT share | at most 25% of cells | 1.12% (1,273 of 113,359) | `make layout-targets` |
| utilization, outline | 54%, 1.25 tall to 1 wide | 54.56%; core 218.862 x 273.510 um (1.2497) | `make layout-targets` |
| die area | at most 61,400 um2 | 60,929 um2 | sign-off goals |
| scan | 16 chains within 5% | 1,410 to 1,411 flops, 0.07% apart; shift passes | `make layout-targets`, `make scan-sim` |
| static IR drop | 3% per rail | 2.78% (19.5 mV), an upper bound (integration notes) | sign-off ir |
| power | none | 169.9 mW at TT, macros 124.9 mW | sign-off power |
| DRC, LVS, routing | clean | clean; 0 router violations | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.6% lines, 99.7% branches, top-level bench alone | sign-off coverage |
| mutants | 26 of 30, 14 of 20 caught | 30 of 30, 20 of 20 | sign-off mutants |
| gate-level simulation | bench on both netlists from random starts | 24 of 24 | sign-off gatesim |
| no unknown control output after reset | four-state simulation | 0 errors on the RTL and the routed netlist | `make xcheck` |
| hand-off views | GDS, LEF, SS and FF Liberty of both modes, netlist, SPEF, SDC, pin order | written; 54 ports (3,290 bits) agree in all | `make views-check` |
| size | about 50,000 placed cells | 113,359 routed | flow |

## Status

Release 1.0 (`v1.0`, commit `51a1680`) is signed off: `make signoff` from a clean checkout
of it ran the sign-off command with `--release`, which ended SIGNOFF PASS on 29 checks, and
every own check passed and every spoiled input failed, with nothing on a pending list
([runs/release-1.0.rst](runs/release-1.0.rst), section Clean checkout of v1.0). The commits
after the tag add only that record. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) list what the release contains and its
known limitations.

- Closed: the RTL of every unit at full size with 19 macros and idle gates, frozen at
  `e77cd66` and changed since only for the design review's findings F1 to F3; the
  specification, interface specification, integration notes and design review; the Murphi
  protocol models; the reference model and the self-checking bench with twelve runs, which
  catches every drawn mutant; scan with 16 chains; the clock trees, route, routed ECO and
  GDS on the frozen outline, with both modes closed at every corner; the project's own
  checks of the targets that the sign-off command does not measure, each with spoiled
  inputs that fail; the hand-off views with timing models of both modes at SS and FF.
- Open, as known limitations of 1.0: a `div_sync` that moves the divider phase by one or
  three core cycles without a core reset lowers PSN ingress below 272 Gb/s until the next
  release of `rst_core_n` (interface specification, section Divider alignment). A context
  can still outlive a sequence lap if every one of the 32,759 numbers beyond its window is
  lost while it is open (interface specification, section Timeout). The cell count is
  about twice the requirements' estimate of 50,000. The timing models leave out the
  exceptions given with `-through` or `-to`, and there is none at TT. Notes 15 to 17 of
  the ahb_resets run depend on the core reset's timing and reorder note 11 on the writer's
  and ager's, so both must be rechecked after a change there.
- Not applicable: flat timing across a hierarchy, since the block is one flat level.

## Required tools

- `signoff`, the sign-off command, which judges the design; only its SIGNOFF PASS is a
  sign-off.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and
  KLayout.
- The team's synthesis, place-and-route, simulation and equivalence tools. Everything that
  names them is in [tools/](tools/README.rst), which lists their versions and the step each
  one runs.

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
| `make signoff` | everything above from a clean checkout to GDS, the whole sign-off run with the release bars and the own checks with their spoiled inputs; fails unless all pass (`SIGNOFF_ARGS="--release --record"` also writes the run's figures to `runs/signoff.csv`) |
| `make views`, `make views-check` | hand-off views in `build/views/` (another flow variant's with `VIEW_VARIANT`), their ports, clock arcs and corners compared, and each mode's SDC read in OpenSTA with the views alone |
| `make picture` | `doc/layout.png` from the routed layout |
| `make maps` | placement density, estimated routing demand and each unit's registers of the routed layout |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

Each stage is redone when the content of its inputs or its flow command line changes, not
their dates. The thread count is part of that command line (`THREADS`, 8 by default).

## Documents

- [Specification](doc/specification.rst): units, pipeline, memories, clocking, resets,
  floorplan and power grid, with the main sizes derived.
- [Interface specification](doc/interface.rst): ports, frame formats, reassembly rules,
  registers, tables, counters and resets, as seen from outside.
- [Design review](doc/design_review.rst): findings, fixes and the tests that cover them.
- [Protocol models](doc/protocol_models.rst): the Murphi models and their results.
- [Integration notes](doc/integration.rst): the hand-off views, pins, supply, clocks and
  test for the chip top.
- [Release notes](doc/release_notes.rst): what release 1.0 contains, how it was signed off,
  and its known limitations.
- [Runs](runs/): the table of layout runs and a record of each run that decided something.
