# ECO 1 on release 1.0's routed database: port 1 holds back a store to port 0's word

source flow/settings.tcl
source flow/platform.tcl
if {[file exists $hook_file]} {
  source $hook_file
}
set_thread_count $thread_count

set start_db [setting_from_env ECO_START build/jibe_sq/6_final.odb]
set eco_dir [setting_from_env ECO_BUILD_DIR build/jibe_sq_eco1]
file mkdir $eco_dir/reports
set report_dir $eco_dir/reports

read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
run_hook after_read

set db [ord::get_db]
set block [ord::get_db_block]

# Fill comes out for the new cells, and global routing starts from the routed wires.
remove_fillers
set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

set start_insts [$block getInsts]
set start_nets [$block getNets]
set start_net_set [dict create]
foreach net $start_nets {
  dict set start_net_set $net 1
}

# lookups
# Names in the database keep the escapes of the DEF, so registers are found through a table
# keyed by the name of the RTL register.
set register_of [dict create]
foreach inst $start_insts {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set register_of $register $inst
  }
}

proc register {name} {
  if {![dict exists $::register_of $name]} {
    error "eco: register $name not found"
  }
  return [dict get $::register_of $name]
}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

# The true value of a flop beside its QN, from the inverter that already reads it
proc flop_value {inst} {
  foreach iterm [[pin_net $inst QN] getITerms] {
    set reader [$iterm getInst]
    if {[string match INV* [[$reader getMaster] getName]]} {
      return [pin_net $reader Y]
    }
  }
  error "eco: no inverter reads [$inst getName]/QN"
}

# The input of the inverter that drives a net
proc inverter_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match INV* [[$driver getMaster] getName]]} {
        error "eco: [$net getName] is not driven by an inverter"
      }
      return [pin_net $driver A]
    }
  }
  error "eco: [$net getName] has no driver"
}

# New cells and nets, named eco1_*
set new_insts {}
set touched_nets {}

proc add_cell {name master connections} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  lappend ::new_insts $inst
  return $inst
}

# A net takes its cell's name with _net, since a netlist may not give a cell and a net one name.
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType SIGNAL
  lappend ::touched_nets $net
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::touched_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# gates and flops of the 1.0 netlist that the change reads or rewires
set valid1_flop [register u_release.u_outq.valid\[1\]]
set valid2_flop [register u_release.u_outq.valid\[2\]]
set offer0_flop [register u_release.u_outq.offer0]
set valid0_flop [register u_release.u_outq.valid\[0\]]
set valid1 [flop_value $valid1_flop]
set valid2 [flop_value $valid2_flop]
set valid2_n [pin_net $valid2_flop QN]
set offer0 [flop_value $offer0_flop]

# Each of these reads valid[1] as the offer of port 1: take1 (_2487_ with l1s1_ready), the
# complement of pop1 (_2507_ and its copy remap6340), the l1s1_valid port gate (_5630_), and the
# complement of valid[1] beside offer0 that feeds pop1 into the pop count (_2486_).
set offer_readers {u_release._2487_ A u_release._2507_ B remap6340 A _5630_ A}
set offer_n_readers {u_release._2486_ A}
set take1_n [pin_net [cell remap6319] Y]
set take0 [pin_net [cell rebuffer3683] Y]

# same word on slots 0 and 1
# Slot 0 gives its complement (QN) and slot 1 its value, which the selects below read too, so an
# XNOR of the two is high where the bits differ and no further net of slot 1 is touched.
set slot_lanes {16 16 14 16 16 16 16 8}
proc slot_flop {slot lane bit} {
  return [register u_release.u_outq.slot_gates\[$slot\].lane_gate\[$lane\].lane_value\[$bit\]]
}

set differ {}
for {set bit 3} {$bit < 46} {incr bit} {
  set lane [expr {$bit < 16 ? 0 : ($bit < 32 ? 1 : 2)}]
  set lane_bit [expr {$bit - 16 * $lane}]
  set net [add_net eco1_differ_$bit]
  add_cell eco1_differ_$bit XNOR2x1_ASAP7_75t_L [list \
    A [pin_net [slot_flop 0 $lane $lane_bit] QN] B [flop_value [slot_flop 1 $lane $lane_bit]] Y $net]
  lappend differ $net
}

