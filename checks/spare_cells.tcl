# Spare cells of a placed or routed jibe_sq, one line per rule

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

set results {}

proc rule {name passed detail} {
  lappend ::results [list $name $passed]
  puts [format "%s %-8s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc first {items {count 5}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text ", [expr {[llength $items] - $count}] more"
  }
  return $text
}

# The placed layout is read as text, so that the final one keeps the only
# database. Every statement of the section must parse, and the count must
# match the section's header.
proc spare_components {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < $start} {
    error "no COMPONENTS section in $path"
  }
  set section [string range $text $start $end]
  unset text
  if {![regexp {^\s*COMPONENTS\s+(\d+)\s*;(.*)$} $section -> declared section]} {
    error "unreadable COMPONENTS header in $path"
  }
  set components {}
  set statements 0
  foreach statement [split $section ";"] {
    set statement [string trim [string map {"\n" " "} $statement]]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master options]} {
      error "unreadable component '[string range $statement 0 60]' in $path"
    }
    incr statements
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $options -> status x y orient]} {
      set status UNPLACED
      lassign {0 0 N} x y orient
    }
    dict set components $name [list $master $status $x $y $orient]
  }
  if {$statements != $declared} {
    error "$statements components read of $declared declared in $path"
  }
  return $components
}

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set final_odb [setting_from_env SPARE_ODB ""]
set final_def [setting_from_env SPARE_DEF $build_dir/6_final.def]
set placed_def [setting_from_env SPARE_PLACED_DEF $build_dir/3_place.def]
set final_file [expr {$final_odb ne "" ? $final_odb : $final_def}]
set used_file [setting_from_env USED_SPARES ""]

