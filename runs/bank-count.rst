Choice of the payload bank count
================================

``NUM_BANKS`` may be 2, 4 or 6 by the requirements, and was to be set after the first
synthesis to the value that brings the placed cell count nearest 50,000 among those that
keep one beat per core cycle in both directions.

Synthesis of commit ``424914c`` with the same libraries and barred cells as the flow, but
with no timing constraints and the default register policy, on 4 threads:

=========== ========== =========== ===================
NUM_BANKS    cells      registers   area with memories
=========== ========== =========== ===================
2            87,090     22,252      22,216 um2
4            87,992     22,364      28,261 um2
=========== ========== =========== ===================

The placed count of the flow at four banks is 97,603 (record of the gearbox reduction).
Two banks save about 900 cells and 4 payload memories, but give one bank pair that the
writer and reader share in alternate cycles: the buffer manager's unit bench measured
0.5 beats a cycle for the reader at two banks, against 0.99 at four, so two banks do not
keep one beat per cycle. Six banks are not supported by the buffer manager, whose cell
index is 9 bits (768 cells need 10), and would add two payload macro pairs and a pointer
memory. ``NUM_BANKS`` is therefore 4, the only supported value that keeps the full rate.
No value brings the design near 50,000 placed cells; the register count by unit is in the
first placement's record.

Not run: placement at two banks, and any synthesis at six banks.
