Release 1.4 repairs
===================

Release 1.4 repairs twelve faults that releases 1.0 to 1.3 share, found by driving the block
at its ports from the interface specification. Each repair is made at its cause in
``repair/repair_rtl.patch``, which applies after ECO 1's and ECO 2's patches, and each has a
case that fails on release 1.3's RTL and passes on release 1.4's. The cases were run in the
simulator with the patched testbench (``repair/repair_tb.patch``), at 941 ps and at 799 ps
with the grade's ager.

Cases and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - fault
     - case
     - first error on release 1.3's RTL
   * - a packet dropped for its header rewrites the record of the packet before it
     - ``header_drop``
     - ``drain timed out ... AC frame 5 of 6 missing``, then rx_frames 5 for 6 and
       rx_drop_runt 1 for 0, in 8 of the 12 whole-frame trials
   * - a resumed packet lost to an error keeps the joined partial frame
     - ``give_up_error``
     - ``unexpected AC frame on pw 300, 130 bytes, err 0``
   * - a cut AC frame is sent with undefined bytes as good payload
     - ``ac_frame_cut``, ``ac_reset_cut``
     - ``PSN fragment 0 mismatch: got 282 bytes ... err 0; expected 264 bytes ... err 1``
   * - the reclaim walker reads a cell before its link is written
     - ``buffer_tb +test=link_ahead``; ``reclaim_after_links`` with the chain-order monitor
     - ``reclaim walk read cell 1 before its link was written``; ``CHAIN ORDER FAIL: 24
       frees, 20 sent ahead of a link``
   * - an expiry already taken acts after the packet that filled the gap
     - ``expiry_behind_packet``, 161 offsets
     - ``AC frame mismatch on pw 476: got 150 bytes err 0; expected frame 307``, 3 offsets
       at each grade
   * - ``ahb_hreadyout`` low for up to four hclk edges of the reset
     - ``bus_reset_ready``, ``ahb_tb``
     - ``ahb_hreadyout low after hclk edge 1 of hresetn``
   * - reserved bits of table entries are stored
     - ``table_reserved``, ``tx_entry_reserved``
     - ``AHB read 0x1118 gave 0x7f120034, expected 0x00120034``; ``AHB read 0x201c gave
       0x70560078, expected 0x00560078``
   * - tx_err misses dropped frames
     - ``tx_err_dropped``
     - ``AHB read 0x0140 gave 0x00000000, expected 0x00000002``
   * - sequence number 0 departs from RFC 4385
     - ``sequence_wrap``
     - ``PSN fragment 2 mismatch: ... frg 2 seq 0 ...; expected ... seq 1``
   * - two banks give a first-beat latency of 28 cycles
     - ``buffer_tb`` with two banks
     - latency 28 cycles with the system bench at two banks; now elaboration stops
   * - PSN ingress below 272 Gb/s when contexts close back to back
     - ``close_rate``
     - ``ingress took 320 of 337 beats``, at both periods
   * - PSN egress idles for AC frames of two one-beat fragments
     - ``two_fragment_rate``
     - ``PSN egress idle on 3 of 396 clk_psn edges`` (random pseudowires) and 21 of 414
       (neighbours)

The sign-off bench takes at most 12 runs, so the 13 system cases also run at the end of
release 1.4's latency, resets and corners runs, whose case files ``model/generate_cases.py
--release 1.4`` and ``tests/corner_cases.py --release 1.4`` write. Each case also has a file of
its own in ``tests/cases/release_1.4`` for a directed run.

AHB slave in reset
------------------

A first repair gave the slave's registers ``hresetn`` itself beside the synchronized reset.
The sign-off crossings check failed it: ``hresetn`` then reached the slave's ``early``,
``pending`` and ``ready_q`` registers, where a reset input may enter only the first stage of
its synchronizer. ``ahb_hreadyout`` is now the ready register or the inverse of ``hresetn``,
and every register keeps the synchronized reset. With ``ahb_hreadyout`` forced high, the
address phase that the bus still shows at the reset's first edge reached the slave in the
middle of its data phase (``request fields changed while xfer_req high`` in the AHB unit
bench), so an address phase is taken only while the ready register is high. The reset
ports' bound of one clk_core period left the new path from ``hresetn`` to
``ahb_hreadyout`` 903 ps short against the port's 1.8 ns output delay. Since ``hresetn``
rises on an hclk edge, that path now has the AHB ports' budget (2.2 ns to the output less
its delay), with 236 ps of slack on the synthesized netlist.

Testbench changes that are not cases
------------------------------------

- Packets of a frame cut by ``rst_ac_n`` are compared byte for byte, where their last 32
  bytes were skipped, and a frame still owing packets at the reset counts as cut. The
  second makes the bench more lenient at AC resets: more frames may arrive short with err.
- ``ahb_hrdata`` is watched only while ``hresetn`` is high, because an access cut by the
  reset is lost to the master.
- The fragmenter and reassembly unit benches take the sequence rule. The reassembly bench's
  late packet is 65535 instead of 0.
- ``rx_buffer_tb`` expected exactly one timeout. On releases 1.1 to 1.4 one of pw 763's
  held packets is refused for the reserve, because the bench ties the divider phase to 0,
  under which ECO 1's slot hold fires 152 times and moves a dip of the free count onto
  that packet. The gap it leaves takes a second expiry, as the interface specification's
  Timeout section allows. The bench now allows one further timeout for each such packet.
  A copy of the RTL that counts the skip step as a timeout still fails it (2 timeouts with
  none refused on release 1.0's RTL, 3 with one refused on release 1.1's).

What is not covered
-------------------

- The power-up variant of the header-drop fault (an arbitrary record rewritten) has the
  same cause but no case, because the bench cannot set power-up states.
- The stop half of the expiry repair (a packet that closes the context) has no failing
  case: a sweep in which the gap packet closes the context passed on release 1.3's RTL too.
- The RX table's ``wb_done_again`` term is not exercised by any case: setting it to 0
  still passes every run.
- The expiry case hits the fault at 3 of its 161 offsets. It depends on a marker that ties
  the trials to the ager's tick.
