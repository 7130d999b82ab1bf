# Routed database of an ECO from its spliced DEF, for the final stage

source flow/settings.tcl
# The timing views are read too, because the layer resistances and capacitances that
# extraction and the grid analysis take from the database are set with them.
source flow/platform.tcl
set_thread_count $thread_count

set eco_dir [setting_from_env ECO_BUILD_DIR build/jibe_sq_compact_eco2]

read_def $eco_dir/7_3_spliced.def
set block [ord::get_db_block]

# The DEF carries no don't-touch flags, so the spares get them again as the placement stage
# gave them: every spare but the flops, and the tie nets.
set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "merge: [llength $held] spare cells held"

write_db $eco_dir/5_route.odb
