=======================
Azha-PWFR design review
=======================

The plan was reviewed against the requirements before design work began.
Each finding is a fault shown with a concrete failing case. Findings R1 to R11
come from the review of the first plan, and S1 to S5 from a second review of
the plan with those fixes. The specification and the interface specification
include all fixes. Bench runs are named by their ``+test`` argument.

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
       for several F, checking all control words
   * - R2
     - The header strip makes the second row of a cell wait for the next PSN
       beat. With ``psn_rx_valid`` low for one clk_psn cycle, that row is
       written in the cycle in which the reader reads the same single-port
       bank. A reader held back by ``ac_tx_ready`` in cut-through meets the
       writer the same way.
     - high
     - A cell spans one row in each bank of a pair. In slots of two cycles
       the writer and the reader own different pairs and swap at the end of each slot.
     - +test=stress with random gaps on ``psn_rx_valid`` and ``ac_tx_ready``
       and an assertion of one request per bank and pointer memory a cycle,
       the protocol models (make model)
   * - R3
     - Fragment sizes in multiples of 64 bytes waste a PSN beat on each
       fragment. With F = 128 a 1,528-byte payload becomes 12 fragments in
       35 PSN beats (70 core cycles), 186 Gb/s of payload, while the AC side
       delivers it in 48 cycles.
     - medium
     - Any multiple of 8 bytes is allowed, with a four-position byte rotator.
       Sizes of 64\ *j* - 8 bytes fill whole PSN beats.
     - +test=workload with fragment sizes of 64\ *j* - 8 bytes and others,
       +test=fragments
   * - R4
     - The reader walks a stored frame in banks A and B while the writer may
       use only C and D. Cells freed on one pointer memory never reach the
       writer, so each pointer memory carries two accesses per cell and is
       fully busy. Any reclaim, join or ager access then stalls a direction.
     - high
     - Each pair has its own free list. A cell freed by the reader in one slot
       is handed to the writer in the next, bypassing the memory, which keeps
       two cycles in four free.
     - the protocol models (make model), +test=workload, +test=stress with an
       assertion on pointer accesses per four cycles
   * - R5
     - ``rst_core_n`` stopped the divided clocks, so the PSN and AC port
       registers were never reset. During a 16-cycle reset in mid-frame, 8
       PSN beats were handed over to nobody and the traffic manager took one
       AC beat four times.
     - high
     - The dividers run through all resets. ``rst_core_n`` also resets the
       PSN and AC port logic through their synchronizers, and each port is
       closed while the logic behind it is in reset.
     - +test=resets (each reset alone and all together, in mid-traffic, at
       the minimum length), the four-state simulation
   * - R6
     - Three pseudowires each lose packet n and receive n + 1 to n + 8 as
       24-cell frames, which fill 192 + 192 + 128 = 512 cells. Packet n then
       finds no cell, and ingress stalls or the packet is dropped.
     - high
     - A reserve of free cells (RESERVE, 24 by default) can be used only by
       in-order packets. A held packet that would cut into it is dropped and
       counted in ``rx_drop_nobuf``.
     - +test=reorder, which fills the buffer with held packets and then
       checks that each missing packet is delivered without a timeout
   * - R7
     - ``rst_core_n`` set the divider phase to 0 at release. With clk_psn one
       core cycle off the neighbours, a PSN port path has
       941 - 750 - 56.5 = 134.5 ps instead of 1,075.5 ps.
     - high
     - Only ``div_sync`` loads the phase counter, which has no reset.
     - +test=resets with ``rst_core_n`` alone at each divider phase and a
       ``div_sync`` that moves the phase in mid-traffic
   * - R8
     - The table walk after reset set fragment size 0 and timeout 0 for all
       pseudowires, which stalled the splitter and aged all contexts at once.
       An AHB write in the first hclk cycle after the reset was overwritten
       when the walk reached its row.
     - high
     - 0 is the safe value of each field (disabled, no fragmentation,
       longest timeout). Table accesses wait until ``core_ready``.
     - +test=tables with an AHB write in the first hclk cycle after each reset,
       read back and used by traffic, +test=resets
   * - R9
     - One-beat fragments alternating between pseudowires in two rows of one
       RX macro read and write the macro in each cycle, so any AHB or ager
       access stops ingress.
     - medium
     - Open contexts are found in a 64-entry table in flip-flops and carry the
       expected number and timeout. The RX table is read only without an open
       context, and is busy at most one cycle in two for valid traffic. An AHB
       access that has waited 8 cycles takes the next one.
     - +test=tables with one-beat fragments on two rows of one macro while
       AHB reads the table, checking the ingress rate
   * - R10
     - Free clock branches reached their registers 150 to 250 ps before the
       gated datapath registers, which broke the 80 ps skew, the port
       register window and output hold at FF. The divided datapath sat one
       gate deeper than the clk_core side of each crossing.
     - high
     - Each register branch sits behind two clock gates of the same cell,
       the always-open ones enabled from a register, and the tree builder
       balances the branches.
     - the clock-tree measurement script at all corners, over port and
       crossing registers, and the sign-off clock checks
   * - R11
     - The cell estimate left out about 10,400 hold buffers at macro inputs,
       3,290 port buffers and the clock tree. A bank count chosen by cell
       count alone would have been two, which halves the rate without
       conflicts.
     - medium
     - The estimate is itemised (51,800 to 60,300 placed cells). The bank
       count is chosen among values that keep one beat a cycle in both
       directions, which leaves four.
     - the runs/ record of the first synthesis and placement, with the bank
       count
   * - S1
     - After nine packets in a row are lost and no context is open, all
       later packets are beyond the window and are dropped. The pseudowire is
       blocked until the 16-bit number wraps.
     - high
     - With no open context, a packet 9 to 32,767 ahead is taken as the new
       in-order packet, and the gap is counted in ``rx_resync``.
     - +test=reorder with runs of 9 and more lost packets, the protocol
       models (make model)
   * - S2
     - In-order first fragments on 64 pseudowires can fill the whole buffer,
       the reserve included. No frame is complete, so each in-order packet
       waits for a cell that is never freed.
     - high
     - When no permitted cell is free and nothing remains to be read, the
       arriving packet is dropped, its context's partial frame is freed, the
       expected number advances, and ``rx_drop_nobuf`` counts it.
     - +test=reorder with partial frames on 64 pseudowires, the protocol
       models (make model)
   * - S3
     - The enable registers of the always-open clock gates could power up at
       0, or be shifted to 0, and then block their clock for good.
     - high
     - These registers are clocked from the clk_core port ahead of all
       gates, load 1 on each edge and stay out of the scan chains.
     - the four-state simulation, the scan shift simulation through all
       chains
   * - S4
     - Waiting for a new ``div_sync`` after each ``rst_core_n`` keeps the
       ports closed forever when the chip sends ``div_sync`` only once.
     - high
     - No wait. One ``div_sync`` is required before the first release of
       ``rst_core_n``, and the phase counter keeps the alignment through
       later resets.
     - +test=resets with a single ``div_sync`` at power-up followed by
       repeated core resets in traffic
   * - S5
     - With asynchronous assertion, a reset could force ready or valid low
       just before a running neighbour's clock edge, inside its setup window.
     - high
     - Assertion and release are both synchronised. Each port closes on its
       clock one cycle before the logic behind it is reset, the core
       waits for the PSN and AC ports to close, and the minimum reset length
       of 32 clk_core cycles covers both steps.
     - +test=resets with each reset asserted in every cycle of a transfer
       between clocks, checking that outputs change only on their clock
       edges

Results of these runs are recorded in runs/.
