source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir flavours.tcl]

# One corner a session, timed in the functional mode on the routed database
# with the extraction of that corner.
if {![info exists ::env(ANALYSIS_CORNER)] || $::env(ANALYSIS_CORNER) ni {SS TT FF}} {
    fail "ANALYSIS_CORNER must be SS, TT or FF"
}
set corner $::env(ANALYSIS_CORNER)
if {[info exists ::env(ANALYSIS_SPEF)] && $::env(ANALYSIS_SPEF) ne ""} {
    set spef [file normalize $::env(ANALYSIS_SPEF)]
} else {
    set spef [file join $build_dir final_$corner.spef]
}
if {![file exists $spef]} {
    fail "$spef is missing, run the final timing report first"
}
set sdc_file [file join $project_dir constraints func.sdc]

open_corners [file join $build_dir final.odb] [list $corner]
set ::clock_tree_built 1
read_constraints
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path_count 1000

puts "final.odb at $corner, constraints [file tail $sdc_file], parasitics $spef"
puts "fakeram views typical only, derated by 10 %, so every figure that rests on them is an estimate"

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc timer_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        fail "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list [microns $x] [microns $y]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc fanout_of {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc wire_length {net} {
    # the body runs in the helper's own frame, so it gets the name already substituted
    with_output_to_variable text [list report_wire_length -net [list [$net getName]] -detailed_route]
    if {![regexp {wire length: ([0-9.]+) ?um} $text -> length]} {
        fail "no routed length for [$net getName]: $text"
    }
    return $length
}

# arrival of the rising clock edge at a pin, early (min) or late (max), in ps
proc clock_arrival {pin clock side} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock $::corner rise]
    if {![dict exists $found $key]} {
        fail "no $side arrival of $clock at [get_full_name $pin]"
    }
    return [ps [dict get $found $key]]
}

proc format_table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {[llength $widths] <= $column} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set lines {}
    foreach row $rows {
        set line {}
        set column 0
        foreach cell $row {
            if {$column == 0} {
                lappend line [format "%-*s" [lindex $widths $column] $cell]
            } else {
                lappend line [format "%*s" [lindex $widths $column] $cell]
            }
            incr column
        }
        lappend lines [string trimright [join $line "  "]]
    }
    return [join $lines \n]
}

# clock trees, walked down from the ports
set tree_cell_pattern {^(BUF|INV|CKINV|ICG)}
set tree_cells [dict create]
set sinks [dict create]
set sink_of [dict create]
foreach clock {core_clk fab_clk} {
    set pending [list [list [[$block findBTerm $clock] getNet] 0 root]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level gate
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $tree_cell_pattern $master]} {
                set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
                set below $gate
                if {[string match ICG* $master]} {
                    set below $inst
                }
                dict set tree_cells $inst [list $clock [expr {$level + 1}] $iterm $output]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$level + 1}] $below]
                }
            } else {
                dict set sinks $iterm [list $clock $level $gate]
                dict set sink_of $inst $iterm
            }
        }
    }
}

# clock pins from the port down to a sink, as database pins
proc clock_path {sink} {
    set pins [list $sink]
    set net [$sink getNet]
    for {set depth 0} {$depth < 60} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $pins
        }
        set output [driver_of $net]
        if {$output eq ""} {
            fail "clock net [$net getName] has no driver"
        }
        set inst [$output getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set pins [linsert $pins 0 $input $output]
        set net [$input getNet]
    }
    fail "clock path of [[$sink getInst] getName] does not reach a port"
}

