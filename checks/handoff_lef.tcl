# Hand-off abstract of jibe_sq against the routed layout and the hand-off netlist

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

# The netlist is linked to LEF views only
suppress_message ORD 2011

set handoff_dir $build_dir/handoff
set lef_file [setting_from_env CHECK_LEF $handoff_dir/$design.lef]
set netlist_file [setting_from_env CHECK_NETLIST $handoff_dir/$design.v]
set layout_def [setting_from_env CHECK_DEF $build_dir/6_final.def]
set metal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer M7
set failed 0

proc result {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $message"
  if {!$passed} {
    incr ::failed
  }
}

# Side of a shape that touches exactly one edge of the outline, else "none"
proc edge_side {box width height} {
  lassign $box x0 y0 x1 y1
  set sides {}
  if {$x0 == 0} { lappend sides west }
  if {$x1 == $width} { lappend sides east }
  if {$y0 == 0} { lappend sides south }
  if {$y1 == $height} { lappend sides north }
  return [expr {[llength $sides] == 1 ? $sides : "none"}]
}

# DEF outline, pins and M7 stripes of the supply nets, in database units
proc read_def_pins {path dbu} {
  set channel [open $path]
  set section ""
  set scale 1.0
  set die {}
  set pins {}
  set stripes {}
  set net ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double($dbu) / $units}]
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
    } elseif {[regexp {^(PINS|SPECIALNETS) } $line -> section]} {
      continue
    } elseif {[regexp {^END (PINS|SPECIALNETS)} $line -> ended]} {
      set section ""
      if {$ended eq "SPECIALNETS"} break
      continue
    }

    if {$section eq "PINS"} {
      if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
        regexp {\+ DIRECTION (\S+)} $rest -> direction
        regexp {\+ USE (\S+)} $rest -> use
        dict set pins $name [dict create direction $direction use $use ports {}]
        set layer ""
      } elseif {[regexp {^\s*\+ PORT\s*$} $line]} {
        set layer ""
      } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line -> layer x0 y0 x1 y1]} {
        set shape [list $x0 $y0 $x1 $y1]
      } elseif {[regexp {^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$} $line -> x y orient]} {
        if {$layer eq "" || $orient ne "N"} {
          error "pin $name in $path: no layer or orientation $orient, which this check does not read"
        }
        lassign $shape x0 y0 x1 y1
        set box [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
          expr {round($value * $scale)}
        }]
        dict with pins $name {
          lappend ports [list $layer $box]
        }
        set layer ""
      } elseif {[string trim $line] ne ""} {
        error "unread line in the pins of $path: $line"
      }
    } elseif {$section eq "SPECIALNETS"} {
      regexp {^\s*- (\S+)} $line -> net
      if {![regexp "\\m$::supply_layer\\M" $line]} continue
      if {[regexp "(?:ROUTED|NEW) $::supply_layer (\\d+) \\+ SHAPE STRIPE \\( (\\d+) (\\d+) \\) \\( (\\S+) (\\S+) \\)" \
          $line -> width x0 y0 x1 y1]} {
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        lappend stripes [list $net {*}[lmap value [list $width $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]]
      } elseif {![regexp {\+ SHAPE STRIPE \( \d+ \d+ \) \S+\s*;?$} $line]} {
        error "unread $::supply_layer line in the special nets of $path: $line"
      }
    }
  }
  close $channel
  if {![llength $die] || ![dict size $pins]} {
    error "no outline or no pins in $path"
  }
  return [list $die $pins $stripes]
}

