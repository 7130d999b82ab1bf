# core_clk insertion delay and skew at each corner, SRAM clock pins included

source flow/settings.tcl
set timing_corners {slow typical fast}
source flow/platform.tcl

set layout_def [setting_from_env CHECK_DEF $build_dir/6_final.def]
set parasitics [setting_from_env CHECK_PARASITICS spef]
set max_insertion [setting_from_env MAX_INSERTION_PS 350]
set max_skew [setting_from_env MAX_SKEW_PS 80]
set failed 0

proc figure {name value limit unit detail} {
  set passed [expr {$value <= $limit}]
  if {!$passed} {
    incr ::failed
  }
  puts [format "%s %-22s %7.1f %s, limit %s %s, %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value $unit \
    $limit $unit $detail]
}

if {[catch {
  read_def $layout_def
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  # The kit has one set of extraction rules, so the typical corner reads the
  # slow corner's parasitics.
  if {$parasitics eq "spef"} {
    foreach {corner file_corner} {slow slow typical slow fast fast} {
      read_spef -corner $corner [file rootname $layout_def]_$file_corner.spef
    }
  } elseif {$parasitics eq "estimate"} {
    estimate_parasitics -placement
  } else {
    error "CHECK_PARASITICS is spef or estimate, not $parasitics"
  }

  # The port itself must drive a tree, not the registers.
  set port_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
  if {$port_loads > 4} {
    error "core_clk drives $port_loads pins straight from its port, so there is no tree"
  }

  # Sinks are the clock pins of registers and banks. A clock gate passes the
  # clock on, so its own pin is no sink.
  set sinks {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  # Bank write clocks have no setup check of their own, so the banks' clock
  # pins are taken from the banks themselves.
  set banks 0
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin] && [get_full_name $pin] ni [lmap sink $sinks {get_full_name $sink}]} {
        lappend sinks $pin
      }
      if {[sta::is_clock $pin]} {
        incr banks
      }
    }
  }
  if {[llength $sinks] < 100 || $banks == 0} {
    error "only [llength $sinks] core_clk sinks, $banks of them on banks"
  }

  # Latency is the late arrival of the rising edge at each sink, derates
  # included. Skew is the spread of those arrivals, without the OCV window.
  foreach corner $timing_corners {
    set latest -1e9
    set earliest 1e9
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising core_clk arrival at [get_full_name $pin] at $corner"
      }
      if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
      if {$late < $earliest} {
        set earliest $late
        set earliest_pin [get_full_name $pin]
      }
    }
    figure "insertion_delay_$corner" $latest $max_insertion ps "latest at $latest_pin"
    figure "skew_$corner" [expr {$latest - $earliest}] $max_skew ps \
      [format "earliest %.1f ps at %s, over %d sinks with %d bank pins" $earliest $earliest_pin \
        [llength $sinks] $banks]
  }
} message]} {
  puts "FAIL clock tree: $message"
  exit 2
}

puts "clock tree: [expr {$failed ? "$failed figures over their limits" : "all figures within limits"}] on $layout_def"
exit [expr {$failed ? 1 : 0}]
