========================
Azha-PWFR release notes
========================

``pwfr``, the pseudowire fragmentation and reassembly engine, is delivered to
chip integration as a hard macro of 221.022 by 275.67 um in ASAP7 with 19 SRAM
macros, closed at 1.0625 GHz in modes func and shift at SS and FF, and as a
1.25 GHz grade (releases 1.2 to 1.6). Each release is named by its commit. A
tag, where a clone has one, marks the same commit.

Release 1.6
===========

Release 1.6 frees a closing context of the reassembly once nothing of its
pseudowire is in flight. In release 1.5 a context was freed only in the cycle
in which its write-back was done; a packet of its pseudowire that was still in
flight then kept it closing until the next update of that context, and a
packet dropped for its header (step 1 of the checks) makes no update. The
context unit now parks such a context and tries it again until nothing of its
pseudowire is in flight (specification, section Release 1.6). The case
``closing_drop`` fails on release 1.5's RTL and passes on release 1.6's at
both grades. Both grades are built again from synthesis with release 1.5's
flow, constraints, outline and pins. Release 1.5's grades still build from the
tree with ``RELEASE=1.5``, and release 1.4's with ``RELEASE=1.4``.

Changes
-------

=================================== ====================================================
change                              where
=================================== ====================================================
closing contexts tried again        ``repair/closing_rtl.patch``, after release 1.5's
                                    patches (``make grade-sources GRADE=std``)
testbench: release 1.6's cases,     ``repair/closing_tb.patch``; cases in
frames of 2 to 7 bytes              ``tests/cases/release_1.6`` (``model/generate_cases.py
                                    --release 1.6``), the new case ``closing_drop``
interface specification             a context closes after packets dropped at step 1;
                                    a held number's slot and an expiry's skip across
                                    65,535
=================================== ====================================================

Sign-off of 1.6
---------------

