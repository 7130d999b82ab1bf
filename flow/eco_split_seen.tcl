# ECO 2 on release 1.3's routed database: CTRL.PAIR_SAME_WORD and CTRL.SPLIT_SEEN from spare cells

source flow/settings.tcl
set layout_views_only 1
source flow/platform.tcl
set_thread_count $thread_count

set start_db [setting_from_env ECO_START build/jibe_sq_compact/6_final.odb]
set eco_dir [setting_from_env ECO_BUILD_DIR build/jibe_sq_compact_eco2]
file mkdir $eco_dir/reports

read_db $start_db
set block [ord::get_db_block]

# lookups
# Names in the database keep the escapes of the DEF, so cells are found through a table of
# plain names.
set inst_of [dict create]
foreach inst [$block getInsts] {
  dict set inst_of [string map {\\ {}} [$inst getName]] $inst
}

proc cell {name} {
  if {![dict exists $::inst_of $name]} {
    error "eco: cell $name not found"
  }
  return [dict get $::inst_of $name]
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "eco: net $name not found"
  }
  return $found
}

# Every net whose pins change loses its wires, so it is collected here.
set touched [dict create]

proc move_pin {inst_name pin_name old_name new_net} {
  set iterm [[cell $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  if {$old_name eq ""} {
    set expected [expr {$old ne "NULL" && [string match spare_*_low* [$old getName]]}]
  } else {
    set expected [expr {$old ne "NULL" && [$old getName] eq $old_name}]
  }
  if {!$expected} {
    error "eco: $inst_name/$pin_name is not on [expr {$old_name eq "" ? "a spare tie net" : $old_name}]"
  }
  dict set ::touched [$old getName] $old
  dict set ::touched [$new_net getName] $new_net
  $iterm disconnect
  $iterm connect $new_net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set created [odb::dbNet_create $::block $name]
  $created setSigType SIGNAL
  return $created
}

# spares of the change
# Group 4_0 lies among the CTRL flops and the read data flops of the register port, and
# group 7_2 is the nearest to the output queue's slot 1. The gates are named here by hand
# from the next state and read data of ECO 2's RTL; the proof against its synthesis is
# sign-off's.
set used_list [setting_from_env ECO_USED_SPARES eco2/used_spares.txt]
set channel [open $used_list]
set used_spares {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(spare_\S+)} $line -> name]} {
    lappend used_spares $name
  }
}
close $channel
foreach name $used_spares {
  [cell $name] setDoNotTouch 0
}
foreach name {spare_4_0_low0 spare_4_0_low1 spare_7_2_low0} {
  [net $name] setDoNotTouch 0
}

set set_n [new_net split_seen_set_n]
set seen_n [new_net split_seen_n]
set seen [new_net split_seen]
set keep_n [new_net split_seen_keep_n]
set next_state [new_net split_seen_next]
set read_bit [new_net split_seen_read]

# set_n = ~(valid[1] & ~offer1), a hold on port 1
move_pin spare_7_2_nand2_0 A "" [net u_release._1075_]
move_pin spare_7_2_nand2_0 B "" [net _2883_]
[[cell spare_7_2_nand2_0] findITerm Y] connect $set_n

# seen from the flop's complement
move_pin spare_4_0_inv_0 A "" $seen_n
[[cell spare_4_0_inv_0] findITerm Y] connect $seen

# keep_n = ~((~ctrl_write | ~wdata[8]) & seen)
move_pin spare_4_0_oai21_0 A1 "" [net u_regs._0610_]
move_pin spare_4_0_oai21_0 A2 "" [net u_regs._0303_]
move_pin spare_4_0_oai21_0 B "" $seen
[[cell spare_4_0_oai21_0] findITerm Y] connect $keep_n

# next = ~((set_n & keep_n) | reset)
move_pin spare_4_0_aoi21_0 A1 "" $set_n
move_pin spare_4_0_aoi21_0 A2 "" $keep_n
move_pin spare_4_0_aoi21_0 B "" [net net3102]
[[cell spare_4_0_aoi21_0] findITerm Y] connect $next_state

# SPLIT_SEEN flop on the ungated leaf of the CTRL flops
move_pin spare_4_0_dffhqn_0 D "" $next_state
move_pin spare_4_0_dffhqn_0 CLK "" [net clknet_leaf_155_clock_trunk_05898]
[[cell spare_4_0_dffhqn_0] findITerm QN] connect $seen_n

# read data bit 8 = (ctrl_hit & seen) | counters' bit 8
move_pin spare_4_0_ao22_0 A1 "" [net u_regs._0479_]
move_pin spare_4_0_ao22_0 A2 "" $seen
move_pin spare_4_0_ao22_0 B1 "" [net u_regs._0522_]
move_pin spare_4_0_ao22_0 B2 "" [net u_regs._0522_]
[[cell spare_4_0_ao22_0] findITerm Y] connect $read_bit
move_pin {u_regs.core_rdata_q[8]$_DFF_P_} D u_regs._0522_ $read_bit

# PAIR_SAME_WORD: the flop keeps the hold, so a write takes ~wdata[5] and a read is turned
# round in the cycle of a CTRL read. The counters' bit 5 is 0 then, so an XOR with ctrl_hit
# does it without touching the flop's nets, which run to the port hold and up to M7.
move_pin {u_regs._2516_} B1 u_regs._0638_ [net u_regs._0300_]
set pair_read [new_net pair_same_word_read]
move_pin spare_4_0_xor2_0 A "" [net u_regs._0510_]
move_pin spare_4_0_xor2_0 B "" [net u_regs._0479_]
[[cell spare_4_0_xor2_0] findITerm Y] connect $pair_read
move_pin {u_regs.core_rdata_q[5]$_DFF_P_} D u_regs._0510_ $pair_read

# Every spare wired here must be on the list, and every listed one wired, since the spare
# cell check holds the rest to the rules of unused spares.
set wired {}
foreach name [dict keys $touched] {
  foreach iterm [[net $name] getITerms] {
    set owner [string map {\\ {}} [[$iterm getInst] getName]]
    if {[regexp {^spare_\d+_\d+_[a-z0-9]+_\d+$} $owner] && ![string match spare_*_low* $name]} {
      dict set wired $owner 1
    }
  }
}
if {[lsort [dict keys $wired]] ne [lsort $used_spares]} {
  error "eco: spares wired ([lsort [dict keys $wired]]) differ from $used_list ([lsort $used_spares])"
}

# used spares stay out of later repairs
foreach name $used_spares {
  [cell $name] setDoNotTouch 1
}

# wires of the touched nets
set listing [open $eco_dir/reports/7_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set touched_net [dict get $touched $name]
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $listing $name
}
close $listing
puts "eco: [llength $used_spares] spares used, [dict size $touched] nets to route"

write_db $eco_dir/7_1_edit.odb
write_def $eco_dir/7_1_edit.def