# The last pin that the launch and capture clock paths share, and the
# arrivals on either side of it. Setup launches late and captures early,
# hold the other way round. The tree skew is taken midway between early and
# late at both sinks, and the derate cost is what remains of the clock term
# once the tree skew and the pessimism removed at the common pin are out.
proc clock_split {path_end} {
    set side [$path_end min_max]
    set other [expr {$side eq "max" ? "min" : "max"}]
    set clock [sta::get_name [$path_end target_clk]]
    set start [[[$path_end path] start_path] pin]
    set launch_inst [sta::sta_to_db_inst [$start instance]]
    if {![dict exists $::sink_of $launch_inst]} {
        fail "[get_full_name $start] has no clock pin on a tree"
    }
    set launch_sink [dict get $::sink_of $launch_inst]
    set capture_sink [sta::sta_to_db_pin [[$path_end target_clk_path] pin]]
    set launch_path [clock_path $launch_sink]
    set capture_path [clock_path $capture_sink]
    set shared 0
    while {$shared < [llength $launch_path] && $shared < [llength $capture_path] &&
           [lindex $launch_path $shared] eq [lindex $capture_path $shared]} {
        incr shared
    }
    set launch [clock_arrival [timer_pin $launch_sink] $clock $side]
    set capture [ps [$path_end target_clk_delay]]
    if {$shared == 0} {
        set common_name $clock
        set common_launch 0.0
        set common_capture 0.0
    } else {
        set common [timer_pin [lindex $launch_path [expr {$shared - 1}]]]
        set common_name [get_full_name $common]
        set common_launch [clock_arrival $common $clock $side]
        set common_capture [clock_arrival $common $clock $other]
    }
    set crpr [expr {abs($common_launch - $common_capture)}]
    set launch_own [expr {$launch - $common_launch}]
    set capture_own [expr {$capture - $common_capture}]
    set launch_pin [timer_pin $launch_sink]
    set capture_pin [timer_pin $capture_sink]
    set tree_skew [expr {([clock_arrival $capture_pin $clock min] + [clock_arrival $capture_pin $clock max]
                          - [clock_arrival $launch_pin $clock min] - [clock_arrival $launch_pin $clock max]) / 2}]
    if {$side eq "max"} {
        set derate_cost [expr {$tree_skew - ($capture - $launch + $crpr)}]
    } else {
        set derate_cost [expr {-$tree_skew - ($launch - $capture + $crpr)}]
    }
    return [dict create side $side clock $clock launch $launch capture $capture common $common_name \
        common_launch $common_launch common_capture $common_capture crpr $crpr launch_own $launch_own \
        capture_own $capture_own tree_skew $tree_skew derate_cost $derate_cost launch_sink $launch_sink capture_sink $capture_sink \
        launch_path [lrange $launch_path $shared end] capture_path [lrange $capture_path $shared end]]
}

# Cell and wire delay of each stage of the data path, with the distance
# that each wire covers from its driver to the next pin.
proc data_split {path_end launch} {
    set rows {}
    set cell_total 0.0
    set wire_total 0.0
    set distance_total 0.0
    set xs {}
    set ys {}
    set previous_arrival $launch
    set previous_place {}
    set stage {}
    foreach point [get_property $path_end points] {
        set pin [$point pin]
        set arrival [ps [$point arrival]]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            fail "[get_full_name $pin] is a port, only register and macro paths are split"
        }
        set place [location $iterm]
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
        set delay [expr {$arrival - $previous_arrival}]
        if {[$iterm isOutputSignal]} {
            set cell_total [expr {$cell_total + $delay}]
            set inst [$iterm getInst]
            set stage [list [$inst getName] [[$inst getMaster] getName] [fanout_of [$iterm getNet]] \
                [format %.1f $delay]]
        } else {
            set distance 0.0
            if {[llength $previous_place]} {
                set distance [expr {abs([lindex $place 0] - [lindex $previous_place 0]) +
                                    abs([lindex $place 1] - [lindex $previous_place 1])}]
            }
            set wire_total [expr {$wire_total + $delay}]
            set distance_total [expr {$distance_total + $distance}]
            if {[llength $stage]} {
                lappend rows [list {*}$stage [format %.1f $delay] [format %.1f $distance] [format %.1f $arrival]]
            }
            set stage {}
        }
        set previous_arrival $arrival
        set previous_place $place
    }
    return [dict create rows $rows cell $cell_total wire $wire_total distance $distance_total \
        box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
        first [list [lindex $xs 0] [lindex $ys 0]] last [list [lindex $xs end] [lindex $ys end]]]
}

