=======================
Azha-PWFR design review
=======================

The plan was reviewed against the requirements before design work began.
Each finding is a fault shown with a concrete failing case. Findings R1 to R11
come from the review of the first plan, and S1 to S5 from a second review of
the plan with those fixes. M1 and M2 are holes in the reassembly rules that
the protocol models found. I1 to I14 are faults that showed when the units
were integrated and run on the testbench and through the flow. F1 to F7
came out of a reading of the first signed-off hand-off (README, documents,
run records, constraints, flow scripts and layout picture), after the RTL
freeze at ``e77cd66``. E1 to E5 come from the review of the plan for
release 1.1, E6 and E9 from its testbench, E7 and E8 from a review of the
rule that E6 led to, and H1 and H2 from a review of the release 1.0 hand-off. G1 to G5
come from the review of the plan for the 1.25 GHz grade (release 1.2), J1 and J2 from a
review of release 1.1's hand-off, and K1 to K6 from a review of the grade's departures from
its plan, read against the requirements and the plan alone. L1 to L4 come
from the review of the plan for release 1.3 (ECO 2), and N1 to N5 from a
review of release 1.3's departures from that plan, read the same way. Each RTL
change after the freeze names its finding, and its test is run on the RTL
before the change as well as after it. For release 1.1 that is the released
RTL and the patched copy (specification, section Release 1.1: slot
realignment (ECO 1)). The specification and the interface specification
include every fix.

