# Layout settings of release 1.1 that differ from release 1.0's

# floorplan: pins
# Release 1.1 keeps release 1.0's pins, so it drops into the same place in the
# core's floorplan. Pins are placed at the floorplan and never move after it.
set pin_reference_def build/jibe_sq/2_floorplan.def