# Register and macro paths only, worst first. Ports, crossings under
# set_max_delay and output budgets have no launch or capture insertion of
# their own.
proc worst_ends {side count} {
    set ends [find_timing_paths -path_delay $side -group_path_count [expr {2 * $count}] -endpoint_path_count 1]
    set kept {}
    foreach path_end $ends {
        if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end is_output_delay]} {
            continue
        }
        if {[[[[$path_end path] start_path] pin] is_top_level_port]} {
            continue
        }
        lappend kept [list [$path_end slack] $path_end]
    }
    if {![llength $kept]} {
        fail "no $side register paths at $::corner"
    }
    return [lmap entry [lrange [lsort -real -index 0 $kept] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc describe_paths {side} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [worst_ends $side 50]
    set failing 0
    foreach path_end $ends {
        if {[$path_end slack] < 0} {
            incr failing
        }
    }
    set shown [lrange $ends 0 [expr {max($failing, 3) - 1}]]
    puts "\nworst $check paths at $::corner: $failing failing of the worst [llength $ends] register paths, [llength $shown] shown"

    set clock_rows [list {endpoint slack launch capture capture-launch "tree skew" "common pin" crpr "launch own" "capture own" "derate cost"}]
    set data_rows [list {endpoint startpoint stages cell wire "um travelled" "um start to end" "bounding box (um)"}]
    set worst {}
    foreach path_end $shown {
        set clock [clock_split $path_end]
        set data [data_split $path_end [dict get $clock launch]]
        if {![llength $worst]} {
            set worst [list $path_end $clock $data]
        }
        set endpoint [get_full_name [$path_end pin]]
        set startpoint [get_full_name [[[$path_end path] start_path] pin]]
        lappend clock_rows [list $endpoint [format %.1f [ps [$path_end slack]]] \
            [format %.1f [dict get $clock launch]] [format %.1f [dict get $clock capture]] \
            [format %.1f [expr {[dict get $clock capture] - [dict get $clock launch]}]] \
            [format %.1f [dict get $clock tree_skew]] [dict get $clock common] [format %.1f [dict get $clock crpr]] \
            [format %.1f [dict get $clock launch_own]] [format %.1f [dict get $clock capture_own]] \
            [format %.1f [dict get $clock derate_cost]]]
        lassign [dict get $data first] x0 y0
        lassign [dict get $data last] x1 y1
        lappend data_rows [list $endpoint $startpoint [llength [dict get $data rows]] \
            [format %.1f [dict get $data cell]] [format %.1f [dict get $data wire]] \
            [format %.1f [dict get $data distance]] [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
            [format "%.1f %.1f to %.1f %.1f" {*}[dict get $data box]]]
    }
    puts "clock part (ps), launch [dict get {max late min early} $side], capture [dict get {max early min late} $side]"
    puts [format_table $clock_rows]
    puts "data part (ps, um)"
    puts [format_table $data_rows]

    lassign $worst path_end clock data
    puts "\nstages of the worst $check path, [get_full_name [$path_end pin]]"
    set rows [list {instance master fanout cell wire "um to next" arrival}]
    lappend rows {*}[dict get $data rows]
    puts [format_table $rows]
    puts [format "setup or hold time of the endpoint %.1f ps" [ps [$path_end margin]]]

    puts "\nclock pins below [dict get $clock common]"
    set rows [list {branch pin master "x um" "y um" slew early late}]
    foreach branch {launch capture} {
        foreach iterm [dict get $clock ${branch}_path] {
            lassign [location $iterm] x y
            set pin [timer_pin $iterm]
            lappend rows [list $branch "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [[[$iterm getInst] getMaster] getName] [format %.1f $x] [format %.1f $y] \
                [format %.1f [get_property $pin slew_max]] \
                [format %.1f [clock_arrival $pin [dict get $clock clock] min]] \
                [format %.1f [clock_arrival $pin [dict get $clock clock] max]]]
        }
    }
    puts [format_table $rows]
}

describe_paths max
describe_paths min

# where the node file and the gather registers sit
puts "\nregister groups (um)"
set die [$block getDieArea]
puts [format "die %.1f x %.1f" [microns [$die dx]] [microns [$die dy]]]
set rows [list {group cells "x min" "y min" "x max" "y max" "x mean" "y mean"}]
foreach prefix {u_node_file u_edge_gather u_node_builder u_mac_array u_weight_fetch} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first "$prefix." [$inst getName]] != 0} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $xs]} {
        fail "no cells under $prefix"
    }
    lappend rows [list $prefix [llength $xs] \
        [format %.1f [tcl::mathfunc::min {*}$xs]] [format %.1f [tcl::mathfunc::min {*}$ys]] \
        [format %.1f [tcl::mathfunc::max {*}$xs]] [format %.1f [tcl::mathfunc::max {*}$ys]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}
puts [format_table $rows]

# SRAM clock buffers and the tree buffers that drive them
puts "\nSRAM clock buffers (um, ps)"
set rows [list {buffer macro driver "driver x y" "buffer x y" "um apart" "input fanout" "input um" "output um" \
    "slew in" "slew out" "driver out" "buffer in" "buffer out" "macro clk"}]
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]]} {
        lappend buffers [list [$inst getName] $inst]
    }
}
foreach entry [lsort -index 0 $buffers] {
    set inst [lindex $entry 1]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set driver [driver_of [$input getNet]]
    set macro_pin {}
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $sram_masters} {
            set macro_pin $iterm
        }
    }
    if {$driver eq "" || ![llength $macro_pin]} {
        fail "[$inst getName] has no driver or drives no macro"
    }
    lassign [location $driver] driver_x driver_y
    lassign [location $input] input_x input_y
    set arrivals {}
    foreach iterm [list $driver $input $output $macro_pin] {
        set pin [timer_pin $iterm]
        lappend arrivals [format "%.1f/%.1f" [clock_arrival $pin core_clk min] [clock_arrival $pin core_clk max]]
    }
    lappend rows [list [$inst getName] [[$macro_pin getInst] getName] [[$driver getInst] getName] \
        [format "%.1f %.1f" $driver_x $driver_y] [format "%.1f %.1f" $input_x $input_y] \
        [format %.1f [expr {abs($driver_x - $input_x) + abs($driver_y - $input_y)}]] \
        [fanout_of [$input getNet]] [format %.1f [wire_length [$input getNet]]] \
        [format %.1f [wire_length [$output getNet]]] [format %.1f [get_property [timer_pin $input] slew_max]] \
        [format %.1f [get_property [timer_pin $macro_pin] slew_max]] {*}$arrivals]
}
if {[llength $rows] != 7} {
    fail "found [expr {[llength $rows] - 1}] SRAM clock buffers, expected 6"
}
puts "slews in ps at the buffer input and the macro pin, arrivals early/late"
puts [format_table $rows]

