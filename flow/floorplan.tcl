# Floorplan of jibe_sq: outline, banks, pins, taps, power grid and scan flops

source flow/settings.tcl
source flow/platform.tcl
source flow/scan.tcl
if {[file exists $hook_file]} {
  source $hook_file
}
set_thread_count $thread_count

read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
run_hook after_read

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline is fixed, so a later netlist moves the utilization, not the die.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set m $core_margin
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
puts [format "floorplan: cells and banks %.0f um2, core %.3f x %.2f um (%.1f%% utilized), die %.3f x %.2f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  $die_width $die_height]

# The starting utilization counts the synthesized cells and banks, before the
# scan flops go in. The floorplan rules read it from this report.
file mkdir $build_dir/reports
set channel [open $build_dir/reports/2_floorplan_area.rpt w]
puts $channel [format "netlist %s\ncells_and_banks_um2 %.2f\ncore_um2 %.2f\nstarting_utilization_pct %.2f" \
  $netlist_file $cell_area [expr {$core_width * $core_height}] [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $channel

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# banks
# Each row takes its banks west to east in the order of the settings, the
# instances of one master in name order, north before south.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend banks [[$inst getMaster] getName] $inst
  }
}

# Shift to the nearest track, or to the nearest one on the given side
proc snap_to_track {value grid side} {
  set best ""
  foreach track $grid {
    set shift [expr {$track - $value}]
    if {$side * $shift < 0} {
      continue
    }
    if {$best eq "" || abs($shift) < abs($best)} {
      set best $shift
    }
  }
  return $best
}

proc first_signal_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return [$iterm getBBox]
    }
  }
}

# Moves a bank so that its pins sit on the routing tracks that reach them,
# never out of the core edge that it lies against.
proc align_bank_pins {inst side} {
  set block [$inst getBlock]
  set box [first_signal_pin $inst]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    set grid [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
    set shift [snap_to_track [expr {([$box xMin] + [$box xMax]) / 2}] $grid 0]
    $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
  } else {
    set grid [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
    set shift [snap_to_track [expr {([$box yMin] + [$box yMax]) / 2}] $grid $side]
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
  }
}

proc place_bank {inst x y orient side} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  align_bank_pins $inst $side
  $inst setPlacementStatus FIRM
}

# Orientations of each row's banks, west to east. Without a setting, every row
# is a mirrored pair of address banks and a data bank facing east into the
# output queue strip.
if {![info exists bank_orientations]} {
  set bank_orientations {}
  foreach row [dict keys $bank_rows] {
    dict set bank_orientations $row {MY R0 MY}
  }
}

