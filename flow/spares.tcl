# Spare cells for metal-only fixes

# Finds the first free stretch of a row near a point. Rows are tried in order
# of distance from the point, x and y together, since banks split a row into
# pieces at one height. In each row the stretch slides out east and west a
# site at a time.
proc free_stretch {rows x y width obstacles} {
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    set across [expr {max(0, [$box xMin] - ($x - $width / 2), ($x + $width / 2) - [$box xMax])}]
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + $across}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set start [expr {min(max($start, [$box xMin]), [$box xMin] + (([$box xMax] - [$box xMin] - $width) / $site) * $site)}]
    set limit [expr {([$box xMax] - [$box xMin]) / $site}]
    for {set step 0} {$step < $limit} {incr step} {
      foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
          continue
        }
        set free 1
        foreach obstacle $obstacles {
          lassign $obstacle ox0 oy0 ox1 oy1
          if {$x0 < $ox1 && $ox0 < $x1 && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $row $x0]
        }
      }
    }
  }
  error "no free stretch of [expr {$width}] dbu near $x $y"
}

# Puts one group of spare cells at every point of a regular grid over the core.
# Each group is one row of cells, fixed in place, whose inputs are tied low by
# the group's own tie cells and whose outputs are left open. Banks with their
# halos, tap cells and earlier groups are avoided. Every cell but the flop is
# don't-touch, since a don't-touch flop stops the tree builder.
proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::bank_halo * $dbu)}]

  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # cells of a group, west to east
  set order {}
  set width 0
  foreach {kind count} $::spare_group {
    set master [$db findMaster ${kind}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "no spare master $kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend order [list $kind $index $master]
      incr width [$master getWidth]
    }
  }
  set tie_master [$db findMaster $::spare_tie_cell]
  set ties [expr {int(ceil(double([llength $order]) / $::spare_cells_per_tie))}]
  incr width [expr {$ties * [$tie_master getWidth]}]

  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($::spare_columns)}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($::spare_rows)}]
  set rows [$block getRows]
  set count 0
  for {set column 0} {$column < $::spare_columns} {incr column} {
    for {set line 0} {$line < $::spare_rows} {incr line} {
      set group spare_${column}_${line}
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
      lassign [free_stretch $rows $x $y $width $obstacles] row x0
      set row_y [[$row getBBox] yMin]
      set orient [$row getOrient]

      # A tie cell leads every run of cells that it feeds.
      set position $x0
      set tie_net NULL
      set fed 0
      set tie_index 0
      foreach entry $order {
        lassign $entry kind index master
        if {$tie_net eq "NULL" || $fed == $::spare_cells_per_tie} {
          set tie [odb::dbInst_create $block $tie_master ${group}_tie$tie_index]
          set tie_net [odb::dbNet_create $block ${group}_low$tie_index]
          $tie setOrient $orient
          $tie setLocation $position $row_y
          $tie setPlacementStatus FIRM
          foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm connect $tie_net
            }
          }
          incr position [$tie_master getWidth]
          incr tie_index
          set fed 0
        }
        set name ${group}_[string tolower [regsub {x[0-9p]+$} $kind ""]]_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $position $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        incr position [$master getWidth]
        incr fed
        incr count
      }
      lappend obstacles [list $x0 $row_y [expr {$x0 + $width}] [[$row getBBox] yMax]]
    }
  }
  global_connect

  set held {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      lappend held [$inst getName]
    }
  }
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets spare_*]
  puts [format "spares: %d cells in %d groups of %.2f um, %d tie cells" $count \
    [expr {$::spare_columns * $::spare_rows}] [expr {double($width) / $dbu}] \
    [expr {$::spare_columns * $::spare_rows * $ties}]]
}
