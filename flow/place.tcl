# Placement of jibe_sq: global placement, scan stitching, repair and legalization

source flow/settings.tcl
source flow/platform.tcl
source flow/scan.tcl
source flow/spares.tcl
if {[file exists $hook_file]} {
  source $hook_file
}
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
run_hook after_read
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/reports
file mkdir $report_dir

# global placement
run_hook before_place
global_placement -timing_driven -routability_driven -density $place_density

# scan chains
# The chains follow the placed flops, so they are stitched only now. The
# timing-driven placement may already have buffered scan_en, else it gets a
# tree of its own here.
stitch_scan_chains
buffer_scan_enable
write_db $build_dir/3_1_global_place.odb
write_def $build_dir/3_1_global_place.def

# repair and legalization
# Every port gets its own buffer, so the port's driver and load meet one cell.
buffer_ports
estimate_parasitics -placement
repair_design

# Later timing repair may rebuild the logic behind an input buffer into the
# buffer itself, which leaves the port on a logic gate. The input buffers are
# kept as repair_design sized them.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] == 0 && [string match BUF* [$master getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] input buffers kept"
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H

# spare cells
# They go in after the repairs of this stage, so that no tie or buffer repair
# takes them for its own, and before legalization, which moves the logic
# around them.
if {$spare_columns > 0} {
  insert_spare_cells
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# reports at the slow corner
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report_dir/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $report_dir/3_place_hold.rpt
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_drv.rpt
report_design_area
check_setup -verbose > $report_dir/3_place_constraints.rpt
report_checks -unconstrained -format end > $report_dir/3_place_unconstrained.rpt

# gates of the stage
set failures {}
set text [read [set channel [open $report_dir/3_place_constraints.rpt]]]
close $channel
if {[regexp -nocase {unconstrained} $text]} {
  lappend failures "unconstrained endpoints, see 3_place_constraints.rpt"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "bank [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "bank [$inst getName] is not fixed"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "place: FAIL $failure"
  }
  exit 1
}
puts "place: constraints, grid and banks clean"
