source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set start_time [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start_time}] s"
}

open_corners [file join $build_dir 11_route.odb]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
if {![design_is_routed]} {
    fail "11_route.odb has unrouted nets"
}

# One rule set serves every corner, so one extraction is read back into
# each corner by name. A single read_spef left fast-corner hold off.
set rules [file join $platform_dir rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
    global rules build_dir
    extract_parasitics -ext_model_file $rules
    set spef [file join $build_dir $name]
    write_spef $spef
    foreach corner $::loaded_corners {
        read_spef -corner $corner $spef
    }
}

# After extract_parasitics the detailed router reads the untouched wiring
# as over a million violations, and reroutes the whole block. The routed
# database is therefore extracted in a session of its own, run first with
# ECO_STEP=parasitics.
set routed_spef [file join $build_dir eco_routed.spef]
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "parasitics"} {
    extract_parasitics -ext_model_file $rules
    write_spef $routed_spef
    exit
}
if {![file exists $routed_spef] || [file mtime $routed_spef] < [file mtime [file join $build_dir 11_route.odb]]} {
    fail "$routed_spef is missing or older than 11_route.odb, run with ECO_STEP=parasitics first"
}
foreach corner $::loaded_corners {
    read_spef -corner $corner $routed_spef
}

# signal nets named in a router marker report
proc marker_nets {drc_file} {
    set names {}
    set channel [open $drc_file]
    while {[gets $channel line] >= 0} {
        if {[string match "srcs:*" [string trim $line]]} {
            foreach source [lrange [string trim $line] 1 end] {
                if {[string match "net:*" $source]} {
                    lappend names [string map {\\ {}} [string range $source 4 end]]
                }
            }
        }
    }
    close $channel
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc marker_count {drc_file} {
    set count 0
    set channel [open $drc_file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Nets without wires whose guides miss one of their pins. The detailed
# router stops on such a net with "pin not visited".
proc guide_misses {} {
    set misses {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            if {[llength [$bterm getBPins]]} {
                lappend pins [$bterm getBBox]
            }
        }
        if {[llength $pins] < 2} {
            continue
        }
        set boxes {}
        foreach guide [$net getGuides] {
            lappend boxes [$guide getBox]
        }
        foreach pin $pins {
            set covered 0
            foreach box $boxes {
                if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] &&
                    [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend misses $net
                break
            }
        }
    }
    return $misses
}

# The global router reroutes only nets that changed between
# -start_incremental and -end_incremental, so a pin moved or joined outside
# that window keeps stale guides. Reconnecting one pin marks the net.
proc reroute_globally {nets} {
    global_route -start_incremental
    foreach net $nets {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -allow_congestion
}

puts "before the ECO"
set slacks_before [report_corner_slacks]

# every cell with its master, place and nets, to find what repair touches
set cells_before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair on a routed database reroutes each changed net globally to
# estimate it, so the global router is started first and watches every
# change. Cloned gates and split loads are left out, because their new nets
# got routes that missed their pins (RSZ-0074).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffering
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
puts "eco: repaired at [elapsed]"

# Unchanged cells are locked while the new and resized ones are
# legalized, so that no routed neighbour moves.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved, including those of removed cells
set changed_names {}
set removed 0
set moved 0
set worst_move 0
set cells_after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells_after $name 1
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location nets_before
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            foreach before $nets_before after $nets {
                if {$before ne $after} {
                    lappend changed_names $before $after
                }
            }
            continue
        }
        lappend changed_names {*}$nets_before
        lassign $location x_before y_before
        lassign [$inst getLocation] x_after y_after
        set move [expr {abs($x_after - $x_before) + abs($y_after - $y_before)}]
        if {$move > 0} {
            incr moved
            set worst_move [expr {max($worst_move, $move)}]
        }
    }
    lappend changed_names {*}$nets
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
        lappend changed_names {*}[lindex $record 2]
    }
}
set changed_nets {}
foreach name [lsort -unique $changed_names] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed_nets $net
    }
}
set cell_line [format "cells added %d, resized %d, removed %d; %d moved by legalization, at most %.3f um" \
    $added $resized $removed $moved [expr {$worst_move / double([$block getDbUnitsPerMicron])}]]
