# Setup and hold of a routed jibe_sq layout by path class, one corner a session

source flow/settings.tcl
set timing_corner [setting_from_env CHECK_CORNER slow]
set timing_corners [list $timing_corner]
source flow/platform.tcl
source flow/path_classes.tcl

set layout_odb [setting_from_env CHECK_ODB $build_dir/6_final.odb]
set spef_file [setting_from_env CHECK_SPEF $build_dir/6_final_slow.spef]
set check_sdc [setting_from_env CHECK_SDC $sdc_file]
set report_file [setting_from_env CHECK_REPORT $build_dir/reports/timing_classes_$timing_corner.rpt]
set path_limit [setting_from_env CHECK_PATHS 200000]
# Every endpoint within this slack of failing counts towards its class's worst slack.
set slack_ceiling [setting_from_env CHECK_SLACK_CEILING 300]

read_db $layout_odb
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
read_spef -corner $timing_corner $spef_file

set report [open $report_file w]
puts $report "# $layout_odb, $check_sdc, $timing_corner corner"
foreach {delay check} {max setup min hold} {
  set classes [dict create]
  set paths [find_timing_paths -corner $timing_corner -path_delay $delay -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $slack_ceiling]
  if {[llength $paths] >= $path_limit} {
    puts "timing classes: FAIL $path_limit paths or more, the count is cut"
    exit 2
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [point_name $start]
    set to [point_name $end]
    set class [path_class $from $to [get_full_name $end]]
    set slack [expr {[get_property $path slack]}]
    dict update classes $class entry {
      if {![info exists entry]} {
        set entry [dict create count 0 failing 0 total 0.0 worst 0.0 path ""]
      }
      dict incr entry count
      if {$slack < 0} {
        dict incr entry failing
        dict set entry total [expr {[dict get $entry total] + $slack}]
      }
      if {$slack < [dict get $entry worst] || [dict get $entry path] eq ""} {
        dict set entry worst $slack
        dict set entry path "$from -> [get_full_name $end]"
      }
    }
  }
  puts $report ""
  puts $report [format "%-6s %-20s %9s %8s %9s %11s  %s" $check class endpoints failing "WNS ps" "TNS ps" "worst path"]
  set all_count 0
  set all_failing 0
  set all_total 0.0
  foreach class [lsort [dict keys $classes]] {
    set entry [dict get $classes $class]
    puts $report [format "%-6s %-20s %9d %8d %9.1f %11.1f  %s" $check $class [dict get $entry count] \
      [dict get $entry failing] [dict get $entry worst] [dict get $entry total] [dict get $entry path]]
    incr all_count [dict get $entry count]
    incr all_failing [dict get $entry failing]
    set all_total [expr {$all_total + [dict get $entry total]}]
  }
  set worst [get_property [lindex [find_timing_paths -corner $timing_corner -path_delay $delay -sort_by_slack] 0] slack]
  puts $report [format "%-6s %-20s %9d %8d %9.1f %11.1f" $check all $all_count $all_failing $worst $all_total]
}
close $report
puts "timing classes: written to $report_file"
