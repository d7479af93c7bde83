# Azha-PWFR

Azha-PWFR is the pseudowire fragmentation and reassembly engine of a provider-edge
router ASIC, one of eight engines on the chip. Frames from the traffic manager (AC side,
east) are split at each pseudowire's fragment size and sent to the packet processor (PSN
side, west) with the Ethernet pseudowire control word. Packets from the packet processor
are checked, reordered within a window of eight and joined into frames for the traffic
manager. The block is one flat level, `pwfr`, in ASAP7 at 1.0625 GHz with 19 SRAM macros
and a 256-bit core datapath that carries one beat per cycle in each direction. A 1.25 GHz
grade of the same function (`pwfr_fast`) is routed in the same outline. Release 1.3 brings
one change of the buffer writer (ECO 2) to both: as an ECO on release 1.1's routed layout
(`pwfr_eco2`) and in the grade built again with it.

![routed layout of release 1.3's ECO level: memories in columns on the south and west, TX tables at the north-east, cells around them](doc/layout.png)

The picture is the routed layout of release 1.3's ECO level, drawn by `make picture ECO=eco2`
at `0d0182d`. It differs from release 1.0's in 20 cells beside the buffer manager's slot
counter (release 1.1) and 6 beside the buffer writer (release 1.3).

## Releases

Each release is named by its commit; a tag, where a clone has one, marks the same commit.

| release | commit | content |
|---|---|---|
| 1.0 | `51a1680` (tag `v1.0`) | the first release |
| 1.1 | `6d22ef2` | ECO 1: after a `div_sync` move in traffic the buffer slots realign, so PSN ingress keeps 272 Gb/s; a functional ECO on the routed 1.0 layout, with the same pins, abstract and clock tree |
| 1.2 | `8b5ee3b` | the 1.25 GHz grade (`GRADE=fast`): release 1.1's function implemented again at 799 ps in release 1.0's outline, pins and supply pins, with its own grid below M9; not signed off |
| 1.3 | not yet named | ECO 2: after a `psn_rx` gap the buffer writer keeps the next cell in the stashed beat's pair, so no PSN beat is refused after gaps (design review, E9); an ECO on release 1.1's routed layout (`ECO=eco2`) and the grade built again with it (`GRADE=fast`); its records are written, and its clean-checkout sign-off has not run |

Release 1.0 stays buildable as it was: `make route` builds it, `make route ECO=eco1` builds
the ECO on its routed database from the patches in `eco/` (release notes, section Release
1.1), and `make route ECO=eco2` builds release 1.3's ECO on release 1.1's routed database.
Release 1.2's grade is built from its own commit; on later commits `GRADE=fast` builds
release 1.3's grade.

## Targets and results

The release 1.0 column is from the run Release 1.0 sign-off
([runs/release-1.0.rst](runs/release-1.0.rst)), whose sign-off command figures the run of
the sign-off command at `8945b56` with `--release` gave again on the same layout. The
release 1.1 column is from the runs of record Release 1.1 sign-off
([runs/release-1.1.rst](runs/release-1.1.rst)) on the ECO layout that `make route ECO=eco1`
builds; `make signoff` from a clean checkout of `6d22ef2` gave the same figures. The
release 1.3 column is release 1.3's ECO level (`ECO=eco2`): the sign-off command's figures
are from its run with `--record` at `3c1a280`, which ended SIGNOFF PASS on 29 checks, and
the own checks' from the working build of the same layout
([runs/release-1.3.rst](runs/release-1.3.rst)). The last column names the check that gave
each figure.

| target | requirement | release 1.0 | release 1.1 | release 1.3, ECO level | from |
|---|---|---|---|---|---|
| PSN ingress rate | at least 272 Gb/s | 272.05 Gb/s, worst of four core release phases | 272.05 Gb/s, worst of four release phases and twelve `div_sync` moves | 272.05 Gb/s | bench `+test=workload` |
| PSN egress rate | at least 272 Gb/s | 272.05 Gb/s | 272.05 Gb/s | 272.05 Gb/s | bench `+test=workload` |
| PSN beats refused across moves | none (release 1.1's goal) | 24 in the twelve moves, 269.93 Gb/s after them (patched bench) | 0 in twelve moves and 28 directed moves | 0 in twelve moves and 28 directed moves | bench `+test=workload` |
| PSN beats refused after gaps | none (release 1.3's goal) | not measured | 44 in the 22 gap cases of release 1.3's bench (writer of release 1.1) | 0 | bench `+test=workload` |
| first-beat latency | at most 26 core cycles | 24 cycles | 24 cycles | 24 cycles | bench `+test=latency` |
| setup, both modes | no negative slack at SS, TT, FF | +30.2 ps worst (func, SS) | +30.2 ps worst, as release 1.0 | +30.2 ps worst | sign-off slack |
| hold, both modes | no negative slack at SS, TT, FF | +12.0 ps worst (FF) | +12.0 ps worst, as release 1.0 | +12.0 ps worst | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met | sign-off electrical |
| insertion delay | clk_core 350 ps, divided clocks 420 ps | latest pin 324.6, 320.5, 313.8 ps at SS | the same tree and figures | release 1.1's tree and figures | `make clock-tree` (no derates; other measures in the integration notes) |
| skew within a domain | 80 ps | 43.2, 25.2, 27.5 ps at SS | the same | the same | `make clock-tree` |
| skew at crossing registers | 80 ps | 38.3 ps (clk_psn), 28.9 ps (clk_ac) at SS | the same | the same | `make clock-tree` |
| idle power | at most 15% of full load, standard cells at TT | 1.2% (0.713 of 60.219 mW) | 1.2% (0.718 of 60.225 mW), with the released testbench's runs | 1.2% (0.720 of 60.224 mW) | `make idle-power` |
| SLVT share | at most 25% of cells | 1.12% (1,273 of 113,359) | 1.12% (1,273 of 113,376) | 1.12% (1,273 of 113,378) | `make layout-targets` |
| utilization, outline | 54%, 1.25 tall to 1 wide | 54.56%; core 218.862 x 273.510 um (1.2497) | the same | 54.56%, the same outline | `make layout-targets` |
| die area | at most 61,400 um2 | 60,929 um2 | 60,929 um2 | 60,929 um2 | sign-off goals |
| ECO cells and nets | at most 40 added, 30 removed, 0 moved, 200 nets re-routed (specification) | | 20 added, 3 removed, 0 moved, 38 nets | 6 added, 4 removed, 0 moved, 25 nets | sign-off frozen, goals |
| frozen ports, pins, pin order, outline, clock tree | unchanged from release 1.0 | | unchanged | unchanged from release 1.1 | sign-off frozen |
| scan | 16 chains within 5% | 1,410 to 1,411 flops, 0.07% apart; shift passes | the same chains; shift passes | the same chains; 2,822 shifts pass | `make layout-targets`, `make scan-sim` |
| static IR drop | 3% per rail | 2.78% (19.5 mV), an upper bound (integration notes) | 2.78% (19.5 mV), an upper bound, as release 1.0 | 2.78% (19.5 mV), as release 1.1 | sign-off ir |
| power | none | 169.9 mW at TT, macros 124.9 mW | 170.1 mW at TT, with the moves in its workload | 170.1 mW at TT | sign-off power |
| DRC, LVS, routing | clean | clean; 0 router violations | clean; 0 router violations | clean; 0 router violations | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.6% lines, 99.7% branches | 99.5% lines, 99.6% branches | 99.5% lines, 99.6% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 caught | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 100%, control 100% | sign-off mutants |
| gate-level simulation | bench on both netlists from random starts | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim |
| equivalence | netlist equal to the RTL | proved | ECO netlist proved equal to the synthesized patched RTL and to the patched RTL | ECO netlist proved equal to the synthesized patched RTL and to the patched RTL | sign-off equiv, rtl |
| no unknown control output after reset | four-state simulation | 0 errors on the RTL and the routed netlist | 0 errors | 0 errors | `make xcheck` |
| hand-off views | GDS, LEF, SS and FF Liberty of both modes, netlist, SPEF, SDC, pin order | written; 54 ports (3,290 bits) agree in all; SDC reads in OpenSTA with the views alone | written; abstract and pin order equal to release 1.0's; ports and SDC as release 1.0 | written; abstract and pin order equal to release 1.0's | `make views-check` |
| size | about 50,000 placed cells | 113,359 routed | 113,376 routed | 113,378 routed | flow |

## Targets and results of the 1.25 GHz grade

The grade has its own targets in `signoff/pwfr_fast.limits.toml`. The release 1.2 column is
from the clean-checkout run of record Release 1.2 sign-off
([runs/release-1.2.rst](runs/release-1.2.rst)) on the layout of
[runs/fast-grid-route.rst](runs/fast-grid-route.rst). The release 1.3 column is the grade
built again with ECO 2 ([runs/fast-eco2-route.rst](runs/fast-eco2-route.rst)): the sign-off
command's figures are from its run with `--record` at `17449b7`, which ended SIGNOFF FAIL on one check, crossings, for a `[[crossing]]` entry that the grade's configuration lacked and the other levels have (status below), and
the own checks' from the working build of the same layout
([runs/release-1.3.rst](runs/release-1.3.rst)). The trial of release 1.1's RTL at the
grade's clocks is in [runs/fast-trial.rst](runs/fast-trial.rst). The grade's layout picture
is [runs/fast-layout.png](runs/fast-layout.png), drawn by `make build/fast/route/layout.png
GRADE=fast` at `0d0182d`.

| target | requirement of the grade | release 1.2 | release 1.3 | from |
|---|---|---|---|---|
| clocks | clk_core 799 ps, clk_psn 1,598 ps, clk_ac 3,196 ps | met at SS, TT, FF | met at SS, TT, FF | sign-off slack |
| PSN ingress and egress rate | at least 320 Gb/s | 320.40 Gb/s both ways; not judged, since the run missed one directed case | 320.40 and 320.40 Gb/s | bench `+test=workload` |
| PSN beats refused across moves, after gaps | none | 0 across moves; 1 beyond a gap baseline (E9) | 0 and 0 | bench `+test=workload` |
| first-beat latency | at most 26 core cycles | 24 cycles | 24 cycles | bench `+test=latency` |
| setup, hold, both modes | no negative slack at SS, TT, FF | +38.2 ps setup, +11.4 ps hold worst | +8.6 ps setup, +10.0 ps hold worst | sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off electrical |
| insertion delay, skew | 350 and 420 ps, 80 ps | 330.8, 322.7, 327.9 ps; spreads 45.7, 25.0, 36.9 ps; crossings 34.9, 39.5 ps (SS) | 324.3, 316.9, 321.2 ps; spreads 42.0, 29.1, 34.3 ps; crossings 32.0, 34.1 ps (SS) | `make clock-tree GRADE=fast` |
| SLVT share | at most 10% (plan; requirements 25%) | 8.18% (9,453 of 115,578) | 9.50% (10,820 of 113,884), after the threshold recovery | `make layout-targets GRADE=fast` |
| utilization, outline, die | 54%, release 1.0's outline, die at most 61,400 um2 | 54.63%, core 218.862 x 273.510 um, die 60,929 um2 | 54.29%, the same outline and die | `make layout-targets`, sign-off goals |
| abstract, pins, pin order | equal to release 1.0's | equal | equal | `make views-check GRADE=fast` |
| idle power | at most 15% of full load | 1.3% (0.923 of 71.555 mW) | 1.5% (1.050 of 71.202 mW) | `make idle-power GRADE=fast` |
| static IR drop | 3% per rail at 4.71 and 1.77 mW per macro | not judged by sign-off; own estimate about 1.95% | 2.15% (15.0 mV); the own estimate on the same layout gave 1.95% | sign-off ir |
| power | none | not judged | 197.2 mW at TT | sign-off power |
| global route | no overflow left unrecorded (plan) | 21 GCells over on M6 | 19 GCell edges over after repair (first route M4 1, M6 29), listed | flow, [runs/fast-eco2-route.rst](runs/fast-eco2-route.rst) |
| DRC, LVS, routing | clean | clean; 0 router violations | clean; 0 router violations | sign-off drc, lvs, routing |
| equivalence | netlists equal to the grade's RTL | proved | proved | sign-off equiv, rtl |
| gate-level simulation | every run on both netlists | 22 of 24 | 24 of 24 | sign-off gatesim |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | not judged | 99.6% lines, 99.6% branches; mutants 100%, control 100% | sign-off coverage, mutants |
| scan, four-state | 16 chains within 5%; no unknown control output | 1,411 to 1,412 flops, shift passes; 0 errors | 1,411 or 1,412 flops, 2,824 shifts pass; 0 errors | `make scan-sim`, `make xcheck` |
| ager unit testbench | no stale expiry, lowest first, bounded wait | 15 of 15 cases on the grade's ager and on the released one; 3 spoiled copies fail | the same | `make ager-unit` |

## Status

Release 1.0 (commit `51a1680`) is signed off: `make signoff` from a clean checkout of it
ran the sign-off command with `--release`, which ended SIGNOFF PASS on 29 checks, and every
own check passed and every spoiled input failed, with nothing on a pending list
([runs/release-1.0.rst](runs/release-1.0.rst)). At `8945b56`, with release 1.1's locked
limits, the sign-off command with `--release` passed again on the same layout with the same
figures, and every own check passed with its spoiled inputs failing.

Release 1.1 (commit `6d22ef2`) passed the sign-off command: `make signoff` from a clean
checkout of it rebuilt both levels, ran the sign-off command with `--release` on each,
which ended SIGNOFF PASS on 29 checks at the release 1.0 level and on 30 at the ECO level
with every recorded figure equal to the committed ones, and every own check of both layouts
passed with its spoiled inputs failing; it exited 0 in 300 minutes
([runs/release-1.1.rst](runs/release-1.1.rst), section Clean checkout). Release 1.0's
figures did not move. Before that, the sign-off command had passed on the same layouts in
the working build (SIGNOFF PASS, 29 checks, with `--record` at `d43804f`; with `--release`,
30 checks). Release 1.1 is not signed off in full while the two misses of the buffer unit
testbench below stand on the pending list. Still open:

- Two misses of the buffer unit testbench on the patched RTL stand in `signoff/pending`:
  its four pause cases, in which no cycle meets the slot hold's terms and the later frames'
  cells are split (data intact), and a four-cycle pointer-access check that trips after
  held slots with two banks, which the block does not use.
- What a long wait for the slot hold costs in rate is not measured; in the sustained
  workload the hold came 8 or 9 cycles after each move, with back-pressure on both sides up
  to 1,077 cycles later (specification, section Slots).
- In both releases a gap of one clk_psn cycle on `psn_rx` in sustained traffic can cost up
  to six refused PSN beats (design review, finding E9); release 1.3 removes it.
- As in release 1.0: a context can outlive a sequence lap if every one of the 32,759
  numbers beyond its window is lost while it is open; the cell count is about twice the
  requirements' estimate of 50,000; the timing models leave out exceptions given with
  `-through` or `-to`, and there is none at TT; ahb_resets notes 15 to 17 and reorder note
  11 depend on this design's timing.

Release 1.2, the 1.25 GHz grade (commit `8b5ee3b`), is not signed off. `make signoff
LEVELS=fast` from a clean checkout of that commit rebuilt the grade's layout, the same DEF
as the working build's, and ran the sign-off command with `--release`, which ended
SIGNOFF FAIL with 21 checks passed (slack in both modes at every corner, setup +38.2 ps and
hold +11.4 ps, equivalence, DRC, LVS, routing and the timing audits among them) and 8 failed
(bench, coverage, mutants, gatesim, power, ir, goals, record). Each of the 8 is listed in
`signoff/pending`, which `--release` does not accept, and every own check passed with its
spoiled inputs failing. Releases 1.0 and 1.1 were rebuilt in the same
checkout to the same DEF checksums, GDS files and figures files as before
([runs/release-1.2.rst](runs/release-1.2.rst)). Still open for the grade:

- The locked testbench's workload run misses one directed case at 0.799 ns: a one-cycle
  `psn_rx` gap splits a cell and refuses one PSN beat in the move case, where its baseline's
  gap falls between frames (E9, open in both releases and not part of the grade; record
  [runs/fast-bench-move.rst](runs/fast-bench-move.rst)). Because of that run, coverage,
  mutants, the workload's gate-level runs, power and IR drop are not judged, the rate goals
  get no figure, and the grade's record holds only the figures of size, placement, routing
  and slack.
- The static drop of the grade's grid is an estimate: about 1.95% by the project's own
  analysis of the routed layout, scaled group by group on release 1.0's sign-off
  ([runs/fast-grid-route.rst](runs/fast-grid-route.rst)).
- Reviewed departures from the plan (design review, K1 to K6): global route left 21 GCells
  one track over on M6 before a detailed route that ended clean; the context loop has no
  clock branch of its own, and its 520 clock pins lie within 21.0 ps; after a restart or
  stop in the pick's own cycle the ager presents no expiry for one cycle, where release 1.1
  presents the next one.

Release 1.3 (ECO 2) has both levels' records and is not yet signed off as a release. At the
ECO level the sign-off command with `--record` ended SIGNOFF PASS on 29 checks (setup
+30.2 ps, hold +12.0 ps, 6 cells added, 4 removed, 0 moved, 25 nets); at the grade it ended
SIGNOFF FAIL on crossings alone (setup +8.6 ps, hold +10.0 ps, IR 2.15%), for a `[[crossing]]`
entry that releases 1.0 and 1.1 have and the grade's configuration lacked; with it added the
crossings check passes. Every own check of both layouts passed with its spoiled inputs failing, and a
fresh clone rebuilt all four layouts to the working build's DEF and GDS
([runs/release-1.3.rst](runs/release-1.3.rst)). `make signoff LEVELS=eco2` and `make signoff
LEVELS=fast` from a clean checkout of the commit that holds both records, with `--release`,
have not run yet; each takes two to four hours. Closed for release 1.3: E9 and L1 to L4, with
the review of the departures (N1 to N5) and their tests (design review); the writer rule and
its access table (specification, sections Release 1.3 and Pointer memory accesses); the
testbench's 22 gap cases, the resets run's undefined closing bytes, the reader's error-flag
mutant killed, and the slot monitor; the buffer unit testbench's slot, wait, cache and
conservation checks with seven spoiled copies; the ECO stage on release 1.1's layout; the
grade's turned pointer memory, threshold recovery and its static drop judged by sign-off
(2.15%); both levels' views, CI at all four levels. Still open:

- The grade's global route ends with 19 GCell edges one track over (pending row
  `fast-global-route`); the detailed route is clean, and the sign-off routing and DRC checks
  pass.
- The buffer unit testbench's pause cases still miss on ECO 2's RTL, for the slot hold's
  reason, and its two-bank directed cases do not run (pending rows `buffer-unit-eco2-*`).
- The reclaim step and the refill have fixed wait bounds of 2,052 and 3,076 cycles, far above
  the other users' 4; the bounds assume each cell is joined at most once while it is in a
  chain, and no case drives the traffic that could break that.
- The reader's error-flag mutant is killed by a few frames of the stress runs only (record
  ECO 2 mutant).

Closed for the grade: the trial at 799 ps and its path classes
([runs/fast-trial.rst](runs/fast-trial.rst)), the registered ager pick and its unit
testbench, timing in both modes at every corner, the grade's grid below M9 (G4; its drop is
an estimate, above), the grade's
views with release 1.0's abstract and pin order, its own checks,
J1 (the routed repair as a hook in tools/, releases 1.0 and 1.1 rebuilt to the same DEF) and
J2 (documents brought up to date), and CI at all three levels.

