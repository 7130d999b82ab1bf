# Picture of ECO 2's spares and rerouted nets on the layout
# Run it in openroad -gui with QT_QPA_PLATFORM=offscreen.

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

set eco_dir [setting_from_env ECO_BUILD_DIR build/jibe_sq_compact_eco2]
set used_list [setting_from_env ECO_USED_SPARES eco2/used_spares.txt]
read_def $eco_dir/6_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# used spares in one colour, rerouted nets in another
set channel [open $used_list]
set spares 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(spare_\S+)} $line -> name]} {
    select -type Inst -name $name -highlight 0
    incr spares
  }
}
close $channel
set channel [open $eco_dir/reports/7_eco_nets.txt]
set nets 0
foreach name [split [string trim [read $channel]] \n] {
  select -type Net -name $name -highlight 1
  incr nets
}
close $channel
if {$spares == 0 || $nets == 0} {
  error "eco picture: $spares spares and $nets nets to show"
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -width 1600 $eco_dir/eco_split_seen.png
puts "eco picture: $spares spares and $nets nets highlighted in $eco_dir/eco_split_seen.png"
