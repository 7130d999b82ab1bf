# Routing of jibe_sq: global route, repair on its wires, detailed route and fill

source flow/settings.tcl
source flow/platform.tcl
source flow/path_classes.tcl
if {[file exists $hook_file]} {
  source $hook_file
}
set_thread_count $thread_count

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
run_hook after_read
set report_dir $build_dir/reports
file mkdir $report_dir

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

# global route
# M2 carries the cells' pin access and fills first, so it keeps half its
# tracks in reserve. The trunk and upper tree stay on M5 and M6.
set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
run_hook before_global_route
if {[catch {global_route -guide_file $build_dir/5_route.guide -congestion_iterations 100 \
    -congestion_report_file $report_dir/5_route_congestion.rpt} message]} {
  puts "route: FAIL global route left overflow ($message), see 5_route_congestion.rpt"
  exit 1
}
puts "route: global route ends without overflow"
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route

# repair on global routes
# Extraction took about 6 ps of hold off the global-route figures at the
# fast corner, so hold is repaired with 10 ps in hand. A 20 ps margin put a
# hold buffer on most scan inputs (7,007 in all) for 14 ps at sign-off.
set setup_margin 5
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[llength $slvt_classes]} {
  swap_class_paths_to_slvt $slvt_classes $slvt_margin $slvt_passes
}
repair_timing -hold -hold_margin $hold_margin
if {$setup_after_hold} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_1_repaired

# detailed route
run_hook before_detailed_route
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# fill
# Every row is filled, so the wells and rails run unbroken for the decks.
# Each threshold's rows take fill of their own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

puts "route: [expr {$markers ? "$markers DRC markers left, see 5_route_drc.rpt" : "clean"}]"