# Hold buffers by what they protect, following each chain through further
# buffers and inverters to the pins it ends on.
set hold_classes [dict create]
proc hold_class {inst} {
    global hold_classes sram_masters
    if {[dict exists $hold_classes $inst]} {
        return [dict get $hold_classes $inst]
    }
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
        lappend found functional
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {$master in $sram_masters} {
            lappend found sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found scan
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend found [hold_class $load]
        } else {
            lappend found functional
        }
    }
    set found [lsort -unique $found]
    set class [expr {[llength $found] == 1 ? [lindex $found 0] : "mixed"}]
    dict set hold_classes $inst $class
    return $class
}

set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        lappend holds [list $number $inst]
    }
}
if {![llength $holds]} {
    fail "no hold buffers in the database"
}
set holds [lsort -integer -index 0 $holds]

# Repair numbers its buffers from one count, so each repair run leaves a
# block of numbers, and the widest gap in the numbering parts the runs.
set split_at [lindex [lindex $holds end] 0]
set widest 0
for {set index 1} {$index < [llength $holds]} {incr index} {
    set gap [expr {[lindex [lindex $holds $index] 0] - [lindex [lindex $holds [expr {$index - 1}]] 0]}]
    if {$gap > $widest} {
        set widest $gap
        set split_at [lindex [lindex $holds $index] 0]
    }
}
set counts [dict create]
set masters [dict create]
foreach entry $holds {
    lassign $entry number inst
    set block_name [expr {$number < $split_at ? "first" : "second"}]
    dict incr counts "$block_name [hold_class $inst]"
    dict incr counts "all [hold_class $inst]"
    dict incr counts "$block_name all"
    dict incr counts "all all"
    dict incr masters [[$inst getMaster] getName]
}
puts "\nhold buffers by the pins their chains end on"
set rows [list {numbers scan sram functional mixed total}]
foreach {block_name label} [list first "below hold$split_at" second "from hold$split_at" all all] {
    set row [list $label]
    foreach class {scan sram functional mixed all} {
        lappend row [expr {[dict exists $counts "$block_name $class"] ? [dict get $counts "$block_name $class"] : 0}]
    }
    lappend rows $row
}
puts [format_table $rows]
puts "widest gap in the numbering $widest, masters [dict get $masters]"