set used {}
set placed_banks {}
foreach {row masters} $bank_rows {
  set members {}
  foreach master $masters {
    set candidates [expr {[dict exists $banks $master] ? [dict get $banks $master] : {}}]
    set index [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
    if {$index >= [llength $candidates]} {
      puts "floorplan: the $row row takes a bank $master that the netlist does not have"
      exit 1
    }
    lappend members [lindex $candidates $index]
    dict set used $master [expr {$index + 1}]
  }
  set orients [dict get $bank_orientations $row]
  if {[llength $orients] != [llength $members]} {
    puts "floorplan: the $row row has [llength $members] banks and [llength $orients] orientations"
    exit 1
  }

  # A bank mirrored to face east (MY) and the next one facing west (R0) share
  # a channel in front of their pins.
  set channel [expr {$upright_channel + 2 * $bank_halo}]
  set gaps {}
  foreach orient $orients next [lrange $orients 1 end] {
    lappend gaps [expr {$orient eq "MY" && $next eq "R0"}]
  }
  set widths {}
  foreach inst $members {
    lappend widths [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set x [expr {$core_x1 - $east_strip - [::tcl::mathop::+ {*}$widths] - [::tcl::mathop::+ {*}$gaps] * $channel}]
  foreach inst $members width $widths orient $orients gap $gaps {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$row eq "north" ? $core_y1 - $height : $core_y0}]
    place_bank $inst $x $y $orient [expr {$row eq "north" ? -1 : 1}]
    set x [expr {$x + $width + ($gap ? $channel : 0)}]
  }
  dict set placed_banks $row $members
  foreach inst $members {
    set box [$inst getBBox]
    puts [format "floorplan: %s bank %s (%s) %s at %.3f %.3f" $row [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# banks that no row takes
set unplaced {}
dict for {master instances} $banks {
  set taken [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
  foreach inst [lrange $instances $taken end] {
    lappend unplaced "[$inst getName] ($master)"
  }
}
if {[llength $unplaced]} {
  puts "floorplan: banks in no row of the settings: [join $unplaced {, }]"
  exit 1
}

# macro orientation
# ASAP7 fins and gates run one way across the die, so an SRAM turned by 90
# degrees cannot be built, although its abstract passes DRC and LVS here.
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 R180 MX MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $turned]} {
  puts "floorplan: macros turned by 90 degrees: [join $turned {, }]"
  exit 1
}

# soft blockages over channel mouths
foreach row {north south} {
  set members [dict get $placed_banks $row]
  if {$row eq "north"} {
    set face_y [tcl::mathfunc::min {*}[lmap inst $members {expr {double([[$inst getBBox] yMin]) / $dbu}}]]
    set mouth [list [expr {$face_y - $bank_halo - $pin_face_blockage}] [expr {$face_y - $bank_halo}]]
  } else {
    set face_y [tcl::mathfunc::max {*}[lmap inst $members {expr {double([[$inst getBBox] yMax]) / $dbu}}]]
    set mouth [list [expr {$face_y + $bank_halo}] [expr {$face_y + $bank_halo + $pin_face_blockage}]]
  }
  set y0 [expr {$row eq "north" ? [lindex $mouth 0] : $core_y0}]
  set y1 [expr {$row eq "north" ? $core_y1 : [lindex $mouth 1]}]
  foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      continue
    }
    set left [expr {double([[$west getBBox] xMax]) / $dbu + $bank_halo}]
    set right [expr {double([[$east getBBox] xMin]) / $dbu - $bank_halo}]
    create_blockage -region [list $left $y0 $right $y1] -soft
  }
}

# pins
# Each interface gets a stretch of its edge in proportion to its pin count,
# in the order of the settings, with its pins kept together in bit order.
proc pin_names {prefix} {
  set names {}
  foreach port [get_ports ${prefix}*] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc constrain_edge_pins {edge prefixes from to} {
  set counts {}
  set total 0
  foreach prefix $prefixes {
    set count [llength [pin_names $prefix]]
    if {$count == 0} {
      error "no port matches ${prefix}*"
    }
    lappend counts $count
    incr total $count
  }
  set position $from
  foreach prefix $prefixes count $counts {
    set next [expr {$position + ($to - $from) * double($count) / $total}]
    set region [format "%s:%.3f-%.3f" $edge [expr {min($position, $next)}] [expr {max($position, $next)}]]
    set_io_pin_constraint -pin_names [pin_names $prefix] -region $region
    set_io_pin_constraint -pin_names [pin_names $prefix] -group -order
    set position $next
  }
}

# Another build of the same outline takes every signal pin from a reference
# layout instead, so that it drops into the same place in the core.
proc copy_pins_from_def {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "no PINS section in $def_file"
  }
  set copied 0
  foreach entry [split $pins ";"] {
    if {![regexp {^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL} $entry -> name]} {
      continue
    }
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N}
    if {![regexp $pattern $entry -> layer x0 y0 x1 y1 status x y]} {
      error "pin $name of $def_file has no single placed shape"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $def_file is no port of this netlist"
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    # The database calls DEF's FIXED firm.
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$copied != $ports} {
    error "$def_file places $copied pins for $ports signal ports"
  }
  puts "floorplan: $copied pins copied from $def_file"
}

set die_width_um [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height_um [expr {double([[$block getDieArea] yMax]) / $dbu}]
if {$pin_reference_def ne ""} {
  copy_pins_from_def $pin_reference_def
} else {
  place_pin -pin_name core_clk -layer $pin_layer_vertical \
    -location [list [expr {$core_x0 + $core_clock_offset}] 0] -force_to_die_boundary
  constrain_edge_pins left $west_pins [expr {$die_height_um - $core_margin}] $core_margin
  constrain_edge_pins right $east_pins [expr {$die_height_um - $core_margin}] $core_margin
  constrain_edge_pins bottom $south_pins [expr {$core_x0 + $core_clock_offset + 1.0}] \
    [expr {$core_x0 + $south_pin_span * $core_width}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0
}

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width $min_row_width

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}] -extend_to_boundary

# The east strap set doubles M7 over the east third, where the banks and the
# release logic draw most of the block's current.
set east_x0 [expr {$core_x1 - $m7_dense_share * $core_width}]
set east_offset [expr {ceil(($east_x0 - $core_x0) / $m7_strap_pitch) * $m7_strap_pitch - $m7_strap_pitch / 4}]
set east_count [expr {int(($core_x1 - $core_x0 - $east_offset - $m7_strap_width * 2) / $m7_strap_pitch) + 1}]
if {$m7_dense_share > 0} {
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $east_offset -number_of_straps $east_count -extend_to_boundary
}

# A third set, half way between the first two, can triple M7 over the east
# end of the core.
if {$m7_third_share > 0} {
  set third_x0 [expr {$core_x1 - $m7_third_share * $core_width}]
  set third_offset [expr {ceil(($third_x0 - $core_x0) / $m7_strap_pitch) * $m7_strap_pitch + $m7_strap_pitch / 2}]
  set third_count [expr {int(($core_x1 - $core_x0 - $third_offset - $m7_strap_width * 2) / $m7_strap_pitch) + 1}]
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $third_offset -number_of_straps $third_count -extend_to_boundary
}

# Stacks from the rails straight to M7 would cross every M6 strap, so the rails
# reach M6 through short M5 stripes instead.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Banks join M6 through M5 stripes over their M4 pins
define_pdn_grid -name banks_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $bank_grid_halo] -grid_over_boundary -default
add_pdn_stripe -grid banks_upright -layer M5 -width $m5_bank_width -spacing $m5_bank_spacing \
  -pitch $m5_bank_pitch -offset [expr {$m5_bank_pitch / 4}]
add_pdn_connect -grid banks_upright -layers {M4 M5}
add_pdn_connect -grid banks_upright -layers {M5 M6}

pdngen

# feed pins
# The grid is fed only where its M7 straps meet the north and south edges, so
# each strap end becomes a pin of its net.
set feed [expr {round($feed_pin_length * $dbu)}]
set die_top [[$block getDieArea] yMax]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach {y0 y1} [list 0 $feed [expr {$die_top - $feed}] $die_top] {
        if {[$wire yMin] <= $y0 && [$wire yMax] >= $y1} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] $y0 [$wire xMax] $y1
          $pin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  puts "floorplan: $count feed pins on $net_name"
}

# scan flops
swap_scan_flops
global_connect

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
report_design_area
