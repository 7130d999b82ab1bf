# Picture of the spare cells on the layout, from the final DEF
# Run it in openroad -gui with QT_QPA_PLATFORM=offscreen.

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

read_def $build_dir/6_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 0
    incr spares
  }
}
if {$spares == 0} {
  error "spare picture: no spare cells in $build_dir/6_final.def"
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -width 1600 $build_dir/spare_cells.png
puts "spare picture: $spares spare and tie cells highlighted in $build_dir/spare_cells.png"