Bench runs are named by their ``+test`` argument. The twelve runs
(``workload``, ``latency``, ``idle``, ``fragments``, ``reorder``, ``gaps``,
``resets``, ``ahb_resets``, ``tables``, ``stress`` with ``+seed=1`` and
``+seed=2``, and ``corners``) all pass on the RTL with the latest fixes, and
the results below are theirs unless a row says otherwise. With release
1.3's patches all twelve pass at 941 and 799 ps. Before them, at the grade's
799 ps the workload run missed one directed case (rows G1 and E9). Unit testbenches
are named by their file. The protocol models are run by ``make model``, and
their configurations are listed in the protocol models document, section
Results. The four-state simulation (``make xcheck``), the scan shift
simulation (``make scan-sim``) and the clock tree measurement
(``make clock-tree``) run on the routed layout, and the runs of the flow and
of the sign-off command are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a fragment size of 512 bytes, payloads of 504 and 632 bytes need
       frg 00 and 01 in the first PSN header, but the two frames first differ
       at the third AC beat. The fragmenter cannot set the first control word
       without the length.
     - high
     - ``ac_rx_len`` gives the payload length at the sop beat. All control
       words and the sequence advance are computed at the first beat.
     - +test=fragments, with payloads of n x F - 8, n x F and n x F + 8 bytes
       for 11 sizes F, checking every control word: pass.
       fragmenter_tb.sv at 14 sizes: pass
   * - R2
     - The header strip makes the second row of a cell wait for the next PSN
       beat. With ``psn_rx_valid`` low for one clk_psn cycle, that row is
       written in the cycle in which the reader reads the same single-port
       bank. A reader held back by ``ac_tx_ready`` in cut-through meets the
       writer the same way.
     - high
     - A cell spans one row in each bank of a pair. In slots of two cycles
       the writer and the reader own different pairs and swap at the end of
       each slot.
     - buffer_tb.sv at 4 and 2 banks, asserting one request per bank and
       pointer memory a cycle: pass. Pipeline model: no error, and the
       variant naive_row1_slot fails as it should. +test=gaps with random
       gaps on all four ports: pass, without a bank assertion in the
       top-level testbench. The model's directed case is not in the bench
   * - R3
     - Fragment sizes in multiples of 64 bytes waste a PSN beat on each
       fragment. With F = 128 a 1,528-byte payload becomes 12 fragments in
       35 PSN beats (70 core cycles), 186 Gb/s of payload, while the AC side
       delivers it in 48 cycles.
     - medium
     - Any multiple of 8 bytes is allowed, with a four-position byte rotator.
       Sizes of 64\ *j* - 8 bytes fill whole PSN beats.
     - +test=workload with fragment sizes of 64\ *j* - 8 bytes and others:
       psn_tx_gbps 272.05, pass. +test=fragments: pass
   * - R4
     - The reader walks a stored frame in banks A and B while the writer may
       use only C and D. Cells freed on one pointer memory never reach the
       writer, so each pointer memory carries two accesses per cell and is
       fully busy. Any reclaim, join or ager access then stalls a direction.
     - high
     - Each pair has its own free list and a cache of four free cells. A cell
       freed by the reader in one slot is handed to the writer in the next
       without a memory access. As built, one cycle in four of each pointer
       memory, in the reader's slot, is left for links, spills, reclaim and
       refills, where the plan had two.
     - Pipeline model: no error. buffer_tb.sv: at most two pointer accesses per
       memory in four cycles in steady cut-through, pass. +test=workload:
       272.05 Gb/s in both directions, pass
   * - R5
     - ``rst_core_n`` stopped the divided clocks, so the PSN and AC port
       registers were never reset. During a 16-cycle reset in mid-frame, 8
       PSN beats were handed over to nobody and the traffic manager took one
       AC beat four times.
     - high
     - The dividers run through all resets. ``rst_core_n`` also resets the
       PSN and AC port logic through their synchronizers, and each port is
       closed while the logic behind it is in reset.
     - +test=resets (each reset alone and together, in mid-traffic, at the
       minimum length, checking that no port transfers in reset or within
       five edges of its release): pass on the RTL and, in the sign-off
       gate-level simulation, on the routed netlist of ``751c5b8``. The
       four-state simulation (``make xcheck``): pass on the RTL and the
       routed netlist after the fixes of I15
   * - R6
     - Three pseudowires each lose packet n and receive n + 1 to n + 8 as
       24-cell frames, which fill 192 + 192 + 128 = 512 cells. Packet n then
       finds no cell, and ingress stalls or the packet is dropped.
     - high
     - A reserve of free cells (RESERVE, 24 by default) can be used only by
       in-order packets. A held packet that would cut into it is dropped and
       counted in ``rx_drop_nobuf``. As built, the check is made at every
       beat against RESERVE + 4, the 4 cells covering the writer's
       latency.
     - +test=reorder, which fills the buffer with held packets to 472 cells,
       drops one more held packet, and then delivers every missing packet
       without a timeout: pass
   * - R7
     - ``rst_core_n`` set the divider phase to 0 at release. With clk_psn one
       core cycle off the neighbours, a PSN port path has
       941 - 750 - 56.5 = 134.5 ps instead of 1,075.5 ps.
     - high
     - Only ``div_sync`` loads the phase counter, which has no reset.
     - +test=resets with ``rst_core_n`` alone at each divider phase, a
       ``div_sync`` after it, and a ``div_sync`` that moves the phase in
       mid-traffic, checking that port outputs change only on their clock's
       edges: pass on the RTL and, in the sign-off gate-level simulation, on
       the routed netlist of ``751c5b8``
   * - R8
     - The table walk after reset set fragment size 0 and timeout 0 for all
       pseudowires, which stalled the splitter and aged all contexts at once.
       An AHB write in the first hclk cycle after the reset was overwritten
       when the walk reached its row.
     - high
     - 0 is the safe value of each field (disabled, no fragmentation,
       longest timeout). Table accesses wait until ``core_ready``.
     - +test=resets and +test=ahb_resets, with an AHB write in the first hclk
       cycle after each reset, read back and used by traffic, and a check
       that a table access after ``rst_core_n`` finishes within about 300
       clk_core cycles: pass
   * - R9
     - One-beat fragments alternating between pseudowires in two rows of one
       RX macro read and write the macro in each cycle, so any AHB or ager
       access stops ingress.
     - medium
     - Open contexts are found in a 64-entry table in flip-flops and carry the
       expected number and timeout. The RX table is read only for a
       pseudowire without a context, at most once a packet, and AHB accesses
       and write-backs take turns in the cycles between lookups. The ager
       does not use the macro.
     - +test=tables with 48-byte fragments alternating between two rows of one
       macro under background AHB reads: 375 of 375 offered beats taken,
       pass
   * - R10
     - Free clock branches reached their registers 150 to 250 ps before the
       gated datapath registers, which broke the 80 ps skew, the port
       register window and output hold at FF. The divided datapath sat one
       gate deeper than the clk_core side of each crossing.
     - high
     - Each register branch sits behind two clock gates of the same cell, the
       always-open ones enabled from a register and the idle ones from the
       awake registers. The gates stand together at the core's centre.
     - ``make clock-tree`` on the routed release 1.0 layout: spread within
       clk_core, clk_psn and clk_ac 43.2, 25.2 and 27.5 ps at SS, skew at
       crossing registers 38.3 and 28.9 ps, latest clk_core pin 324.6 ps
       (run Release 1.0 sign-off). Pass at SS, TT and FF on both release
       layouts, with the same figures on the release 1.1 layout, and sign-off
       clocks check 19 of 19 at both levels (run Release 1.1 sign-off)
   * - R11
     - The cell estimate left out about 10,400 hold buffers at macro inputs,
       3,290 port buffers and the clock tree. A bank count chosen by cell
       count alone would have been two, which halves the rate without
       conflicts.
     - medium
     - The bank count is four, the only supported value that keeps one beat a
       cycle in both directions. The estimate itself proved wrong by a factor
       of two (see I12).
     - runs/ record of the first placement: 88,551 cells after synthesis and
       101,669 after placement, against 37,000 and 50,000 to 56,000 planned
   * - S1
     - After nine packets in a row are lost and no context is open, all
       later packets are beyond the window and are dropped. The pseudowire is
       blocked until the 16-bit number wraps.
     - high
     - With no open context, a packet 9 to 32,767 ahead is taken as the new
       in-order packet, and the gap is counted in ``rx_resync``.
     - +test=reorder with jumps of 9, 12 and 32,767 and a late packet at
       32,768: pass. Messages model: no error
   * - S2
     - In-order first fragments on 64 pseudowires can fill the whole buffer,
       the reserve included. No frame is complete, so each in-order packet
       waits for a cell that is never freed.
     - high
     - When the writer has found no free cell for 32 cycles with nothing to
       read or free, it gives up the packet, the context's partial frame is
       freed, the expected number advances, and ``rx_drop_nobuf`` counts it
       (see I2).
     - +test=reorder with three-fragment frames on 64 pseudowires: pass.
       rx_buffer_tb.sv with 63 pseudowires: pass, all 512 cells returned.
       Messages model: no error, and the variant naive_nobuf_wait fails as it
       should
   * - S3
     - The enable registers of the always-open clock gates could power up at
       0, or be shifted to 0, and then block their clock for good.
     - high
     - The register is clocked from the clk_core port ahead of all gates,
       loads 1 on each edge and stays out of the scan chains.
     - The floorplan check, which holds the chains to the exclusion list:
       pass. All eleven bench runs from random start states (two seeds) and
       from all ones, on commit 390d21c: pass. ``make xcheck`` from unknown
       values: 12 control outputs, 0 errors after reset on the RTL and the
       routed netlist. ``make scan-sim``: 16 chains, 2,822 shifts, 0 failed
       (both run Release 1.0 sign-off)
   * - S4
     - Waiting for a new ``div_sync`` after each ``rst_core_n`` keeps the
       ports closed forever when the chip sends ``div_sync`` only once.
     - high
     - No wait. One ``div_sync`` is required before the first release of
       ``rst_core_n``, and the phase counter keeps the alignment through
       later resets.
     - +test=resets with a single ``div_sync`` at power-up followed by core
       resets in traffic without one: pass
   * - S5
     - With asynchronous assertion, a reset could force ready or valid low
       just before a running neighbour's clock edge, inside its setup window.
     - high
     - Assertion and release are both synchronised. Each port closes on its
       clock one cycle before the logic behind it is reset, the core
       waits for the PSN and AC ports to close, and the minimum reset length
       of 32 clk_core cycles covers both steps.
     - +test=resets with each port reset asserted in each core cycle of a
       clk_ac period, checking that port outputs change only on their clock
       edges: pass
   * - M1
     - A pseudowire loses packet 0 and has packets 1 to 8 held. The far end
       then sends 9 to 65,535, all window drops, which do not restart the
       timer. With T8 = 0 (256 ticks, 247 us) the context is still open when
       the next packet 0 arrives, and the eight frames of the previous lap
       are delivered behind it.
     - high
     - Fixed after the RTL freeze, see F2.
     - See F2
   * - M2
     - Pseudowires 1 to 3 hold packets behind their gaps and leave exactly
       the reserve free. An in-order first fragment of pseudowire 4 takes
       the reserve, and pseudowire 1's gap packet then finds no cell with
       the reader idle and is dropped as ``rx_drop_nobuf``.
     - medium
     - Fixed after the RTL freeze, see F3.
     - See F3
   * - I1
     - The clk_ac synchronizer takes up to four clk_ac cycles to close the
       AC ports, and the core entered reset from its own synchronizer after a
       few clk_core cycles, while the AC receive port could still accept a
       transfer.
     - high
     - The core reset rises only when the core synchronizer's reset is high
       and both divided ports have closed.
     - +test=resets and +test=ahb_resets: pass
   * - I2
     - The buffer filled with in-order first fragments of 63 pseudowires.
       The writer waited for a cell and the reassembly for the writer, and
       ingress stopped for good.
     - high
     - The writer reports a stall. After 32 cycles with no free cell, nothing
       to read and the back end idle, the reassembly tells it to give up its
       packet, which it reports as dropped in packet order.
     - rx_buffer_tb.sv: pass, all 512 cells returned. +test=reorder: pass
   * - I3
     - First-beat latency of 28 cycles in +test=latency, over the limit of
       26.
     - high
     - The cut-through push goes to the completion queue in the cycle of the
       writer's first-cell report when nothing waits, and a transmit gearbox
       beat that completes the only open entry loads the port register
       directly.
     - +test=latency: 24 cycles, pass
   * - I4
     - ``tx_fragments`` took the frg of the next descriptor on a packet's last
       beat and read 880 where 861 fragments were sent in +test=workload.
     - medium
     - The counter keeps the frg of the current packet.
     - +test=workload, which checks all counters: pass
   * - I5
     - A frame that ended before ``ac_rx_len`` was sent past its last byte,
       280 payload bytes where 273 were received in +test=fragments.
     - medium
     - Such a frame ends in the packet that holds its last received byte, and
       that packet carries ``psn_tx_err``.
     - +test=fragments and +test=stress: pass
   * - I6
     - AHB reads of the TX table under AC traffic took up to 147 wait states,
       because accesses waited for a gap between frames.
     - medium
     - An AHB access takes any cycle in which the macros are free and no
       write-back follows, and one that has waited 8 cycles holds off frame
       starts.
     - +test=stress and +test=tables: at most 7 wait states, pass
   * - I7
     - An AHB write in the first hclk cycle after ``hresetn`` was lost, or
       took the data of the write before the reset.
     - high
     - A transfer started during the slave's synchronized reset is kept and
       carried out when the reset ends, with the data of its own data
       phase.
     - +test=ahb_resets, with ``hresetn`` in each hclk cycle of an access:
       pass
   * - I8
     - ``rst_psn_n`` during a long fragmented frame dropped every PSN packet
       made during the reset, ten in a row, not only the one at the port.
     - high
     - An egress port reset stops only the frame already at the port register
       and holds the frames behind it until the port opens.
     - +test=resets with ``rst_psn_n`` while a 16,000-byte frame leaves in
       fragments: pass
   * - I9
     - The receive gearbox and the egress reader read three-entry arrays with
       a two-bit index. Index 3, reachable only from a power-up state, read
       past the end and gave an unknown value, so equivalence checking could
       only prove the netlist equal with those values left free.
     - low
     - The read index is clamped in both units.
     - buffer_tb.sv after the egress reader's clamp: pass. Equivalence with
       the full claim: not rerun since the clamps
   * - I10
     - A held runt, a held packet ending in error and an in-order packet
       ending in error consumed their sequence numbers, so their gaps were
       closed without a timeout (+test=reorder counted 4 timeouts where 6
       were due).
     - medium
     - These packets leave their number missing. A whole frame accepted in
       cut-through at admission consumes its number even when it ends in
       error. It reaches the AC side with ``ac_tx_err`` only if the writer
       reported its first cell before the error was known, and is otherwise
       dropped.
     - +test=reorder: pass
   * - I11
     - With all 64 contexts taken, a packet that needed one stalled ingress.
       A partial frame freed for lack of cells was counted twice.
     - high
     - A held packet or an in-order first fragment that finds no context is
       dropped as ``rx_drop_nobuf``, whole frames are delivered with the new
       expected number written back, and a partial frame freed for lack of
       cells counts only ``rx_drop_nobuf``.
     - +test=reorder with 64 open contexts and three more pseudowires: pass
   * - I12
     - The first placement missed clk_core by 59.5 ps in the reassembly's
       admission and context update, and held 101,669 cells, above the
       locked ceiling of 100,000 before the clock tree and hold repair.
     - high
     - Timing: the same-context select is registered, the increments are
       computed ahead of the window decision, and admission no longer waits
       on the lookup, which gave +12.5 ps. Size: the PSN gearboxes lost one
       entry each (1,039 registers). The size was not reduced further, and
       both releases list it as a known limitation.
     - runs/ record of the placement after the reassembly timing changes:
       WNS +12.5 ps, 103,130 cells. The routed release 1.0 layout has 113,359
       cells and that of release 1.1 113,376 (run Release 1.1 sign-off)
   * - I13
     - A whole in-order frame right behind another packet of its pseudowire
       is not sent in cut-through, so when it ended in error no AC frame
       with ``ac_tx_err`` came and its number was not consumed, where the
       interface specification promised cut-through.
     - low
     - No RTL change. The interface specification now allows cut-through
       only when no earlier packet of the pseudowire is still being
       processed, and otherwise leaves the number missing.
     - +test=stress +seed=2: pass
   * - I14
     - At power-up, about one state in 128 of the hclk reset synchronizer and
       the AHB slave's handshake flip-flops issues a spurious access to the
       core side when the reset ends.
     - low
     - Fixed with I15.
     - ``make xcheck`` from unknown values, and the sign-off gate-level
       simulation from three random starts and all ones
   * - I15
     - The four-state simulation found three control outputs unknown after
       reset: the transmit port flags (no reset), the divider's record of
       the last AC pulse (a count that an unknown value never leaves), and
       ``ahb_hreadyout``. Reading the AHB slave showed a power-up state with
       the early-transfer mark set and nothing pending that held
       ``ahb_hreadyout`` low for good. In the netlist the unknown AHB request
       reaches the register block's busy flag and, through the idle-gate
       enables, every port control output.
     - high
     - Port flags cleared with the port reset, the divider's record kept as
       a three-bit history, and the mark dropped when nothing is pending.
       The slave clears its handshake after three reset cycles in a row with
       no transfer. Its reset outlasts ``hresetn`` by four edges, so a
       transfer that starts in that tail is never followed by three more
       reset cycles and is kept.
     - ``make xcheck``: failed on the RTL (7 errors) and the routed netlist
       of ``751c5b8`` (13 errors); with the clear it passes on both, 0
       errors

   * - F1
     - The rate depended on the core reset's release phase. The core reset
       cleared the buffer manager's two-bit slot counter, while no reset
       moves the divider phase. A release of ``rst_core_n`` one or three
       clk_core cycles later than the bench's left every slot one cycle off
       the clk_psn edges, the second half of each cell fell into the
       reader's slot, PSN ingress fell to 268.54 Gb/s and the first-beat
       latency rose to 26 cycles. The goal figures came from one release
       phase only.
     - high
     - The core reset loads the slot counter from the divider phase instead
       of clearing it, so a slot starts at every clk_psn edge whatever the
       release phase (specification, section Slots). A ``div_sync`` that
       moves the phase by one or three cycles without a core reset still
       leaves the slots one cycle off until the next core reset.
     - ``+test=workload`` measures 1,200 clk_psn cycles after a core release
       at each of the four clk_core phases of a clk_ac period and reports the
       worst; ``+test=latency`` repeats its frames after each. On
       ``e77cd66``: 270.46 Gb/s ingress at phases 1 and 3 (fail), latency
       26. After the change: 272.05 Gb/s both ways at every phase and 24
       cycles, pass
   * - F2
     - Protocol hole M1 was closed only by a limit on the timeout. While a
       context was open with its gap packet lost, every later packet 9 to
       32,767 ahead was a window drop until the timeout, up to 247 us of
       the pseudowire's traffic, and with T8 = 0 the context could outlive
       a lap and deliver the previous lap's held frames behind the next
       lap's packet.
     - high
     - A packet 9 to 32,767 ahead of an open context gives the context up as
       repeated expiries would: every gap is skipped, complete frames behind
       them are delivered in order and partial frames are freed. The context
       counts once in ``rx_drop_window``, and the packet is then taken as a
       resynchronisation (``rx_resync``). The packet waits in one register
       while the context drains. The limit on the timeout is lifted. A lap
       is still possible if all 32,759 numbers beyond the window are lost,
       or arrive more than half a lap late, while the context is open
       (interface specification, section Timeout).
     - ``+test=reorder`` notes 12 (the lap: far packets 9, 20000, 40000,
       60000 and 65535, then 0) and 13 (two gaps, a partial frame at the
       gap, an errored far packet); reassembly_tb.sv drops test; messages
       model configuration ``messages_lap``, whose variant
       ``naive_window_drop`` with the old rule fails. On ``e77cd66`` note
       12 delivers the next lap's frame ahead of eight stale frames (fail).
       After the change: pass
   * - F3
     - Protocol hole M2. Pseudowires hold 472 cells behind their lost
       packets, an in-order first fragment of another pseudowire takes 23
       of the 40 free cells, and the gap packet of the first pseudowire then
       finds no cell with the reader idle and is dropped as
       ``rx_drop_nobuf``.
     - medium
     - While any context holds out-of-order packets, an in-order first or
       middle fragment at whose beats the free count falls below RESERVE + 4
       is dropped as ``rx_drop_nobuf``, its number consumed and its partial
       frame freed. Whole frames, last fragments and frames in cut-through
       may still use the reserve, because the reader returns their cells.
       With nothing held, fragments wait for cells as before, so a stalled
       AC port still gives back-pressure.
     - ``+test=reorder`` note 14; rx_buffer_tb.sv; messages model
       configuration ``messages_two_pw`` with GAP_CLOSER_CHECK, whose
       variant ``gap_closer_drop`` with the shared reserve fails. On
       ``e77cd66`` note 14 loses the gap packet (fail). After the change:
       pass
   * - F4
     - Mutant 14 (``core_rst_q`` no longer holds itself in pwfr_clock_reset)
       survived, because no run timed a register access into the only
       window where a port opens inside the core reset: ``rst_ac_n``
       released so that ``rst_core_n`` falls after the third clk_ac edge
       that samples the release, with ``rst_psn_n`` low.
     - low
     - No RTL change: the design keeps the core in reset through that window.
       The bench gained notes 15 to 17 of ``+test=ahb_resets``, which build
       the window, stretch the open clk_ac cycle with ``div_sync``, and issue
       a RESERVE write whose request reaches the core side 3 to 8 cycles
       after the fall. The write must wait for the release and then read back.
     - +test=ahb_resets: pass on the RTL; mutant 14 fails all three notes.
       The sign-off command's mutants after F1 to F3: 30 of 30 and 20 of 20
   * - F5
     - One quantity had three figures: clk_core insertion was 339.2 ps in the
       README, 319.5 ps in the sign-off record and about 326 ps in the
       integration notes, from different runs and methods.
     - low
     - The integration notes give each insertion figure with its run and
       method, and say what the timing models carry.
     - Integration notes, section Clocks and resets: the latest clock pin
       (``make clock-tree``, no derates), the spread, and the mean at the
       port registers (sign-off clocks check), all from the run of record
       Closure of the review findings
   * - F6
     - The layout picture has an empty region of about 40 by 60 um east of
       the payload array at mid-height.
     - low
     - The region is the free area of the 54% utilization where no unit's
       connections pull cells: the AC transmit logic goes to the south half
       of the east edge, where its pins are, the AC receive logic and
       fragmenter to the north half, and the reader stays beside the array.
       No blockage, halo or macro of the floorplan lies there, so the outline
       is kept.
     - ``make maps`` (density, estimated routing demand and registers by
       unit) and cell counts in 10 um squares, run of record Closure of the
       review findings
   * - F7
     - The static IR figure is an upper bound. The analysis adds each macro's
       stated power to its Liberty power at the workload's activity, which
       gave 125.7 mW of macros where the requirements state 58.5 mW.
     - low
     - Stated in the specification, section Power grid, and in the
       integration notes. The grid is not changed.
     - Specification, section Power grid, and integration notes, section
       Placement and supply, from the run of record Closure of the review
       findings (2.78%, macros 124.9 mW)

   * - E1
     - A first plan realigned the slot counter fully at every move, which costs
       PSN beats that the rate goal cannot spare. A move by two (the phase
       counter at 2 when ``div_sync`` loads it with 1) lengthens no clk_psn
       period, yet that plan held the counter for two idle cycles. The writer's
       queue and the skid register filled, one 512-bit PSN beat was refused, and
       the steady window gave 1,199 beats, 271.82 Gb/s. A move by one needed a
       hold of three cycles.
     - high
     - Only the low bit of the slot is realigned, by a hold of one cycle that
       the clk_psn period lengthened by the same move repays. A move by two is
       left alone (specification, section Slots).
     - ``+test=workload`` across moves by one, two and three cycles at every
       cycle of a slot, counting every refused PSN beat: none refused and
       272.05 Gb/s after every move on the patched RTL (hold of E7), 24 refused
       and 269.93 Gb/s on the released RTL, 54 refused with the plan's hold
       (record ECO 1 slot hold)
   * - E2
     - The plan stated the in-step relation of the slot counter against the
       wrong reference. At the last edge of the core reset the slot is loaded
       with P while the phase becomes P + 1, so in step means the slot is one
       less than the phase. A check for equality sees a move after every core
       reset, holds three times and splits every cell, which gives about 270.5
       Gb/s after each reset.
     - medium
     - In step is the relation that the reset gives, stated in the
       specification, section Slots, and carried into the model.
     - ``+test=workload`` after a core release at each of the four clk_core
       phases with no ``div_sync``, on the patched RTL: 272.05 Gb/s in and out
       after each
   * - E3
     - A rule that forbade new cells in a lengthened slot protects nothing and
       puts logic on the macro enables. Ownership is decoded in each cycle from
       the slot bits, so the writer and the reader never select one pair in a
       cycle whatever the counter does. The rule would block the released
       behaviour of writing a cell's even half in the second cycle of a slot (a
       70-byte frame followed by the next), and its gating would sit on the CE,
       WE and address selects of all eight payload macros, which have about +30
       ps of setup slack.
     - medium
     - The rule is dropped. Only the next state of the slot counter changes.
     - Timing of the ECO in every mode and corner: +30.2 ps of setup and
       +12.0 ps of hold at worst, as in release 1.0 (record Release 1.1
       sign-off). The bank-conflict assertions of buffer_tb.sv on the patched
       RTL: no bank or pointer memory got two requests in a cycle in any case;
       with two banks the four-cycle pointer-access check trips after held
       slots (E5)
   * - E4
     - New registers would break the frozen clock tree and the scan chains. A
       realignment register on the free clk_core branch is a new sink of the
       tree, and the scan stitch would change.
     - medium
     - The hold is decoded from the existing slot and phase registers.
     - The sign-off command on the ECO layout, with the clock tree held to the
       release 1.0 layout by its configuration: no change to ports, pins, pin
       order, outline or clock tree. ``make scan-sim ECO=eco1``: 16 chains, 2,822
       shifts, none failed
   * - E5
     - The buffer part of the Murphi pipeline model differs from the RTL. In the
       model the writer finishes a cell inside one slot and the reader takes two
       cycles. The RTL has ownership decoded in each cycle, a one-beat stash
       with order and bank checks, one-cycle reads and four-entry caches. A
       sequence of an even half written directly at slot cycle 1, a hold, the
       odd half stashed and committed later, and a reader in cut-through waiting
       on the commit is out of the model's reach.
     - medium
     - Those sequences are directed cases of buffer_tb.sv, and the protocol
       models document, section What the models leave out, says what the model
       does not cover.
     - ``make buffer-unit`` (``+test=moves``, four banks, seeds 1 to 4): on the
       patched RTL 36 of the 40 cases pass and the four pause cases miss,
       because no cycle meets the hold's terms while the later frames keep the
       clk_psn cadence, so their cells are split (data intact). On the released
       RTL 28 of 40 miss. Random moves pass on the patched RTL at four banks; at
       two banks they trip the four-cycle pointer-access check after held slots
       (protocol models document, section What the models leave out). Both misses
       stay open. Judged again with release 1.3's patches (``make buffer-unit
       ECO=eco2``): the four pause cases still miss, now because the hold's terms
       are first met at t+23 and one half of the next frame is stashed, which is
       the hold's doing and not the writer's; at two banks the per-slot checks
       that replace the four-cycle window pass, and only the directed cases,
       which need four banks, are left (record ECO 2 buffer unit). The
       expectations did not change
   * - E6
     - The plan's hold, taken in the cycle after the move, splits the cell in
       flight. At full rate the writer's queue still holds a beat then,
       because the lengthened clk_psn period reaches the writer only after the
       receive gearbox and the header strip. The next cell's first half falls
       into the second cycle of a slot, its second half goes to the stash, and
       the stash's flushes stall the writer until its queue runs dry: six PSN
       beats refused after a move by one or three, 54 over the workload's
       twelve moves, found by the patched testbench.
     - high
     - The hold waits for a cycle in which the writer holds no beat and its
       next half equals the slot's cycle bit (specification, section Slots).
       No register is added.
     - ``+test=workload`` with twelve moves: 54 refused beats with the plan's
       hold, 0 with the qualified hold (record ECO 1 slot hold)
   * - E7
     - The hold of E6 can still come too early. When the writer runs dry after
       the phase has changed but before beats accepted before the move have
       reached it (a packet starting on one of the last three clk_psn edges
       before the move into an idle writer, a frame whose last PSN beat carries
       1 to 8 bytes, or a one-period gap on ``psn_rx`` just before the move),
       the next cell lands on the second cycle of a slot and is split. Found by
       a review of the hold's rule by traced cycles.
     - medium
     - The hold also needs a beat entering the writer's queue in its cycle, so
       that it lines up the beat that actually comes next (the admission
       stage's output valid, a register).
     - Directed moves of those three kinds in the patched workload run,
       counting refused beats, on both rules
   * - E8
     - Two moves by one or three within about four core cycles, in
       back-to-back traffic, bring the phase back in step before the first
       lengthened clk_psn period reaches the writer. With the rule of E6 no
       hold is taken then, and the writer ends one slot behind with its cells
       split until its queue runs dry. Found by the same review.
     - low
     - Covered by the fix of E7: the hold follows the beat that enters the
       writer's queue.
     - Directed case in ``+test=workload`` of two moves three cycles apart,
       the first by one or by three: one beat refused with the rule of E6 when
       the first move is by three, none with the final rule
   * - E9
     - A gap of one clk_psn cycle on ``psn_rx`` in sustained traffic makes the
       block refuse PSN beats afterwards, with or without a ``div_sync`` move:
       up to six beats a gap. Release 1.0 behaves alike. Found by the baselines
       of the directed gap cases of E7.
     - low
     - No fix in release 1.1, whose change is limited to the slot counter, nor
       in release 1.2 (rows G1 and K4). Closed in release 1.3 by ECO 2: after a
       finishing beat that goes to the stash the writer takes the next cell
       from the same pair, the pair that it does not own (specification,
       section Release 1.3).
     - ``+test=workload`` with release 1.3's 22 gap cases, FIGURE
       ``psn_rx_refused_after_gaps``: 44 at 941 ps and 26 at 799 ps with release
       1.1's writer, 0 at both with ECO 2; the twelve runs pass at both periods
       on both levels (record ECO 2 gap cases)
   * - H1
     - The hand-off SDC of each mode was a copy of the file in constraints/,
       which sources the sign-off command's helper file from the machine's
       installation and takes its port references from the source tree through
       it. Chip integration has no such file.
     - medium
     - For each mode the views carry the constraints written out by the timing
       session that read them on the routed layout. They read in a plain timing
       session with only the views and the PDK's libraries. ``make views-check``
       reads them that way and fails on a spoiled copy that sources a missing
       file. The fix applies to both releases.
     - ``make views-check`` and its spoiled inputs, on the release 1.0 and the
       ECO layouts: both modes' SDC read in OpenSTA with the views alone, and
       every spoiled input failed (17 at release 1.0, 19 at the ECO level)
   * - H2
     - Tags do not reach the landed repository, so a clone of main holds no
       ``v1.0``, which the README and the release notes use to name the release.
     - low
     - The README and the release notes name each release by its commit (release
       1.0 is ``51a1680``). A tag, where present, marks the same commit, and
       each sign-off record names the commit that it ran on.
     - The README, the release notes and the run records name each release by
       its commit

   * - G1
     - At exactly 800 ps a ``div_sync`` move by one or three lengthens one
       clk_psn period by a clk_core cycle, so a window of N clk_psn periods
       with one move carries at most 512N bits in 1.6N + 0.8 ns, below
       320 Gb/s for every N (319.98 at N = 10,000).
     - high
     - The grade's clk_core period is 799 ps, with 1,598 and 3,196 ps for the
       divided clocks. The ceiling is 320.40 Gb/s, and a window of 400 clk_psn
       periods or more around each move meets 320.
     - ``+test=workload`` at ``+period_ns=0.799`` on the grade's RTL: 320.40 Gb/s
       in and out at each of the four release phases, 0 beats refused across
       the twelve phase moves. Release 1.2's run failed one directed gap case
       (E9 at this alignment, record Grade bench: gap before a move). With
       ECO 2 (release 1.3) it passes: 320.40 Gb/s both ways, 0 beats refused
       across the moves and after the gaps
   * - G2
     - The path and loop budgets left out the data-path OCV and the skew: the
       context loop has (799 - 24 - 55 - 20) / 1.05 - 252 = 415 ps of nominal
       logic at zero skew, not 460, and a general path about 715 ps after its
       clock pin.
     - medium
     - Budgets restated with the derates (specification, section Release 1.2).
       In the RTL the context files' read data is registered before the
       update, so the loop runs from flops and has about 620 ps. The loop met
       timing on release 1.0's tree, so no branch of its own was built for it,
       and the plan's 20 ps of local skew among its registers was not
       measured.
     - ``make loop-paths``: trial placement (ideal clocks) -34.0 ps from
       ``cur`` to the files' write pins before any timing repair; routed grade
       with its grid, extracted parasitics: +74.3 ps from ``lw_data`` to
       context file 3, the loop's 520 clock pins within 21.0 ps (record Grade
       routed with its grid, and row K2); sign-off slack of the grade
   * - G3
     - Every speed fix adds area in a kept outline, where one point of
       utilization is about 600 um2, 3.5% of the standard-cell area.
     - medium
     - Held to release 1.0's floorplan and layout checks. Speed came from SLVT
       cells in the setup repair (same footprint) and one registered pick,
       without upsizing as a plan.
     - Floorplan check on the trial placement (53.62%, 293 checks passed);
       ``make layout-targets GRADE=fast`` on the grade routed with its grid:
       54.63%, outline 1.2497, SLVT 8.18% of the 10% allowed
   * - G4
     - A new M8 and M9 pitch for the higher IR drop would move the supply pins,
       which are the M9 straps.
     - medium
     - M9 stripes and pins stay as released. The grade's grid lays M8 at
       half the pitch and own M6 straps over the completion queue, the tables
       and the context files, where the own analysis put the worst drop
       (specification, section Release 1.2).
     - ``make views-check GRADE=fast``: abstract and pins equal to release
       1.0's. The sign-off IR check does not run while the workload run fails
       (G1). Own static analysis of the routed grade, scaled group by group on
       release 1.0's sign-off (record Grade routed with its grid): 3.29% with
       release 1.0's grid, 1.95% with the grade's (pending list, ``fast-ir``)
   * - G5
     - The latency allowance was not stated in clk_core cycles: a clk_ac stage
       costs four cycles, a clk_psn stage two, and 24 were measured against 26.
     - low
     - At most two clk_core cycles more, one clk_psn stage and no clk_ac stage.
       The grade adds no stage to the first-beat path.
     - ``+test=latency`` at ``+period_ns=0.799`` on the grade's RTL: 24 cycles,
       and the same run passes on its synthesized and routed netlists
   * - J1
     - The routed ECO scripts called the router's own routed-repair command,
       which is not an OpenROAD command, outside tools/.
     - medium
     - The call is a hook in tools/ that the flow sources.
     - Releases 1.0 and 1.1 rebuilt with the hook: the same DEF checksums and
       figures files, and GDS files equal by ``strmcmp`` (only the date records
       differ)
   * - J2
     - The specification still called the clock tree unbuilt and the idle power
       unestimated against measured figures.
     - low
     - The documents were read for statements that runs had overtaken, and
       each now gives the measured figure and the run that made it.
     - Specification sections Clock tree targets, Idle gates, Model checking,
       Outline and Size, the design review rows R10, S3 and I12, the protocol
       models and the release notes

   * - K1
     - The routed and timed figures of the grade were of a layout with release
       1.0's grid. The grade's grid takes M6 tracks over the memories, the
       layer that had overflowed, so they did not describe the layout to be
       released.
     - high
     - The grade was routed again with its grid. Global route left 21 GCells
       one track over on M6, 15 of them over pair 0's pointer memory. A build
       without the own M6 straps over the pointer memories overflowed 97, so
       the straps stay. The detailed route ended with 0 violations.
     - ``make route GRADE=fast`` (record Grade routed with its grid); the
       sign-off command's layout checks and the whole sign-off of the release
       run on that layout
   * - K2
     - The loop's figures came from two analyses: a path from global-route
       parasitics with 378.5 ps of launch latency, and clock-pin arrivals from
       extracted ones that ended at 350.0 ps. So the local skew was not shown,
       and the launch figure read as an insertion delay over 350 ps.
     - medium
     - ``make loop-paths`` reads the extracted parasitics of the routed layout
       and reports the loop's paths and its clock-pin arrivals from one
       session.
     - Routed grade with its grid: the loop's 520 clock pins within 21.0 ps
       (326.3 to 347.3 ps, derated), worst loop path +74.3 ps with 20.5 ps of
       launch less capture less common path; ``make clock-tree GRADE=fast``:
       clk_core's latest clock pin 330.8 ps at SS (a context file's read
       clock), against 350 ps
   * - K3
     - The drop estimate rested on one factor from one pair of figures,
       2.00% placed against 2.78% signed off, and the margin it left was about
       the size of the correction.
     - medium
     - The own analysis was compared with release 1.0's sign-off voltage files
       group by group (``scripts/drop_groups.py``), and each group of the grade
       is scaled by its own ratio. The figure stays an estimate.
     - Ratios 0.72 to 2.17 by group; grade with its grid 1.95% at the
       completion queue and 1.54% at the standard cells (record Grade routed
       with its grid, pending list ``fast-ir``)
   * - K4
     - The workload miss was put down to the buffer writer (E9) without being
       shown apart from the grade's own change.
     - high
     - The copy with ECO 1's patches alone, without the grade's patch, fails
       the same directed case at 799 ps, and the monitor build traced the split
       cell (record Grade bench: gap before a move). A fix of the writer is a
       functional change outside the grade's plan. The miss stays listed, and
       the grade is not signed off.
     - ``signoff run signoff/pwfr_fast.toml --only bench`` on both copies at
       ``+period_ns=0.799``: the same failing case
   * - K5
     - The ager's registered pick meets a restart or stop of the picked context
       one cycle later than release 1.1 did, and no test covered the cycle of
       the pick and the one after it, or the first cycles after reset.
     - medium
     - The presented expiry is the picked context's expired flag, so a restart
       or stop that clears it leaves no stale expiry. The unit testbench of the
       ager checks this against a model of the timers.
     - ``make ager-unit``: 15 cases pass on the grade's ager and on the
       released one, with no stale expiry. A restart or stop at the pick's own
       cycle leaves one cycle without an expiry where release 1.1 has none (1
       in each such case, 29 to 46 in the random phases, which aim clears at
       those cycles). ``make ager-unit-faults``: each of the three spoiled
       copies fails
   * - K6
     - The ager's tick stays 1,024 clk_core cycles, so every timeout is 15%
       shorter in time at 799 ps (818.2 ns against 963.6 ns), which a chip that
       swaps only the views may not expect.
     - low
     - The interface specification and the integration notes give the tick in
       cycles and in nanoseconds for each grade. Software sets the timeout
       fields for the grade it runs on.
     - Interface specification, section Clocks; integration notes, section
       Release 1.2: the 1.25 GHz grade
   * - L1
     - The changed pair select feeds the stash, place and consume decisions,
       so about 870 registers have a new next state. ECO 1's method, which
       rebuilds the input cone of each such register, would add and remove
       hundreds of cells.
     - high
     - The ECO rebuilds no register cone. The select is found in release 1.1's
       routed netlist by its function over eleven registers and rebuilt from
       the reader's ownership net (specification, section Release 1.3). Bounds
       as ECO 1's.
     - Sign-off frozen and goals on the ECO layout: 6 cells added, 4 removed,
       0 moved, 25 nets re-routed; equiv and rtl passed (ECO netlist against
       the synthesized patched RTL and the patched RTL); setup +21.1 ps and FF
       hold +12.3 ps in the flow, as release 1.1 (record ECO 2 stage)
   * - L2
     - Release 1.2's global route left 21 GCells over on M6, most in a row over
       pair 0's pointer memory, and three changes had not cleared it.
     - medium
     - One change for the cause: pair 0's pointer memory is turned in place so
       that its pins face its logic, and its write data no longer cross it on
       M6 (a departure from the plan's list, row N2). What is left goes on the
       pending list.
     - Global route of the grade with ECO 2 by layer: 62 at the first route
       (M2 3, M4 12, M6 47) and 46 after repair with release 1.2's floorplan,
       30 (M4 1, M6 29) and 19 with the turned memory, 55 after repair with
       narrower pointer straps; detailed route clean (record Grade with ECO 2:
       global route over pair 0's pointer memory); pending row
       ``fast-global-route``
   * - L3
     - Keeping one read in four cycles would need a new register or a gate on
       the read enables, and the idle-cycle users were misnamed (threading in,
       the link write out).
     - medium
     - The reader never issues in two consecutive cycles, so each reader slot
       keeps an idle cycle. Access table and wait of each idle-cycle user in
       the specification, section Pointer memory accesses.
     - ``make buffer-unit ECO=eco2``, four banks seeds 1 to 4 and two banks
       seeds 1 to 3: no slot, wait, cache or conservation check fails;
       ``make buffer-unit-faults``: 7 spoiled copies fail their own checks, the
       reader issuing in consecutive cycles among them (record ECO 2 buffer
       unit). The pause cases and the two-bank moves runs stay listed misses
   * - L4
     - In step a gap reaches the writer at only two of a slot's four cycles,
       and a gap out of step before the hold and a second gap after a stashed
       odd half were missing.
     - low
     - Both in-step positions directly, the other two through a move just
       before the gap, and both missing cases, at 941 and 799 ps.
     - ``+test=workload``: 14 new gap cases, each printing the slot cycle and
       half at which it reached the writer; refused beats after gaps 0 with
       ECO 2 against 44 and 26 with release 1.1's writer (record ECO 2 gap
       cases)
   * - N1
     - After a finishing beat that goes to the stash the preferred pair is the
       beat's own, so the fallback is that pair too. With that pair exhausted
       the writer was said to stall until a timeout.
     - medium
     - The beat cannot go to the stash without a next cell, so it waits until
       the writer owns its pair, at most 2 cycles, and is then written directly
       with its next cell from the other pair. The admission stage starves a
       packet only after 31 stuck cycles with no free cell.
     - Buffer unit testbench, exhausted-pair case (255 held frames fill pair
       0): the beat waits 2 cycles on ECO 2, none on release 1.1's writer, and
       the next cell comes from pair 1; a spoiled copy that keeps the next cell
       in the beat's pair fails it after 69 cycles (record ECO 2 buffer unit)
   * - N2
     - The grade's change for L2 was not one of the plan's listed options, and
       the overflow left was given as a total only.
     - low
     - The turned memory keeps release 1.0's position and passes the floorplan
       check, whose pin-side rule allows either side, and its abstract, pins and
       M9 straps are unchanged. The overflow is given by layer and stays on the
       pending list.
     - ``make check-floorplan GRADE=fast`` (293 checks), the sign-off routing,
       DRC and LVS checks and ``make views-check GRADE=fast`` on the grade's
       layout (record Release 1.3 sign-off)
   * - N3
     - The reclaim step's and the refill's waits were bounded only relative to
       the grants above them, which every fixed-priority arbiter meets, so the
       assertion could not catch starvation.
     - medium
     - Fixed bounds from a pair's capacity: 2,052 cycles for the reclaim step
       and 3,076 for the refill, with one more for each held cycle. No refill
       is granted into a full cache, and each pair's 256 cells are conserved.
     - Buffer unit testbench: fixed bounds, full-cache and conservation checks
       in every cycle of every run, a drain case of a full pair (reclaim step
       930 cycles behind 232 spills); spoiled copies fail each new check
       (record ECO 2 buffer unit)
   * - N4
     - The slot cycle that the testbench prints comes from its own model of the
       divider phase, which leaves out the slot counter's hold, so it can be
       wrong in the cases placed through a move.
     - medium
     - A monitor that only RTL runs compile (``tb/eco2_slot_monitor.sv``,
       ``make eco2-bench-monitor``) finds the cycle where each gap's missing
       half reaches the writer and compares the design's slot register with
       the slot that the bench prints. The bench itself is unchanged.
     - 22 of 22 gap cases followed and 16 printed slots compared at 941 ps on
       the ECO 2 copy and at 799 ps on the grade's: none differs; a spoiled
       model that holds at each move fails 6 of them. The model is two off in
       the pair, not the cycle, in the second directed gap of some rounds,
       where nothing is printed (record ECO 2 gap cases, section Slot model)
   * - N5
     - The project's own equivalence job on the routed ECO netlist ended
       undecided and was filed as not counted, where a check that cannot decide
       fails.
     - low
     - The job is recorded as failed (undecided at its 600 s budget). The ECO
       netlist's proof is the sign-off command's equivalence check.
     - Sign-off equiv and rtl on the ECO layout; record ECO 2 stage

The runs of the flow are recorded in runs/.