Release 1.6 is ``a2244c9``: the sources, flow and layouts of ``42e06e3`` with
both grades' records. It is signed off at both grades. ``make signoff
LEVELS=fast`` from a clean checkout of ``a2244c9`` rebuilt the 1.25 GHz
grade's layout from synthesis to the working build's DEF and ran the sign-off
command with ``--release``, with the own checks beside it: SIGNOFF PASS on 29
checks with the record's 25 figures equal, setup +27.4 ps and hold +10.6 ps in
both modes at SS, TT and FF, 197.3 mW and a static drop of 2.15%. ``make
signoff LEVELS=std`` from a clean checkout of ``cbc2b16`` (the same sources
and layouts, with the 1.0625 GHz grade's record) did the same at ``pwfr_std``:
SIGNOFF PASS on 29 checks, record 25 of 25, setup +35.6 ps, hold +10.3 ps,
170.5 mW and a static drop of 2.78%. Every own check passed on both layouts and
each of its spoiled inputs failed (record Release 1.6 records, sections Release
run of the 1.0625 GHz grade and Release run of the 1.25 GHz grade).

Known limitations of 1.6
------------------------

* The global route of both grades ends with GCell edges one track over after
  its repair (6 at 1.0625 GHz, 59 at 1.25 GHz) before a detailed route that
  ends clean (pending list).
* The buffer unit testbench's pause cases still miss, as in releases 1.1 to
  1.5 (pending list).
* A TX entry left at its reset value sends its first packet numbered 0, which
  a far end that follows RFC 4385 takes as unnumbered (integration notes).
* The other limitations of release 1.3 apply, except the two-bank rows.

Release 1.5
===========

Release 1.5 repairs the reassembly window where it crosses 65,535. Release 1.4
made 65,535 followed by 1, as RFC 4385 asks, but the window still counted the
unused number 0 there, so it held seven numbers: a packet eight numbers ahead
was taken as a resynchronisation, or gave an open context up, and the packets
before it were dropped as late. The context unit now counts the numbers in
use in the window decision, the held slots, the duplicate check, the expiry's
skip and the give-up's drain (specification, section Release 1.5). The case
``window_wrap`` fails on release 1.4's RTL and passes on release 1.5's at both
grades. Both grades are built again from synthesis with release 1.4's flow,
constraints, outline and pins. Release 1.4's grades still build from the tree
with ``RELEASE=1.4``.

Changes
-------

=================================== ====================================================
change                              where
=================================== ====================================================
the window across 65,535            ``repair/window_rtl.patch``, after release 1.4's
                                    patches (``make grade-sources GRADE=std``)
testbench: release 1.5's cases      ``repair/window_tb.patch``; cases in
                                    ``tests/cases/release_1.5`` (``model/generate_cases.py
                                    --release 1.5``), the new case ``window_wrap``
interface specification             *d* counted in the numbers in use; the closing time
                                    of a context and the free count's lag given as
                                    bounds
specification                       the rate of one-beat packets of pseudowires with no
                                    context given as a bound
=================================== ====================================================

Sign-off of 1.5
---------------

Release 1.5 is ``5387c87``: the sources, flow and layouts of ``f670f8d`` with
the 1.25 GHz grade's record renewed. It is signed off at both grades.
``make signoff`` from a clean checkout of ``f670f8d`` rebuilt both layouts
from synthesis and ran the sign-off command with ``--release`` on each, with
the own checks beside it. At ``pwfr_std`` it ended SIGNOFF PASS on 29 checks,
with setup +34.4 ps and hold +11.0 ps in both modes at SS, TT and FF,
170.2 mW and a static drop of 2.78%. At ``pwfr_fast`` every check passed but
the record: the count of endpoints under exceptions, which the timing audits
give, had moved from release 1.4's 301 to 253 with the new netlist, and the
record had not been renewed for the timing audits. A run with ``--record``
renewed those figures, and ``make signoff LEVELS=fast`` from a clean checkout
of ``5387c87`` rebuilt the grade's layout to the same DEF and ended SIGNOFF
PASS on 29 checks (setup +31.6 ps, hold +8.4 ps, 197.3 mW, a static drop of
2.15%); ``make signoff LEVELS=std`` in the same checkout ended SIGNOFF PASS on
29 checks at ``pwfr_std`` as well. Every own check passed on both layouts and each of its spoiled inputs
failed (record Release 1.5 records, sections Release run and Release run of
the 1.25 GHz grade).

Known limitations of 1.5
------------------------

* The global route of both grades ends with GCell edges one track over after
  its repair (6 at 1.0625 GHz, 59 at 1.25 GHz) before a detailed route that
  ends clean (pending list).
* The buffer unit testbench's pause cases still miss, as in releases 1.1 to
  1.4 (pending list).
* A TX entry left at its reset value sends its first packet numbered 0, which
  a far end that follows RFC 4385 takes as unnumbered (integration notes).
* The other limitations of release 1.3 apply, except the two-bank rows.

Release 1.4
===========

Release 1.4 repairs twelve faults that releases 1.0 to 1.3 share, found by
driving the block at its ports from the interface specification: five lost or
corrupted data or stopped the receive path for good (a header drop that
rewrote the record of the packet before it, a glued frame after a window
give-up, undefined bytes sent in a cut AC frame, a reclaim walk ahead of its
links, an expiry acting after the packet that filled the gap), and seven broke
a stated rule, a counter or a rate (``ahb_hreadyout`` in reset, reserved bits,
``tx_err`` of dropped frames, sequence number 0 against RFC 4385, the
two-bank latency, back-to-back write-backs of both tables). Each repair has a
case that fails on release 1.3's RTL and passes (record Release 1.4 repairs).
Both grades are built again from synthesis in release 1.0's outline, pins and
abstract: ``pwfr_std`` at 1.0625 GHz with release 1.0's flow and constraints,
and ``pwfr_fast`` at 1.25 GHz. The ECO stages of releases 1.1 and 1.3 are no
longer built; they run at ``0610a42``.

Changes
-------

=================================== ====================================================
change                              where
=================================== ====================================================
the repairs                         ``repair/repair_rtl.patch``, after ECO 1's and ECO
                                    2's patches (``make grade-sources GRADE=std``)
testbench: cases, commands, checks  ``repair/repair_tb.patch``; cases in
                                    ``tests/cases/release_1.4`` (``model/generate_cases.py
                                    --release 1.4``)
the 1.0625 GHz grade                ``GRADE=std``: ``signoff/pwfr_std.toml``,
                                    ``grade/std_design.json``, release 1.0's flow
constraints                         the path from ``hresetn`` to ``ahb_hreadyout``
unit testbenches, monitor           ``make unit-benches``, ``make chain-order``
=================================== ====================================================

Records of 1.4
--------------

Each grade's run of the sign-off command with ``--record`` wrote its figures
to ``runs/signoff.csv``. At 1.0625 GHz it ended SIGNOFF PASS on 28 checks, with
setup +39.4 ps and hold +11.6 ps in both modes at SS, TT and FF, 169.8 mW and a
static drop of 2.78%. At 1.25 GHz it ended SIGNOFF PASS on 28 checks, with
setup +14.0 ps and hold +10.3 ps, 197.1 mW and a static drop of 2.15%. The own checks of both layouts are in record
Release 1.4 records, which also gives a fresh clone's rebuild of both layouts to
the same DEF and GDS and its run with ``--release`` at ``pwfr_std`` (SIGNOFF PASS
on 29 checks).

Sign-off of 1.4
---------------

Release 1.4 is ``6c48485`` and is signed off at both grades by ``make
signoff``, which builds both grades from a clean checkout, runs the sign-off
command with ``--release`` on each and, beside it, the own checks on each
layout. Run from a clean checkout of ``6c48485`` in 157 minutes, it rebuilt
both layouts to the records' DEF and ended SIGNOFF PASS on 29 checks at
``pwfr_std`` and on 29 checks at ``pwfr_fast``, the record's 25 figures equal
at each; every own check passed and each of its spoiled inputs failed (record
Release 1.4 records, section Release run).

Known limitations of 1.4
------------------------

* The global route of both grades ends with GCell edges one track over after
  its repair (6 at 1.0625 GHz, 59 at 1.25 GHz) before a detailed route that
  ends clean (pending list).
* The buffer unit testbench's pause cases still miss, as in releases 1.1 and
  1.3 (pending list).
* A TX entry left at its reset value sends its first packet numbered 0, which
  a far end that follows RFC 4385 takes as unnumbered (integration notes).
* Some figures of the interface specification are measurements, not bounds:
  the time a context stays closing and the lag of the free count.
* The other limitations of release 1.3 apply, except the two-bank rows.

Release 1.3
===========

Release 1.3 removes the weakness of design review finding E9, which releases
1.0 to 1.2 share: a source that leaves out a clk_psn beat inside a packet in
sustained traffic made the block refuse later PSN beats, up to six a gap at
941 ps, and at 799 ps it failed the grade's workload run. The buffer writer
now takes the cell after a stashed finishing beat from the same pair, the pair
that it does not own (specification, section Release 1.3). Over the workload's
22 gap cases no beat is refused after a gap, against 44 at 941 ps and 26 at
799 ps with release 1.1's writer (record ECO 2 gap cases). The change comes in
two levels:

* ``pwfr_eco2``, at 1.0625 GHz: an ECO on release 1.1's routed layout with 6
  cells added, 4 removed, none moved and 25 nets routed again, and release
  1.1's pins, abstract, clock tree and scan chains (record ECO 2 stage);
* ``pwfr_fast``, at 1.25 GHz: the grade built again from synthesis with the
  change, in release 1.0's outline, pin order and supply pins, with pair 0's
  pointer memory turned to face its logic (record Grade with ECO 2: global
  route over pair 0's pointer memory).

Changes
-------

=================================== ====================================================
change                              where
=================================== ====================================================
the writer's next pair              ``eco/eco2_rtl.patch``, after ECO 1's patches
                                    (``make eco2-sources``; the grade takes it before
                                    its own patch)
testbench: cut frames' closing      ``eco/eco2_tb.patch``, ``make eco2-bench``,
bytes undefined, 14 gap cases, a    ``make eco2-bench-faults``
case for the reader's error flag
buffer unit testbench: slot checks, ``eco/eco2_unit.patch``, ``make buffer-unit ECO=eco2``,
waits of the idle-cycle users,      ``make buffer-unit-faults``
conservation, exhausted-pair case
ECO stage on release 1.1's layout   ``scripts/eco_select.py``, ``flow/eco2_edit.tcl``,
                                    ``flow/eco2_finish.tcl`` (``make route ECO=eco2``)
ECO level's sign-off configuration  ``signoff/pwfr_eco2.toml``, ``eco/eco2_design.json``
grade's floorplan                   ``flow/fast_macros.tcl`` (design review, findings L2
                                    and N2)
goals                               ``bench_psn_rx_refused_after_gaps`` at 0 at both levels
=================================== ====================================================

Records of 1.3
--------------

Each level's run of the sign-off command with ``--record`` wrote its figures
to ``runs/signoff.csv``. At the ECO level it ended SIGNOFF PASS on 29 checks,
with setup +30.2 ps and hold +12.0 ps in both modes at SS, TT and FF, 170.1 mW
and a static drop of 2.78%. At the grade it ended SIGNOFF FAIL on the crossings
check alone, with setup +8.6 ps, hold +10.0 ps, 197.2 mW and a static drop of
2.15%: two scan chains of the grade's new stitching end in the AHB slave, and
the grade's configuration lacked the ``[[crossing]]`` entry that releases 1.0
and 1.1 have for such chains. With it added the crossings check passes. The
own checks of both layouts are in record Release 1.3 records, which also gives
a rebuild of all four layouts from a fresh clone to the same DEF and GDS. Release 1.3 is signed
off when ``make signoff`` with ``--release`` from a clean checkout of the
commit that holds both records ends SIGNOFF PASS at ``pwfr_eco2`` and
``pwfr_fast``, which has not run yet.

Known limitations of 1.3
------------------------

* The grade's global route ends with 19 GCell edges one track over after its
  repair (30 at the first route, 29 of them on M6) before a detailed route
  that ends clean (pending list).
* The reclaim step and the refill of a pointer memory have fixed wait bounds of
  2,052 and 3,076 cycles, far above the link write's and the spill's 4
  (specification, section Pointer memory accesses).
* After a finishing beat that reaches the writer in the reader's slot of a
  pair with no free cell, the writer waits up to 2 cycles (specification,
  section Release 1.3).
* The buffer unit testbench's pause cases still miss on the patched RTL, as
  in release 1.1 (pending list).
* The other limitations of releases 1.1 and 1.2 apply, except E9 and the
  grade's workload miss.

Release 1.2
===========

Release 1.2 is commit ``8b5ee3b``, the 1.25 GHz grade of the block, level
``pwfr_fast``: the function of release 1.1 implemented again from synthesis
with clk_core at 799 ps, clk_psn at 1,598 ps and clk_ac at 3,196 ps, in
release 1.0's outline, pin order and supply pins, so that a chip with its PLL
at 1.25 GHz swaps only the views (integration notes, section Release 1.2: the
1.25 GHz grade). It is not signed off: the sign-off command's run on a clean
checkout of the commit ends with open items, which are listed below. Releases
1.0 and 1.1 stay buildable as they were, and their layouts rebuilt in the same
checkout have the same DEF checksums, GDS files and figures files.

Changes
-------

=================================== ====================================================
change                              where
=================================== ====================================================
the ager's expiry pick registered,  ``grade/fast_ager.patch``, applied after ECO 1's
the taken context left out of the   patches (``make grade-sources GRADE=fast``)
next pick
the ager's unit testbench           ``grade/unit/ager_tb.sv``, ``make ager-unit`` and
                                    ``make ager-unit-faults``
constraints of mode func at the     ``constraints/pwfr_fast_func.sdc``; mode shift is
grade's periods                     release 1.0's
flow of the grade: its own build    ``flow/fast_config.mk``, ``flow/fast_backend.mk``,
folder, SLVT cells in setup repair  ``SETUP_ONLY_CELLS`` in ``flow/cts_repair.tcl`` and
only                                the routed repair hook
grid below M9: M8 at half the       ``flow/fast_pdn.tcl`` (design review, finding G4)
pitch, own M6 over the completion
queue, tables and context files
sign-off configuration of the grade ``signoff/pwfr_fast.toml``, ``grade/fast_design.json``
own checks of the grade             ``make ... GRADE=fast``; layout-targets holds SLVT to
                                    10%; views-check compares the abstract and pin
                                    order with release 1.0's
routed repair as a hook             ``tools/routed_repair.tcl``, both releases
                                    (design review, finding J1)
=================================== ====================================================

Sign-off of 1.2
---------------

``make signoff LEVELS=fast`` from a clean checkout of ``8b5ee3b`` rebuilt the
grade's layout and ran the sign-off command with ``--release``, which ended
SIGNOFF FAIL. It passed 21 checks, among them slack in both modes at SS, TT
and FF (setup +38.2 ps, hold +11.4 ps), equivalence of both netlists, DRC,
LVS, routing and the timing audits. The 8 that failed (bench, coverage,
mutants, gatesim, power, ir, goals and record) all follow from the workload
run's miss or from the record's missing row, and stand in ``signoff/pending``.
The own checks passed with their spoiled inputs failing (record Release 1.2
sign-off).

Known limitations of 1.2
------------------------

* The workload run of the testbench misses one directed case at 799 ps
  (design review, finding E9), so coverage, mutants, power, the static drop
  and the rate goals are not judged. The run measures 320.40 Gb/s in and out.
* The static drop of the grade's grid is an estimate of the project's own
  analysis, about 1.95% against the 3% limit (record Grade routed with its
  grid).
* After a restart or stop of the picked context in the pick's own cycle, the
  ager presents no expiry for one cycle (specification, section Release 1.2).
* The limitations of releases 1.0 and 1.1 apply to the grade as well.

Release 1.1
===========

Release 1.1 is commit ``6d22ef2``. It removes the first known limitation of
release 1.0. A ``div_sync`` pulse in traffic that moves the divider phase by
one or three clk_core cycles no longer leaves the buffer's slots out of step
with clk_psn, so PSN ingress keeps 272.05 Gb/s after such a move (run Release
1.1 sign-off). Release 1.0 falls to 270.99 Gb/s after a move by one and to
269.93 Gb/s after a move by three, until the next core reset (run ECO 1 slot
hold). The change is a functional ECO on the routed release 1.0 layout: the
slot counter holds for one cycle once the buffer writer is between beats
(specification, section Slots). Pins, pin order, abstract, outline, clock tree
and scan chains are those of release 1.0, so the chip top swaps the views and
nothing else.

Release 1.0 stays buildable exactly as it was. The release 1.1 changes to the
RTL and the testbenches stand as patches in ``eco/``, which ``make`` applies to
a copy under ``build/eco1/src``. ``make route ECO=eco1`` builds the ECO on the
routed release 1.0 database, and ``make views ECO=eco1`` its views in
``build/eco1/views/``. ``make signoff`` builds and signs off both levels.

Changes
-------

=================================== ====================================================
change                              where
=================================== ====================================================
slot counter holds once after a     ``eco/eco1_rtl.patch`` (buffer manager and writer)
move by one or three, when the
writer is between beats
workload across twelve moves and    ``eco/eco1_tb.patch``, ``eco/eco1_design.json``
directed moves, refused beats
counted; random moves in the gaps
run
directed slot cases of the buffer   ``eco/eco1_unit.patch``, ``make buffer-unit``
unit testbench
ECO stage on the routed database    ``flow/eco1_edit.tcl``, ``flow/eco1_finish.tcl``,
                                    ``scripts/eco_cone.py``
sign-off configuration of the ECO   ``signoff/pwfr_eco1.toml``
hand-off SDC written on the routed  ``flow/views.tcl``, ``scripts/views_check.py``, both
layout, read back in OpenSTA        releases (design review, finding H1)
=================================== ====================================================

Sign-off of 1.1
---------------

Release 1.1 is signed off by ``make signoff``, which builds both levels from a
clean checkout, runs the sign-off command with ``--release`` on each and the
own checks on each layout. Run from a clean checkout of ``6d22ef2``, it ended
SIGNOFF PASS at both levels, every own check passed with its spoiled inputs
failing, and it exited 0 (record Release 1.1 sign-off, section Clean
checkout). Its figures equal those of the earlier runs in the working build,
given below; the figures of release 1.0 are unchanged. Two misses of the
buffer unit testbench stand on the pending list, so release 1.1 is not
signed off in full (Known limitations of 1.1).

======================================= ==============================================
figure                                  result
======================================= ==============================================
sign-off command, ECO level             SIGNOFF PASS with ``--release``, 30 checks
sign-off command, release 1.0 level     SIGNOFF PASS with ``--release``, 29 checks
setup, worst over modes and corners     +30.2 ps
hold, worst over modes and corners      +12.0 ps
PSN ingress and egress                  272.05 Gb/s, worst of four core release phases
                                        and twelve ``div_sync`` moves
PSN beats refused across moves          0 in 12 moves and 28 directed moves
first-beat latency                      24 clk_core cycles
ECO cells and nets                      20 cells added, 3 removed, none moved,
                                        38 nets routed again
ports, pins, pin order, outline, tree   unchanged from release 1.0
static IR drop                          2.78% (19.5 mV) on VSS, 2.52% on VDD, an upper bound
power at TT, workload                   170.1 mW
idle-power ratio, standard cells at TT  1.2% (0.718 of 60.225 mW)
coverage, top-level testbench           99.5% of lines, 99.6% of branches
mutants, top-level testbench            30 of 30 and 20 of 20
gate-level simulation                   24 of 24
======================================= ==============================================

Known limitations of 1.1
------------------------

* The slot counter realigns once the buffer writer runs dry with its next
  half on the slot's cycle: 8 or 9 core cycles after a move in the sustained
  workload, up to 1,077 with back-pressure on both sides. What a long wait
  costs in rate is not measured.
* In the buffer unit testbench's four pause cases no cycle meets the hold's
  terms, so the cells of the later frames are split (data intact). The
  top-level testbench shows no refused beat in its directed moves, but the
  unit cases stay a listed miss. With two banks, which the block does not use,
  held slots trip the unit testbench's four-cycle pointer-access check.
* A gap of one clk_psn cycle in sustained traffic on ``psn_rx`` can cost up
  to six refused PSN beats afterwards, in both releases (design review,
  finding E9).
* The idle-power ratio of release 1.1 is measured with the released
  testbench's idle and workload runs, because its own workload is four times
  longer at gate level.
* The other limitations of release 1.0 below stand, except the first, which
  release 1.1 removes.

Release 1.0
===========

Release 1.0 is commit ``51a1680`` (tag ``v1.0``). It is the first release.

Contents
--------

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
--------

Release 1.0 is signed off by ``make signoff`` from a clean checkout of
``51a1680``. It builds the layout from synthesis to GDS, runs the sign-off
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
-----------------

* A ``div_sync`` pulse that moves the divider phase by one or three clk_core
  cycles without a later release of ``rst_core_n`` lowers PSN ingress below
  272 Gb/s until the next release. The release 1.1 testbench measured
  270.99 Gb/s after a move by one and 269.93 Gb/s after a move by three on
  this RTL, with 24 PSN beats refused over its twelve moves (run ECO 1 slot
  hold). The chip clock controller must send ``div_sync`` before it releases
  ``rst_core_n`` (interface specification, section Divider alignment).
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
* The routed block has 113,359 cells (run Release 1.0 sign-off), twice the
  requirements' estimate of 50,000 placed cells, as derived in the
  specification, section Size.
* Notes 15 to 17 of the bench run ``ahb_resets`` rely on the core reset's
  timing in this design, and note 11 of ``reorder`` on the writer's and
  ager's timing. Both must be checked again after a change in those units.
