# Scan flop swap, chain stitching and the scan_en tree

proc scan_master_for {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_flop_map $base]} {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $::scan_flop_map $base]$suffix]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Replace every plain flop by its scan twin and tie SE to scan_en. A flop with
# Q gets an inverter on D, because the scan twins only have QN.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_en [port_net $block scan_en]
  set inverter [[ord::get_db] findMaster $::scan_inverter]
  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set new_master [scan_master_for [$old_master getName]]
    if {$new_master eq ""} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $::reset_sync_patterns]} {
      lappend skipped $name
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    [$flop findITerm CLK] connect [dict get $nets CLK]
    [$flop findITerm SE] connect $scan_en
    if {[dict exists $nets QN]} {
      [$flop findITerm D] connect [dict get $nets D]
      if {[dict get $nets QN] ne "NULL"} {
        [$flop findITerm QN] connect [dict get $nets QN]
      }
    } else {
      set inverted [odb::dbNet_create $block "${name}_d_inverted"]
      set inv [odb::dbInst_create $block $inverter "${name}_d_inverter"]
      [$inv findITerm A] connect [dict get $nets D]
      [$inv findITerm Y] connect $inverted
      [$flop findITerm D] connect $inverted
      if {[dict get $nets Q] ne "NULL"} {
        [$flop findITerm QN] connect [dict get $nets Q]
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $skipped] left out as reset synchronizers"
  return $swapped
}

# Clock domain of every scan flop, by name
proc scan_flop_domains {clocks} {
  set domains {}
  foreach clock $clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set domains [$inst getName] $clock
      }
    }
  }
  return $domains
}

proc driving_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  # Look through buffers and inverters that synthesis may put between the stages.
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Flops whose D a net reaches, through buffers and inverters
proc reached_flops {net {depth 0}} {
  set flops {}
  if {$net eq "NULL" || $depth > 3} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend flops {*}[reached_flops [[$load findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$load getName]
    }
  }
  return $flops
}

# A synchronizer's first stage samples a flop of the other clock. It travels
# with its second stage, so that no chain ends on it.
proc scan_units {domains clock} {
  set block [ord::get_db_block]
  set follower {}
  set first_stages 0
  dict for {name domain} $domains {
    if {$domain ne $clock} {
      continue
    }
    set inst [$block findInst $name]
    set source [driving_inst [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $domains [$source getName]]} {
      continue
    }
    if {[dict get $domains [$source getName]] eq $clock} {
      continue
    }
    set next {}
    foreach load [reached_flops [[$inst findITerm QN] getNet]] {
      if {[dict exists $domains $load] && [dict get $domains $load] eq $clock} {
        lappend next $load
      }
    }
    # A capture register of a handshake also samples the other clock, but
    # feeds logic rather than a second stage, and travels alone.
    if {[llength $next] == 0} {
      continue
    }
    if {[llength $next] != 1} {
      error "synchronizer $name has [llength $next] second stages"
    }
    dict set follower $name [lindex $next 0]
    incr first_stages
  }
  set seconds [dict values $follower]
  set units {}
  dict for {name domain} $domains {
    if {$domain ne $clock || $name in $seconds} {
      continue
    }
    if {[dict exists $follower $name]} {
      lappend units [list $name [dict get $follower $name]]
    } else {
      lappend units [list $name]
    }
  }
  puts "scan: $clock has [llength $units] units, $first_stages of them synchronizer pairs"
  return $units
}

# Order units along vertical stripes, up one stripe and down the next
proc serpentine {units stripe_width} {
  set block [ord::get_db_block]
  set keyed {}
  foreach unit $units {
    set box [[$block findInst [lindex $unit 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stripe [expr {int($x / $stripe_width)}]
    set along [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along $x $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# A flop whose D comes from a flop of the other clock
proc samples_other_clock {name domains} {
  set inst [[ord::get_db_block] findInst $name]
  set source [driving_inst [[$inst findITerm D] getNet]]
  return [expr {$source ne "" && [dict exists $domains [$source getName]]
    && [dict get $domains [$source getName]] ne [dict get $domains $name]}]
}

proc split_balanced {units count domains} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  set index 0
  foreach unit $units {
    lappend chain $unit
    incr done [llength $unit]
    if {$index < $count - 1 && $done >= round(double($total) * ($index + 1) / $count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain

  # Capture registers of a handshake travel alone and may land last. The
  # nearest unit before them that samples its own clock then moves to the
  # end, so that no chain ends on a flop that samples the other clock.
  set flat {}
  foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set keep $last
    while {$::scan_end_past_capture && $keep > 0 && [llength [lindex $chain $keep]] == 1
        && [samples_other_clock [lindex $chain $keep 0] $domains]} {
      incr keep -1
    }
    if {$keep < $last} {
      set unit [lindex $chain $keep]
      set chain [concat [lreplace $chain $keep $keep] [list $unit]]
      puts "scan: [lindex $unit end] moved to the end of its chain, past [expr {$last - $keep}] capture registers"
    }
    lappend flat [concat {*}$chain]
  }
  return $flat
}

# Drive a scan output from the chain's last QN, dropping the constant that
# the netlist drives it with. The output is gated with scan_en, because the
# last flop of most chains has no reset and would leave the port unknown after
# a functional reset.
proc connect_scan_out {block port_name last_net} {
  set port [port_net $block $port_name]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_dangling $old
    }
  }
  # Brackets in an instance name break the annotation of its pins from SPEF
  set gate_name "[string map {[ {} ] {}} $port_name]_gate"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] $gate_name]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm B] connect [port_net $block scan_en]
  [$buffer findITerm Y] connect $port
  set pin [lindex [[$block findBTerm $port_name] getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

proc remove_dangling {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
      }
    } elseif {[$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      remove_dangling [$iterm getInst]
    }
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [scan_flop_domains {core_clk cfg_clk}]
  set unclocked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $domains [$inst getName]]} {
      incr unclocked
    }
  }
  if {$unclocked} {
    error "scan: $unclocked scan flops are on neither core_clk nor cfg_clk"
  }
  set stripe [expr {[[$block getCoreArea] dx] / 16}]
  set chains [split_balanced [serpentine [scan_units $domains core_clk] $stripe] $::core_chains $domains]
  lappend chains {*}[split_balanced [serpentine [scan_units $domains cfg_clk] $stripe] $::cfg_chains $domains]
  set index 0
  set lengths {}
  foreach chain $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach name $chain {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [output_net $block [$flop findITerm QN]]
    }
    connect_scan_out $block "scan_out\[$index\]" $previous
    lappend lengths [llength $chain]
    incr index
  }
  puts "scan: chain lengths $lengths"
  return $lengths
}

