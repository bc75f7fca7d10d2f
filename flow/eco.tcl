source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

set start_time [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start_time}] s"
}

# The stage runs in two rounds, each in a session of its own. Each round
# repairs and reroutes the nets it changed only where its input has setup
# or hold inside the repair's margin, a slew or capacitance miss or a router
# marker, and passes the database on unchanged otherwise. In run r12 one
# round ended 5.2 ps short at SS.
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
        set output 12_eco
    }
    default {
        fail "ECO_ROUND must be 1 or 2, not $round"
    }
}
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
set preroute_odb [file join $build_dir eco${round}_preroute.odb]
set state_file [file join $build_dir eco${round}_state.tcl]

if {$step eq "route"} {
    open_corners $preroute_odb
} else {
    open_corners $input_odb
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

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
if {$step eq "parasitics"} {
    if {$round != 1} {
        fail "ECO_STEP=parasitics belongs to round 1"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $input_spef
    exit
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
            # split on white space alone: as a Tcl list the line would lose
            # the backslashes of escaped brackets
            foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[string match "net:*" $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        }
    }
    close $channel
    set nets {}
    # The report writes a bus bit as the database names it, with its
    # brackets escaped (lane_value\[191\] in run r51); a name that the
    # database does not know stops the stage rather than drop the net.
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [$::block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            fail "net $name of a router marker is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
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

proc write_outputs {} {
    global output build_dir
    save_database $output.odb
    if {$output eq "12_eco"} {
        write_def [file join $build_dir 12_eco.def]
        write_verilog [file join $build_dir 12_eco.v]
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

# Worst path of every endpoint at each loaded corner, setup and hold, with
# its slack, startpoint and pins. Pins carry the timer's names, without the
# database's escapes.
proc endpoint_paths {} {
    set paths [dict create]
    foreach corner $::loaded_corners {
        foreach side {max min} {
            set table [dict create]
            foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
                set endpoint [get_full_name [get_property $path_end endpoint]]
                set slack [get_property $path_end slack]
                if {[dict exists $table $endpoint] && [lindex [dict get $table $endpoint] 0] <= $slack} {
                    continue
                }
                set pins {}
                foreach point [get_property $path_end points] {
                    lappend pins [get_full_name [get_property $point pin]]
                }
                dict set table $endpoint [list $slack [get_full_name [get_property $path_end startpoint]] $pins]
            }
            if {![dict size $table]} {
                fail "no $side paths at corner $corner"
            }
            dict set paths $corner $side $table
        }
    }
    return $paths
}

proc worst_path_line {paths corner side} {
    set worst ""
    dict for {endpoint record} [dict get $paths $corner $side] {
        if {$worst eq "" || [lindex $record 0] < [lindex $worst 1]} {
            set worst [list $endpoint {*}[lrange $record 0 1]]
        }
    }
    lassign $worst endpoint slack startpoint
    return [format "%-3s %-5s %8.1f ps  %s  from %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack $endpoint $startpoint]
}

# Held wires stay put only through iteration 22. The near-marker rip-up of
# iteration 23 takes fixed nets as well.
set route_iterations 20

# Only the changed nets lose their wires, and every other wire stays as
# routed. Where the router stops on DRT-1231 (a pin without an access point,
# seen in run r18 on the scan enable of an untouched register next to a new
# hold buffer), the nets at the pins it names are unrouted as well, and where
# markers are left (15 M2 shorts against the kept wiring on the r10
# database), the nets at the markers.
proc route_detailed {name iterations} {
    global report_dir build_dir round
    set drc_file [file join $report_dir eco_${round}_${name}_drc.rpt]
    set route_log [file join $build_dir logs eco_${round}_${name}_route.log]
    file mkdir [file dirname $route_log]
    file delete -force $drc_file
    set start [clock seconds]
    set status [catch {
        tee -file $route_log [list detailed_route \
            -droute_end_iter $iterations \
            -output_drc $drc_file \
            -verbose 1]
    } message]
    set seconds [expr {[clock seconds] - $start}]
    puts "eco: detailed route $name ended at [elapsed]"
    return [list $status $message $drc_file $route_log $seconds]
}

# pins named by DRT-1231 in the error message or the route log
proc access_point_pins {message route_log} {
    set text $message
    if {[file exists $route_log]} {
        set channel [open $route_log]
        append text \n [read $channel]
        close $channel
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\]?\s+Pin\s+(\S+)\s+does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc pin_net {pin} {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
    }
    if {$inst eq "NULL"} {
        fail "DRT-1231 names $pin, whose cell is not in the database"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "DRT-1231 names $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        fail "DRT-1231 names $pin on supply net [$net getName]"
    }
    return $net
}

# encoded wire of every signal net, to find the nets that the router changed
# beyond those unrouted for it
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        set code {}
        if {$wire ne "NULL"} {
            set length [$wire length]
            for {set i 0} {$i < $length} {incr i} {
                lappend code [$wire getOpcode $i] [$wire getData $i]
            }
        }
        dict set signatures [$net getName] $code
    }
    return $signatures
}

# The wire is encoded again, shape for shape, with every path of the given
# type. The operands of a patch rectangle are read from the wire itself,
# because the decoder returns them only through arguments that Tcl cannot
# pass.
proc set_wire_type {net type} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                set layer [$decoder getLayer]
                set rule ""
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                lappend steps [list path $layer $rule]
            } \
            $odb::dbWireDecoder_POINT {
                lappend steps [list point {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend steps [list via [$decoder getVia]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                set offsets {}
                for {set i 0} {$i < 4} {incr i} {
                    lappend offsets [$wire getData [expr {$index + $i}]]
                }
                lappend steps [list rect {*}$offsets]
            } \
            default {
                fail "wire of [$net getName] has decoder opcode $opcode, which is not written again"
            }
    }

    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach step $steps {
        set arguments [lrange $step 1 end]
        switch -- [lindex $step 0] {
            path {
                lassign $arguments layer rule
                if {$rule eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            point {
                $encoder addPoint {*}$arguments
            }
            via {
                $encoder addVia {*}$arguments
            }
            tech_via {
                $encoder addTechVia {*}$arguments
            }
            rect {
                $encoder addRect {*}$arguments
            }
        }
    }
    $encoder end
}

# A path is untouched when no pin on it belongs to an added, resized, moved
# or removed cell, or to a net that lost its wires or was rewired by the
# router. Only the data path is seen, from the launching register's output,
# and neither clock path.
proc path_touched {pins} {
    foreach pin $pins {
        if {[dict exists $::touched_pins $pin]} {
            return 1
        }
        set slash [string last / $pin]
        if {$slash > 0 && [dict exists $::touched_cells [string range $pin 0 [expr {$slash - 1}]]]} {
            return 1
        }
    }
    return 0
}

# checks, fill, outputs, extraction and the report, after the last route
proc finish_round {} {
    global block round report_dir input_odb rules rerouted router_changed touched_names \
        paths_before slacks_before slew_line_before cell_line input_markers markers route_lines
    if {![design_is_routed]} {
        fail "nets are left unrouted after the ECO"
    }
    if {$markers} {
        fail "$markers router markers left after the ECO"
    }
    set antenna_violations [check_antennas -report_file [file join $report_dir eco_${round}_antennas.txt]]
    if {$antenna_violations} {
        fail "$antenna_violations antenna violations after the ECO"
    }

    set net_file [file join $report_dir eco_${round}_nets.txt]
    set channel [open $net_file w]
    dict for {name reason} $rerouted {
        puts $channel "$name\t$reason"
    }
    close $channel

    fill_rows

    # The database is written ahead of the extraction, for the reason above.
    write_outputs

    extract_corners [expr {$round == 1 ? "eco1.spef" : "eco_final.spef"}]
    puts "round $round, after"
    set slacks_after [report_corner_slacks]
    set slew_line_after "slew violations ([join $::loaded_corners /]): [slew_violations], capacitance violations: [capacitance_violations]"
    set paths_after [endpoint_paths]

    set ::touched_cells [dict create]
    foreach name $touched_names {
        dict set ::touched_cells [string map {\\ {}} $name] 1
    }
    set ::touched_pins [dict create]
    foreach name [concat [dict keys $rerouted] $router_changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set ::touched_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
        }
        foreach bterm [$net getBTerms] {
            dict set ::touched_pins [string map {\\ {}} [$bterm getName]] 1
        }
    }

    set path_lines [list "worst paths before" \
        [worst_path_line $paths_before SS max] \
        [worst_path_line $paths_before SS min] \
        [worst_path_line $paths_before FF min] \
        "worst paths after" \
        [worst_path_line $paths_after SS max] \
        [worst_path_line $paths_after SS min] \
        [worst_path_line $paths_after FF min] \
        "" "slack moves on untouched paths (after minus before)"]
    foreach corner $::loaded_corners {
        foreach side {max min} {
            set after_table [dict get $paths_after $corner $side]
            set compared 0
            set skipped 0
            set rise {0.0 none}
            set fall {0.0 none}
            dict for {endpoint record} [dict get $paths_before $corner $side] {
                if {![dict exists $after_table $endpoint]} {
                    incr skipped
                    continue
                }
                set after [dict get $after_table $endpoint]
                if {[path_touched [lindex $record 2]] || [path_touched [lindex $after 2]]} {
                    incr skipped
                    continue
                }
                incr compared
                set move [expr {[lindex $after 0] - [lindex $record 0]}]
                if {$move > [lindex $rise 0]} {
                    set rise [list $move $endpoint]
                }
                if {$move < [lindex $fall 0]} {
                    set fall [list $move $endpoint]
                }
            }
            lappend path_lines [format "%-3s %-5s %6d untouched, %4d touched; largest increase %+.2f ps at %s; largest decrease %+.2f ps at %s" \
                $corner [expr {$side eq "max" ? "setup" : "hold"}] $compared $skipped \
                [lindex $rise 0] [lindex $rise 1] [lindex $fall 0] [lindex $fall 1]]
        }
    }

    set lines [list "ECO round $round on [file tail $input_odb], parasitics extracted with [file tail $rules]" ""]
    lappend lines "before" {*}$slacks_before $slew_line_before "" "after" {*}$slacks_after $slew_line_after ""
    lappend lines {*}$path_lines ""
    lappend lines $cell_line \
        "router markers in the input: $input_markers" \
        "nets rerouted: [dict size $rerouted], listed in [file tail $net_file]" \
        {*}$route_lines \
        "router markers left: $markers" \
        "antenna violations: $antenna_violations" \
        "run time of the round: [expr {[clock seconds] - $::round_start}] s"
    write_report $lines
    report_design_area
}

# A failed detailed_route leaves the router's state behind in the session:
# on the release 1.1 database the next call started with the 23 markers of
# the aborted one and never worked on them. Every attempt therefore reads
# the database written before the first one, in a session of its own.
if {$step eq "route"} {
    source $state_file
    set attempt $::env(ECO_ATTEMPT)
    set extra_nets {}
    dict for {name reason} $rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "net $name to reroute is not in [file tail $preroute_odb]"
        }
        lappend extra_nets $net
    }
    destroy_wires $extra_nets
    set signatures_before [wire_signatures]

    # Every other wire is held as FIXED for the route, because the router
    # never rips up a fixed wire and writes it back untouched. In run r29 it
    # moved wires of 389 other nets while clearing markers. Special nets do
    # not serve, since the router ignores their regular wires and destroys
    # them when it writes the database back.
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
            set_wire_type $net FIXED
            lappend held $net
        }
    }
    puts "eco: [llength $held] wires held at [elapsed]"

    set_routing_layers -signal M2-M7 -clock M4-M7
    lassign [route_detailed attempt$attempt $route_iterations] status message drc_file route_log seconds
    set result_file [file join $build_dir eco${round}_attempt$attempt.result]
    if {$status} {
        set pins [access_point_pins $message $route_log]
        if {![llength $pins]} {
            fail "detailed route attempt $attempt stopped: $message"
        }
        set names {}
        foreach pin $pins {
            lappend names [[pin_net $pin] getName]
        }
        set channel [open $result_file w]
        puts $channel [list access $seconds $pins $names]
        close $channel
        exit
    }
    if {![file exists $drc_file]} {
        fail "the detailed router wrote no marker report in attempt $attempt"
    }
    set markers [marker_count $drc_file]
    if {$markers} {
        set names {}
        foreach net [marker_nets $drc_file] {
            lappend names [$net getName]
        }
        set channel [open $result_file w]
        puts $channel [list markers $seconds $markers $names]
        close $channel
        exit
    }
    lappend route_lines "attempt $attempt: $seconds s, no marker left"
    incr route_seconds $seconds
    lappend route_lines "detailed route in total: $route_seconds s in $attempt attempts"

    foreach net $held {
        set_wire_type $net ROUTED
    }
    lappend route_lines "wires held as fixed during the route: [llength $held]"

    # nets whose wiring the router changed without being asked
    set router_changed {}
    dict for {name signature} [wire_signatures] {
        if {![dict exists $rerouted $name] && [dict get $signatures_before $name] ne $signature} {
            lappend router_changed $name
        }
    }
    lappend route_lines "other nets whose wires the router changed: [llength $router_changed] [lrange $router_changed 0 9]"
    puts "eco: [join $route_lines "\neco: "]"

    finish_round
    set channel [open $result_file w]
    puts $channel [list routed $seconds]
    close $channel
    exit
}

