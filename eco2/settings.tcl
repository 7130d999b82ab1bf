# Layout settings of release 1.4: release 1.3's, with release 1.3's pins

source compact/settings.tcl

# floorplan: pins
# Release 1.4 keeps release 1.3's pins, so it drops into the same place in the
# core's floorplan. Pins are placed at the floorplan and never move after it.
set pin_reference_def build/jibe_sq_compact/2_floorplan.def
