source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir flavours.tcl]
source [file join $flow_dir final_corner.tcl]

# Slew at every pin of both clock trees of the routed block at one corner in
# one mode: each buffer, clock gate and mux on the way from the clock ports,
# and each sink (register, SRAM clock pin, the builder's dummy loads). Read
# with the extracted parasitics of the corner and the constraints of the mode,
# clocks propagated. scripts/clock_pins.py joins the corners and modes.
lassign [final_corner REPORT_CORNER] corner spef
if {![info exists ::env(CLOCK_PINS_MODE)] || $::env(CLOCK_PINS_MODE) ni {func shift}} {
    fail "CLOCK_PINS_MODE must be func or shift"
}
set mode $::env(CLOCK_PINS_MODE)
open_corners [file join $build_dir final.odb] [list $corner]
set ::clock_tree_built 1
set sdc_file [file join $project_dir constraints $mode.sdc]
read_constraints
read_spef $spef

# clock-path transition limits
# The timer's own slew check applies a clock's -data_path limit on a
# propagated tree and never its -clock_path limit, and no command returns
# that limit. It is read back from the constraints as the timer writes them
# out, so that the value is the one the timer holds for the mode.
set written [file join $build_dir clock_pins_${mode}_$corner.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set held [split [read $channel] \n]
close $channel
set limits [dict create]
foreach clock {core_clk fab_clk} {
    foreach line $held {
        if {![string match "set_max_transition *" $line] || [string first "\[get_clocks \{$clock\}\]" $line] < 0} {
            continue
        }
        if {![regexp {^set_max_transition (-clock_path |-data_path )?(-rise |-fall )?([0-9.]+) \[get_clocks \{[^\}]+\}\]$} \
                $line -> path edge value]} {
            fail "limit line not read in $written: $line"
        }
        if {$path eq "-data_path "} {
            continue
        }
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    }
    if {![dict exists $limits $clock]} {
        fail "$clock has no clock-path transition limit in mode $mode"
    }
    puts "clock-path transition limit of $clock in $mode: [dict get $limits $clock] ps"
}

set block [ord::get_db_block]
proc kind_of {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match clkload* [$inst getName]]} {
        return dummy_load
    }
    if {[string match ICG* $name]} {
        return clock_gate
    }
    if {[string match BUF* $name] || [string match INV* $name]} {
        return buffer
    }
    if {[string match fakeram* $name]} {
        return sram_clock_pin
    }
    if {[$master isSequential]} {
        return register
    }
    # ASAP7 has no mux cell, so a clock mux or gating cell is any other
    # combinational cell, and the tree goes on through it
    if {[$master getType] eq "CORE"} {
        return mux
    }
    return other
}

# both trees from their ports
# A pin reached from both clocks, behind a mux, is listed once with both
# clock names and the tighter of their limits.
set dbu [$block getDbUnitsPerMicron]
set pins [dict create]
foreach clock {core_clk fab_clk} {
    set root [$block findNet $clock]
    if {$root eq "NULL"} {
        fail "no net $clock"
    }
    set queue [list $root]
    set seen [dict create]
    set reached 0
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
            incr reached
            if {$kind eq "other"} {
                fail "$name on the $clock tree is of an unknown kind ([[$inst getMaster] getName])"
            }
            if {[dict exists $pins $name]} {
                set clocks [dict get $pins $name clocks]
                if {$clock ni $clocks} {
                    dict set pins $name clocks [linsert $clocks end $clock]
                }
            } else {
                set slew [get_property [sta::find_pin $name] slew_max]
                if {![string is double -strict $slew] || abs($slew) > 1e20} {
                    fail "$name on the $clock tree has no slew"
                }
                lassign [$iterm getAvgXY] found x y
                dict set pins $name [dict create kind $kind clocks [list $clock] slew $slew \
                    x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}]]
            }
            if {$kind in {buffer clock_gate mux}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    if {$reached == 0} {
        fail "the $clock tree has no pins"
    }
}

set channel [open [file join $report_dir clock_pins_${mode}_$corner.tsv] w]
puts $channel [join {pin kind clock slew_ps limit_ps x_um y_um} \t]
dict for {name pin} $pins {
    set limit [tcl::mathfunc::min {*}[lmap clock [dict get $pin clocks] {dict get $limits $clock}]]
    puts $channel [join [list $name [dict get $pin kind] [join [dict get $pin clocks] ,] \
        [format %.2f [dict get $pin slew]] [format %.2f $limit] \
        [format %.3f [dict get $pin x]] [format %.3f [dict get $pin y]]] \t]
}
close $channel
puts "clock pins in $mode at $corner: [dict size $pins]"