if {![design_is_routed]} {
    fail "[file tail $input_odb] has unrouted nets"
}
if {![file exists $input_spef] || [file mtime $input_spef] < [file mtime $input_odb]} {
    fail "$input_spef is missing or older than [file tail $input_odb]"
}
foreach corner $::loaded_corners {
    read_spef -corner $corner $input_spef
}
set round_start $start_time

puts "round $round, before repair"
set slacks_before [report_corner_slacks]
set slews_before [slew_violations]
set caps_before [capacitance_violations]
set slew_line_before "slew violations ([join $::loaded_corners /]): $slews_before, capacitance violations: $caps_before"
puts $slew_line_before
# A round also repairs where setup or hold is inside the margin that its
# repair keeps, so that the margin of the release before is not given up:
# run r33's route ended at +12.1 ps of setup at SS, against +21.2 ps in
# release 1.1.
set setup_margin 20
set hold_margin 6
set failing 0
foreach line [lrange $slacks_before 1 end] {
    lassign $line corner check worst
    if {$worst < ($check eq "setup" ? $setup_margin : $hold_margin)} {
        set failing 1
    }
}
if {$slews_before > 0 || $caps_before > 0} {
    set failing 1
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
        "setup and hold outside the margins ($setup_margin and $hold_margin ps), no slew or capacitance miss and no router marker: the database is passed on unchanged" \
        "run time: [elapsed]"]
    exit
}
if {$round == 2} {
    # round 1 filled every gap in every row
    remove_fillers
}

