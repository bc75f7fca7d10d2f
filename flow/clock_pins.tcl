source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir final_corner.tcl]

# Slew at every pin of both clock trees of the routed block at one corner:
# each buffer and clock gate on the way from the clock ports, and each sink
# (register, SRAM clock pin, the builder's dummy loads). Read with the
# extracted parasitics of the corner and the functional constraints, clocks
# propagated. scripts/clock_pins.py joins the corners and sorts the pins by
# kind.
lassign [final_corner REPORT_CORNER] corner spef
open_corners [file join $build_dir final.odb] [list $corner]
set ::clock_tree_built 1
set sdc_file [file join $project_dir constraints func.sdc]
read_constraints
read_spef $spef

set block [ord::get_db_block]
proc kind_of {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
        return dummy_load
    }
    if {[string match ICG* $master]} {
        return clock_gate
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return buffer
    }
    if {[string match fakeram* $master]} {
        return sram_clock_pin
    }
    if {[[$inst getMaster] isSequential]} {
        return register
    }
    return other
}

set channel [open [file join $report_dir clock_pins_$corner.tsv] w]
puts $channel [join {pin kind clock slew_ps x_um y_um} \t]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach clock {core_clk fab_clk} {
    set queue [list [$block findNet $clock]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [kind_of $iterm]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [sta::find_pin $name] slew_max]
            if {![string is double -strict $slew] || abs($slew) > 1e20} {
                fail "$name on the $clock tree has no slew"
            }
            if {$kind eq "other"} {
                fail "$name on the $clock tree is of an unknown kind ([[$inst getMaster] getName])"
            }
            lassign [$iterm getAvgXY] found x y
            puts $channel [join [list $name $kind $clock [format %.2f $slew] \
                [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
            incr count
            # the tree goes on through buffers and clock gates
            if {$kind in {buffer clock_gate}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}
close $channel
puts "clock pins at $corner: $count"
