# Layout settings of jibe_sq, by stage

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc run_hook {name} {
  if {[llength [info procs ::layout_hook_$name]]} {
    ::layout_hook_$name
  }
}

# run
set design jibe_sq
set build_dir [setting_from_env BUILD_DIR build/$design]
set kit_dir [setting_from_env KIT_DIR build/kit]
set netlist_file [setting_from_env SYNTH_NETLIST $build_dir/1_synth.v]
set sdc_file [setting_from_env SDC_FILE constraints/${design}_func.sdc]
set thread_count [setting_from_env THREADS 4]
set hook_file [setting_from_env LAYOUT_HOOKS tools/layout_hooks.tcl]

# floorplan: outline
# Fixed at the RTL freeze (specification, Area and outline): 2,793 sites by
# 343 rows, 150.822 x 92.61 um of core, in a die of 155.142 x 96.93 um.
set core_sites 2793
set core_rows 343
set core_margin 2.16

# floorplan: banks
# Banks stand upright against the north and south edges, a mirrored pair
# sharing one channel in front of their pins. They are never turned by 90
# degrees, which the FinFET bit cells would not allow.
set bank_halo 2.0
set bank_rows {
  north {fakeregfile_32x46 fakeregfile_32x46 fakeregfile_64x64}
  south {fakeregfile_32x46 fakeregfile_32x46 fakeregfile_64x64}
}
# Rows beside a bank get taps only when 14 um or wider, so the output queue
# strip east of the banks is kept wider than that.
set east_strip 16.2
set upright_channel 14.0
set pin_face_blockage 3.0
set min_row_width 14.0

# floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set core_clock_offset 1.5
set west_pins {sta0_ sta1_ std0_ std1_ rob_ ldu_}
set east_pins {l1s0_ l1_ack_ l1s1_}
set south_pins {scan_ core_rst_n cfg_rst_n cfg_clk snp_ csr_}
set south_pin_span 0.55
# A layout whose signal pins this build copies, if any
set pin_reference_def ""

# floorplan: taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# floorplan: power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m7_strap_width 0.544
set m7_strap_spacing 0.096
set m7_strap_pitch 6.4
# A second M7 set doubles the straps over this share of the core at its east end.
set m7_dense_share [expr {1.0 / 3}]
set m7_third_share 0
set bank_grid_halo 0.5
set m5_bank_width 0.12
set m5_bank_spacing 0.072
set m5_bank_pitch 1.6
set feed_pin_length 1.0
set v6_cut_pitch 0.078

# floorplan: scan flops
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4 SDFLx4
}
set scan_inverter INVx2_ASAP7_75t_L
set reset_sync_patterns {u_core_reset.* u_cfg_reset.*}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set core_chains 8
set cfg_chains 1
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set tie_separation 2.0
# A chain that ends on capture registers of the other clock gets the nearest
# other unit moved to its end.
set scan_end_past_capture 1

# placement: spare cells
# Groups of spare cells at a regular grid of columns by rows over the core,
# each with one tie cell for every few cells; none in release 1.0.
set spare_columns 0
set spare_rows 0
set spare_group {INVx1 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1 DFFHQNx1 1}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cells_per_tie 7

# limits held by the floorplan rules
set max_utilization 65
# Starting utilization of the synthesized netlist, as a range in percent, if any
set starting_utilization {}
set max_chain_spread 2

# clock tree: register clock gates
# Whether each register group's gate moves to the mean place of its registers
# before the tree is built; release 1.0 leaves them where the placer put them.
set register_gates_to_registers 0
# Register clock gates keep the RTL's cells through the tree stage; release
# 1.0 lets the tree builder size them by load.
set keep_register_gate_size 0
# Register clock gates, by name pattern, that take ICGx4 before the tree
set small_register_gates {}
# Slew aim of the tree builder at the registers, 4/5 of the 60 ps limit, in ps
set gate_slew_aim 48
# Slew limit at the register clock pins that the tree builder is given, in
# ps, and buffers that it may use beside BUFx12; none in release 1.0.
set tree_max_sink_slew {}
set tree_leaf_buffers {}

# timing repair: threshold step
# Path classes whose slow paths take SLVT cells after each timing repair; none
# in release 1.0.
set slvt_classes {}
set slvt_margin 20
set slvt_passes 3
# A last setup repair after hold repair on global routes, then hold repair again
set setup_after_hold 0

# settings of another build of the same flow, such as a speed grade
set layout_settings [setting_from_env LAYOUT_SETTINGS ""]
if {$layout_settings ne ""} {
  source $layout_settings
}
