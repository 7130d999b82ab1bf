# One hand-off constraints file of jibe_sq, alone against the hand-off netlist

source flow/settings.tcl
source flow/platform.tcl

set handoff_dir $build_dir/handoff
set sdc [setting_from_env CHECK_SDC $handoff_dir/${design}_func.sdc]
set netlist_file [setting_from_env CHECK_NETLIST $handoff_dir/$design.v]
set failed 0

proc result {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $message"
  if {!$passed} {
    incr ::failed
  }
}

if {[catch {
  # Nothing read from elsewhere
  # A command that reads a file or runs a program may name only a file beside the constraints.
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set reads {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(?:^|[\s\[;\{])(source|open|exec|load|glob|read_\w+|package\s+require)\s+(\S*)} $line -> command target]} {
      set target [string trim $target "\{\}\"\]"]
      if {$command ni {source open} || [file dirname $target] ne "." || ![file exists [file join $handoff_dir $target]]} {
        lappend reads "line $number: [string trim $line]"
      }
    }
  }
  foreach line [lrange $reads 0 9] {
    puts "  $line"
  }
  result [expr {![llength $reads]}] "[file tail $sdc] reads nothing outside [file tail $handoff_dir]: [llength $reads] lines do"

  # Loaded against the netlist, without a message
  read_verilog $netlist_file
  link_design $design
  with_output_to_variable messages {
    read_sdc $sdc
  }
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [^\]]*\].*$} $messages]
  foreach warning [lrange $warnings 0 9] {
    puts "  $warning"
  }
  result [expr {![llength $warnings]}] "[file tail $sdc] loads with [llength $warnings] warnings or errors"

  set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
  result [expr {$clock_names eq {cfg_clk core_clk}}] "clocks: [join $clock_names {, }]"
} message]} {
  puts "FAIL handoff sdc: $message"
  exit 2
}

puts "handoff sdc: [expr {$failed ? "$failed checks failed" : "stands alone and matches the netlist"}] for $sdc"
exit [expr {$failed ? 1 : 0}]