# Buffer tree on scan_en, built bottom up from clusters of nearby loads
proc cluster_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [cluster_loads [lrange $sorted $half end] $size]]
}

proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set root [port_net $block scan_en]
  set buffer_master [[ord::get_db] findMaster $::scan_en_buffer]
  set loads {}
  foreach iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] <= $::scan_en_fanout} {
    puts "scan: scan_en drives [llength $loads] loads, already buffered"
    return
  }
  set level 0
  while {[llength $loads] > $::scan_en_fanout} {
    set next {}
    set index 0
    foreach cluster [cluster_loads $loads $::scan_en_fanout] {
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
      set x 0
      set y 0
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {round($x / [llength $cluster])}]
      set y [expr {round($y / [llength $cluster])}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "scan: scan_en level $level has $index buffers"
    set loads $next
    incr level
  }
}

# Chain order by clock leaf
# Once the tree stands, consecutive flops on different leaves or gates see
# the skew between them, and at the fast corner that is most of the shift
# path's hold margin. We order each chain by the net at its flops' clock pins
# (the gate's output for a gated group), leaves along the serpentine and
# flops within a leaf by nearest neighbour, so that most links stay on one
# leaf. Chain heads and tails keep their nets and gates.
proc chain_head_net {block index} {
  set net [port_net $block "scan_in\[$index\]"]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc chain_tail_gate {block index} {
  set gate [$block findInst "scan_out${index}_gate"]
  if {$gate eq "NULL"} {
    error "scan: gate scan_out${index}_gate is missing"
  }
  return $gate
}

proc order_by_leaf {units stripe_width} {
  set block [ord::get_db_block]
  set leaves {}
  foreach unit $units {
    set inst [$block findInst [lindex $unit 0]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set box [$inst getBBox]
    dict lappend leaves $leaf [list $unit [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set stripe [expr {int($x / $stripe_width)}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$y : $y}] $members]
  }
  set ordered {}
  set last_x 0.0
  set last_y 0.0
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set members [lindex $item 2]
    while {[llength $members]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $last_x) + abs([lindex $member 2] - $last_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ordered [lindex $member 0]
      set last_x [lindex $member 1]
      set last_y [lindex $member 2]
    }
  }
  return [list $ordered [dict size $leaves]]
}

proc restitch_by_leaf {} {
  set block [ord::get_db_block]
  set domains [scan_flop_domains {core_clk cfg_clk}]
  set stripe [expr {[[$block getCoreArea] dx] / 16}]
  set chains {}
  foreach {clock count} [list core_clk $::core_chains cfg_clk $::cfg_chains] {
    lassign [order_by_leaf [scan_units $domains $clock] $stripe] ordered leaves
    puts "scan: $clock flops on $leaves clock nets"
    lappend chains {*}[split_balanced $ordered $count $domains]
  }

  # Old links go first, so that buffers left driving nothing can be removed.
  set heads {}
  set tails {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lappend heads [chain_head_net $block $index]
    lappend tails [chain_tail_gate $block $index]
  }
  set old_drivers {}
  dict for {name domain} $domains {
    set si [[$block findInst $name] findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend old_drivers [$iterm getInst]
        }
      }
      $si disconnect
    }
  }
  foreach gate $tails {
    [$gate findITerm A] disconnect
  }

  set index 0
  set lengths {}
  set links 0
  set same_leaf 0
  foreach chain $chains {
    set previous [lindex $heads $index]
    set previous_leaf ""
    foreach name $chain {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf eq $previous_leaf} {
          incr same_leaf
        }
      }
      set previous_leaf $leaf
      set previous [output_net $block [$flop findITerm QN]]
    }
    [[lindex $tails $index] findITerm A] connect $previous
    lappend lengths [llength $chain]
    incr index
  }

  # Buffers and inverters that fed only old links
  set removed 0
  set candidates [lsort -unique $old_drivers]
  while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      if {$input ne "NULL"} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set candidates [lsort -unique $next]
  }
  puts "scan: chains reordered by clock net, lengths $lengths, $same_leaf of $links links on one net, $removed buffers removed"
}