set paths_before [endpoint_paths]
puts "eco: worst paths of [dict size [dict get $paths_before SS max]] endpoints recorded at [elapsed]"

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
# The setup margin covers what the reroute takes back: in run r12 a repair
# to +5 ps at SS read -5.2 ps after a route of the whole block. The design rules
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
# Buffer removal is left out as well: on run r51's routed database the
# resizer's trial removal of a placement buffer stopped setup repair with
# RSZ-0074 on the buffer's output net (a route to 1 of its 22 sinks), while
# the same session without it estimated every net and repaired to +20.2 ps at
# SS by sizing 12 cells and swapping the pins of 2. A removal would also merge
# two routed nets and reroute all their sinks.
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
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
set touched_names {}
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
        lappend touched_names $name
        lappend changed_names {*}$nets_before
        lassign $location x_before y_before
        lassign [$inst getLocation] x_after y_after
        set move [expr {abs($x_after - $x_before) + abs($y_after - $y_before)}]
        if {$move > 0} {
            incr moved
            set worst_move [expr {max($worst_move, $move)}]
        }
    } else {
        lappend touched_names $name
    }
    lappend changed_names {*}$nets
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
        lappend changed_names {*}[lindex $record 2]
        lappend touched_names $name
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


# nets unrouted by this round, with the reason for each
set rerouted [dict create]
foreach net $changed_nets {
    dict set rerouted [$net getName] [expr {$net in $input_marker_nets ? "input marker" : "changed"}]
}
set route_lines {}
set route_seconds 0
set router_changed {}
set markers $input_markers
if {![llength $changed_nets]} {
    lappend route_lines "detailed route: none, no net changed"
    finish_round
    exit
}

