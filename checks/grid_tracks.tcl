# Share of the M6 and M7 routing tracks that the power grid takes on the routed jibe_sq

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

set layout_def [setting_from_env CHECK_DEF $build_dir/6_final.def]
set limits [list M6 [setting_from_env MAX_M6_SHARE 20] M7 [setting_from_env MAX_M7_SHARE 30]]
set failed 0

# Intervals {from to} merged and summed
proc covered_length {intervals} {
  set total 0
  set end -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from > $end} {
      incr total [expr {$to - $from}]
      set end $to
    } elseif {$to > $end} {
      incr total [expr {$to - $end}]
      set end $to
    }
  }
  return $total
}

if {[catch {
  read_def $layout_def
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # A track counts as taken where a signal wire of the layer's least width on
  # it would overlap a VDD or VSS wire or come closer than the least spacing.
  # The share is the taken length of all tracks over their whole length.
  dict for {layer_name limit} $limits {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no tracks on $layer_name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set along [expr {$horizontal ? [list [$die xMin] [$die xMax]] : [list [$die yMin] [$die yMax]]}]

    set shapes {}
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        error "no special wires on $net_name"
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
            continue
          }
          if {$horizontal} {
            lappend shapes [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}] [$wire xMin] [$wire xMax]]
          } else {
            lappend shapes [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}] [$wire yMin] [$wire yMax]]
          }
        }
      }
    }
    if {[llength $shapes] == 0} {
      error "the grid has no wires on $layer_name"
    }

    set taken 0
    foreach track $tracks {
      set intervals {}
      foreach shape $shapes {
        lassign $shape low high from to
        if {$track > $low && $track < $high} {
          lappend intervals [list [expr {max($from, [lindex $along 0])}] [expr {min($to, [lindex $along 1])}]]
        }
      }
      incr taken [covered_length $intervals]
    }
    set share [expr {100.0 * $taken / ([llength $tracks] * double([lindex $along 1] - [lindex $along 0]))}]
    set passed [expr {$share <= $limit}]
    if {!$passed} {
      incr failed
    }
    puts [format "%s grid_share_%s %.1f %%, limit %s %%, %d tracks, %d grid wires" \
      [expr {$passed ? "PASS" : "FAIL"}] $layer_name $share $limit [llength $tracks] [llength $shapes]]
  }
} message]} {
  puts "FAIL grid tracks: $message"
  exit 2
}

puts "grid tracks: [expr {$failed ? "$failed layers over their limits" : "both layers within limits"}] on $layout_def"
exit [expr {$failed ? 1 : 0}]