# register insertion per clock, midway between early and late as the port
# budgets take it, and the spread of each gated branch against the free one
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts "\nregister insertion at $corner (ps, midway between early and late)"
set rows [list {clock registers min mean max skew}]
set branch_rows [list {clock gate registers mean "against free"}]
dict for {clock pins} $latencies {
    set values {}
    set branches [dict create]
    dict for {pin corners} $pins {
        set value [ps [dict get $corners $corner]]
        lappend values $value
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $sinks $iterm]} {
            fail "[get_full_name $pin] is not a sink of a walked tree"
        }
        dict lappend branches [lindex [dict get $sinks $iterm] 2] $value
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [list $clock [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::max {*}$values]] \
        [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]]
    if {![dict exists $branches root]} {
        fail "$clock has no ungated registers"
    }
    set free [dict get $branches root]
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set offsets {}
    dict for {gate values} $branches {
        set gate_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set name [expr {$gate eq "root" ? "free" : [$gate getName]}]
        lappend offsets [list [expr {$gate_mean - $free_mean}] $name [llength $values] $gate_mean]
    }
    set offsets [lsort -real -index 0 $offsets]
    set shown [expr {[llength $offsets] > 16 ? [concat [lrange $offsets 0 7] [lrange $offsets end-7 end]] : $offsets}]
    foreach entry $shown {
        lassign $entry offset name count gate_mean
        lappend branch_rows [list $clock $name $count [format %.1f $gate_mean] [format %+.1f $offset]]
    }
    set within {}
    foreach limit {10 20 40} {
        set inside 0
        foreach entry $offsets {
            if {abs([lindex $entry 0]) <= $limit} {
                incr inside
            }
        }
        lappend within "$inside within $limit ps"
    }
    lappend branch_summary "$clock [expr {[llength $offsets] - 1}] gated branches, free mean [format %.1f $free_mean] ps, [join $within {, }]"
}
puts [format_table $rows]
puts "\ngated branches against the free mean (ps), earliest and latest"
puts [format_table $branch_rows]
puts [join $branch_summary \n]

sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "\n[string trim [sta::redirect_string_end]]"

# SRAM clock pins against the registers
puts "\nSRAM clock pins at $corner (ps)"
set rows [list {macro early late}]
foreach iterm [dict keys $sinks] {
    if {[[[$iterm getInst] getMaster] getName] ni $sram_masters} {
        continue
    }
    set pin [timer_pin $iterm]
    lappend rows [list [[$iterm getInst] getName] [format %.1f [clock_arrival $pin core_clk min]] \
        [format %.1f [clock_arrival $pin core_clk max]]]
}
puts [format_table [concat [lrange $rows 0 0] [lsort -index 0 [lrange $rows 1 end]]]]

# tree levels and cells
puts "\ntree levels above each sink, per clock"
set levels [dict create]
dict for {iterm entry} $sinks {
    lassign $entry clock level gate
    dict incr levels "$clock $level"
}
set rows [list {clock levels sinks}]
foreach key [lsort -dictionary [dict keys $levels]] {
    lappend rows [list {*}$key [dict get $levels $key]]
}
puts [format_table $rows]

