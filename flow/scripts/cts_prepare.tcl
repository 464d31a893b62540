# CLOCK WIRES ON M5
# The platform's clock wire estimate (51 ohm/um) is near M2's; the tree is
# routed on M5 and above.
set_wire_rc -clock -layer M5
