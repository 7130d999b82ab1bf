# Clock tree of jibe_sq: core_clk trunk, tree, timing repair at both corners

source flow/settings.tcl
source flow/platform.tcl
source flow/path_classes.tcl
source flow/scan.tcl
if {[file exists $hook_file]} {
  source $hook_file
}
set_thread_count $thread_count

read_db $build_dir/3_place.odb
read_sdc $sdc_file
run_hook after_read

# The trunk and the upper levels of the tree keep to M5 and M6, and only the
# nets at the registers and gates take the signal layers.
set_routing_layers -signal $signal_layers -clock M5-M6
set report_dir $build_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_stage_timing {stage} {
  foreach corner {slow fast} {
    set line "$stage $corner:"
    foreach {delay check} {max setup min hold} {
      set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0] slack]
      set total 0.0
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      append line [format " %s WNS %.1f ps TNS %.1f ps" $check $worst $total]
    }
    puts $line
  }
}

# trunk
# core_clk enters at the southwest corner, about 150 um from the banks. The
# trunk runs north on M5 from the pin and then east on M6 towards the centre
# of the register mass, and its nets get a wide rule of their own.
# Its last buffer stands half way, and the tree builder puts the root between
# there and the centre. A trunk that ran all the way to the centre cost about
# 75 ps of insertion delay at the slow corner.
set sum_x 0.0
set sum_y 0.0
set sinks [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
foreach pin $sinks {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set root_x [expr {$sum_x / [llength $sinks] / $dbu}]
set root_y [expr {$sum_y / [llength $sinks] / $dbu}]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set entry_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set rise [expr {$root_y - $entry_y}]
set trunk_length [expr {$rise + $root_x - $entry_x}]
set trunk_segment 65.0
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_buffers [expr {max(1, round($trunk_length / $trunk_segment))}]
puts [format "cts: %d core_clk sinks, root at %.1f %.1f um, trunk %.1f um with %d buffers" \
  [llength $sinks] $root_x $root_y $trunk_length $trunk_buffers]

# The kit allows only the widths of its width table on M5 and M6, and these
# have no double width. The trunk takes the next one up (0.12 um on M5, 0.16 um
# on M6) and the 72 nm that such wide metal must keep from its neighbours,
# more than twice the default spacing.
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16} -spacing {M5 0.072 M6 0.072}
set trunk_buffer_names {}
set net core_clk
for {set index 0} {$index < $trunk_buffers} {incr index} {
  set along [expr {$trunk_length * $index / $trunk_buffers}]
  if {$along <= $rise} {
    set location [list $entry_x [expr {$entry_y + $along}]]
  } else {
    set location [list [expr {$entry_x + $along - $rise}] $root_y]
  }
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net $net -location $location \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
  lappend trunk_buffer_names [get_full_name $buffer]
  set net [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
}
set root_net [$block findNet $net]

# bank clock gates
# Each ICGx8DC moves beside the clock pin of its bank, so that the gate drives
# the 25 fF pin over a short wire. The tree builder then balances the bank
# gates with the register gates, counting the delay behind each gate.
set gate_offset [expr {$bank_halo + 0.5}]
set bank_gates {}
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set bank_pin ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set bank_pin $load
    }
  }
  if {$bank_pin eq ""} {
    continue
  }
  set bank [[$bank_pin getInst] getBBox]
  set pin_box [$bank_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {round($gate_offset * $dbu)}]
  if {[$pin_box yMax] >= [$bank yMax]} {
    set y [expr {[$bank yMax] + $offset}]
  } elseif {[$pin_box yMin] <= [$bank yMin]} {
    set y [expr {[$bank yMin] - $offset - [[$gate getMaster] getHeight]}]
  } elseif {[$pin_box xMin] <= [$bank xMin]} {
    set x [expr {[$bank xMin] - $offset - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$bank xMax] + $offset}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend bank_gates $gate
}
puts "cts: [llength $bank_gates] bank clock gates moved to their pins"

# register clock gates
# A gate drives its registers without a tree, so where the placer left it far
# from them, it moves to their mean place.
if {$register_gates_to_registers} {
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $bank_gates} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
    if {$loads == 0} {
      continue
    }
    $gate setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "cts: $moved register clock gates moved to the mean place of their registers"
}
detailed_placement

# tree
# The skew bound leaves room for the fast corner and for routing under the
# specification's 80 ps. With the register gates in the tree, a bound of 40 ps
# left 60 ps between the registers at the slow corner, and 20 ps left 48 ps.
set tree_buffer BUFx12_ASAP7_75t_L
set tree_max_skew 20
set tree_ndr root_only
set small_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set resized 0
foreach gate [$block getInsts] {
  foreach pattern $small_register_gates {
    if {[string match $pattern [$gate getName]] && [string match ICGx8DC* [[$gate getMaster] getName]]} {
      $gate swapMaster $small_gate_master
      incr resized
    }
  }
}
if {[llength $small_register_gates]} {
  puts "cts: $resized register clock gates take ICGx4"
}

if {$keep_register_gate_size} {
  set register_gates {}
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && $gate ni $bank_gates} {
      lappend register_gates [$gate getName]
    }
  }
  set_dont_touch [get_cells $register_gates]
  puts "cts: [llength $register_gates] register clock gates keep their cells"
}
run_hook before_cts
set cfg_net [get_full_name [get_nets -of_objects [get_ports cfg_clk]]]
set tree_options {}
if {$tree_max_sink_slew ne ""} {
  lappend tree_options -max_sink_slew $tree_max_sink_slew
}
clock_tree_synthesis -clk_nets [list [$root_net getName] $cfg_net] -root_buf $tree_buffer \
  -buf_list [concat $tree_buffer $tree_leaf_buffers] -max_skew $tree_max_skew -apply_ndr $tree_ndr {*}$tree_options

# scan chains in the order of the clock nets
restitch_by_leaf

# The tree builder sets the rule of the net that it starts from, so the trunk
# gets its own rule only now.
assign_ndr -ndr clock_trunk -net core_clk
foreach name $trunk_buffer_names {
  set net [[[$block findInst $name] findITerm Y] getNet]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_propagated_clock [all_clocks]

# register gates that miss the tree's slew aim
# A gate kept at ICGx4 whose farthest flop sees more than the tree builder's
# aim at the slow corner takes ICGx8DC after all.
if {$keep_register_gate_size} {
  estimate_parasitics -placement
  set strong_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  set strengthened {}
  foreach name $register_gates {
    set gate [$block findInst $name]
    if {[[$gate getMaster] getName] ne "ICGx4_ASAP7_75t_L"} {
      continue
    }
    set worst 0.0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set pin [get_pins [$load getName /]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $gate_slew_aim} {
      unset_dont_touch [get_cells $name]
      $gate swapMaster $strong_gate_master
      set_dont_touch [get_cells $name]
      lappend strengthened [format "%s %.1f" $name $worst]
    }
  }
  puts "cts: [llength $strengthened] register clock gates over $gate_slew_aim ps at the slow corner take ICGx8DC"
  foreach line $strengthened {
    puts "  $line"
  }
}
run_hook after_cts
report_cts -out_file $report_dir/4_cts_tree.rpt
detailed_placement
estimate_parasitics -placement
report_stage_timing 4_1_tree

# repair
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
if {[llength $slvt_classes]} {
  swap_class_paths_to_slvt $slvt_classes $slvt_margin $slvt_passes
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# reports
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_latency -clock core_clk -digits 1
report_clock_skew -clock core_clk -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_drv.rpt
report_design_area
