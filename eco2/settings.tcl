# Layout settings of release 1.4: release 1.3's, with release 1.3's pins

source compact/settings.tcl

# floorplan: pins
# Release 1.4 keeps release 1.3's pins, so it drops into the same place in the
# core's floorplan. Pins are placed at the floorplan and never move after it.
set pin_reference_def build/jibe_sq_compact/2_floorplan.def

# clock tree: register clock gates
# The first layout left the gate of filter entry 49 about 50 um south of its
# 29 flops, whose clock pins then saw 88.7 ps of slew at TT against the 60 ps
# limit (51 pins over), as in the grade's first layout.
set register_gates_to_registers 1