set cell_counts [dict create]
dict for {inst entry} $tree_cells {
    lassign $entry clock level input output
    set master [[$inst getMaster] getName]
    set role other
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
        set role "dummy load"
    } elseif {[string match ICG* $master]} {
        set role "clock gate"
    } else {
        regexp {^([a-z_]+?)_?[0-9]} [$inst getName] -> role
    }
    dict incr cell_counts [list $clock $master $role]
}
puts "\ntree cells by master and name"
set rows [list {clock master name cells}]
foreach key [lsort -dictionary [dict keys $cell_counts]] {
    lappend rows [list {*}$key [dict get $cell_counts $key]]
}
puts [format_table $rows]

# highest clock pin slews, at the sinks and at the tree cells' inputs
set sink_slews {}
set cell_slews {}
dict for {iterm entry} $sinks {
    if {[[[$iterm getInst] getMaster] getName] ni $sram_masters} {
        lappend sink_slews [list [get_property [timer_pin $iterm] slew_max] $iterm]
    }
}
dict for {inst entry} $tree_cells {
    set input [lindex $entry 2]
    lappend cell_slews [list [get_property [timer_pin $input] slew_max] $input]
}
foreach {title slews} [list "register clock pins" $sink_slews "tree cell inputs" $cell_slews] {
    puts "\nhighest slew at $corner, $title (ps, um)"
    set rows [list {pin slew net driver master fanout "wire um" "driver to pin um"}]
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
        lassign $entry slew iterm
        set net [$iterm getNet]
        set driver [driver_of $net]
        lassign [location $driver] driver_x driver_y
        lassign [location $iterm] x y
        lappend rows [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [format %.1f $slew] \
            [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
            [fanout_of $net] [format %.1f [wire_length $net]] \
            [format %.1f [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
    }
    puts [format_table $rows]
}

# What the tree's skew costs the worst paths. Capture less launch insertion
# is taken as the timer sees it (late against early) and split into the
# tree's own skew, midway between early and late at both pins, and the part
# that the derates add. The pessimism removed at the common pin comes back.
puts "\nclock term over the worst $path_count register endpoints at $corner (ps)"
set rows [list {check endpoints "capture-launch" "of it tree skew" "of it derates" "crpr back" \
    "capture later" failing "failing slack" "failing at zero tree skew" "failing slack at zero tree skew"}]
foreach side {max min} {
    set ends [worst_ends $side $path_count]
    set difference_sum 0.0
    set tree_sum 0.0
    set crpr_sum 0.0
    set later 0
    set failing 0
    set failing_sum 0.0
    set still_failing 0
    set still_sum 0.0
    foreach path_end $ends {
        set clock [clock_split $path_end]
        set tree_skew [dict get $clock tree_skew]
        set difference [expr {[dict get $clock capture] - [dict get $clock launch]}]
        set difference_sum [expr {$difference_sum + $difference}]
        set tree_sum [expr {$tree_sum + $tree_skew}]
        set crpr_sum [expr {$crpr_sum + [dict get $clock crpr]}]
        if {$tree_skew > 0} {
            incr later
        }
        set slack [ps [$path_end slack]]
        if {$slack < 0} {
            incr failing
            set failing_sum [expr {$failing_sum + $slack}]
        }
        set flat [expr {$side eq "max" ? $slack - $tree_skew : $slack + $tree_skew}]
        if {$flat < 0} {
            incr still_failing
            set still_sum [expr {$still_sum + $flat}]
        }
    }
    lappend rows [list [expr {$side eq "max" ? "setup" : "hold"}] [llength $ends] [format %.1f $difference_sum] \
        [format %.1f $tree_sum] [format %.1f [expr {$difference_sum - $tree_sum}]] [format %.1f $crpr_sum] \
        $later $failing [format %.1f $failing_sum] $still_failing [format %.1f $still_sum]]
}
puts [format_table $rows]