if {[catch {
  read_lef $lef_file
  read_verilog $netlist_file
  link_design $design
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    error "$lef_file has no macro $design"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [read_def_pins $layout_def $dbu] die def_pins stripes

  # outline
  result [expr {$die eq [list 0 0 $width $height]}] \
    [format "outline %.3f by %.3f um, layout %s" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
      [lmap value $die { expr {$value / double($dbu)} }]]

  # pins of the abstract
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set ports {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend ports [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    dict set lef_pins [$mterm getName] [dict create direction [$mterm getIoType] use [$mterm getSigType] \
      ports [lsort $ports]]
  }

  # Every pin as in the layout: name, direction, use, side, layer and shape
  set missing [lmap name [dict keys $def_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
  set extra [lmap name [dict keys $lef_pins] { if {[dict exists $def_pins $name]} continue; set name }]
  result [expr {![llength $missing] && ![llength $extra]}] \
    "pin names: [dict size $lef_pins] in the abstract, [dict size $def_pins] in the layout, missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
  set counts {}
  set mismatches {}
  dict for {name pin} $lef_pins {
    if {![dict exists $def_pins $name]} continue
    set def_pin [dict get $def_pins $name]
    set def_ports [lsort [dict get $def_pin ports]]
    set sides [lsort -unique [lmap port [dict get $pin ports] { edge_side [lindex $port 1] $width $height }]]
    set layers [lsort -unique [lmap port [dict get $pin ports] { lindex $port 0 }]]
    set def_sides [lsort -unique [lmap port $def_ports { edge_side [lindex $port 1] $width $height }]]
    foreach key {direction use} {
      if {[dict get $pin $key] ne [dict get $def_pin $key]} {
        lappend mismatches "$name $key [dict get $pin $key], layout [dict get $def_pin $key]"
      }
    }
    if {$sides ne $def_sides || "none" in $sides} {
      lappend mismatches "$name side $sides, layout $def_sides"
    } elseif {[dict get $pin ports] ne $def_ports} {
      lappend mismatches "$name shapes [dict get $pin ports], layout $def_ports"
    }
    if {[dict get $pin use] in {SIGNAL CLOCK}} {
      dict incr counts "[join $sides /] [join $layers /]"
    }
  }
  foreach mismatch [lrange $mismatches 0 19] {
    puts "  $mismatch"
  }
  result [expr {![llength $mismatches]}] "pins against the layout: [llength $mismatches] differ in direction, use, side, layer or shape"
  foreach key [lsort [dict keys $counts]] {
    puts "  signal pins [format %-10s [lindex $key 0]] [lindex $key 1]: [dict get $counts $key]"
  }

  # Signal pins against the netlist's ports
  set netlist_ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set netlist_ports [$bterm getName] [$bterm getIoType]
  }
  set differing {}
  dict for {name pin} $lef_pins {
    if {[dict get $pin use] ni {SIGNAL CLOCK}} continue
    if {![dict exists $netlist_ports $name] || [dict get $netlist_ports $name] ne [dict get $pin direction]} {
      lappend differing $name
    }
  }
  dict for {name direction} $netlist_ports {
    if {![dict exists $lef_pins $name]} { lappend differing $name }
  }
  result [expr {![llength $differing]}] \
    "pins against the netlist: [dict size $netlist_ports] ports, differing {[lrange $differing 0 9]}"

  # Supply pins at the M7 strap ends on the north and south edges
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $net]} {
      result 0 "$net has no pin in the abstract"
      continue
    }
    set ports [dict get $lef_pins $net ports]
    set ends {}
    foreach stripe $stripes {
      lassign $stripe stripe_net stripe_width x0 y0 x1 y1
      if {$stripe_net ne $net || $x0 != $x1} continue
      set half [expr {$stripe_width / 2}]
      if {min($y0, $y1) == 0} { lappend ends [list south [expr {$x0 - $half}] [expr {$x0 + $half}]] }
      if {max($y0, $y1) == $height} { lappend ends [list north [expr {$x0 - $half}] [expr {$x0 + $half}]] }
    }
    set placed {}
    set stray {}
    set sizes {}
    foreach port $ports {
      lassign $port layer box
      set side [edge_side $box $width $height]
      set end [list $side [lindex $box 0] [lindex $box 2]]
      if {$layer ne $supply_layer || $side ni {north south} || $end ni $ends} {
        lappend stray $port
      } else {
        lappend placed $end
      }
      dict incr sizes [format "%.3f x %.3f um" [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] \
        [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
    }
    set unserved [lmap end $ends { if {$end in $placed} continue; set end }]
    set north [llength [lsearch -all -index 0 $placed north]]
    set south [llength [lsearch -all -index 0 $placed south]]
    result [expr {[dict get $lef_pins $net use] eq $use && ![llength $stray] && ![llength $unserved] && $north && $south}] \
      "$net pins: $north north, $south south on $supply_layer ([join [dict keys $sizes] {, }]), [llength $ends] strap ends, [llength $stray] elsewhere, [llength $unserved] strap ends without a pin"
  }

  # obstructions
  set obstruction_layers {}
  foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
  }
  set layers [lsort -dictionary [dict keys $obstruction_layers]]
  result [expr {$layers eq $metal_layers}] "obstructions on [join $layers {, }], wanted exactly [join $metal_layers {, }]"
} message]} {
  puts "FAIL handoff lef: $message"
  exit 2
}

puts "handoff lef: [expr {$failed ? "$failed checks failed" : "abstract matches the layout and the netlist"}] for $lef_file"
exit [expr {$failed ? 1 : 0}]
