# Picture of the banks on the final layout, each labelled with its instance
# Run it in openroad -gui with QT_QPA_PLATFORM=offscreen.

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

read_def $build_dir/6_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# banks, highlighted and labelled
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  select -type Inst -name [$inst getName] -highlight 0
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::add_label $x $y "[regsub {\.u_ram$} [$inst getName] {}] [$inst getOrient]"
  incr banks
}
if {$banks == 0} {
  error "bank picture: no banks in $build_dir/6_final.def"
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -width 1600 $build_dir/6_final_banks.png
puts "bank picture: $banks banks labelled in $build_dir/6_final_banks.png"
