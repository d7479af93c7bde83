# Azha-PWFR

Azha-PWFR is the pseudowire fragmentation and reassembly engine of a provider-edge
router ASIC, one of eight engines on the chip. Frames from the traffic manager (AC side,
east) are split at each pseudowire's fragment size and sent to the packet processor (PSN
side, west) with the Ethernet pseudowire control word. Packets from the packet processor
are checked, reordered within a window of eight and joined into frames for the traffic
manager. The block is one flat level, `pwfr`, in ASAP7 with 19 SRAM macros and a 256-bit
core datapath that carries one beat per cycle in each direction. Release 1.6 frees a
closing reassembly context once nothing of its pseudowire is in flight, also after packets
dropped for their header, and builds the block again from synthesis at two grades in the
same outline and pins: `pwfr_std` at 1.0625 GHz and `pwfr_fast` at 1.25 GHz.

![routed layout of release 1.6 at 1.0625 GHz: memories in columns on the south and west, TX tables at the north-east, cells around them](doc/layout.png)

The picture is the routed layout of release 1.6's 1.0625 GHz grade, drawn by `make picture
GRADE=std` at `42e06e3`. The 1.25 GHz grade's is [runs/fast-layout.png](runs/fast-layout.png).

## Releases

Each release is named by its commit; a tag, where a clone has one, marks the same commit.

| release | commit | content |
|---|---|---|
| 1.0 | `51a1680` (tag `v1.0`) | the first release |
| 1.1 | `6d22ef2` | ECO 1: after a `div_sync` move in traffic the buffer slots realign, so PSN ingress keeps 272 Gb/s; a functional ECO on the routed 1.0 layout, with the same pins, abstract and clock tree |
| 1.2 | `8b5ee3b` | the 1.25 GHz grade (`GRADE=fast`): release 1.1's function implemented again at 799 ps in release 1.0's outline, pins and supply pins, with its own grid below M9; not signed off |
| 1.3 | `0610a42` | ECO 2: after a `psn_rx` gap the buffer writer keeps the next cell in the stashed beat's pair (design review, E9); an ECO on release 1.1's routed layout (`ECO=eco2`) and the grade built again with it; records written, not signed off as a release |
| 1.4 | `6c48485` | twelve repairs of the reassembly, the fragmenter, the buffer manager and the AHB slave (specification, section Release 1.4), with both grades built again from synthesis: `GRADE=std` at 1.0625 GHz with release 1.0's flow and constraints, `GRADE=fast` at 1.25 GHz; signed off at both grades |
| 1.5 | `5387c87` | the reassembly window counts the numbers in use, so it holds eight numbers where it crosses 65,535 (specification, section Release 1.5), with both grades built again from synthesis; signed off at both grades by `make signoff` from a clean checkout (sources and layouts those of `f670f8d`, with the 1.25 GHz grade's record renewed) |
| 1.6 | `a2244c9` | a closing reassembly context is freed once nothing of its pseudowire is in flight, also after packets dropped for their header (specification, section Release 1.6), with both grades built again from synthesis; signed off at both grades by `make signoff` from clean checkouts of `a2244c9` (1.25 GHz) and of `cbc2b16` (1.0625 GHz, the same sources and layout) |

Release 1.6 is built by `make route GRADE=std` and `make route GRADE=fast`. The RTL and
testbench of releases 1.0 and 1.1 stay as they are in `rtl/`, `tb/` and `eco/`, and every
later release is patches applied to a copy: ECO 1's and ECO 2's in `eco/`, the repairs of
releases 1.4 to 1.6 in `repair/`, the grade's own in `grade/`. `RELEASE=1.5` and
`RELEASE=1.4` leave the later releases' patches out, so `make route GRADE=std RELEASE=1.5
BUILD=build/release-1.5` builds release 1.5's layout (to its release run's DEF); the
sign-off configurations read `build/`, so releases 1.4 and 1.5 are signed off at their own
commits. `make route` still builds release 1.0. The ECO
stages of releases 1.1 and 1.3 (`flow/eco*_edit.tcl`, `flow/eco*_finish.tcl`,
`scripts/eco_cone.py`, `scripts/eco_select.py`, `signoff/pwfr_eco1.toml`,
`signoff/pwfr_eco2.toml`) stay in the tree, and neither CI nor `make signoff` runs them;
they run at `0610a42` with `make route ECO=eco1` and `make route ECO=eco2`. Release 1.2's
grade is built from its own commit.

## Targets and results

Both columns are release 1.6's, on the layouts that `make route GRADE=std` and `make route
GRADE=fast` build. The sign-off command's figures and the own checks' figures are from `make
signoff` on clean checkouts of `cbc2b16` at 1.0625 GHz and of `a2244c9` at 1.25 GHz
(SIGNOFF PASS on 29 checks at each, [runs/release-1.6.rst](runs/release-1.6.rst), sections Release run of the
1.0625 GHz grade and Release run of the 1.25 GHz grade). The bench figures, coverage and
mutants are from the sign-off command's checks of the patched copies, and the unit
testbenches' results from `make unit-benches` and `make chain-order` (same record, section
Case). The grade has its own targets in `signoff/pwfr_fast.limits.toml`. The figures of
releases 1.0 to 1.5 are in their records ([runs/release-1.0.rst](runs/release-1.0.rst) to
[runs/release-1.5.rst](runs/release-1.5.rst)) and in the README at their commits.

| target | requirement | 1.0625 GHz (`pwfr_std`) | 1.25 GHz (`pwfr_fast`) | from |
|---|---|---|---|---|
| clocks | clk_core 941 ps (grade 799 ps), clk_psn and clk_ac 2 and 4 times | met at SS, TT, FF | met at SS, TT, FF | sign-off slack |
| PSN ingress rate | at least 272 Gb/s (grade 320) | 272.05 Gb/s | 320.40 Gb/s | bench `+test=workload` |
| PSN egress rate | at least 272 Gb/s (grade 320) | 272.05 Gb/s | 320.40 Gb/s | bench `+test=workload` |
| PSN beats refused across moves, after gaps | none (releases 1.1 and 1.3) | 0 and 0 | 0 and 0 | bench `+test=workload` |
| repair cases | each fails on release 1.3's RTL and passes | 13 system cases pass (latency, resets and corners runs); unit cases pass | the same | bench, `make unit-benches`, `make chain-order` |
| window across 65,535 | eight numbers after the expected one (release 1.5) | `window_wrap` passes; release 1.4's RTL fails it | the same | bench `+test=latency`, `+test=window_wrap` |
| closing after drops at step 1 | a context closes, the engine sleeps and the written RX entry applies (release 1.6) | `closing_drop` passes; release 1.5's RTL fails it | the same | bench `+test=latency`, `+test=closing_drop` |
| first-beat latency | at most 26 core cycles | 24 cycles | 24 cycles | bench `+test=latency` |
| setup, both modes | no negative slack at SS, TT, FF | +35.6 ps worst (func, SS) | +27.4 ps worst (func, SS) | sign-off slack |
| hold, both modes | no negative slack at SS, TT, FF | +10.3 ps worst | +10.6 ps worst | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off electrical |
| insertion delay | clk_core 350 ps, divided clocks 420 ps | latest pin 320.9, 310.4, 312.4 ps at SS | latest pin 316.2, 302.5, 307.6 ps at SS | `make clock-tree` |
| skew within a domain | 80 ps | 44.6, 23.5, 32.2 ps at SS | 44.9, 22.8, 28.5 ps at SS | `make clock-tree` |
| skew at crossing registers | 80 ps | 28.4 ps (clk_psn), -34.2 ps (clk_ac, launch minus capture) at SS | 34.8 ps (clk_psn), 28.7 ps (clk_ac) at SS | `make clock-tree` |
| idle power | at most 15% of full load, standard cells at TT | 1.2% (0.746 of 60.608 mW) | 1.3% (0.918 of 71.352 mW) | `make idle-power` |
| SLVT share | at most 25% of cells (grade 10%) | 1.16% (1,338 of 115,782) | 9.50% (11,077 of 116,591), limit 10% | `make layout-targets` |
| utilization, outline | 54%, 1.25 tall to 1 wide | 55.00%; core 218.862 x 273.510 um (1.2497) | 54.79%; the same outline | `make layout-targets` |
| die area | at most 61,400 um2 | 60,929 um2 | 60,929 um2 | sign-off goals |
| abstract, pins, pin order | equal to release 1.0's | equal | equal | `make views-check` |
| scan | 16 chains within 5% | 1,420 to 1,421 flops; 2,842 shifts pass | 1,420 to 1,421 flops; 2,842 shifts pass | `make layout-targets`, `make scan-sim` |
| static IR drop | 3% per rail | 2.78% (19.4 mV, VSS) | 2.15% (15.0 mV, VSS) | sign-off ir |
| power | none | 170.5 mW at TT | 197.3 mW at TT | sign-off power |
| global route | no overflow left unrecorded | 6 GCell edges one track over (listed) | 59 GCell edges one track over (listed) | flow |
| DRC, LVS, routing | clean | clean; 0 router violations | clean; 0 router violations | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | 99.6% lines, 99.3% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 caught | 100%, control 100% | 100%, control 100% | sign-off mutants |
| gate-level simulation | bench on both netlists from random starts | 24 of 24 | 24 of 24 | sign-off gatesim |
| equivalence | netlist equal to the RTL | proved | proved | sign-off equiv, rtl |
| crossings | every crossing by a listed scheme | 7 of 7 | 7 of 7 | sign-off crossings |
| no unknown control output after reset | four-state simulation | 0 errors on the RTL and the routed netlist | 0 errors on the RTL and the routed netlist | `make xcheck` |
| hand-off views | GDS, LEF, SS and FF Liberty of both modes, netlist, SPEF, SDC, pin order | written and checked | written and checked | `make views-check` |
| size | about 50,000 placed cells | 115,782 routed | 116,591 routed | flow |

## Status

Release 1.6 is `a2244c9`, signed off at both grades; its sources, flow and layouts are
those of `42e06e3`, and it holds both grades' records. `make signoff LEVELS=fast` from a
clean checkout of `a2244c9` rebuilt the 1.25 GHz layout from synthesis to the working
build's DEF and ended SIGNOFF PASS on 29 checks with the record's 25 figures equal (setup
+27.4 ps, hold +10.6 ps, 197.3 mW). `make signoff LEVELS=std` from a clean checkout of
`cbc2b16`, which has the same sources and layout and the 1.0625 GHz grade's record, did the
same at `pwfr_std` (SIGNOFF PASS on 29 checks, record 25 of 25, setup +35.6 ps, hold
+10.3 ps, 170.5 mW). Every own check passed on both layouts with each spoiled input failing
([runs/release-1.6.rst](runs/release-1.6.rst), sections Release run of the 1.0625 GHz grade
and Release run of the 1.25 GHz grade).

Closed for release 1.6:

- a closing context is freed once nothing of its pseudowire is in flight, also where what
  was in flight as its write-back was done (a packet dropped at step 1, an expiry made void)
  leads to no later update of it; packets dropped for their header no longer keep the
  engine awake, hold a context or overwrite an RX entry that software writes. The case
  `closing_drop` fails on release 1.5's RTL and passes at 941 and 799 ps
  ([runs/release-1.6.rst](runs/release-1.6.rst), section Case);
- the interface specification's held-packet slot and expiry skip read across 65,535 as the
  design does;
- both grades built again from synthesis with release 1.5's flow, outline, pins and
  abstract, timing met in both modes at every corner, and each signed off (above);
- release 1.5's layouts still build from the tree (`RELEASE=1.5`, to release 1.5's DEF at
  both grades), and `RELEASE=1.4` writes the same patched sources of release 1.4 as before.

Still open:

- The global route of both grades ends with GCell edges one track over after its repair (6
  at 1.0625 GHz, 59 at 1.25 GHz, pending rows `std-global-route` and
  `fast-global-route`); the detailed routes end with 0 violations, and the sign-off routing
  and DRC checks pass.
- The buffer unit testbench's pause cases still miss on release 1.6's RTL, for the slot
  hold's reason, as in releases 1.1 to 1.5 (pending row `buffer-unit-pause`).
- The one-beat packet rate is a bound on the average, not on every window of clk_psn
  cycles: the port can refuse three beats in a row (specification, section Beat rates).
- Cases that no repair case covers (record Release 1.4 repairs, section What is not
  covered).
- As before: a context can outlive a sequence lap if every one of the 32,759 numbers beyond
  its window is lost while it is open; the reclaim step and the refill have fixed wait bounds
  of 2,052 and 3,076 cycles; the cell count is about twice the requirements' estimate of
  50,000.

Release 1.5 (`5387c87`) is signed off at both grades: `make signoff` from a clean checkout
of it ended SIGNOFF PASS on 29 checks at each grade with every own check passing
([runs/release-1.5.rst](runs/release-1.5.rst), sections Release run of the 1.25 GHz grade
and Release run of the 1.0625 GHz grade at `5387c87`).
Release 1.4 (`6c48485`) is signed off at both grades: `make signoff` from a clean checkout
of it ended with exit 0, SIGNOFF PASS on 29 checks at each grade and every own check passing
([runs/release-1.4.rst](runs/release-1.4.rst), section Release run).
Releases 1.0 (`51a1680`) and 1.1 (`6d22ef2`) are signed off: `make signoff` from a clean
checkout of each ran the sign-off command with `--release`, which ended SIGNOFF PASS, with
every own check passing ([runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst)); release 1.1's buffer unit pause cases stayed
a listed miss. Release 1.2 (`8b5ee3b`) is not signed off: its workload run missed one gap
case at 799 ps ([runs/release-1.2.rst](runs/release-1.2.rst)). Release 1.3 (`0610a42`) has
both levels' records, SIGNOFF PASS at the ECO level and SIGNOFF FAIL on crossings alone at
the grade before the grade's configuration gained its scan-output entry, and was not signed
off from a clean checkout ([runs/release-1.3.rst](runs/release-1.3.rst)).

## Required tools

- `signoff`, the sign-off command, which judges the design; only its SIGNOFF PASS is a
  sign-off.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and
  KLayout.
- The team's synthesis, place-and-route, simulation and equivalence tools. Everything that
  names them is in [tools/](tools/README.rst), which lists their versions and the step each
  one runs.

## Building and testing

The test command is `make ci`. For each grade of release 1.6 it writes the patched copy,
runs the sign-off command's lock, design, bench, coverage and mutant checks on it, then the
grade's flow through placement with its own checks (constraints that match nothing, the
floorplan check and its spoiled inputs, the equivalence check of the placed netlist with
the RTL) and the sign-off command's early checks on the placed layout; for the 1.25 GHz
grade it also runs the ager's unit testbench and its spoiled copies. On a clean clone of
`6bc75be` and `23bd975` with an empty HOME, `bash .ci/run` passed in 17 and 15 minutes (each
beside a sign-off run).

Only the whole sign-off run (`make signoff`) runs the routed layouts, gate-level
simulation, power and IR, DRC, LVS, the timing audits and the record, and the own checks of
the routed layouts (layout targets, clock tree, scan shift, four-state simulation, idle
power, views). The unit testbenches (`make unit-benches GRADE=std`), the chain-order
monitor (`make chain-order GRADE=std`) and the buffer unit testbench's directed runs (`make
buffer-unit GRADE=std`), whose pause cases are listed misses, run outside CI.

| target | what it does |
|---|---|
| `make grade-sources GRADE=std` | ECO 1's, ECO 2's and the repairs' patches applied to a copy of `rtl/` and `tb/` in `build/std/src/`; `GRADE=fast` adds the grade's own patch in `build/fast/src/`; `RELEASE=1.5` or `RELEASE=1.4` leaves the later releases' patches out |
| `make synth GRADE=...` | synthesis of the patched copy to `build/GRADE/synth/pwfr.v` |
| `make floorplan`, `make place` | floorplan and placement, with a database after each stage |
| `make cts`, `make global-route`, `make route` | clock tree, global route, detailed route with the routed ECO, fill and GDS in `build/GRADE/route/` |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make check-floorplan` | floorplan, pin, macro, scan and layer targets on the placed design |
| `make layout-targets`, `make clock-tree` | Vt mix, outline, utilization, chains; insertion and skew at SS, TT and FF |
| `make scan-sim`, `make xcheck`, `make idle-power` | scan shift, four-state simulation, idle-power ratio |
| `make views`, `make views-check` | hand-off views in `build/GRADE/views/`, their ports, clock arcs and corners compared, the abstract and pin order compared with release 1.0's, and each mode's SDC read in OpenSTA with the views alone |
| `make unit-benches`, `make chain-order`, `make buffer-unit` | the unit testbenches of a grade's copy, the chain unit's port-order monitor beside the system bench, and the buffer unit testbench's directed slot cases |
| `make path-classes STAGE=...`, `make loop-paths STAGE=...` | failing setup paths of a saved stage by register class, and the context and free-list loops with their latencies |
| `make signoff` | every level of `LEVELS` (`std fast` by default) from a clean checkout to GDS, each with the whole sign-off run with the release bars and, beside it, the own checks with their spoiled inputs; fails unless all pass |
| `make picture` | `doc/layout.png` from the routed layout |
| `make maps` | placement density, estimated routing demand and each unit's registers of the routed layout |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

Every target above takes `GRADE=std` or `GRADE=fast`; without `GRADE` it builds release
1.0 from `rtl/`. Each stage is redone when the content of its inputs or its flow command
line changes, not their dates. The thread count is part of that command line (`THREADS`, 8
by default), so keep one thread count for a build folder.

## Documents

- [Specification](doc/specification.rst): units, pipeline, memories, clocking, resets,
  floorplan and power grid, with the main sizes derived, and each release's changes.
- [Interface specification](doc/interface.rst): ports, frame formats, reassembly rules,
  registers, tables, counters and resets, as seen from outside.
- [Design review](doc/design_review.rst): findings, fixes and the tests that cover them.
- [Protocol models](doc/protocol_models.rst): the Murphi models and their results, and the
  buffer timing that the directed cases cover instead.
- [Integration notes](doc/integration.rst): the hand-off views, pins, supply, clocks and
  test for the chip top, and what each release changes for it.
- [Release notes](doc/release_notes.rst): what each release contains, how it was signed
  off, and its known limitations.
- [Runs](runs/): the table of layout runs and a record of each run that decided something.
