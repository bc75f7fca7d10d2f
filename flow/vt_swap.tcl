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
set clock_nets [dict create]
foreach clock {core_clk fab_clk} {
    set queue [list [$block findNet $clock]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
            continue
        }
        dict set clock_nets [$net getName] 1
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

proc by_name {pins} {
    set named [lsort -unique -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}]]
    return [lmap item $named {lindex $item 1}]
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
    return [by_name $pins]
}

# Signal pins whose slew a swap can change: every pin on the cell's nets,
# since the cell drives them or loads their drivers with its input pins.
proc slew_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [dict exists $::clock_nets [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set pin [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            if {[dict exists $::slew_allowed $pin]} {
                lappend pins $pin
            }
        }
    }
    return [by_name $pins]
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

# slew margin at SS
# The timer's report gives each signal pin's Liberty limit but takes 10 to
# 20 s, so it is read once here and once at the end. A pin already over the
# bar before the swap may keep its slew but must not exceed it.
set slew_margin 0.9
set slew_scenes [list [sta::find_scene SS]]
proc signal_slew_limits {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 100000000 -scenes SS -no_line_splits -digits 3
    set text [sta::redirect_string_end]
    set clock_pins [dict create]
    dict for {name flag} $::clock_nets {
        foreach iterm [[$::block findNet $name] getITerms] {
            dict set clock_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
    set limits [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ } $line -> name limit]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            fail "the timer's slew report names a pin $name that it cannot find"
        }
        if {![dict exists $clock_pins $pin]} {
            dict set limits $pin $limit
        }
    }
    if {![dict size $limits]} {
        fail "the timer's slew report gives no signal pin"
    }
    return $limits
}

proc pin_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        set slew [expr {max($slew, [$vertex slew_scenes_string rise_fall $::slew_scenes max 0 3])}]
    }
    return $slew
}

# worst signal slew at SS as pin, slew and limit, and every pin over the bar
proc slew_sweep {} {
    set worst [list "" 0.0 0.0]
    set over [dict create]
    set iterator [sta::vertex_iterator]
    while {[$iterator has_next]} {
        set vertex [$iterator next]
        set pin [$vertex pin]
        if {![dict exists $::slew_limits $pin]} {
            continue
        }
        set slew [$vertex slew_scenes_string rise_fall $::slew_scenes max 0 3]
        set limit [dict get $::slew_limits $pin]
        if {$slew > [lindex $worst 1]} {
            set worst [list $pin $slew $limit]
        }
        if {$slew > $::slew_margin * $limit && (![dict exists $over $pin] || $slew > [dict get $over $pin])} {
            dict set over $pin $slew
        }
    }
    $iterator finish
    return [list $worst $over]
}

proc allow_slews {} {
    set ::slew_allowed [dict map {pin limit} $::slew_limits {expr {$::slew_margin * $limit}}]
    dict for {pin slew} $::slews_over_before {
        dict set ::slew_allowed $pin $slew
    }
}

