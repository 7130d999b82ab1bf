# Share of SLVT cells in the placed jibe_sq

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl

set layout_def [setting_from_env CHECK_DEF $build_dir/6_final.def]
set max_share [setting_from_env MAX_SLVT_PCT 32]

if {[catch {
  read_def $layout_def

  # Fill, taps and banks are left out. Every other cell must carry one of the
  # two thresholds that the flow reads.
  set cells 0
  set slvt 0
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    } elseif {![string match *_ASAP7_75t_L $name]} {
      lappend unknown $name
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells of neither LVT nor SLVT, such as [lindex $unknown 0]"
  }
  if {$cells == 0} {
    error "no cells in $layout_def"
  }
} message]} {
  puts "FAIL slvt share: $message"
  exit 2
}

set share [expr {100.0 * $slvt / $cells}]
set passed [expr {$share <= $max_share}]
puts [format "%s slvt_share %.1f %%, limit %s %%, %d SLVT of %d cells in %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $max_share $slvt $cells $layout_def]
exit [expr {$passed ? 0 : 1}]
