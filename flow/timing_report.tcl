source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir flavours.tcl]

# One corner a session, so that no figure mixes two corners. The routed
# design is extracted with the platform's rules, the clock tree database is
# estimated from placement.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
if {$corner ni {SS TT FF}} {
    fail "REPORT_CORNER must be SS, TT or FF, not $corner"
}
switch $stage {
    cts {
        set odb 9_cts.odb
    }
    final {
        set odb final.odb
    }
    default {
        fail "REPORT_STAGE must be cts or final, not $stage"
    }
}
open_corners [file join $build_dir $odb] [list $corner]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
if {$stage eq "final"} {
    set rules [file join $platform_dir rcx_patterns.rules]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules

    # the timer sees the extraction only once it is read back as SPEF
    set spef [file join $build_dir final_$corner.spef]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with [file tail $rules]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set lines [list "$stage database at $corner, parasitics $parasitics" \
    "fakeram views typical only, derated by 10 %, so every figure that rests on them is an estimate" ""]
lappend lines {*}[report_corner_slacks]

# every pin of both trees, from the clock ports through buffers and gates
set slew_limit 60.0
set visited [dict create]
set pending {}
foreach port {core_clk fab_clk} {
    lappend pending [[$block findBTerm $port] getNet]
}
set worst_slew 0.0
set worst_pin ""
set over 0
set tree_pins 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pins [list $iterm]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins $output
                    lappend pending [$output getNet]
                }
            }
        }
        foreach pin $pins {
            set sta_pin [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]
            if {$sta_pin eq ""} {
                fail "the timer has no pin [$inst getName]/[[$pin getMTerm] getName]"
            }
            set slew [get_property $sta_pin slew_max]
            incr tree_pins
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $sta_pin]
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
    }
}

# register latency, mean and spread, per clock
lappend lines ""
lappend lines [format "%-9s %10s %10s %10s %10s" clock "min (ps)" "mean (ps)" "max (ps)" registers]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
        lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
    set values [lsort -real $values]
    lappend lines [format "%-9s %10.1f %10.1f %10.1f %10d" $clock [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] [llength $values]]
}

lappend lines ""
lappend lines [format "clock tree pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
    $tree_pins $worst_slew $worst_pin $over $slew_limit]

sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew [sta::redirect_string_end]
lappend lines "" $skew

set name [file join $report_dir ${stage}_timing_$corner.txt]
set report [open $name w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > [file join $report_dir ${stage}_setup_paths_$corner.txt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > [file join $report_dir ${stage}_hold_paths_$corner.txt]
