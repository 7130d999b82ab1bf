# Layout settings of release 1.5: release 1.3's, and the power changes

source compact/settings.tcl

# floorplan: pins
# The block keeps release 1.3's pins, so it drops into the same place in the
# core's floorplan. Pins are placed at the floorplan and never move after it.
set pin_reference_def build/jibe_sq_compact/2_floorplan.def

# clock tree: register gates keep the RTL's cells
# The tree builder sizes every gate by its load, and in releases 1.3 and 1.4
# it made all 452 gates ICGx8DC, whose 6.17 fF clock pin is nearly three
# times an ICGx4's. The RTL sizes each register gate for its group.
set keep_register_gate_size 1
# The RTL gives ICGx8DC to the output queue's lanes and the intake's slices,
# whose flops follow their pins. On release 1.4's layout these groups span
# 4.8 to 37.3 um and 6.0 to 13.2 um, 7 to 13 fF with their wire, within
# ICGx4's reach.
set small_register_gates {u_release.u_outq.slot_gates* u_intake.*_slice*}

# clock tree: buffer sizes
# With BUFx12 alone every leaf buffer is a BUFx12, however few sinks it
# drives. Given smaller buffers as well, the tree builder sizes each by its
# load: on release 1.5's placement that took 0.31 mW off the clock network
# after the tree, 0.26 mW in all after routing, for 0.9 ps more skew.
set tree_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# floorplan rules
# The outline is release 1.3's, sized from release 1.1's netlist, and the
# outline rule holds it to that core. This netlist fills 60.02% of it.
set starting_utilization {}