# the state that each route session reads with the database
proc write_state {} {
    set channel [open $::state_file w]
    foreach name {input_odb rerouted route_lines route_seconds touched_names paths_before
            slacks_before slew_line_before cell_line input_markers round_start} {
        puts $channel [list set $name [set ::$name]]
    }
    close $channel
}
save_database [file tail $preroute_odb]

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set access_limit 4
set marker_limit 3
set access_failures 0
set marker_reroutes 0
set attempt 0
while {1} {
    incr attempt
    write_state
    set result_file [file join $build_dir eco${round}_attempt$attempt.result]
    file delete -force $result_file
    set ::env(ECO_STEP) route
    set ::env(ECO_ATTEMPT) $attempt
    if {[catch {exec [info nameofexecutable] -exit -no_init -threads $threads [info script] >@ stdout 2>@ stderr} message]} {
        fail "route session of attempt $attempt failed: $message"
    }
    if {![file exists $result_file]} {
        fail "route session of attempt $attempt left no result"
    }
    set channel [open $result_file]
    set result [read $channel]
    close $channel
    set seconds [lindex $result 1]
    incr route_seconds $seconds
    switch -- [lindex $result 0] {
        routed {
            puts "eco: round $round routed in $attempt attempts at [elapsed]"
            exit
        }
        access {
            lassign $result kind seconds pins names
            lappend route_lines "attempt $attempt: $seconds s, stopped with DRT-1231 on [join $pins {, }]"
            incr access_failures
            if {$access_failures >= $access_limit} {
                fail "detailed route stopped with DRT-1231 in $access_failures attempts, last on [join $pins {, }]"
            }
            foreach name $names {
                if {![dict exists $rerouted $name]} {
                    dict set rerouted $name "DRT-1231 in attempt $attempt"
                }
            }
        }
        markers {
            lassign $result kind seconds count names
            lappend route_lines "attempt $attempt: $seconds s, $count markers left"
            incr marker_reroutes
            if {$marker_reroutes > $marker_limit || ![llength $names]} {
                fail "$count router markers left after attempt $attempt, on nets [lrange $names 0 19]"
            }
            foreach name $names {
                if {![dict exists $rerouted $name]} {
                    dict set rerouted $name "marker in attempt $attempt"
                }
            }
        }
        default {
            fail "route session of attempt $attempt gave $result"
        }
    }
}
