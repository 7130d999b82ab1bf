# Synthesis of the block at the slow corner, run by gatesyn from the project's root

set design $env(DESIGN_NAME)
set build $env(BUILD_DIR)
set_thread_count $env(THREADS)

# Libraries
# LVT comes first because the first library sets the time unit (ps) and gives the flops. The banks'
# Liberty is in ns and goes last.
read_liberty {*}$env(SLOW_LIB_FILES)
read_liberty {*}$env(MACRO_LIB_FILES)
read_lef -tech $env(PLATFORM_TECH_LEF)
read_lef {*}$env(SC_LEF_FILES) {*}$env(MACRO_LEF_FILES)

# Fractional drives are barred by the kit. DFFHQx4 has no scan twin, and scan flops are swapped in
# after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*}

# Sources
read_rtl -top $design {*}$env(RTL_FILES)

# Registers
# Every register of the RTL keeps its name and polarity, also where it is constant or equal to
# another from reset on, so the netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units stay as modules only for the cell report; logic is optimized across their borders and
# the netlist is written flat.
set_keep_hierarchy -all -across -min_size 200

# Constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $build/synth_stages

# Netlist and reports
write_netlist -flat -paths $build/1_synth.v
report_cell_usage > $build/synth_cells.rpt
report_design_area >> $build/synth_cells.rpt
report_worst_slack -max > $build/synth_timing.rpt
report_tns -max >> $build/synth_timing.rpt
report_worst_slack -min >> $build/synth_timing.rpt
report_estimate >> $build/synth_timing.rpt
report_checks -path_count 10 -format full >> $build/synth_timing.rpt

# Cells, flops and area by top-level instance
# Cells of the top itself, and of small modules that were flattened into it, count under the top.
set units [dict create]
set flops [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit $design
    if {[regexp {^([^./]+)[./]} $name -> prefix]} { set unit $prefix }
    set kind [get_property $cell ref_name]
    dict incr units $unit
    dict incr flops $unit [expr {[string match DFF* $kind] || [string match SDF* $kind]}]
    dict incr area $unit [expr {round(1000 * [get_property $cell area])}]
}
set report [open $build/synth_units.rpt w]
puts $report [format "%-24s %8s %8s %10s" instance cells flops area_um2]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set unit_flops [dict get $flops $unit]
    puts $report [format "%-24s %8d %8d %10.1f" $unit $cells $unit_flops [expr {[dict get $area $unit] / 1000.0}]]
    incr total_cells $cells
    incr total_flops $unit_flops
}
puts $report [format "%-24s %8d %8d" total $total_cells $total_flops]
close $report
