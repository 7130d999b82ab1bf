# Layout settings of the 950 MHz grade that differ from release 1.0's

# timing repair: threshold step
# The classes that fail on release 1.1's layout at 1.052 ns, with the release
# head and the banks' read-gate enables, where R0 ends.
set slvt_classes {input_l1 output_l1s1_valid filter_search input_rob release_head clock_gate_enable}

# Release 1.0's hold repair left buffers on three of the failing paths that
# the routed layout does not need, so setup repair runs once more after it.
set setup_after_hold 1

# floorplan: pins
# The grade keeps release 1.0's pins, so it drops into the same place in the
# core's floorplan. Pins are placed at the floorplan and never move after it.
set pin_reference_def build/jibe_sq/2_floorplan.def

# clock tree: register clock gates
# The grade's placer left two register gates 40 and 55 um from their
# registers, whose clock pins then missed the 60 ps slew limit at TT.
set register_gates_to_registers 1

# floorplan: power grid
# At 950 MHz the drop is held to 2.5% with the banks' allowances scaled to the
# clock (3.35 and 2.24 mW). The worst point lay on a data bank's own pins, so
# the stripes over the banks are twice as dense, and then in the east sixth of
# the core (output queue and the band between the data banks), which takes a
# third set of M7 straps. M7 stays under its 30% of tracks.
set m5_bank_pitch 0.8
set m7_third_share [expr {1.0 / 6}]