set differ_groups {}
for {set group 0} {$group * 5 < [llength $differ]} {incr group} {
  set inputs [lrange $differ [expr {5 * $group}] [expr {5 * $group + 4}]]
  set net [add_net eco1_differ_group_$group]
  set master [dict get {2 OR2x2_ASAP7_75t_L 3 OR3x1_ASAP7_75t_L 4 OR4x1_ASAP7_75t_L 5 OR5x1_ASAP7_75t_L} [llength $inputs]]
  set connections {}
  foreach pin {A B C D E} input $inputs {
    if {$input ne ""} {
      lappend connections $pin $input
    }
  }
  add_cell eco1_differ_group_$group $master [concat $connections [list Y $net]]
  lappend differ_groups $net
}

set differ_low [add_net eco1_differ_low]
set differ_high [add_net eco1_differ_high]
add_cell eco1_differ_low OR5x1_ASAP7_75t_L [list A [lindex $differ_groups 0] B [lindex $differ_groups 1] \
  C [lindex $differ_groups 2] D [lindex $differ_groups 3] E [lindex $differ_groups 4] Y $differ_low]
add_cell eco1_differ_high OR4x1_ASAP7_75t_L [list A [lindex $differ_groups 5] B [lindex $differ_groups 6] \
  C [lindex $differ_groups 7] D [lindex $differ_groups 8] Y $differ_high]
set same_word [add_net eco1_same_word]
add_cell eco1_same_word NOR2x1_ASAP7_75t_L [list A $differ_low B $differ_high Y $same_word]

# SPLIT_WORD, bit 5 of CTRL
# It loads CTRL's write data like REL_EN0 and is set by the synchronized reset. The write enable
# and its complement, the register-0 decode and the reset term are those of REL_EN0's next state.
set rel_en0_next [cell u_regs._1682_]
set ctrl_write_n [pin_net $rel_en0_next A2]
set ctrl_write [pin_net $rel_en0_next B2]
set in_reset [pin_net $rel_en0_next C]
set ctrl_hit [net u_regs._0477_]
set core_reset_n [inverter_input $in_reset]

set split_flop [add_cell {u_regs.split_word_q$_SDFFE_PP1P_} SDFHx1_ASAP7_75t_L {}]
set split_n [add_net eco1_split_word_n]
set split [add_net eco1_split_word]
set split_next [add_net eco1_split_word_next]
set write_data5 [add_net eco1_write_data5]
[$split_flop findITerm QN] connect $split_n
[$split_flop findITerm D] connect $split_next
add_cell eco1_split_word INVx1_ASAP7_75t_L [list A $split_n Y $split]
add_cell eco1_write_data5 INVx1_ASAP7_75t_L [list A [pin_net [register u_regs.core_wdata_q\[5\]] QN] Y $write_data5]
add_cell eco1_split_word_next AO221x1_ASAP7_75t_L [list A1 $split A2 $ctrl_write_n B1 $write_data5 B2 $ctrl_write \
  C $in_reset Y $split_next]

# CTRL read data: bit 5 returns SPLIT_WORD when register 0 is addressed
set rdata5_flop [register u_regs.core_rdata_q\[5\]]
set rdata5_old [pin_net $rdata5_flop D]
set rdata5_next [add_net eco1_rdata5_next]
add_cell eco1_rdata5_next AO21x1_ASAP7_75t_L [list A1 $ctrl_hit A2 $split B $rdata5_old Y $rdata5_next]
move_pin $rdata5_flop D $rdata5_next

# port 1 offer
# A store waits on slot 1 while port 0 offers a store to its word, unless it was offered in the
# cycle before (offered1), so an offer is never withdrawn when SPLIT_WORD is set.
set offered1_flop [add_cell {u_release.u_outq.offered1$_SDFF_PP0_} SDFHx1_ASAP7_75t_L {}]
set offered1_n [add_net eco1_offered1_n]
set offered1_next [add_net eco1_offered1_next]
[$offered1_flop findITerm QN] connect $offered1_n
[$offered1_flop findITerm D] connect $offered1_next

