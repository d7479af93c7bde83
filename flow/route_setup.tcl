# clock wires as at the tree
set_wire_rc -clock -layer M5
