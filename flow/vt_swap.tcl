source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir flavours.tcl]

set start_time [clock seconds]
set input_odb [file join $build_dir 12_eco.odb]
set spef [file join $build_dir vt_swap.spef]
set step [expr {[info exists ::env(VT_STEP)] ? $::env(VT_STEP) : "swap"}]

# extraction
# extract_parasitics drops the router's patches from the database, so the
# routed database is extracted in a session of its own that writes no database.
if {$step eq "parasitics"} {
    open_corners $input_odb {SS}
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    exit
}

# setup of each sign-off mode at SS, in a session a mode, after the swap
# The swap is judged with the flow's constraints, whose paths include both
# modes' at the functional periods. This step confirms it on the modes.
set setup_margin 20.0
if {$step eq "modes"} {
    set lines {}
    foreach mode {func shift} {
        set script [file join $build_dir vt_swap_$mode.tcl]
        set channel [open $script w]
        puts $channel "source [file join $flow_dir common.tcl]"
        puts $channel "source [file join $flow_dir corners.tcl]"
        puts $channel "source [file join $flow_dir flavours.tcl]"
        puts $channel "open_corners [file join $build_dir final.odb] SS"
        puts $channel "set ::clock_tree_built 1"
        puts $channel "set sdc_file [file join $project_dir constraints $mode.sdc]"
        puts $channel "read_constraints"
        puts $channel "read_spef $spef"
        puts $channel "set lines \[report_corner_slacks\]"
        puts $channel "set channel \[open [file join $build_dir vt_swap_$mode.txt] w\]"
        puts $channel "puts \$channel \[join \$lines \\n\]"
        puts $channel "close \$channel"
        close $channel
        exec openroad -exit -no_init -threads [thread_count] $script >@ stdout 2>@ stderr
        set channel [open [file join $build_dir vt_swap_$mode.txt]]
        set text [read $channel]
        close $channel
        if {![regexp -line {^SS +setup +(-?[0-9.]+) } $text -> worst]} {
            fail "no setup line at SS in mode $mode"
        }
        lappend lines [format "mode %-5s setup at SS %6.1f ps (margin %.0f ps)" $mode $worst $setup_margin]
        if {$worst < $setup_margin} {
            fail "setup at SS in mode $mode is $worst ps, under the margin of $setup_margin ps"
        }
    }
    set report [open [file join $report_dir vt_swap_modes.txt] w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    exit
}
if {$step ne "swap"} {
    fail "VT_STEP must be parasitics, swap or modes, not $step"
}

open_corners $input_odb {SS TT FF}
read_lef -library $rvt_lef
set ::clock_tree_built 1
read_constraints
foreach corner $::loaded_corners {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set db [ord::get_db]

proc elapsed {} {
    return "[expr {[clock seconds] - $::start_time}] s"
}

# worst slack of each side at each corner, over every path group
proc corner_worst {} {
    set worst [dict create]
    foreach corner $::loaded_corners {
        foreach side {max min} {
            set slack ""
            foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
                set value [get_property $path_end slack]
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                }
            }
            if {$slack eq ""} {
                fail "no $side paths at corner $corner"
            }
            dict set worst $corner $side $slack
        }
    }
    return $worst
}

# cells of the trees keep their flavour
# Buffers, inverters, clock gates and any other combinational cell reached
# from a clock port are the tree, with the builder's dummy loads. Registers
# and SRAM clock pins end it. The timer counts a clock gate as sequential.
set tree_cells [dict create]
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
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal] || [$master getType] ne "CORE" ||
                ([$master isSequential] && ![string match ICG* [$master getName]])} {
                continue
            }
            dict set tree_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
if {[dict size $tree_cells] == 0} {
    fail "no clock tree cells found"
}

set tree_nets [dict create]
dict for {name flag} $tree_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set tree_nets [[$iterm getNet] getName] 1
        }
    }
}

# slack through a pin, in ps; a pin on no constrained path has none
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return 1e6
    }
    return $slack
}

proc sta_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            fail "the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
    }
    return $pins
}