proc margin_violators {} {
    set pins {}
    dict for {pin slew} [lindex [slew_sweep] 1] {
        if {$slew > [dict get $::slew_allowed $pin]} {
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort $pins]
}

set slew_limits [signal_slew_limits]
lassign [slew_sweep] worst_slew_before slews_over_before
allow_slews
lassign $worst_slew_before pin slew limit
puts [format "  worst signal slew at SS %.1f ps at %s (limit %.0f ps), %d pins over %.0f%% of their limit, %s" \
    $slew [get_full_name $pin] $limit [dict size $slews_over_before] [expr {100 * $slew_margin}] [elapsed]]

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

# Swapped cells that can have raised a pin's slew, nearest first: the
# drivers of its net, the drivers of their inputs, then the net's loads,
# whose input capacitance changed.
proc slew_culprits {pin} {
    set slash [string last / $pin]
    set key [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 0 || ![dict exists $::instances $key]} {
        return {}
    }
    set iterm [[dict get $::instances $key] findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    set drivers {}
    set upstream {}
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {![$other isOutputSignal]} {
            lappend loads [$inst getName]
            continue
        }
        lappend drivers [$inst getName]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            foreach other_driver [[$input getNet] getITerms] {
                if {[$other_driver isOutputSignal]} {
                    lappend upstream [[$other_driver getInst] getName]
                }
            }
        }
    }
    foreach names [list $drivers $upstream $loads] {
        set found {}
        foreach name [lsort -unique $names] {
            if {[dict exists $::original $name]} {
                lappend found $name
            }
        }
        if {[llength $found]} {
            return $found
        }
    }
    # Then further up the fanin, level by level: a slower edge passes through
    # the cells after a swapped one, and a register's output edge follows
    # its clock pin's, which the other registers on its clock net load (run
    # r51: 18 pins over the bar after a batch, none with a swapped cell
    # within two levels).
    set level [lsort -unique $drivers]
    set seen [dict create]
    for {set depth 1} {$depth <= 8 && [llength $level]} {incr depth} {
        set next {}
        set candidates {}
        foreach name $level {
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            foreach input [$inst getITerms] {
                set net [$input getNet]
                if {$net eq "NULL" || [$input isOutputSignal]} {
                    continue
                }
                if {[dict exists $::tree_nets [$net getName]]} {
                    foreach other [$net getITerms] {
                        lappend candidates [[$other getInst] getName]
                    }
                    continue
                }
                if {![$input isInputSignal]} {
                    continue
                }
                foreach other_driver [$net getITerms] {
                    if {[$other_driver isOutputSignal]} {
                        lappend next [[$other_driver getInst] getName]
                    }
                }
            }
        }
        set found {}
        foreach name [lsort -unique [concat $next $candidates]] {
            if {[dict exists $::original $name]} {
                lappend found $name
            }
        }
        if {[llength $found]} {
            return $found
        }
        set level [lsort -unique $next]
    }
    return {}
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
        set slews [lsort -unique [concat [slew_violators] [margin_violators]]]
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
            lappend undo {*}[slew_culprits $pin]
        }
        set undo [lsort -unique $undo]
        if {![llength $undo]} {
            foreach violation [lrange $found 0 9] {
                lassign $violation corner side slack pins
                puts [format "  %s %s %.2f ps: %s" $corner $side $slack [join $pins " "]]
            }
            foreach pin [lrange $slews 0 9] {
                puts "  slew over its bar: $pin"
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

# Then one cell at a time, until no cell qualifies. A swap stands when no
# signal pin on the cell's nets rises over its slew bar, and every pin whose
# paths it can change keeps the setup margin and keeps its hold slack or at
# least the worst hold of any corner before the swap. Pins further away are
# checked after each pass. A cell whose single swap that check took back is
# not tried again.
proc try_swap {name suffix} {
    set inst [$::block findInst $name]
    set old [$inst getMaster]
    set pins [check_pins $inst]
    set loads [slew_pins $inst]
    set holds [lmap pin $pins {pin_slack $pin min}]
    set slews [lmap pin $loads {pin_slew $pin}]
    $inst swapMaster [twin $old $suffix]
    set miss {}
    foreach pin $loads slew $slews {
        set after [pin_slew $pin]
        if {$after > $slew && $after > [dict get $::slew_allowed $pin]} {
            set miss [list slew $pin $slew $after]
            break
        }
    }
    if {![llength $miss]} {
        foreach pin $pins hold $holds {
            set after [pin_slack $pin max]
            if {$after < $::setup_margin} {
                set miss [list max $pin "" $after]
                break
            }
            set after [pin_slack $pin min]
            if {$after < min($hold, $::hold_keep)} {
                set miss [list min $pin $hold $after]
                break
            }
        }
    }
    if {[llength $miss]} {
        $inst swapMaster $old
        if {[lindex $miss 0] eq "max"} {
            lset miss 2 [pin_slack [lindex $miss 1] max]
        }
        dict set ::misses $name $suffix $miss
        return 0
    }
    if {![dict exists $::original $name]} {
        dict set ::original $name $old
    }
    dict set ::latest $name 1
    return 1
}

# a miss that would now pass
proc miss_cleared {miss} {
    lassign $miss side pin before after
    switch $side {
        slew {
            return [expr {[pin_slew $pin] + $after - $before <= [dict get $::slew_allowed $pin]}]
        }
        max {
            return [expr {[pin_slack $pin max] + $after - $before >= $::setup_margin}]
        }
        min {
            set hold [pin_slack $pin min]
            return [expr {$hold + $after - $before >= min($hold, $::hold_keep)}]
        }
    }
}

# A later pass tries a cell again only where its last miss, shifted by the
# swap's own effect there, would now pass. Only take-backs and the pass's own
# swaps move a pin's slack or slew, so a full retry is mostly wasted (r47: 23
# swaps in 1,048 s).
set single 1
set pass 0
set misses [dict create]
while {1} {
    incr pass
    set changed 0
    set tried 0
    set next_report 2000
    set latest [dict create]
    foreach name $candidates {
        set flavour [flavour_of [[[$block findInst $name] getMaster] getName]]
        if {$flavour eq "R" || [dict exists $settled_out $name]} {
            continue
        }
        foreach suffix [expr {$flavour eq "SL" ? {R L} : {R}}] {
            if {$pass > 1 && (![dict exists $misses $name $suffix] ||
                              ![miss_cleared [dict get $misses $name $suffix]])} {
                continue
            }
            incr tried
            if {[try_swap $name $suffix]} {
                incr changed
                break
            }
        }
        if {$tried >= $next_report} {
            puts "single pass $pass: $tried swaps tried, $changed made, [elapsed]"
            incr next_report 2000
        }
    }
    settle "single pass $pass"
    puts "single pass $pass: $tried swaps tried, $changed made, [elapsed]"
    if {$changed == 0} {
        break
    }
}
if {[llength [violations]] || [sta::max_slew_violation_count] > 0} {
    fail "endpoints or slews over their limits after the last pass"
}
set worst_after [corner_worst]

# slew margin again, with the limits of the swapped masters
set slew_limits [signal_slew_limits]
allow_slews
lassign [slew_sweep] worst_slew_after slews_over_after
dict for {pin slew} $slews_over_after {
    if {$slew > [dict get $slew_allowed $pin]} {
        fail "[get_full_name $pin] is at $slew ps after the last pass, over its slew margin"
    }
}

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
    if {$flavour eq "R"} {
        continue
    }
    if {[dict exists $settled_out $name]} {
        set reason "taken back"
    } elseif {[dict exists $misses $name R]} {
        set reason [dict get {max setup min hold slew slew} [lindex [dict get $misses $name R] 0]]
    } else {
        set reason limits
    }
    dict incr kept "[kind_of $inst] $flavour $reason"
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
lappend lines "" "signal slew at SS, margin [expr {round(100 * $slew_margin)}]% of each pin's Liberty limit"
foreach {label worst} [list before $worst_slew_before after $worst_slew_after] {
    lassign $worst pin slew limit
    lappend lines [format "  worst %-6s %6.1f ps at %s (limit %.0f ps)" $label $slew [get_full_name $pin] $limit]
}
set over_pins [lsort -unique [concat [dict keys $slews_over_before] [dict keys $slews_over_after]]]
lappend lines "  pins over the margin: [dict size $slews_over_before] before, [dict size $slews_over_after] after"
if {[llength $over_pins]} {
    lappend lines [format "  %-40s %8s %8s %8s" pin limit before after]
    foreach pin [by_name $over_pins] {
        set before [expr {[dict exists $slews_over_before $pin] ? [format %.1f [dict get $slews_over_before $pin]] : "-"}]
        lappend lines [format "  %-40s %8.1f %8s %8.1f" [get_full_name $pin] [dict get $slew_limits $pin] $before [pin_slew $pin]]
    }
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