puts $cell_line

# The input's own router markers are routed again from their guides.
set input_markers 0
set marker_file [file join $report_dir eco_input_drc.rpt]
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
        $category writeTR $marker_file
        set input_markers [marker_count $marker_file]
        lappend changed_nets {*}[marker_nets $marker_file]
    }
}
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $changed_nets] nets to reroute, $input_markers router markers in the input"

destroy_wires $changed_nets
global_route -end_incremental -allow_congestion
puts "eco: global route at [elapsed]"

set misses [guide_misses]
if {[llength $misses]} {
    puts "eco: [llength $misses] nets with guides that miss a pin, routed globally again"
    reroute_globally $misses
    set misses [guide_misses]
    if {[llength $misses]} {
        set names {}
        foreach net [lrange $misses 0 19] {
            lappend names [$net getName]
        }
        fail "[llength $misses] unrouted nets have guides that miss a pin: $names"
    }
}

# A new cell can short to the wire of a net that the repair never touched,
# and the router cannot move a wire that it did not lay: on the r10
# database, rerouting only the changed nets left 15 M2 shorts after 8
# iterations, and rerouting the nets at them left 17. Every signal wire is
# therefore removed, and the whole block is routed again from its guides,
# which global route kept for the untouched nets and renewed for the
# changed ones.
set drc_file [file join $report_dir eco_drc.rpt]
set route_log [file join $build_dir logs eco_detailed_route.log]
file mkdir [file dirname $route_log]
file delete -force $drc_file
if {![llength $changed_nets]} {
    puts "eco: no net changed, detailed route skipped"
    set markers $input_markers
} else {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "eco: wires of $unrouted nets removed, routed again from their guides"
    tee -file $route_log [list detailed_route \
        -droute_end_iter 20 \
        -output_drc $drc_file \
        -verbose 1]
    puts "eco: detailed route at [elapsed]"
    if {![file exists $drc_file]} {
        fail "the detailed router wrote no marker report"
    }
    set markers [marker_count $drc_file]
}

if {![design_is_routed]} {
    fail "nets are left unrouted after the ECO"
}
# Markers left are reported and the database is still written, as after
# detailed route, so that sign-off's routing, DRC and LVS checks judge them.
set marker_line "router markers left: $markers"
if {$markers} {
    set names {}
    if {[file exists $drc_file]} {
        foreach net [marker_nets $drc_file] {
            lappend names [$net getName]
        }
    }
    append marker_line ", on nets [lrange $names 0 19]"
    puts "eco: $marker_line"
}
set antenna_violations [check_antennas -report_file [file join $report_dir eco_antennas.txt]]
if {$antenna_violations} {
    fail "$antenna_violations antenna violations after the ECO"
}

# Every gap in every row gets a filler cell, of both threshold flavours, so
# that each gap can take the implant of its neighbours. Decap cells stay out,
# since cells added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# The final database is written ahead of the extraction, for the reason
# above.
save_database final.odb
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

extract_corners eco_final.spef
puts "after the ECO"
set slacks_after [report_corner_slacks]

set lines [list "ECO on 11_route.odb, parasitics extracted with [file tail $rules]" ""]
lappend lines "before" {*}$slacks_before "" "after" {*}$slacks_after ""
set violations 0
foreach line [lrange $slacks_before 1 end] {
    if {[lindex $line 2] < 0} {
        incr violations
    }
}
if {!$violations} {
    lappend lines "no setup or hold violation in the input"
}
lappend lines $cell_line \
    "nets rerouted: [llength $changed_nets]" \
    "router markers in the input: $input_markers" \
    $marker_line \
    "antenna violations: $antenna_violations" \
    "run time: [elapsed]"
set report [open [file join $report_dir eco.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_design_area
