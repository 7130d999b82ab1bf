# Layout settings of release 1.6: release 1.5's, with four 64x64 banks

source lp/settings.tcl

# floorplan: banks
# The floorplan takes the banks of one master in name order, north row first,
# so the address banks take the north row and the data banks the south row.
# Each R1 lane then selects between two neighbours across one channel.
set bank_rows {
  north {fakeregfile_64x64 fakeregfile_64x64}
  south {fakeregfile_64x64 fakeregfile_64x64}
}
# One mirrored pair per row, pins facing each other across the shared 14 um
# channel, with the east bank against the output queue strip.
set bank_orientations {
  north {MY R0}
  south {MY R0}
}