# Pins whose paths a swap can change: the cell's own, the outputs that drive
# its inputs (their load changes), and for a register the other registers on
# its clock net, whose clock arrival moves with the clock pin's load.
proc check_pins {inst} {
    set pins [sta_pins $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set clock_net [dict exists $::tree_nets [$net getName]]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {$clock_net} {
                if {[[$other_inst getMaster] isSequential]} {
                    lappend pins {*}[sta_pins $other_inst]
                }
            } elseif {[$other isOutputSignal]} {
                lappend pins [sta::find_pin "[$other_inst getName]/[[$other getMTerm] getName]"]
            }
        }
    }
    return [lsort -unique $pins]
}
# flavour of a master name, and its twin in another flavour
proc flavour_of {name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        return $suffix
    }
    return ""
}
proc twin {master suffix} {
    regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$suffix" name
    set twin [$::db findMaster $name]
    if {$twin eq "NULL"} {
        fail "no $suffix twin of [$master getName]"
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        fail "[$master getName] and $name differ in size"
    }
    return $twin
}

proc kind_of {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return register
    }
    if {[string match hold* [$inst getName]]} {
        return hold_buffer
    }
    return logic
}

if {[sta::max_slew_violation_count] > 0} {
    fail "[file tail $input_odb] has slew violations before the swap"
}
set worst_before [corner_worst]
set hold_keep 0.0
foreach corner $::loaded_corners {
    set hold_keep [expr {max($hold_keep, [dict get $worst_before $corner min])}]
}
puts "before: [elapsed]"
dict for {corner sides} $worst_before {
    puts [format "  %s setup %.1f ps, hold %.1f ps" $corner [dict get $sides max] [dict get $sides min]]
}

# candidates, most setup slack first
# The timer names instances without the escapes that the database keeps, so
# paths find their cells through a table keyed by the bare name.
set candidates {}
set kept [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
        dict set instances [string map {\\ {}} [$inst getName]] $inst
    }
    set flavour [flavour_of [$master getName]]
    if {[$master getType] ne "CORE" || $flavour eq "" || $flavour eq "R"} {
        continue
    }
    set kind [kind_of $inst]
    if {[dict exists $tree_cells [$inst getName]]} {
        dict incr kept "tree $flavour"
        continue
    }
    set slack 1e6
    foreach pin [sta_pins $inst] {
        set slack [expr {min($slack, [pin_slack $pin max])}]
    }
    if {$slack < $setup_margin} {
        dict incr kept "$kind $flavour setup"
        continue
    }
    lappend candidates [list [$inst getName] $slack]
}
set candidates [lmap candidate [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]] {lindex $candidate 0}]
puts "candidates [llength $candidates], [elapsed]"