Closed for release 1.1: `make signoff` from a clean checkout of its commit at both levels;
the slot hold (specification, section Slots), chosen over the plan's after the patched
testbench found that the plan's refused up to six PSN beats a move
([runs/eco1-slot-hold.rst](runs/eco1-slot-hold.rst)), and reviewed again (design review, E6
to E9); the patches in `eco/` and the ECO stage on the routed release 1.0 database
([runs/eco1-stage.rst](runs/eco1-stage.rst)); the ECO level's sign-off configuration with
its frozen table and bounds; its own checks; the views of both releases with SDC files that
read without the sign-off command's install (H1); CI at both levels. Not applicable: flat
timing across a hierarchy, since the block is one flat level.

## Required tools

- `signoff`, the sign-off command, which judges the design; only its SIGNOFF PASS is a
  sign-off.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator and
  KLayout.
- The team's synthesis, place-and-route, simulation and equivalence tools. Everything that
  names them is in [tools/](tools/README.rst), which lists their versions and the step each
  one runs.

## Building and testing

The test command is `make ci`. For release 1.0 it runs the sign-off command's lock, design,
bench, coverage and mutant checks, then the flow through placement with its own checks
(constraints that match nothing, the floorplan check and its spoiled inputs, the
equivalence check of the placed netlist with the RTL) and the sign-off command's early
checks on the placed layout. For releases 1.1 and 1.3 it runs the same sign-off checks on
each ECO level's patched copy, proves its patched RTL's synthesized netlist equal to it, and
runs the early checks on that netlist; for release 1.3 it also runs the spoiled copies of its
system and buffer unit testbenches, each of which must fail. For the 1.25 GHz grade, with
ECO 2, it runs the same sign-off checks on the grade's copy, the ager's unit testbench and
its spoiled copies, and the grade's own flow through placement with release 1.0's checks,
the equivalence of its placed netlist and the early checks on it. On clean clones of
`f1d9262` and `30cdf22` with an empty HOME, `bash .ci/run` passed in 25 and 29 minutes while
sign-off runs shared the machine, over the 20 minutes aimed at; nothing was moved out of CI
for that.

