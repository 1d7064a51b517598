# Top clock tree, before it is built

# Clock wires are estimated on M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