# Every endpoint must keep the setup margin at every corner, and no corner's
# worst hold may fall below its value before the swap. Each path under its
# limit is kept as its corner, side, slack and pins, since the timer frees
# its paths at the next search.
proc violations {} {
    set found {}
    foreach corner $::loaded_corners {
        foreach side {max min} {
            set limit [expr {$side eq "max" ? $::setup_margin : [dict get $::worst_before $corner min]}]
            foreach path_end [find_timing_paths -path_delay $side -scenes $corner \
                    -slack_max [expr {$limit - 0.001}] -group_path_count 10000 -endpoint_path_count 1] {
                set pins [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
                lappend found [list $corner $side [get_property $path_end slack] $pins]
            }
        }
    }
    return $found
}

# Pins over their Liberty slew limit at any loaded corner. A slower flavour
# drives its net with a slower edge, so a swap can break a limit that the
# path slacks do not show (run r39: three pins at SS, 352 ps against 320).
proc slew_violators {} {
    if {[sta::max_slew_violation_count] == 0} {
        return {}
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*VIOLATED*" $line] && [regexp {^\s*(\S+)\s} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        fail "the timer counts slew violations, but its report names no pin"
    }
    return [lsort -unique $pins]
}

# the cells that drive a pin's net, and those that drive their inputs
proc slew_suspects {pin} {
    set slash [string last / $pin]
    set key [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 0 || ![dict exists $::instances $key]} {
        return {}
    }
    set iterm [[dict get $::instances $key] findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    set names {}
    foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        lappend names [$inst getName]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            foreach upstream [[$input getNet] getITerms] {
                if {[$upstream isOutputSignal]} {
                    lappend names [[$upstream getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# Swapped cells that can have moved a path: those on it and, for hold, the
# other loads of its nets, whose input capacitance changed, and the
# registers on the clock nets of its ends, whose clock pins load the leaf
# buffers. A setup miss takes back the cells on the path alone where it has
# any, since a neighbour's load moves a path by far less than a cell on it.
# Where none of these was swapped, the drivers of the other inputs of the
# path's cells are taken: in run r51 a path at +20.0 ps fell to +19.81 ps at
# SS with no swapped cell on it, among its nets' loads or on its registers'
# clock nets.
proc suspects {pins side} {
    set names {}
    foreach name $pins {
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set key [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]
        if {![dict exists $::instances $key]} {
            continue
        }
        set inst [dict get $::instances $key]
        lappend names [$inst getName]
        if {$side eq "max"} {
            continue
        }
        if {$side eq "inputs"} {
            # the drivers of every input of a cell on the path: the timer
            # keeps the slowest edge at a pin over all its arcs, so a slower
            # side input slows the path's edge after the cell
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach other [[$input getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend names [[$other getInst] getName]
                    }
                }
            }
            continue
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set clock_net [dict exists $::tree_nets [$net getName]]
        if {[$iterm isOutputSignal] || $clock_net || [[$inst getMaster] isSequential]} {
            foreach clock_iterm [$inst getITerms] {
                set clock [$clock_iterm getNet]
                if {$clock ne "NULL" && [dict exists $::tree_nets [$clock getName]]} {
                    foreach other [$clock getITerms] {
                        lappend names [[$other getInst] getName]
                    }
                }
            }
            foreach other [$net getITerms] {
                lappend names [[$other getInst] getName]
            }
        }
    }
    return [lsort -unique $names]
}

# The swaps of the latest batch or pass are taken back first, so that a
# miss does not undo earlier swaps that it does not need to.
proc culprits {pins side} {
    foreach reach [expr {$side eq "max" ? "max min inputs" : "min inputs"}] {
        set names [suspects $pins $reach]
        foreach scope {latest any} {
            set found {}
            foreach name $names {
                if {[dict exists $::original $name] && ($scope eq "any" || [dict exists $::latest $name])} {
                    lappend found $name
                }
            }
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

# take back swaps until every endpoint is within its limits
proc settle {label} {
    for {set round 1} {$round <= 20} {incr round} {
        set found [violations]
        set slews [slew_violators]
        if {![llength $found] && ![llength $slews]} {
            return
        }
        set undo {}
        set counts [dict create]
        foreach violation $found {
            lassign $violation corner side slack pins
            dict incr counts "$corner [expr {$side eq "max" ? "setup" : "hold"}]"
            lappend undo {*}[culprits $pins $side]
        }
        foreach pin $slews {
            dict incr counts slew
            foreach name [slew_suspects $pin] {
                if {[dict exists $::original $name]} {
                    lappend undo $name
                }
            }
        }
        set undo [lsort -unique $undo]
        if {![llength $undo]} {
            foreach violation [lrange $found 0 9] {
                lassign $violation corner side slack pins
                puts [format "  %s %s %.2f ps: %s" $corner $side $slack [join $pins " "]]
            }
            fail "$label: [llength $found] endpoints and [llength $slews] slews over their limits with no swapped cell near them"
        }
        foreach name $undo {
            [$::block findInst $name] swapMaster [dict get $::original $name]
            dict unset ::original $name
            dict incr ::taken_back $name
            incr ::undo_count
            if {$::single} {
                dict set ::settled_out $name 1
            }
        }
        puts "$label, check $round: endpoints under their limits ([join [lmap {key count} $counts {string cat $key " " $count}] {, }]), [llength $undo] swaps taken back"
    }
    fail "$label: endpoints still under their limits after 20 rounds"
}

proc swap {name suffix} {
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    if {![dict exists $::original $name]} {
        dict set ::original $name $master
    }
    $inst swapMaster [twin $master $suffix]
}

# The bulk goes in batches: each cell straight to RVT, most slack first,
# then the SLVT cells that could not take RVT to LVT.
set original [dict create]
set latest [dict create]
set taken_back [dict create]
set undo_count 0
set settled_out [dict create]
set single 0
set batch 4000
foreach suffix {R L} {
    set names {}
    foreach name $candidates {
        set flavour [flavour_of [[[$block findInst $name] getMaster] getName]]
        if {($suffix eq "R" && $flavour ne "R" && ![dict exists $taken_back $name]) ||
            ($suffix eq "L" && $flavour eq "SL")} {
            lappend names $name
        }
    }
    for {set first 0} {$first < [llength $names]} {incr first $batch} {
        set latest [dict create]
        foreach name [lrange $names $first [expr {$first + $batch - 1}]] {
            swap $name $suffix
            dict set latest $name 1
        }
        settle "to $suffix, batch from $first"
    }
    puts "batches to $suffix: [llength $names] cells, [elapsed]"
}

# Then one cell at a time, until no cell qualifies. A swap stands when every
# pin whose paths it can change keeps the setup margin, and keeps its hold
# slack or at least the worst hold of any corner before the swap. Slew limits
# are checked once a pass, since the timer's count takes half a second. A
# cell whose single swap the check after its pass took back is not tried
# again. Swaps
# only take setup slack away, so a cell that missed setup can qualify in a
# later pass only once swaps have been taken back; one that missed hold is
# tried again, since slower cells ahead of it may have raised its hold.
proc try_swap {name suffix} {
    set inst [$::block findInst $name]
    set old [$inst getMaster]
    set pins [check_pins $inst]
    set holds [lmap pin $pins {pin_slack $pin min}]
    $inst swapMaster [twin $old $suffix]
    foreach pin $pins hold $holds {
        if {[pin_slack $pin max] < $::setup_margin} {
            $inst swapMaster $old
            return 0
        }
        if {[pin_slack $pin min] < min($hold, $::hold_keep)} {
            $inst swapMaster $old
            dict set ::hold_failed $name 1
            return 0
        }
    }
    if {![dict exists $::original $name]} {
        dict set ::original $name $old
    }
    dict set ::latest $name 1
    return 1
}
set single 1
set pass 0
set retry_all 1
set hold_failed [dict create]
while {1} {
    incr pass
    set changed 0
    set tried 0
    set latest [dict create]
    set retry_hold $hold_failed
    set hold_failed [dict create]
    foreach name $candidates {
        set flavour [flavour_of [[[$block findInst $name] getMaster] getName]]
        if {$flavour eq "R" || [dict exists $settled_out $name] ||
            (!$retry_all && ![dict exists $retry_hold $name])} {
            continue
        }
        if {[try_swap $name R] || ($flavour eq "SL" && [try_swap $name L])} {
            incr changed
        }
        if {[incr tried] % 2000 == 0} {
            puts "single pass $pass: $tried cells tried, $changed swapped, [elapsed]"
        }
    }
    set before_settle $undo_count
    settle "single pass $pass"
    set retry_all [expr {$undo_count > $before_settle}]
    puts "single pass $pass: $changed swaps, [elapsed]"
    if {$changed == 0} {
        break
    }
}
if {[llength [violations]] || [sta::max_slew_violation_count] > 0} {
    fail "endpoints or slews over their limits after the last pass"
}
set worst_after [corner_worst]

# swap list, kept cells and the summary
set pairs [dict create]
set by_kind [dict create]
set channel [open [file join $report_dir vt_swap.tsv] w]
puts $channel [join {instance kind from to} \t]
foreach name [lsort [dict keys $original]] {
    set inst [$block findInst $name]
    set from [[dict get $original $name] getName]
    set to [[$inst getMaster] getName]
    if {$from eq $to} {
        continue
    }
    set kind [kind_of $inst]
    puts $channel [join [list $name $kind $from $to] \t]
    dict incr pairs "[flavour_of $from] to [flavour_of $to]"
    dict incr by_kind $kind
}
close $channel
foreach name $candidates {
    set inst [$block findInst $name]
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour ne "R"} {
        dict incr kept "[kind_of $inst] $flavour limits"
    }
}
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        dict incr flavours [flavour_of [$master getName]]
    }
}

set lines [list "threshold-voltage swap on [file tail $input_odb], parasitics of [file tail $spef]" \
    "setup margin $setup_margin ps at every corner; hold kept at each pin, or at least $hold_keep ps" ""]
lappend lines [format "%-7s %12s %12s %12s %12s" corner "setup before" "setup after" "hold before" "hold after"]
foreach corner $::loaded_corners {
    lappend lines [format "%-7s %12.1f %12.1f %12.1f %12.1f" $corner \
        [dict get $worst_before $corner max] [dict get $worst_after $corner max] \
        [dict get $worst_before $corner min] [dict get $worst_after $corner min]]
}
lappend lines "" "swaps by flavour"
dict for {pair count} $pairs {
    lappend lines [format "  %-10s %6d" $pair $count]
}
lappend lines "swaps by kind"
dict for {kind count} $by_kind {
    lappend lines [format "  %-12s %6d" $kind $count]
}
lappend lines "cells that keep a faster flavour, by kind, flavour and reason"
foreach key [lsort [dict keys $kept]] {
    lappend lines [format "  %-28s %6d" $key [dict get $kept $key]]
}
lappend lines "cells whose swap was taken back at least once: [dict size $taken_back]" "standard cells by flavour after the swap"
foreach flavour [lsort [dict keys $flavours]] {
    lappend lines [format "  %-3s %6d" [expr {$flavour eq "" ? "-" : $flavour}] [dict get $flavours $flavour]]
}
lappend lines "passes: $pass" "run time: [elapsed]"
set report [open [file join $report_dir vt_swap.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_database final.odb
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
