source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set start_time [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start_time}] s"
}

# The stage runs in two rounds, each in a session of its own. Each round
# repairs and routes the whole block again only where its input has a
# setup, hold, slew or capacitance miss, and passes the database on
# unchanged otherwise, since every reroute moves the slack of the worst
# paths by up to about 20 ps either way. In run r12 one round ended 5.2 ps
# short at SS.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $round {
    1 {
        set input_odb [file join $build_dir 11_route.odb]
        set input_spef [file join $build_dir eco_routed.spef]
        set output eco1
    }
    2 {
        set input_odb [file join $build_dir eco1.odb]
        set input_spef [file join $build_dir eco1.spef]
        set output final
    }
    default {
        fail "ECO_ROUND must be 1 or 2, not $round"
    }
}

open_corners $input_odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
if {![design_is_routed]} {
    fail "[file tail $input_odb] has unrouted nets"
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
# ECO_STEP=parasitics. Round 2 reads the extraction that ended round 1.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "parasitics"} {
    if {$round != 1} {
        fail "ECO_STEP=parasitics belongs to round 1"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $input_spef
    exit
}
if {![file exists $input_spef] || [file mtime $input_spef] < [file mtime $input_odb]} {
    fail "$input_spef is missing or older than [file tail $input_odb]"
}
foreach corner $::loaded_corners {
    read_spef -corner $corner $input_spef
}

# signal pins over their slew or capacitance limit, over the loaded corners
proc slew_violations {} {
    return [sta::max_slew_violation_count]
}
proc capacitance_violations {} {
    return [sta::max_capacitance_violation_count]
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

puts "round $round, before repair"
set slacks_before [report_corner_slacks]
set slews_before [slew_violations]
set caps_before [capacitance_violations]
set slew_line_before "slew violations ([join $::loaded_corners /]): $slews_before, capacitance violations: $caps_before"
puts $slew_line_before
set failing 0
foreach line [lrange $slacks_before 1 end] {
    if {[lindex $line 2] < 0} {
        set failing 1
    }
}
if {$slews_before > 0 || $caps_before > 0} {
    set failing 1
}

proc write_outputs {} {
    global output build_dir
    save_database $output.odb
    if {$output eq "final"} {
        write_def [file join $build_dir final.def]
        write_verilog [file join $build_dir final.v]
    }
}

proc write_report {lines} {
    global report_dir round
    set report [open [file join $report_dir eco_$round.txt] w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    # eco.txt holds both rounds
    if {$round == 2} {
        set text ""
        foreach part {1 2} {
            set channel [open [file join $report_dir eco_$part.txt]]
            append text "round $part\n" [read $channel] "\n"
            close $channel
        }
        set channel [open [file join $report_dir eco.txt] w]
        puts -nonewline $channel $text
        close $channel
    }
}

# Every gap in every row gets a filler cell, of both threshold flavours, so
# that each gap can take the implant of its neighbours. Decap cells stay out,
# since cells added after routing can break spacing to the wires.
proc fill_rows {} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
}

# The input's own router markers are routed again from their guides.
set input_markers 0
set input_marker_nets {}
set marker_file [file join $report_dir eco_${round}_input_drc.rpt]
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} {
        $category writeTR $marker_file
        set input_markers [marker_count $marker_file]
        set input_marker_nets [marker_nets $marker_file]
    }
}
if {$input_markers > 0} {
    set failing 1
}

