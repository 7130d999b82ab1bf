# Floorplan and scan rules of the placed jibe_sq, one line per rule

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl
source flow/scan.tcl

set results {}

proc rule {name passed detail} {
  lappend ::results [list $name $passed]
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc source_of {net} {
  # Follows a net up to its source past buffers, inverters, clock gates and scan output gates
  for {set depth 0} {$depth < 24} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # The scan output gates pass the chain on through A while scan_en is high
    if {[regexp {^(BUF|INV|HB|ICG)} $master] || [string match {scan_out*_gate} [$inst getName]]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

proc scan_loads {net {depth 0}} {
  # SI pins that a net reaches past buffers and inverters
  set loads {}
  if {$net eq "NULL" || $depth > 8} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set placed_def [setting_from_env PLACED_DEF $build_dir/3_place.def]
if {[catch {
  read_def $placed_def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [box_um [$block getDieArea]]
  set core [box_um [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $core core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]

  # outline
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  # The outline is the one fixed at the RTL freeze, whatever the netlist.
  set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
  set fixed_width [expr {$core_sites * 0.054}]
  set fixed_height [expr {$core_rows * 0.27}]
  rule outline [expr {abs($aspect - 1.6) <= 0.02 && abs($core_width - $fixed_width) < 0.001 \
      && abs($core_height - $fixed_height) < 0.001}] \
    [format "die %.3f x %.2f um (%.0f um2, %.3f:1), core %.3f x %.2f um, fixed core %.3f x %.2f um" \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area $aspect $core_width $core_height \
      $fixed_width $fixed_height]

  # utilization
  set banks {}
  set cells {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend banks $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
      lappend cells $inst
    }
    if {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  rule utilization [expr {$utilization <= $max_utilization}] \
    [format "%.1f%% of the core (cells, taps and banks), limit %s%%" $utilization $max_utilization]

  # starting utilization, from the floorplan stage's count of the synthesized netlist
  if {[llength $starting_utilization]} {
    set area_report $build_dir/reports/2_floorplan_area.rpt
    set channel [open $area_report]
    set figures [dict create {*}[read $channel]]
    close $channel
    set starting [dict get $figures starting_utilization_pct]
    lassign $starting_utilization low high
    rule starting_utilization [expr {$starting >= $low && $starting <= $high}] \
      [format "%.2f%% of the core (%.1f um2 of cells and banks in %s), range %s%% to %s%%" \
        $starting [dict get $figures cells_and_banks_um2] [dict get $figures netlist] $low $high]
  }

  # banks: count, rows, east part and strip
  # A bank may sit up to one M4 pitch off the edge, where its pins were moved onto the tracks.
  set rows {north {} south {}}
  foreach inst $banks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {abs($y1 - $core_y1) < 0.048} {
      dict lappend rows north $inst
    } elseif {abs($y0 - $core_y0) < 0.048} {
      dict lappend rows south $inst
    }
  }
  set east_edge 0.0
  set west_edge 1e9
  foreach inst $banks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set east_edge [expr {max($east_edge, $x1)}]
    set west_edge [expr {min($west_edge, $x0)}]
  }
  set strip [expr {$core_x1 - $east_edge - $bank_halo}]

  # Each row holds the masters of its settings, west to east.
  set bank_count 0
  set row_problems {}
  foreach {row masters} $bank_rows {
    incr bank_count [llength $masters]
    set members [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} [dict get $rows $row]]
    set found [lmap inst $members {[$inst getMaster] getName}]
    if {$found ne $masters} {
      lappend row_problems "$row row holds [expr {[llength $found] ? $found : "no bank"}], settings $masters"
    }
  }
  rule bank_rows [expr {[llength $banks] == $bank_count && [llength $row_problems] == 0
      && $west_edge >= $core_x0 + 0.45 * $core_width && $strip >= $min_row_width}] \
    [format "%d banks of %d, %d against the north edge, %d against the south, from x %.1f um, east strip %.1f um%s" \
      [llength $banks] $bank_count [llength [dict get $rows north]] [llength [dict get $rows south]] $west_edge $strip \
      [expr {[llength $row_problems] ? ": [join $row_problems {, }]" : ""}]]

  # banks: orientation
  set wrong {}
  foreach inst $banks {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend wrong "[$inst getName] is $orient"
    }
  }
  rule bank_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "upright banks, R0 or MY"}]

  # banks: places of another release
  # A new layout of an outline that is already in the core's floorplan keeps
  # its banks where that release has them, as read from its DEF.
  set bank_reference [setting_from_env BANK_REFERENCE_DEF ""]
  if {$bank_reference ne ""} {
    set reference_places [dict create]
    set channel [open $bank_reference]
    set text [read $channel]
    close $channel
    foreach {line name x y orient} [regexp -all -inline -- \
        {-\s+(\S+)\s+fakeregfile_\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
      set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orient]
      dict set reference_places [string map {\\ {}} $name] [list $x $y $orient]
    }
    set moved {}
    foreach inst $banks {
      set name [$inst getName]
      lassign [$inst getLocation] x y
      set place [list $x $y [$inst getOrient]]
      if {![dict exists $reference_places $name]} {
        lappend moved "$name not in the reference"
      } elseif {[dict get $reference_places $name] ne $place} {
        lappend moved "$name at $place, reference [dict get $reference_places $name]"
      }
    }
    rule bank_places [expr {[dict size $reference_places] == $bank_count && [llength $moved] == 0}] \
      [expr {[llength $moved] ? [join $moved ", "] : \
        "the [dict size $reference_places] banks as in [file tail [file dirname $bank_reference]], $bank_count in the settings"}]
  }

  # banks: keep-outs and halos
  set problems {}
  foreach inst $banks {
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend problems "[$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $banks {
      if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
    set keepout [list [expr {$x0 - $bank_halo}] [expr {$y0 - $bank_halo}] [expr {$x1 + $bank_halo}] [expr {$y1 + $bank_halo}]]
    foreach cell $cells {
      if {[overlaps $keepout [box_um [$cell getBBox]]]} {
        lappend problems "[$cell getName] inside the halo of [$inst getName]"
      }
    }
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < 2} {
    lappend problems "$soft soft blockages over the channel mouths"
  }
  rule bank_keepout [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "no cell within $bank_halo um of a bank, $soft soft blockages"}]

  # rows beside the banks
  set short {}
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x1 - $x0 < $min_row_width} {
      lappend short [format "%s %.1f um" [$row getName] [expr {$x1 - $x0}]]
    }
  }
  rule row_width [expr {[llength $short] == 0}] \
    [expr {[llength $short] ? [join [lrange $short 0 4] ", "] : "every row at least $min_row_width um, so each gets taps"}]

  # pin sides by interface
  set sides {}
  foreach prefix $west_pins { dict set sides $prefix left }
  foreach prefix $east_pins { dict set sides $prefix right }
  foreach prefix $south_pins { dict set sides $prefix bottom }
  dict set sides core_clk bottom
  set misplaced {}
  set counted 0
  set edge_counts {left 0 right 0 bottom 0 top 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend misplaced "$name has [llength $pins] pins"
      continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    set edge [expr {$x0 <= $die_x0 ? "left" : $x1 >= $die_x1 ? "right" : $y0 <= $die_y0 ? "bottom" : $y1 >= $die_y1 ? "top" : "inside"}]
    if {$edge ne "inside"} {
      dict incr edge_counts $edge
    }
    set expected ""
    dict for {prefix side} $sides {
      if {[string match ${prefix}* $name]} {
        set expected $side
      }
    }
    if {$expected eq ""} {
      lappend misplaced "$name belongs to no interface"
    } elseif {$edge ne $expected} {
      lappend misplaced "$name on $edge, not $expected"
    } elseif {[$layer getName] ni [list $pin_layer_horizontal $pin_layer_vertical]} {
      lappend misplaced "$name on [$layer getName]"
    }
    if {$name eq "core_clk" && $x1 > $core_x0 + 0.1 * $core_width} {
      lappend misplaced [format "core_clk %.1f um from the west end" [expr {$x0 - $die_x0}]]
    }
    if {[string match scan_* $name] && $x1 > $core_x0 + 0.25 * $core_width} {
      lappend misplaced "$name far from core_clk"
    }
    incr counted
  }
  rule pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {, }]" : \
      "$counted signal pins: [dict get $edge_counts left] west, [dict get $edge_counts right] east, [dict get $edge_counts bottom] south, [dict get $edge_counts top] north"}]

  # scan chains
  set domain {}
  set scan_flops 0
  foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
      dict set domain [$inst getName] [source_of [[$inst findITerm CLK] getNet]]
    }
  }
  set chain_problems {}
  set lengths {}
  set on_chain {}
  set chain_count [expr {$core_chains + $cfg_chains}]
  for {set index 0} {$index < $chain_count} {incr index} {
    set clock [expr {$index < $core_chains ? "core_clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set next "NULL"
      set loads [scan_loads $net]
      if {[llength $loads] > 1} {
        lappend chain_problems "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      }
      foreach iterm [lrange $loads 0 0] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop [$iterm getInst]
          if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_problems "[$flop getName] on two chains"
            break
          }
          dict set on_chain [$flop getName] $index
          if {[dict get $domain [$flop getName]] ne $clock} {
            lappend chain_problems "chain $index holds [$flop getName] of [dict get $domain [$flop getName]]"
          }
          incr length
          set last $flop
          set next [[$flop findITerm QN] getNet]
        }
      }
      if {$next eq "NULL" && $last ne ""} {
        set out [$block findBTerm "scan_out\[$index\]"]
        set source [source_of [$out getNet]]
        if {$source ne $last} {
          lappend chain_problems "scan_out\[$index\] is not driven by the chain's last flop"
        }
      }
      set net $next
    }
    if {$last ne ""} {
      # The source is a port's name where an input drives the flop through buffers.
      set source [source_of [[$last findITerm D] getNet]]
      if {$source ne "" && [$block findBTerm $source] eq "NULL" && [string match SDF* [[$source getMaster] getName]]
          && [dict get $domain [$source getName]] ne $clock} {
        lappend chain_problems "chain $index ends on synchronizer stage [$last getName]"
      }
    }
    lappend lengths $length
  }
  set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > $max_chain_spread} {
    lappend chain_problems "core_clk chains differ by $spread flops"
  }
  if {[dict size $on_chain] != $scan_flops} {
    lappend chain_problems "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops on no chain"
  }
  foreach inst $cells {
    if {[matches_any [$inst getName] $reset_sync_patterns] && [dict exists $on_chain [$inst getName]]} {
      lappend chain_problems "reset synchronizer [$inst getName] on a chain"
    }
  }

  # Flops off the chains are the reset synchronizers and the spare flops, nothing else. A
  # spare flop that a metal-only fix wired into the logic is named in the used list and
  # counted as a functional flop off the chains.
  set off_chain {synchronizer 0 spare 0}
  set functional_spares {}
  set wired [dict create]
  set used_file [setting_from_env USED_SPARES ""]
  if {$used_file ne ""} {
    set channel [open $used_file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(spare_\d+_\d+_[a-z0-9]+_\d+)\s+\S} $line -> name]} {
        dict set wired $name 1
      }
    }
    close $channel
  }
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [string match ICG* $master] || [dict exists $on_chain [$inst getName]]} {
      continue
    }
    if {[matches_any [$inst getName] $reset_sync_patterns]} {
      dict incr off_chain synchronizer
    } elseif {[dict exists $wired [$inst getName]]} {
      lappend functional_spares [$inst getName]
      if {[string match SDF* $master]} {
        lappend chain_problems "spare flop [$inst getName] is a scan flop"
      }
    } elseif {[string match spare_* [$inst getName]]} {
      dict incr off_chain spare
      if {[string match SDF* $master]} {
        lappend chain_problems "spare flop [$inst getName] is a scan flop"
      }
    } else {
      lappend chain_problems "[$inst getName] ($master) is on no chain"
    }
  }
  rule scan_chains [expr {[llength $chain_problems] == 0 && [llength $lengths] == $chain_count}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] ", "] : \
      "$chain_count chains of $lengths flops; off the chains [dict get $off_chain synchronizer] reset synchronizer and [dict get $off_chain spare] spare flops[expr {[llength $functional_spares] ? " and [llength $functional_spares] functional spare flop ([join [lsort $functional_spares] {, }])" : ""}]"}]

  # routing layers
  set tech_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend tech_layers [$layer getName]
    }
  }
  set supply_layers {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] ni $supply_layers} {
          lappend supply_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  rule routing_layers [expr {$signal_layers eq "M2-M7" && [lindex $tech_layers end] eq "M7"
      && [regexp {^M[2-7]-M[2-7]$} $clock_layers] && [lsort $supply_layers] eq [lsort [lsearch -all -inline -regexp $supply_layers {^M[1-7]$}]]}] \
    "signals $signal_layers, clocks $clock_layers, technology up to [lindex $tech_layers end], grid on [lsort $supply_layers]"
} message]} {
  puts "FAIL script             $message"
  exit 2
}

set failed [llength [lsearch -all -index 1 $results 0]]
puts "floorplan rules: [expr {[llength $results] - $failed}] passed, $failed failed on $placed_def"
exit [expr {$failed ? 1 : 0}]
