# clock wires as at the tree
set_wire_rc -clock -layer M5

# long nets
# The router's timer reads the slew at the far pins of a long net well below what sign-off
# finds on the extracted wires (a BUFx2 over 75 um: 152 against 396 ps, with the same
# capacitance), so no net runs further than 50 um without a buffer.
estimate_parasitics -placement
repair_design -max_wire_length 50
detailed_placement