# A round changes nothing where its input has no miss. The routed database
# of round 1 has no fillers yet.
if {!$failing} {
    if {$round == 1} {
        fill_rows
    }
    write_outputs
    # file copy keeps the source's date, and round 2 wants its SPEF no older
    # than its database
    set spef_copy [file join $build_dir [expr {$round == 1 ? "eco1.spef" : "eco_final.spef"}]]
    file copy -force $input_spef $spef_copy
    file mtime $spef_copy [clock seconds]
    write_report [list "ECO round $round on [file tail $input_odb], parasitics of [file tail $input_spef]" "" \
        {*}$slacks_before $slew_line_before "" \
        "router markers in the input: $input_markers" \
        "no setup, hold, slew or capacitance miss and no router marker: the database is passed on unchanged" \
        "run time: [elapsed]"]
    exit
}
if {$round == 2} {
    # round 1 filled every gap in every row
    remove_fillers
}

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
# change. Cloned gates are left out, because their new nets got routes that
# missed their pins (RSZ-0074).
# The setup margin covers what the whole-block route below takes back: in
# run r12 a repair to +5 ps at SS read -5.2 ps after it. The design rules
# are repaired only where a slew or capacitance miss is left, since the
# resizer estimates its new nets without their routes: on the r12 database
# its 28 buffers on 23 nets left 10 slew misses after the reroute, and the
# worst setup path, through one of them, went from -18.6 to -21.0 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -start_incremental
if {$slews_before > 0 || $caps_before > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -setup_margin 20 -skip_gate_cloning -skip_buffering
repair_timing -hold -hold_margin 6 -max_buffer_percent 5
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

lappend changed_nets {*}$input_marker_nets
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

# Every signal wire is removed, and the whole block is routed again from its
# guides, which global route kept for the untouched nets and renewed for the
# changed ones. Two narrower routes failed: on the r10 database, rerouting
# only the changed nets left 15 M2 shorts after 8 iterations against wires
# the router had not laid, and in run r18 the same route of 18 changed nets
# stopped with DRT-1231 on the scan enable pin of an untouched register next
# to a new hold buffer. A whole-block route moves the worst slack by up to
# about 20 ps either way (runs r12 and r13), which the repair's setup margin
# covers.
proc route_detailed {name iterations} {
    global report_dir build_dir round
    set drc_file [file join $report_dir eco_${round}_${name}_drc.rpt]
    set route_log [file join $build_dir logs eco_${round}_${name}_route.log]
    file mkdir [file dirname $route_log]
    file delete -force $drc_file
    tee -file $route_log [list detailed_route \
        -droute_end_iter $iterations \
        -output_drc $drc_file \
        -verbose 1]
    puts "eco: detailed route of the $name at [elapsed]"
    if {![file exists $drc_file]} {
        fail "the detailed router wrote no marker report for the $name"
    }
    return $drc_file
}

set route_line "detailed route: none, no net changed"
if {![llength $changed_nets]} {
    puts "eco: no net changed, detailed route skipped"
    set markers $input_markers
    set drc_file ""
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
    set drc_file [route_detailed whole_block 20]
    set markers [marker_count $drc_file]
    set route_line "detailed route: the whole block from its guides, $markers markers left"
}
puts "eco: $route_line"

if {![design_is_routed]} {
    fail "nets are left unrouted after the ECO"
}
# Markers left are reported and the database is still written, as after
# detailed route, so that sign-off's routing, DRC and LVS checks judge them.
set marker_line "router markers left: $markers"
if {$markers} {
    set names {}
    if {$drc_file ne "" && [file exists $drc_file]} {
        foreach net [marker_nets $drc_file] {
            lappend names [$net getName]
        }
    }
    append marker_line ", on nets [lrange $names 0 19]"
    puts "eco: $marker_line"
}
set antenna_violations [check_antennas -report_file [file join $report_dir eco_${round}_antennas.txt]]
if {$antenna_violations} {
    fail "$antenna_violations antenna violations after the ECO"
}

fill_rows

# The database is written ahead of the extraction, for the reason above.
write_outputs

extract_corners [expr {$round == 1 ? "eco1.spef" : "eco_final.spef"}]
puts "round $round, after"
set slacks_after [report_corner_slacks]
set slew_line_after "slew violations ([join $::loaded_corners /]): [slew_violations], capacitance violations: [capacitance_violations]"

set lines [list "ECO round $round on [file tail $input_odb], parasitics extracted with [file tail $rules]" ""]
lappend lines "before" {*}$slacks_before $slew_line_before "" "after" {*}$slacks_after $slew_line_after ""
lappend lines $cell_line \
    "nets rerouted: [llength $changed_nets]" \
    $route_line \
    "router markers in the input: $input_markers" \
    $marker_line \
    "antenna violations: $antenna_violations" \
    "run time: [elapsed]"
write_report $lines
report_design_area