Only the whole sign-off run (`make signoff`) runs the ECO stages and the routed layouts,
gate-level simulation, power and IR, DRC, LVS, the timing audits and the record, and the
own checks of the routed layouts (layout targets, clock tree, scan shift, four-state
simulation, idle power, views). The buffer unit testbench's directed runs (`make
buffer-unit`), whose pause cases are listed misses, and the slot monitor (`make
eco2-bench-monitor`) run outside CI.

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
| `make views`, `make views-check` | hand-off views in `build/views/`, their ports, clock arcs and corners compared, and each mode's SDC read in OpenSTA with the views alone |
| `make ... GRADE=fast` | any target above for the 1.25 GHz grade, in `build/fast/`: its patched copy (`make grade-sources`), synthesis at 799 ps, the full flow, its own checks and views |
| `make path-classes STAGE=...`, `make loop-paths STAGE=...` | failing setup paths of a saved stage by register class, and the context and free-list loops with their latencies |
| `make eco1-sources` | the patches of `eco/` applied to a copy of `rtl/` and `tb/` in `build/eco1/src/` |
| `make ... ECO=eco1` | any target above at the ECO level: synthesis of the patched copy, the ECO stage on the routed release 1.0 database (`make route ECO=eco1`, in `build/eco1/route/`), its own checks and views, whose check also compares the abstract and pin order with release 1.0's |
| `make buffer-unit` | the buffer unit testbench's directed slot cases on ECO 1's patched RTL (`BUFFER_RTL=rtl` for the released one); with `ECO=eco2`, ECO 2's testbench and RTL |
| `make buffer-unit-faults` | ECO 2's buffer unit testbench on each spoiled RTL copy of `eco/faults/`, each of which must fail its own check |
| `make eco2-sources`, `make ... ECO=eco2` | ECO 1's and ECO 2's patches applied to a copy in `build/eco2/src/`; any target above at release 1.3's ECO level, whose stage runs on release 1.1's routed database (`make route ECO=eco2`) |
| `make eco2-bench`, `make eco2-bench-faults` | ECO 2's system testbench on a chosen RTL folder and period (`ECO2_BENCH_RTL`, `ECO2_BENCH_PERIOD`); its spoiled copy, which must fail the resets run |
| `make eco2-bench-monitor` | the workload with a monitor that compares the bench's slot model with the design's slot register at every gap (RTL only) |
| `make signoff` | every level of `LEVELS` (`release eco1 eco2 fast` by default) from a clean checkout to GDS, each with the whole sign-off run with the release bars and the own checks with their spoiled inputs; fails unless all pass; `LEVELS=fast` runs the grade alone |
| `make picture` | `doc/layout.png` from the routed layout |
| `make maps` | placement density, estimated routing demand and each unit's registers of the routed layout |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

Each stage is redone when the content of its inputs or its flow command line changes, not
their dates. The thread count is part of that command line (`THREADS`, 8 by default), so
keep one thread count for a build folder.

## Documents

- [Specification](doc/specification.rst): units, pipeline, memories, clocking, resets,
  floorplan and power grid, with the main sizes derived, the release 1.1 ECO, the
  1.25 GHz grade and release 1.3's buffer writer rule.
- [Interface specification](doc/interface.rst): ports, frame formats, reassembly rules,
  registers, tables, counters and resets, as seen from outside.
- [Design review](doc/design_review.rst): findings, fixes and the tests that cover them.
- [Protocol models](doc/protocol_models.rst): the Murphi models and their results, and the
  buffer timing that the directed cases cover instead.
- [Integration notes](doc/integration.rst): the hand-off views, pins, supply, clocks and
  test for the chip top, and what releases 1.1, 1.2 and 1.3 change for it.
- [Release notes](doc/release_notes.rst): what each release contains, how it was signed
  off, and its known limitations.
- [Runs](runs/): the table of layout runs and a record of each run that decided something.
