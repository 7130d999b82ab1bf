# Final database of jibe_sq and its extracted timing at both corners

source flow/settings.tcl
source flow/platform.tcl
if {[file exists $hook_file]} {
  source $hook_file
}
set_thread_count $thread_count

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
run_hook after_read
set report_dir $build_dir/reports
file mkdir $report_dir

# database, layout and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells $fillers $build_dir/6_final.v

# parasitics
# The kit has one set of extraction rules, so both corners get the same
# model. Each corner still reads its own file.
set rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
foreach corner {slow fast} {
  write_spef $build_dir/6_final_$corner.spef
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# reports at both corners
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

report_stage_timing 6_final
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/6_final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/6_final_hold_$corner.rpt
  report_clock_skew -clock core_clk -corner $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_drv.rpt
report_design_area
