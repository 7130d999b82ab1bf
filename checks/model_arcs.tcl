# Liberty model of jibe_sq against the flat block, at one corner

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

set corner [setting_from_env CHECK_CORNER slow]
set side [setting_from_env CHECK_SIDE block]
set handoff_dir $build_dir/handoff
set model_file [setting_from_env CHECK_MODEL $handoff_dir/${design}_$corner.lib]
set check_dir $build_dir/checks/handoff
set figures_file $check_dir/model_arcs_$corner.tcl
set port_load 5

# A model within 10 ps of the flat block passes. Table interpolation and the
# worst of rise and fall stay within 1 ps, while the nearest wrong corner (fast
# against slow) is 35 ps and more away on every arc.
set tolerance [setting_from_env MODEL_TOLERANCE 10]

# arcs: port, direction, path delay
set arcs {
  l1s0_valid output max
  l1s0_valid output min
  l1s1_valid output max
  l1s1_valid output min
  l1s0_data[0] output max
  rob_viol_valid output max
  sta0_valid input max
  sta0_valid input min
  std0_data[0] input max
  rob_ret_valid input max
  rob_ret_valid input min
}

proc worst_path {port direction delay} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $ends [get_ports $port] -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $delay path at $port"
  }
  return $path
}

# Clock to output for an output, setup or hold margin at the port for an input
proc arc_figure {path direction delay period} {
  set slack [get_property $path slack]
  set points [get_property $path points]
  if {$direction eq "output"} {
    return [get_property [lindex $points end] arrival]
  }
  set arrival [get_property [lindex $points 0] arrival]
  return [expr {$delay eq "max" ? $period - $arrival - $slack : $arrival - $slack}]
}

proc arc_name {port direction delay} {
  if {$direction eq "output"} {
    return "clock to $port ($delay)"
  }
  return "[expr {$delay eq "max" ? "setup" : "hold"}] of $port"
}

if {[catch {
  if {$side eq "block"} {
    # Flat block: the constraints that the model was written from
    # Clock uncertainty is set to 0, because the model carries none and the
    # wrapper takes the port times of these paths unchanged.
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [concat [setting_from_env [string toupper $corner]_LIB_FILES [kit_libs $process]] $macro_libs] {
      read_liberty $lib
    }
    read_db $build_dir/6_final.odb
    read_spef $handoff_dir/${design}_$corner.spef
    set model_sdc $build_dir/model_sdc/${design}_func.sdc
    set channel [open $model_sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*(set_driving_cell|set_timing_derate)\s} $text]} {
      error "$model_sdc still has port drivers or derates"
    }
    read_sdc $model_sdc
    set_clock_uncertainty 0 [all_clocks]
    set_load $port_load [all_outputs]

    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
      }
    }
    set periods {}
    foreach clock [all_clocks] {
      dict set periods [get_name $clock] [get_property $clock period]
    }
    set figures {}
    foreach {port direction delay} $arcs {
      set path [worst_path $port $direction $delay]
      set clock_name [get_name [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
      set period [dict get $periods $clock_name]
      # The wrapper's port delay: the input's arrival, or the output's required time from the far edge
      set points [get_property $path points]
      if {$direction eq "input"} {
        set port_delay [get_property [lindex $points 0] arrival]
      } else {
        set required [get_property $path required]
        set port_delay [expr {$delay eq "max" ? $period - $required : -$required}]
      }
      set estimate 0
      foreach point $points {
        set pin_name [get_full_name [get_property $point pin]]
        if {[file dirname $pin_name] in $banks} {
          set estimate 1
        }
      }
      lappend figures [dict create port $port direction $direction delay $delay clock $clock_name \
        period $period port_delay $port_delay slack [get_property $path slack] \
        block_value [arc_figure $path $direction $delay $period] estimate $estimate \
        startpoint [get_full_name [get_property $path startpoint]] endpoint [get_full_name [get_property $path endpoint]]]
    }
    file mkdir $check_dir
    set channel [open $figures_file w]
    puts $channel "# Flat-block figures of jibe_sq at the $corner corner, written by checks/model_arcs.tcl"
    puts $channel [list set block_figures $figures]
    close $channel
    foreach figure $figures {
      dict with figure {
        puts [format "block %s %s: %.1f ps, slack %.1f ps, %s to %s%s" $corner [arc_name $port $direction $delay] \
          $block_value $slack $startpoint $endpoint [expr {$estimate ? ", through a bank" : ""}]]
      }
    }
    puts "model arcs: flat-block figures of the $corner corner in $figures_file"
    exit 0
  }

  # Wrapper: the model as one instance, with the block's ports passed through
  source $figures_file
  read_lef $handoff_dir/$design.lef
  read_liberty $model_file
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $handoff_dir/$design.lef"
  }
  set directions {}
  set indices {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    dict lappend indices $name {*}$index
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set bits [dict get $indices $name]
    set range [expr {[llength $bits] ? " \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]" : ""}]
    lappend declarations "  $direction$range $name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper_file $check_dir/${design}_wrapper.v
  set channel [open $wrapper_file w]
  puts $channel "// Wrapper of the $design model, written by checks/model_arcs.tcl"
  puts $channel "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper_file
  link_design ${design}_wrapper

  set clocks {}
  foreach figure $block_figures {
    dict set clocks [dict get $figure clock] [dict get $figure period]
  }
  dict for {clock_name period} $clocks {
    create_clock -name $clock_name -period $period [get_ports $clock_name]
  }
  # The model gives its clock insertion as clock-tree arcs, which count only for a propagated clock.
  set_propagated_clock [all_clocks]
  set_load $port_load [all_outputs]
  foreach figure $block_figures {
    dict with figure {
      set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
      $command $port_delay -$delay -add_delay -clock $clock [get_ports $port]
    }
  }

  set failed 0
  foreach figure $block_figures {
    dict with figure {
      set path [worst_path $port $direction $delay]
      set model_value [arc_figure $path $direction $delay $period]
      set difference [expr {$model_value - $block_value}]
      # The model must also meet the port's own budget in the wrapper, where the port delay is the
      # block's budget and nothing is derated.
      set model_slack [get_property $path slack]
      set passed [expr {abs($difference) <= $tolerance && $model_slack >= 0}]
      if {!$passed} {
        incr failed
      }
      puts [format "%s %s %s: block %.1f ps, model %.1f ps, difference %+.1f ps, limit %s ps, model slack %.1f ps at a port delay of %.1f ps%s" \
        [expr {$passed ? "PASS" : "FAIL"}] $corner [arc_name $port $direction $delay] $block_value $model_value \
        $difference $tolerance $model_slack $port_delay [expr {$estimate ? " (estimate: through a bank)" : ""}]]
    }
  }
} message]} {
  puts "FAIL model arcs: $message"
  exit 2
}

puts "model arcs: [expr {$failed ? "$failed arcs" : "no arc"}] over $tolerance ps at the $corner corner in [file tail $model_file]"
exit [expr {$failed ? 1 : 0}]
