# Layout settings of release 1.5: release 1.3's, and the power changes

source compact/settings.tcl

# clock tree: register gates keep the RTL's cells
# The tree builder sizes every gate by its load, and in releases 1.3 and 1.4
# it made all 452 gates ICGx8DC, whose 6.17 fF clock pin is nearly three
# times an ICGx4's. The RTL sizes each register gate for its group.
set keep_register_gate_size 1

# floorplan rules
# The outline is release 1.3's, sized from release 1.1's netlist, and the
# outline rule holds it to that core. This netlist fills 60.02% of it.
set starting_utilization {}
