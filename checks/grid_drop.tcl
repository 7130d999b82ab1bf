# Static drop of the routed grid from given instance powers and bank allowances

source flow/settings.tcl
set timing_corners {typical}
source flow/platform.tcl

set layout_odb [setting_from_env CHECK_ODB $build_dir/6_final.odb]
set power_file [setting_from_env CHECK_POWER ""]
set bank_allowance [setting_from_env CHECK_BANK_MW "fakeregfile_64x64 3.0 fakeregfile_32x46 2.0"]
set supply_volts [setting_from_env CHECK_VOLTS 0.7]
set report_file [setting_from_env CHECK_REPORT $build_dir/reports/grid_drop.rpt]
# Scales the internal and switching power of the table, for a table taken at another clock.
set clock_scale [setting_from_env CHECK_CLOCK_SCALE 1.0]
set limit_pct 2.5

# instance powers
# The file is a table of tab-separated columns under a header line: instance,
# cell, internal_w, switching_w, leakage_w and total_w. Each bank then takes
# its allowance on top, in mW.
if {$power_file eq "" || ![file readable $power_file]} {
  puts "grid drop: FAIL no instance power table (CHECK_POWER)"
  exit 2
}
set channel [open $power_file]
set header [split [gets $channel] "\t"]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
  puts "grid drop: FAIL unexpected header in $power_file: $header"
  exit 2
}
set watts [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {![string is double -strict $internal] || ![string is double -strict $switching]
      || ![string is double -strict $leakage]} {
    puts "grid drop: FAIL unparsed line in $power_file: $line"
    exit 2
  }
  dict set watts $name [expr {$clock_scale * ($internal + $switching) + $leakage}]
}
close $channel

read_db $layout_odb
set block [ord::get_db_block]
set total_watts 0.0
set bank_watts 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $watts $name]} {
    if {[[$inst getMaster] isFiller] == 0 && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr missing
    }
    continue
  }
  set power [dict get $watts $name]
  if {[dict exists $bank_allowance $master]} {
    set power [expr {$power + [dict get $bank_allowance $master] / 1000.0}]
    set bank_watts [expr {$bank_watts + $power}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $timing_corners
  set total_watts [expr {$total_watts + $power}]
}
if {$missing} {
  puts "grid drop: FAIL $missing placed cells have no power in $power_file"
  exit 2
}

# drop of each rail, fed at its pins on the north and south edges
set report [open $report_file w]
puts $report [format "# %s, %.2f mW (banks %.2f mW with %s mW), %.2f V, dynamic power scaled by %s" \
  $layout_odb [expr {1000 * $total_watts}] [expr {1000 * $bank_watts}] $bank_allowance $supply_volts $clock_scale]
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach net {VDD VSS} {
  set source_file [file rootname $report_file]_$net.sources
  set channel [open $source_file w]
  set dbu [$block getDbUnitsPerMicron]
  set sources 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set size [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $size [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
        incr sources
      }
    }
  }
  close $channel
  if {$sources == 0} {
    puts "grid drop: FAIL $net has no feed pins"
    exit 2
  }
  set voltage_file [file rootname $report_file]_$net.csv
  analyze_power_grid -net $net -corner $timing_corners -vsrc $source_file -voltage_file $voltage_file
  set worst 0.0
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply_volts}]
  puts $report [format "%s worst drop %.2f mV, %.2f%% (limit %.1f%%), %d feed pins" $net [expr {1000 * $worst}] \
    $percent $limit_pct $sources]
  if {$percent > $limit_pct} {
    set failed 1
  }
}
close $report
puts [read [set channel [open $report_file]]][close $channel]
if {$failed} {
  puts "grid drop: FAIL over the limit"
  exit 1
}
