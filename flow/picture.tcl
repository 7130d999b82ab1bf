# Layout picture of a stage, from its DEF
# Run it in openroad -gui with QT_QPA_PLATFORM=offscreen and PICTURE_STAGE set.
# Without -gui the display controls are ignored and every picture shows all layers.

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

set stage [setting_from_env PICTURE_STAGE 3_place]
read_def $build_dir/$stage.def

# Without an area the offscreen view has no size and writes nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# The grid is drawn faintly so that the cells and banks stay visible.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -width 1600 $build_dir/$stage.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -width 1600 $build_dir/${stage}_grid.png

# Cells and banks alone, for the summary picture
foreach layer {M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width 800 $build_dir/${stage}_cells.png
