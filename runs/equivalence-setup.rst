Equivalence check of the placed netlist
=======================================

The first equivalence check of the placed netlist against the RTL gave no answer after
13 minutes. It compared the two designs from any power-up state, with the registers free
and every x of the RTL required to match for all its values. The check now starts both
designs from the reset, and it proves the placed netlist equal to the RTL in 17 seconds
on 8 threads. Because the RTL reads past the end of two kinds of three-entry arrays, the
claim is weaker than intended until those reads are removed.

Cause
-----

Two things kept the first job from an answer. Without a reset the checker may start the
netlist in states that the RTL never reaches, and it found no relation between the
registers. The second cause remained after the reset was named: the RTL reads three-entry
arrays with a two-bit index, and index 3 gives x in the reference. When every x has to
match for all its values, no netlist can meet that on a state that holds index 3, and the
search ran on without an answer.

The reads that synthesis reports, in the RTL whose files hash to ``68e4d92d`` and in the
later copy ``4f2544ee`` alike:

========================== ==== ======================================================================
File                       Line Expression
========================== ==== ======================================================================
``pwfr_gear_rx.v``         95   ``sop[rd_index]`` (``reg [2:0] sop``)
``pwfr_gear_rx.v``         96   ``eop[rd_index]`` (``reg [2:0] eop``)
``pwfr_gear_rx.v``         97   ``err[rd_index]`` (``reg [2:0] err``)
``pwfr_egress_reader.v``   174  ``has_high[fifo_read]`` (``reg [2:0] has_high``)
``pwfr_egress_reader.v``   175  ``high_data[fifo_read]``, ``low_data[fifo_read]`` (``[0:2]``)
``pwfr_egress_reader.v``   176  ``high_bytes[fifo_read]``, ``low_bytes[fifo_read]`` (``[0:2]``)
``pwfr_egress_reader.v``   177  ``cell_sop[fifo_read]`` (``reg [2:0] cell_sop``)
``pwfr_egress_reader.v``   178  ``cell_eop[fifo_read]`` (``reg [2:0] cell_eop``)
``pwfr_egress_reader.v``   179  ``cell_err[fifo_read]`` (``reg [2:0] cell_err``)
``pwfr_egress_reader.v``   212  ``cell_pw[fifo_read]`` (``[0:2]``)
========================== ==== ======================================================================

The receive gearbox is used twice (PSN and AC receive). ``rd_index`` and ``fifo_read``
are two-bit counters that are reset to 0 and wrap after 2, so index 3 is held only from a
power-up state. Four entries in each array, or an index that cannot reach 3, removes the x.

Fix
---

The job now holds all four reset inputs low for 32 clocks, the shortest core reset of the
specification, and names both clock inputs. While the reads above remain, the check takes
an x of the RTL as a value that may be chosen freely, and the flow prints the reads each
time. The job and its claim are given in Tools, section Equivalence check.

=========================================== ============================== =========== =======
Job                                         Netlist, RTL                   Result      Time
=========================================== ============================== =========== =======
first job, no reset, every x for all values placed, ``cf2dc23e``           no answer   13 min
reset named, every x for all values,        synthesized, ``fc6efc62``      no answer   >7 min,
registers without reset powered up alike                                               stopped
reset named, every x for all values         synthesized, copy of           equal       13 s
                                            ``fc6efc62`` with four-entry
                                            arrays
reset named, x chosen freely                synthesized, ``fc6efc62``      equal       15 s
reset named, x chosen freely                placed, ``4f2544ee``           equal       17 s
reset named, x chosen freely                placed, ``68e4d92d``           equal       17 s
=========================================== ============================== =========== =======

The copy with four-entry arrays was made in the build folder only, to see whether the reads
are the last obstacle. It shows that the full claim costs no time once the RTL is changed.

What a pass claims
------------------

Both designs are taken through the reset. From then on they give the same value at every
output and every memory pin on every clock, with scan enable and test mode held at 0. The
registers are paired by name or by behaviour with the help of the synthesis stages, not one
to one. While the reads above remain, the value that each of them gives is not compared at
all. Glitches on clocks and resets, the clock crossings, test mode, shift and the scan
outputs are not covered.

What failed or went unchecked
-----------------------------

A copy of the synthesized netlist with one AND gate turned into an OR gate was not proved
equal: the check ended without an answer after 8 minutes 52 seconds (4 threads), which
fails the make target. A fault can therefore cost the whole budget of 10 minutes before the
target fails, and it gives no trace. Comparing register by register, which would be faster
and stricter, is refused, because the flip-flops of the netlist hold the complement of the
RTL registers and the clock mux of the hclk tree is not a plain clock path.
