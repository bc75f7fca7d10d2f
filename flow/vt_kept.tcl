# Read-only report on the cells that the threshold-voltage swap left in a
# faster flavour (LVT or SLVT): for each kind of cell, how much setup slack
# the worst path through the cell keeps at any corner, and the leakage at SS
# that the sign-off's power report (power/instances.tsv) gives them. Not a
# stage of make signoff; it reads final.odb, the swap's extraction, the
# power report and the kinds that flow/power_kinds.tcl wrote for final.odb,
# and writes reports/vt_kept.txt and vt_kept.tsv.
#   VT_KEPT_POWER=build/signoff/gnf_engine/power/instances.tsv \
#   VT_KEPT_KINDS=kinds.tsv openroad -exit -no_init -threads 4 flow/vt_kept.tcl
# (FLOW_BUILD_DIR selects another build folder.)
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir flavours.tcl]

set odb [file join $build_dir final.odb]
set spef [file join $build_dir vt_swap.spef]
foreach {variable what} {VT_KEPT_POWER "the sign-off's power/instances.tsv" VT_KEPT_KINDS "the table of flow/power_kinds.tcl"} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable must name $what"
    }
}
set power_file $::env(VT_KEPT_POWER)
set kinds_file $::env(VT_KEPT_KINDS)
foreach file [list $odb $spef $power_file $kinds_file] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
# one column of a tab-separated table with a header, keyed by the instance
# name without escapes; check is a command prefix that each value must pass
proc read_column {file column check} {
    set values [dict create]
    set channel [open $file]
    set header [split [gets $channel] \t]
    set name_at [lsearch -exact $header instance]
    set value_at [lsearch -exact $header $column]
    if {$name_at < 0 || $value_at < 0} {
        fail "$file has no instance or $column column"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set value [lindex $fields $value_at]
        if {[llength $fields] != [llength $header] || ![{*}$check $value]} {
            fail "$file: cannot read the line '$line'"
        }
        dict set values [string map {\\ {}} [lindex $fields $name_at]] $value
    }
    close $channel
    if {[dict size $values] == 0} {
        fail "$file lists no instance"
    }
    return $values
}
proc is_number {value} {
    return [string is double -strict $value]
}
# kinds of flow/power_kinds.tcl; the clock tree is its root, upper, leaf and
# SRAM buffers, gates and dummy loads
proc is_kind {value} {
    return [expr {[string match clock_* $value] ||
                  $value in {combinational register hold_buffer physical sram}}]
}

# leakage of each instance at SS, in W, and its kind
set leakage_of [read_column $power_file leakage_w is_number]
set kind_of [dict map {name kind} [read_column $kinds_file kind is_kind] {
    expr {[string match clock_* $kind] ? "tree" : ($kind eq "combinational" ? "logic" : $kind)}
}]

open_corners $odb {SS TT FF}
set ::clock_tree_built 1
read_constraints
foreach corner $::loaded_corners {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]

proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return 1e6
    }
    return $slack
}

set bounds {25 30 40 60 100 1e6}
set rows [dict create]
set keys [dict create]
set leak [dict create]
set leak_tight [dict create]
set channel [open [file join $report_dir vt_kept.tsv] w]
puts $channel [join {instance kind flavour master setup_ps hold_ps leakage_nw} \t]
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        continue
    }
    if {$flavour eq "R"} {
        continue
    }
    incr counted
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $kind_of $name]} {
        fail "$kinds_file has no line for $name"
    }
    set kind [dict get $kind_of $name]
    set setup 1e6
    set hold 1e6
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        fail "the timer has no instance $name"
    }
    set pins [get_pins -quiet -of_objects $sta_inst]
    if {[llength $pins] == 0} {
        fail "the timer has no pins on $name"
    }
    foreach pin $pins {
        set setup [expr {min($setup, [pin_slack $pin max])}]
        set hold [expr {min($hold, [pin_slack $pin min])}]
    }
    if {![dict exists $leakage_of $name]} {
        fail "$power_file has no line for $name"
    }
    set leakage [expr {[dict get $leakage_of $name] * 1e9}]
    puts $channel [join [list $name $kind $flavour [$master getName] [format %.1f $setup] [format %.1f $hold] [format %.3f $leakage]] \t]
    foreach bound $bounds {
        if {$setup < $bound} {
            break
        }
    }
    dict incr rows "$kind $flavour $bound" 1
    dict set keys "$kind $flavour" 1
    dict set leak "$kind $flavour" [expr {([dict exists $leak "$kind $flavour"] ? [dict get $leak "$kind $flavour"] : 0.0) + $leakage}]
    if {$setup < 30} {
        dict set leak_tight "$kind $flavour" [expr {([dict exists $leak_tight "$kind $flavour"] ? [dict get $leak_tight "$kind $flavour"] : 0.0) + $leakage}]
    }
}
close $channel
if {$counted == 0} {
    fail "no LVT or SLVT cell found"
}

set lines [list "cells in a faster flavour than RVT in [file tail $odb], worst setup slack through the cell at SS, TT or FF (ps)," \
    "and their leakage at SS from [file tail $power_file], in all and under 30 ps" ""]
lappend lines [format "%-12s %-4s %7s %7s %7s %7s %7s %7s %7s %13s %13s" kind vt <25 25-30 30-40 40-60 60-100 >=100 all "leakage uW" "under 30 uW"]
foreach key [lsort [dict keys $keys]] {
    set counts {}
    set all 0
    foreach bound $bounds {
        set count [expr {[dict exists $rows "$key $bound"] ? [dict get $rows "$key $bound"] : 0}]
        lappend counts $count
        incr all $count
    }
    lassign $key kind flavour
    set tight [expr {[dict exists $leak_tight $key] ? [dict get $leak_tight $key] : 0.0}]
    lappend lines [format "%-12s %-4s %7d %7d %7d %7d %7d %7d %7d %13.2f %13.2f" $kind $flavour {*}$counts $all \
        [expr {[dict get $leak $key] / 1000.0}] [expr {$tight / 1000.0}]]
}
set report [open [file join $report_dir vt_kept.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