if {[catch {
  foreach file [list $final_file $placed_def] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  if {$final_odb ne ""} {
    read_db $final_odb
  } else {
    read_def $final_def
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set placed [spare_components $placed_def]

  # Spares that a metal-only fix has wired into the logic are named in a list, one per
  # line with the function it took. Every other spare is held to the rules of an unused one.
  set used [dict create]
  if {$used_file ne ""} {
    if {![file exists $used_file]} {
      error "$used_file is missing"
    }
    set channel [open $used_file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^\s*(spare_\d+_\d+_[a-z0-9]+_\d+)\s+(\S.*)$} $line -> name role]} {
        error "unreadable line '$line' in $used_file"
      }
      dict set used $name $role
    }
    close $channel
    if {[dict size $used] == 0} {
      error "$used_file names no spare"
    }
  }
  if {$spare_columns < 1 || $spare_rows < 1} {
    error "no spare grid in the settings ($spare_columns x $spare_rows)"
  }

  # cells by role
  set spares {}
  set ties {}
  set strays {}
  set functional {}
  set placed_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    incr placed_cells
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(\d+)_tie\d+$} $name -> column row]} {
      lappend ties [list $inst ${column}_$row]
    } elseif {[regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_\d+$} $name -> column row kind]} {
      lappend spares [list $inst ${column}_$row $kind]
    } elseif {[string match spare_* $name]} {
      lappend strays $name
    } else {
      lappend functional $inst
    }
  }

  # count
  set expected_groups {}
  for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
      lappend expected_groups ${column}_$row
    }
  }
  set groups [lsort -unique [concat [lsearch -all -inline -index 1 -subindices $spares *] \
    [lsearch -all -inline -index 1 -subindices $ties *]]]
  set group_count [llength $expected_groups]
  set problems {}
  if {[lsort $groups] ne [lsort $expected_groups]} {
    lappend problems "[llength $groups] groups, not $spare_columns x $spare_rows"
  }
  if {[llength $strays]} {
    lappend problems "unknown spare names [first $strays 3]"
  }
  set per_group 0
  set table {}
  foreach {cell count} $spare_group {
    set kind [string tolower [regsub {x[0-9p]+$} $cell ""]]
    set master ${cell}_ASAP7_75t_L
    incr per_group $count
    set found 0
    foreach entry [lsearch -all -inline -index 2 $spares $kind] {
      set inst [lindex $entry 0]
      if {[[$inst getMaster] getName] eq $master} {
        incr found
      } else {
        lappend problems "[$inst getName] is [[$inst getMaster] getName]"
      }
    }
    lappend table [list $kind $master $found [expr {$group_count * $count}]]
  }
  set known [lsearch -all -inline -index 0 -subindices $table *]
  foreach entry $spares {
    if {[lindex $entry 2] ni $known} {
      lappend problems "[[lindex $entry 0] getName] of no spare kind"
    }
  }
  set tie_count 0
  foreach entry $ties {
    if {[[[lindex $entry 0] getMaster] getName] eq $spare_tie_cell} {
      incr tie_count
    } else {
      lappend problems "[[lindex $entry 0] getName] is [[[lindex $entry 0] getMaster] getName]"
    }
  }
  set ties_per_group [expr {($per_group + $spare_cells_per_tie - 1) / $spare_cells_per_tie}]
  lappend table [list tie $spare_tie_cell $tie_count [expr {$group_count * $ties_per_group}]]
  puts [format "         %-7s %-24s %6s %9s" kind master count expected]
  foreach line $table {
    lassign $line kind master found wanted
    puts [format "         %-7s %-24s %6d %9d%s" $kind $master $found $wanted [expr {$found == $wanted ? "" : "  differs"}]]
    if {$found != $wanted} {
      lappend problems "$found $kind, not $wanted"
    }
  }
  set extra [expr {[llength $spares] + [llength $ties]}]
  rule count [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [first $problems] : \
    [format "%d spare cells and %d tie cells in %d groups (%d x %d), %.2f%% of the %d placed standard cells; functional cells %d (%.2f%%)" \
      [llength $spares] [llength $ties] [llength $groups] $spare_columns $spare_rows \
      [expr {100.0 * $extra / $placed_cells}] $placed_cells [llength $functional] \
      [expr {100.0 * [llength $functional] / $placed_cells}]]}]

  # used, by kind and name
  if {[dict size $used]} {
    set problems {}
    set by_kind [dict create]
    set kind_of [dict create]
    foreach entry $spares {
      dict set kind_of [[lindex $entry 0] getName] [lindex $entry 2]
    }
    foreach name [dict keys $used] {
      if {![dict exists $kind_of $name]} {
        lappend problems "$name is not a spare of the layout"
        continue
      }
      dict incr by_kind [dict get $kind_of $name]
    }
    foreach name [lsort [dict keys $used]] {
      puts [format "         used %-20s %s" $name [dict get $used $name]]
    }
    set kinds [join [lmap kind [lsort [dict keys $by_kind]] {string cat "$kind [dict get $by_kind $kind]"}] ", "]
    rule used [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [first $problems] : \
      "[dict size $used] spares used ($kinds), [expr {[llength $spares] - [dict size $used]}] left unused"}]
  }

  # tied
  # A used spare must have every input on a functional net and its output loaded. Any
  # other spare that is not tied is a used spare that the list does not name.
  set problems {}
  set checked 0
  foreach entry $spares {
    set inst [lindex $entry 0]
    if {[dict exists $used [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [string match spare_* [$net getName]])} {
          lappend problems "used $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } elseif {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
          lappend problems "used $pin drives nothing"
        }
      }
      continue
    }
    set listed_note [expr {[dict size $used] ? " (a used spare not on the list)" : ""}]
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr checked
        if {$net eq "NULL"} {
          lappend problems "$pin open"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend drivers "port [$bterm getName]"
          }
        }
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || [string match port* $driver] || ![string match spare_* [$driver getName]]
            || ![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]]} {
          lappend problems "$pin on [$net getName]$listed_note"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          lappend problems "$pin drives [$net getName]$listed_note"
        }
      }
    }
  }
  foreach entry $ties {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![string match spare_* [[$other getInst] getName]]} {
          lappend problems "[[$iterm getNet] getName] feeds [[$other getInst] getName]"
        }
      }
    }
  }
  rule tied [expr {[llength $problems] == 0 && $checked > 0}] [expr {[llength $problems] ? [first $problems] : \
    "$checked inputs of unused spares on spare tie nets only, no unused spare output loaded[expr {[dict size $used] ? ", every used spare wired" : ""}]"}]

  # held
  set problems {}
  set seen {}
  foreach entry [concat $spares $ties] {
    set inst [lindex $entry 0]
    set name [$inst getName]
    dict set seen $name 1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name [$inst getPlacementStatus]"
    }
    if {![dict exists $placed $name]} {
      lappend problems "$name not in the placed layout"
      continue
    }
    lassign [dict get $placed $name] master status x y orient
    lassign [$inst getLocation] final_x final_y
    set final_orient [dict get $def_orient [$inst getOrient]]
    if {$status ne "FIXED"} {
      lappend problems "$name $status when placed"
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend problems "$name was $master"
    }
    if {$x != $final_x || $y != $final_y || $orient ne $final_orient} {
      lappend problems [format "%s moved from (%.3f %.3f) %s to (%.3f %.3f) %s" $name \
        [um $x] [um $y] $orient [um $final_x] [um $final_y] $final_orient]
    }
  }
  foreach name [dict keys $placed] {
    if {![dict exists $seen $name]} {
      lappend problems "$name missing"
    }
  }
  if {[dict size $placed] == 0} {
    lappend problems "no spare cells in $placed_def"
  }
  if {$final_odb ne ""} {
    set touchable {}
    foreach entry [concat $spares $ties] {
      set inst [lindex $entry 0]
      if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
    }
    foreach net [$block getNets] {
      if {[string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
        lappend touchable "net [$net getName]"
      }
    }
    if {[llength $touchable]} {
      lappend problems "not don't-touch: [first $touchable]"
    }
    set held_note "don't-touch checked on every spare but the flops, the ties and their nets"
  } else {
    set held_note "don't-touch not checked, since a DEF does not carry it (SPARE_ODB gives a database)"
  }
  rule held [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [first $problems] : \
    "[dict size $seen] spare and tie cells fixed where placed; $held_note"}]

  # scan
  set scan_nets {}
  foreach inst $functional {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set scan_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set scan_nets [[$bterm getNet] getName] 1
    }
  }
  set problems {}
  set flops 0
  foreach entry $spares {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    incr flops
    if {[string match SDF* $master]} {
      lappend problems "[$inst getName] is $master"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $scan_nets [$net getName]]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on scan net [$net getName]"
      } elseif {[$iterm isInputSignal] && ![dict exists $used [$inst getName]] && ![regexp {^spare_\d+_\d+_low\d+$} [$net getName]]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  rule scan [expr {[llength $problems] == 0 && $flops > 0}] [expr {[llength $problems] ? [first $problems] : \
    "$flops spare flops outside the scan chains, none a scan flop, inputs of the unused ones on tie nets only, [dict size $scan_nets] scan nets"}]

  # reach
  # Windows are 10 um squares from the core's lower left corner, so the last
  # column and row are clipped to the core. Distances are |dx| + |dy|.
  set window [expr {10 * $dbu}]
  set reach [expr {30 * $dbu}]
  set centres {}
  foreach group $groups {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach entry [concat [lsearch -all -inline -index 1 $spares $group] [lsearch -all -inline -index 1 $ties $group]] {
      set box [[lindex $entry 0] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set used {}
  foreach inst $functional {
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $window}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $window}]
    dict set used [list $column $row] 1
  }
  set worst -1
  set worst_place ""
  set far {}
  foreach key [lsort -dictionary [dict keys $used]] {
    lassign $key column row
    set wx0 [expr {[$core xMin] + $column * $window}]
    set wy0 [expr {[$core yMin] + $row * $window}]
    set wx1 [expr {min($wx0 + $window, [$core xMax])}]
    set wy1 [expr {min($wy0 + $window, [$core yMax])}]
    set best 1e12
    set nearest ""
    foreach centre $centres {
      lassign $centre group cx cy
      set distance 0
      foreach {x y} [list $wx0 $wy0 $wx1 $wy0 $wx0 $wy1 $wx1 $wy1] {
        set distance [expr {max($distance, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    set place [format "(%.1f %.1f)-(%.1f %.1f) um, nearest group spare_%s" [um $wx0] [um $wy0] [um $wx1] [um $wy1] $nearest]
    if {$best > $worst} {
      set worst $best
      set worst_place $place
    }
    if {$best > $reach} {
      lappend far [list $best [format "(%.1f %.1f) at %.1f um" [um $wx0] [um $wy0] [um $best]]]
    }
  }
  set far [lsearch -all -inline -index 1 -subindices [lsort -real -decreasing -index 0 $far] *]
  set worst_text [format "worst %.1f um at %s" [um $worst] $worst_place]
  rule reach [expr {[llength $far] == 0 && [dict size $used] > 0}] [expr {[llength $far] ? \
    "[llength $far] of [dict size $used] windows in use beyond 30 um of every group, $worst_text: [first $far]" : \
    "[dict size $used] windows of 10 um in use, every one within 30 um of a group, $worst_text"}]
} message]} {
  puts "FAIL script   $message"
  exit 2
}

set failed [llength [lsearch -all -index 1 $results 0]]
puts "spare cells: [expr {[llength $results] - $failed}] passed, $failed failed on $final_file against $placed_def"
exit [expr {$failed ? 1 : 0}]