set hold1 [add_net eco1_hold1]
set offer1 [add_net eco1_offer1]
set offer1_n [add_net eco1_offer1_n]
add_cell eco1_hold1 AND4x1_ASAP7_75t_L [list A $split B $offer0 C $same_word D $offered1_n Y $hold1]
add_cell eco1_offer1 NOR2x1_ASAP7_75t_L [list A $hold1 B [pin_net $valid1_flop QN] Y $offer1]
add_cell eco1_offer1_n INVx1_ASAP7_75t_L [list A $offer1 Y $offer1_n]
add_cell eco1_offered1_next AND3x1_ASAP7_75t_L [list A $core_reset_n B $offer1 C $take1_n Y $offered1_next]

foreach {name pin} $offer_readers {
  move_pin [cell $name] $pin $offer1
}
foreach {name pin} $offer_n_readers {
  move_pin [cell $name] $pin $offer1_n
}

# held store moves to slot 0
# With the rewiring above, a take of port 0 beside a held store selects the pop-by-one path of the
# 1.0 logic, which fills slot 0 from the first push and slot 1 from slot 2 or the second push.
# In that case slot 0 takes slot 1 instead, slot 1 takes slot 2 or the first push (what the 1.0
# logic now offers slot 0), and slot 0 and offer0 become valid.
set moved [add_net eco1_moved]
set moved_n [add_net eco1_moved_n]
set moved_full [add_net eco1_moved_full]
set moved_open [add_net eco1_moved_open]
add_cell eco1_moved AND3x1_ASAP7_75t_L [list A $take0 B $valid1 C $hold1 Y $moved]
add_cell eco1_moved_n INVx1_ASAP7_75t_L [list A $moved Y $moved_n]
add_cell eco1_moved_full AND2x2_ASAP7_75t_L [list A $moved B $valid2 Y $moved_full]
add_cell eco1_moved_open AND2x2_ASAP7_75t_L [list A $moved B $valid2_n Y $moved_open]

for {set lane 0} {$lane < 8} {incr lane} {
  for {set bit 0} {$bit < [lindex $slot_lanes $lane]} {incr bit} {
    set slot0 [slot_flop 0 $lane $bit]
    set slot1 [slot_flop 1 $lane $bit]
    set slot0_old [pin_net $slot0 D]
    set slot1_old [pin_net $slot1 D]
    set slot0_next [add_net eco1_slot0_next_${lane}_$bit]
    set slot1_next [add_net eco1_slot1_next_${lane}_$bit]
    add_cell eco1_slot0_next_${lane}_$bit AO22x1_ASAP7_75t_L [list A1 $moved A2 [flop_value $slot1] \
      B1 $moved_n B2 $slot0_old Y $slot0_next]
    add_cell eco1_slot1_next_${lane}_$bit AO222x2_ASAP7_75t_L [list A1 $moved_full A2 [flop_value [slot_flop 2 $lane $bit]] \
      B1 $moved_open B2 $slot0_old C1 $moved_n C2 $slot1_old Y $slot1_next]
    move_pin $slot0 D $slot0_next
    move_pin $slot1 D $slot1_next
  }
}

foreach flop [list $offer0_flop $valid0_flop] {
  set name [string map {. _ \\ {} \[ _ \] {} $ _} [lindex [split [$flop getName] $] 0]]
  set old [pin_net $flop D]
  set next [add_net eco1_${name}_next]
  add_cell eco1_${name}_next AO22x1_ASAP7_75t_L [list A1 $moved_n A2 $old B1 $moved B2 $core_reset_n Y $next]
  move_pin $flop D $next
}

# scan and clock of the new flops
# Each new flop hangs on the leaf of the nearest ungated core_clk flop and enters the scan chain
# just before it, so the new link stays on one leaf and needs no hold buffer.
proc ungated_leaf {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[$net getName] eq "core_clk"}]
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [pin_net $driver A]
  }
}

