# Path classes of jibe_sq, and the threshold step that works on them

# Class of a path, from its startpoint and endpoint
# Paths from an input port go by the port's interface and paths to an output
# port by the output's. Paths between registers go by the endpoint's unit,
# with the bank pins, the clock-gate enables and the release head split out.
proc path_class {from to to_pin} {
  if {[regexp {^(rob_ret|rob_flush)} $from]} { return input_rob }
  if {[regexp {^(sta|std)[01]_} $from]} { return input_store }
  if {[regexp {^(ldu|snp)_} $from]} { return input_load_snoop }
  if {[regexp {^(l1s[01]_ready|l1_ack_)} $from]} { return input_l1 }
  if {[regexp {^csr_} $from]} { return input_register_port }
  if {[regexp {^(scan_|core_rst_n|cfg_rst_n)} $from]} { return scan_reset }
  if {$to eq "l1s1_valid"} { return output_l1s1_valid }
  if {[regexp {^l1s[01]_} $to]} { return output_l1 }
  if {[regexp {^rob_viol_} $to]} { return output_violation }
  if {[regexp {^rob_(sq|lq)_freed} $to]} { return output_freed }
  if {[regexp {^csr_} $to]} { return output_register_port }
  if {[regexp {^scan_out} $to]} { return scan_reset }
  if {[regexp {/(SE|SI)$} $to_pin]} { return scan_reset }
  if {[regexp {/ENA$} $to_pin]} { return clock_gate_enable }
  if {[regexp {u_ram/(waddr_in|wdata_in|wmask_in|wen_in)} $to_pin]} { return bank_write }
  if {[regexp {u_ram/(raddr_in|ren_in)} $to_pin]} { return bank_read_address }
  if {[regexp {u_ram/rdata_out} $from]} { return bank_read_data }
  if {[regexp {^u_filter\.} $to]} { return filter_search }
  if {[regexp {^u_release\.u_outq\.} $to]} { return output_queue }
  if {[regexp {^u_release\.u_status\.} $to]} { return store_status }
  if {[regexp {^u_release\.} $to]} { return release_head }
  if {[regexp {^u_regs\.} $to]} { return register_port }
  if {[regexp {^u_intake\.} $to]} { return intake }
  return other
}

proc point_name {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return $name
  }
  return [file dirname $name]
}

# Class of a timing path object
proc timing_path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [path_class [point_name $start] [point_name $end] [get_full_name $end]]
}

# threshold step
# Every LVT logic cell on a path of the named classes with less than the margin
# of setup slack at the slow corner takes its SLVT twin, which has the same
# footprint, so nothing moves. Flops, clock gates, the clock tree, the kept
# port buffers and hold repair's buffers stay as they are. A few passes catch
# the paths that come up once the worst ones are faster.
proc swap_class_paths_to_slvt {classes margin passes} {
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pass_swapped 0
    foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      if {[timing_path_class $path] ni $classes} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master] || [$db_inst isDoNotTouch]
            || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} $master] || [string match hold* [$db_inst getName]]} {
          continue
        }
        set twin [get_lib_cells -quiet [regsub {_L$} $master _SL]]
        if {$twin eq ""} {
          continue
        }
        replace_cell $inst [lindex $twin 0]
        incr pass_swapped
      }
    }
    incr swapped $pass_swapped
    if {$pass_swapped == 0} {
      break
    }
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "threshold step: %d cells to SLVT on %s, SLVT %.1f%% of %d cells" \
    $swapped [join $classes ", "] [expr {100.0 * $slvt / $cells}] $cells]
}
