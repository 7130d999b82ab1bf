# Seven-layer technology LEF, derived from the kit's own at build time
#
#   tclsh flow/layers.tcl KIT_TECH_LEF OUT_LEF ?-keep LAYERS? ?-remove LAYERS?
#
# The copy only loses layers, and the vias and via rules that touch them, so the kit's rule decks
# still apply to it. Every layer named to keep or to remove must be in the kit's file.

set keep_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
set remove_layers {V7 M8 V8 M9 V9 Pad}

proc fail {message} {
    puts stderr "layers: $message"
    exit 1
}

if {[llength $argv] < 2 || [llength $argv] % 2} {
    fail "usage: tclsh flow/layers.tcl KIT_TECH_LEF OUT_LEF ?-keep LAYERS? ?-remove LAYERS?"
}
lassign $argv source target
foreach {option value} [lrange $argv 2 end] {
    switch -- $option {
        -keep { set keep_layers $value }
        -remove { set remove_layers $value }
        default { fail "unknown option $option" }
    }
}
foreach name $keep_layers {
    if {$name in $remove_layers} { fail "$name is named both to keep and to remove" }
}

set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel

# Top-level blocks
# A block opens with a keyword and a name on a line without a semicolon, and closes with END and
# the same name. LAYER lines inside a VIA or VIARULE name the layers that it joins.
set kept {}
set found_layers {}
set removed_blocks {}
set block {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $block]} {
        set keyword [lindex $words 0]
        if {$keyword in {LAYER VIA VIARULE NONDEFAULTRULE SITE MACRO} && [string index [string trimright $line] end] ne ";"} {
            set block [list $keyword [lindex $words 1]]
            set block_lines [list $line]
            set block_layers {}
            continue
        }
        if {$keyword in {UNITS PROPERTYDEFINITIONS SPACING} && [llength $words] == 1} {
            set block [list $keyword $keyword]
            set block_lines [list $line]
            set block_layers {}
            continue
        }
        lappend kept $line
        continue
    }

    lappend block_lines $line
    if {[lindex $words 0] eq "LAYER" && [lindex $words end] eq ";"} {
        lappend block_layers [lindex $words 1]
    }
    if {!([lindex $words 0] eq "END" && [lindex $words 1] eq [lindex $block 1])} continue

    lassign $block keyword name
    set touched {}
    foreach layer $block_layers {
        if {$layer in $remove_layers} { lappend touched $layer }
    }
    switch -- $keyword {
        LAYER {
            lappend found_layers $name
            set drop [expr {$name in $remove_layers}]
        }
        VIA - VIARULE {
            set drop [expr {[llength $touched] > 0}]
        }
        PROPERTYDEFINITIONS {
            set drop 0
        }
        default {
            if {[llength $touched]} { fail "$keyword $name uses [join $touched {, }], which this script can't take out" }
            set drop 0
        }
    }
    if {$drop} {
        lappend removed_blocks "$keyword $name"
    } else {
        lappend kept {*}$block_lines
    }
    set block {}
}
if {[llength $block]} { fail "[join $block] in $source has no END" }

# Every named layer must be there
foreach name [concat $keep_layers $remove_layers] {
    if {$name ni $found_layers} { fail "layer $name is not in $source" }
}

set header "# Derived from [file tail $source] by flow/layers.tcl, without [join $remove_layers {, }]"
file mkdir [file dirname $target]
set channel [open $target.tmp w]
puts -nonewline $channel [join [concat [list $header] $kept] "\n"]
close $channel

# The copy must hold every kept layer and nothing of the removed ones
set channel [open $target.tmp r]
set text [read $channel]
close $channel
foreach name $keep_layers {
    if {![regexp -line "^\\s*LAYER\\s+$name\\s*$" $text]} { fail "layer $name is missing from the copy" }
}
foreach name $remove_layers {
    if {[regexp -line "^\\s*LAYER\\s+$name\\s*(;\\s*)?$" $text]} { fail "layer $name is still used in the copy" }
}
file rename -force $target.tmp $target

puts "layers: wrote $target without [llength $removed_blocks] blocks: [join $removed_blocks {, }]"