set chain_flops {}
foreach inst $start_insts {
  if {[string match SDFH* [[$inst getMaster] getName]] && [ungated_leaf [pin_net $inst CLK]]} {
    lappend chain_flops $inst
  }
}

proc hang_on_chain {flop anchor} {
  [$flop findITerm CLK] connect [pin_net $anchor CLK]
  [$flop findITerm SE] connect [pin_net $anchor SE]
  set previous [pin_net $anchor SI]
  [$flop findITerm SI] connect $previous
  lappend ::touched_nets $previous [pin_net $flop QN]
  move_pin $anchor SI [pin_net $flop QN]
  puts "eco: [$flop getName] on [[pin_net $anchor CLK] getName], scan before [$anchor getName]"
}

# placement
# The new cells start at the mean place of the cells they connect to. The cells of the frozen
# layout are locked while the new ones are legalized, so none of them moves.
set new_names [lmap inst $new_insts {$inst getName}]

# A cell that feeds a flop's D pin goes beside that flop, so the late input keeps a short wire.
proc flop_fed_by {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set reader [$other getInst]
      if {[[$other getMTerm] getName] eq "D" && [$reader isPlaced]
          && [string match SDF* [[$reader getMaster] getName]]} {
        return $reader
      }
    }
  }
  return ""
}

proc place_near_neighbours {inst} {
  set flop [flop_fed_by $inst]
  if {$flop ne ""} {
    set box [$flop getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return 1
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $new_insts
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    if {![place_near_neighbours $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] new cells have no placed neighbour"
  }
  set unplaced $left
}

set start_status [dict create]
foreach inst $start_insts {
  dict set start_status $inst [$inst getPlacementStatus]
  if {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement

foreach {flop register} {u_regs.split_word_q u_regs.split_word_q u_release.u_outq.offered1 u_release.u_outq.offered1} {
  set inst [$block findInst [lindex [lsearch -inline -glob $new_names ${flop}\$*] 0]]
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  foreach candidate $chain_flops {
    set other [$candidate getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  hang_on_chain $inst $best
}

# repair of the touched nets
# Every cell and net of the frozen layout that the change does not touch is marked don't-touch,
# so buffering and sizing act only on the new cells and the nets they share with the old ones.
set touched [dict create]
foreach net $touched_nets {
  dict set touched $net 1
}
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
foreach net $start_nets {
  if {![dict exists $touched $net]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach net $start_nets {
  $net setDoNotTouch 0
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status $inst] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend added $inst
  }
}
foreach inst $start_insts {
  $inst setPlacementStatus [dict get $start_status $inst]
}
check_placement -verbose

# routing
# Only nets whose pins changed lose their wires. The router then connects them again and
# repairs what it disturbs around them.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $start_net_set $net] || [dict exists $touched $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: [llength $added] cells added, $rerouted nets to route"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set drc_report $report_dir/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# fill
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $fillers $eco_dir/6_final.v

# record of the change
set record [open $report_dir/eco_cells.rpt w]
set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
puts $record "cells added: [llength $added]"
foreach master [lsort [dict keys $masters]] {
  puts $record [format "  %-24s %4d" $master [dict get $masters $master]]
}
puts $record "nets routed again: $rerouted"
foreach inst $added {
  set box [$inst getBBox]
  puts $record [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $record

# parasitics and timing at both corners, as for the frozen layout
set rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
foreach corner {slow fast} {
  write_spef $eco_dir/6_final_$corner.spef
  read_spef -corner $corner $eco_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/eco_hold_$corner.rpt
  report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] \
    -format full_clock_expanded > $report_dir/eco_touched_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_pins -of_objects [get_cells eco1_*]] \
    -format full_clock_expanded > $report_dir/eco_touched_hold_$corner.rpt
  puts "eco $corner: setup WNS [format %.1f [sta::worst_slack_cmd max]] ps, hold WNS [format %.1f [sta::worst_slack_cmd min]] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
report_design_area

puts "eco: [expr {$markers ? "$markers DRC markers left, see eco_route_drc.rpt" : "routed clean"}]"
if {$markers} {
  exit 1
}
