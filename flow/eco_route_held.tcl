# Route of an ECO's changed nets only, every other wire held as it is

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl
set_thread_count $thread_count

set eco_dir [setting_from_env ECO_BUILD_DIR build/jibe_sq_compact_eco2]
set report_dir $eco_dir/reports

# The router moves neighbouring wires and clock trunks whatever their wire type or don't-touch
# flag. This scratch session therefore turns every untouched net into a special net with its
# routed shapes, which the router takes as fixed, and routes only the nets without wires. The
# database is read from the DEF, since a routed database read here stops the router.
read_def $eco_dir/7_1_edit.def
set block [ord::get_db_block]

set channel [open $report_dir/7_eco_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# untouched nets become special
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held route: $held nets held as special with $boxes shapes, [dict size $touched] nets to route"

# routing of the changed nets, with the adjustments of the routing stage
# M7 stays as it is, so the fix leaves the masks of M7 and V6 alone.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -guide_file $eco_dir/7_2_held.guide -congestion_iterations 100 -verbose

set drc_report $report_dir/7_2_held_route_drc.rpt
# Antennas are mended with metal only, since a diode would be a new cell.
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -top_routing_layer M6 -bridge_antennas
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

write_def $eco_dir/7_2_held_route.def
puts "held route: [expr {$markers ? "$markers DRC markers left, see 7_2_held_route_drc.rpt" : "clean"}]"
