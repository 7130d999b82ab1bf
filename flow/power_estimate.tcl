# Power of a layout stage of jibe_sq on the workload, at the typical corner

source flow/settings.tcl
set timing_corners {typical}
set stage [setting_from_env POWER_STAGE 6_final]
set database_file [setting_from_env POWER_DB $build_dir/$stage.odb]
set netlist_file [setting_from_env POWER_NETLIST ""]
if {$netlist_file ne ""} {
  set layout_views_only 1
}
source flow/platform.tcl
set_thread_count $thread_count

if {![file readable $database_file]} {
  puts "power: FAIL no database $database_file"
  exit 1
}
read_db $database_file

# netlist for the simulator
# With POWER_NETLIST set, the session only writes the stage's netlist.
if {$netlist_file ne ""} {
  file mkdir [file dirname $netlist_file]
  set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  write_verilog -remove_cells $fillers $netlist_file
  puts "power: netlist of $database_file written to $netlist_file"
  exit 0
}

# constraints
# The clocks are propagated from the clock tree stage on, as in the stages.
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc $sdc_file

# parasitics
# A routed stage reads its extraction. The kit has one set of extraction
# rules, so the slow corner's file serves the typical corner too. A routed
# stage without one is estimated from a fresh global route, for which its
# wires are dropped in this session, since the global router leaves routed
# nets alone. The database is never written.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_file ""
foreach corner {typical slow} {
  set candidate [file rootname $database_file]_$corner.spef
  if {[file readable $candidate]} {
    set spef_file $candidate
    break
  }
}
if {$routed && $spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} elseif {$routed} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# activity
set activity_file [setting_from_env POWER_ACTIVITY $build_dir/power/$stage.saif]
set activity_scope [setting_from_env POWER_SCOPE jibe_sq_tb/dut]
if {![file readable $activity_file]} {
  puts "power: FAIL no activity file $activity_file"
  exit 1
}
read_saif -scope $activity_scope $activity_file

# annotated pins
# Sign-off's power check wants the activity of 95% of the pins, clock pins
# included, and so does the estimate.
set min_annotated_pct 95.0
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set unannotated 0
foreach line [split [string trim $annotation] "\n"] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    puts "power: FAIL unparsed line of the annotation report: $line"
    exit 1
  }
  incr pins $count
  if {$source eq "unannotated"} {
    incr unannotated $count
  }
}
if {$pins == 0} {
  puts "power: FAIL the annotation report counts no pins"
  exit 1
}
set annotated [expr {$pins - $unannotated}]
set annotated_pct [expr {100.0 * $annotated / $pins}]
set annotation_line [format "%d of %d pins annotated (%.2f%%) from %s under %s" \
  $annotated $pins $annotated_pct $activity_file $activity_scope]
if {$annotated_pct < $min_annotated_pct} {
  puts "power: FAIL only $annotation_line, fewer than $min_annotated_pct%"
  exit 1
}
puts "power: $annotation_line"

# power by group
# design_power gives internal, switching, leakage and total watts of the
# design, then of the sequential, combinational, clock, macro and pad groups.
set milliwatts [lmap watts [sta::design_power typical] {expr {1000.0 * $watts}}]
set figures [dict create]
foreach group {total sequential combinational clock macro pad} {
  dict set figures $group [lrange $milliwatts 0 3]
  set milliwatts [lrange $milliwatts 4 end]
}

# bank allowance
# Sign-off adds this power, in mW, to each bank on top of its Liberty power
# (specification, Power grid). It counts in the total and the macro group,
# and in none of internal, switching or leakage.
set bank_allowance [setting_from_env POWER_BANK_MW "fakeregfile_64x64 3.0 fakeregfile_32x46 2.0"]
set allowance_mw 0.0
set banks 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $bank_allowance $master]} {
    set allowance_mw [expr {$allowance_mw + [dict get $bank_allowance $master]}]
    incr banks
  }
}

# summary and report
lassign [dict get $figures total] internal switching leakage total
set summary [format "%s power mW: total %.3f internal %.3f switching %.3f leakage %.3f allowance %.3f\
  sequential %.3f combinational %.3f clock %.3f macro %.3f" $stage [expr {$total + $allowance_mw}] \
  $internal $switching $leakage $allowance_mw [lindex [dict get $figures sequential] 3] \
  [lindex [dict get $figures combinational] 3] [lindex [dict get $figures clock] 3] \
  [expr {[lindex [dict get $figures macro] 3] + $allowance_mw}]]
set report_dir $build_dir/reports
file mkdir $report_dir
set report_file $report_dir/power_$stage.rpt
set report [open $report_file w]
puts $report $summary
puts $report "database: $database_file"
puts $report "parasitics: $parasitics"
puts $report "activity: $annotation_line"
puts $report [format "banks: %d, allowance %.3f mW (%s mW per instance) on top of the groups below" \
  $banks $allowance_mw $bank_allowance]
puts $report ""
close $report
report_power -corner typical -digits 4 >> $report_file

# power by instance
# The banks' rows hold their Liberty power alone, as in sign-off's table.
set rows {}
foreach cell [get_cells *] {
  lappend rows [list [get_full_name $cell] [get_property $cell ref_name] {*}[sta::instance_power $cell typical]]
}
set table [open $report_dir/power_$stage.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach row [lsort -index 0 $rows] {
  puts $table [join $row "\t"]
}
close $table
puts "power: $summary"
