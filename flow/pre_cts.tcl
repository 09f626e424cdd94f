# Clock tree settings

# Estimate clock wires on M5, since the platform's default resistance is near three times that of the layers the tree uses
set_wire_rc -clock -layer M5
