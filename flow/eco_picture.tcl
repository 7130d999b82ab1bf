# Picture of the ECO's cells on the layout, from the ECO's DEF and its cell report
# Run it in openroad -gui with QT_QPA_PLATFORM=offscreen.

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

set eco_dir [setting_from_env ECO_BUILD_DIR build/jibe_sq_eco1]
read_def $eco_dir/6_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# The added cells are the lines of the report after its counts: name, cell, x and y.
set channel [open $eco_dir/reports/eco_cells.rpt]
set added 0
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 4 && [string is double [lindex $line 2]]} {
    select -type Inst -name [lindex $line 0] -highlight 0
    incr added
  }
}
close $channel
if {$added == 0} {
  error "eco picture: no added cells in $eco_dir/reports/eco_cells.rpt"
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -width 1600 $eco_dir/eco_cells.png
puts "eco picture: $added added cells highlighted in $eco_dir/eco_cells.png"
