source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners [file join $build_dir 8_stitch.odb]
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_gate_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return root
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return root
}

# The SRAM clock pins leave the root before the tree is built. Left on it,
# the builder gives the macros a tree of their own that arrives well ahead
# of the registers, and every SRAM input then needs hold buffers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
        fail "clock pin of [$inst getName] is not on core_clk"
    }
    $pin disconnect
    lappend sram_clocks $inst
}
if {[llength $sram_clocks] != 6} {
    fail "found [llength $sram_clocks] SRAM clock pins, expected 6"
}

# clock gates
# ICGx4 has the clock pin capacitance of ICGx1 and four times its drive, so
# the gate costs the tree above it nothing and hands a sharp edge to its
# branch. At SS an ICGx1 needs about 70 ps to drive a single 5.8 fF load.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "clock gates sized to ICGx4: $gate_count"

# The builder builds with the default wire rule, because its own
# double-spaced rule stops repair_timing (ODB-0445) and global route
# (GRT-0183) on this platform. Every tree net keeps the default rule to the
# end of the stage.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -tree_buf BUFx24_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 25 \
    -distance_between_buffers 40 \
    -apply_ndr none \
    -repair_clock_nets

# sinks of a tree net that drives no register or SRAM, each as {iterm x y}
proc upper_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]} {
            return {}
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc span_of {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# upper levels
# Above the leaves a tree buffer drives up to 16 buffer inputs of 2.3 fF.
# BUFx24 has the input capacitance of BUFx12f and twice its drive. The
# builder's delay buffers keep their size, since their delay balances the
# gated branches.
set upper_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set upper_count 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match delaybuf* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![llength [upper_sinks $output]]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
        $inst swapMaster $upper_master
        incr upper_count
    }
}
puts "upper tree buffers sized to BUFx24: $upper_count"

# root buffers
# The clock pins sit on the north edge, where the chip drives them with at
# most a BUFx4. A BUFx24 beside each pin takes the long wire to the top of
# the tree off the port.
foreach clock {core_clk fab_clk} {
    set port_net [$block findNet $clock]
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $upper_master "clock_root_$clock"]
    set net [odb::dbNet_create $block "clock_root_net_$clock"]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - int(3.0 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The register sinks of a clock buffer whose output drives registers only,
# each as {iterm x y}, or nothing for any other buffer. The builder's dummy
# loads do not count. With gates_are_sinks 0, a buffer that drives a clock
# gate is no leaf.
proc leaf_sinks {inst gates_are_sinks} {
    if {![string match clkbuf* [$inst getName]]} {
        return {}
    }
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || (!$gates_are_sinks && [string match ICG* [$master getName]])} {
            return {}
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

# leaves of one parent clustered again
# Where a gated branch has few registers, the builder gives each of its
# leaf buffers registers from all over the branch: a leaf of the node
# builder spans up to 96 um, and its clock pins read up to 90 ps at TT over
# the global routes. Where a net drives only leaf buffers and one of them
# spans more than 25 um, the registers of all its leaves are halved along
# the longer side into groups of at most 25 um and 16 registers, each
# behind a BUFx8 at its centre, the builder's own leaf buffer. A BUFx8 has a
# third of the input capacitance of a BUFx12f, so up to 17 new leaves hang
# on the parent net and the branch keeps its depth.
proc leaf_registers {net} {
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return {}
        }
        set sinks [leaf_sinks $inst 0]
        if {![llength $sinks]} {
            return {}
        }
        lappend leaves $inst
        lappend registers {*}$sinks
    }
    return [list $leaves $registers]
}

proc halves {sinks span size} {
    if {[llength $sinks] < 2 || ([span_of $sinks] <= $span && [llength $sinks] <= $size)} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halves [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
        [halves [lrange $sorted $half end] $span $size]]
}

# a clock buffer on the input net, driving one group of {iterm x y} sinks
# from their centre
proc buffer_group {master name net_name input group} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set cluster_limit [expr {int(25.0 * $dbu)}]
set cluster_span [expr {int(25.0 * $dbu)}]
set cluster_count 0
set branch_count 0
set upper_span [expr {int(40.0 * $dbu)}]
set branch_span [expr {int(120.0 * $dbu)}]
set cluster_log {}
set parents {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set found [leaf_registers $output]
    if {![llength $found]} {
        continue
    }
    lassign $found leaves registers
    set widest 0
    foreach leaf $leaves {
        set widest [expr {max($widest, [span_of [leaf_sinks $leaf 0]])}]
    }
    if {$widest > $cluster_limit} {
        lappend parents [list $output $leaves $registers $widest]
    }
}
foreach parent $parents {
    lassign $parent output leaves registers widest
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    foreach leaf $leaves {
        set leaf_net [[$leaf findITerm Y] getNet]
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            $iterm disconnect
            if {[string match clkload* [$sink getName]]} {
                odb::dbInst_destroy $sink
            }
        }
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    set groups [halves $registers $cluster_span 16]
    # Beyond 14 fF of leaf inputs, or where the leaves spread over more than
    # 120 um, the leaves are grouped by place, at most that load within 40 um,
    # each group behind a BUFx24 at its centre. A node of the node builder
    # has its registers over most of the west half, and one net to all its
    # leaves read 124 ps at SS once routed (run r29).
    set centres {}
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        lappend centres [list $group [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set leaf_capacitance [get_property [lindex [get_lib_pins */[$master getName]/A] 0] capacitance]
    set leaves_per_net [expr {max(1, int(14.0 / $leaf_capacitance))}]
    if {[llength $groups] <= $leaves_per_net && [span_of $centres] <= $branch_span} {
        set drivers [list [list $output $centres]]
    } else {
        set drivers {}
        foreach branch [halves $centres $upper_span $leaves_per_net] {
            set sum_x 0
            set sum_y 0
            foreach centre $branch {
                incr sum_x [lindex $centre 1]
                incr sum_y [lindex $centre 2]
            }
            set buffer [odb::dbInst_create $block $upper_master "clock_branch_$branch_count"]
            set net [odb::dbNet_create $block "clock_branch_net_$branch_count"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $output
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {$sum_x / [llength $branch]}] [expr {$sum_y / [llength $branch]}]
            $buffer setPlacementStatus PLACED
            incr branch_count
            lappend drivers [list $net $branch]
        }
    }
    set leaf_groups {}
    foreach driver $drivers {
        lassign $driver driver_net branch
        foreach centre $branch {
            lappend leaf_groups [list $driver_net [lindex $centre 0]]
        }
    }
    foreach entry $leaf_groups {
        lassign $entry driver_net group
        buffer_group $master "clock_leaf_$cluster_count" "clock_leaf_net_$cluster_count" $driver_net $group
        incr cluster_count
    }
    lappend cluster_log [format "%-56s %3d registers, %d leaves up to %.0f um, now %d" [$output getName] \
        [llength $registers] [llength $leaves] [expr {$widest / double($dbu)}] [llength $groups]]
}
puts [join $cluster_log \n]
puts "parents with leaves clustered again: [llength $cluster_log], $cluster_count leaves, $branch_count branch buffers"

# long upper nets split
# A tree buffer above the leaves whose sinks spread over more than 60 um is
# copied, and each copy drives the sinks of one part from its middle. The
# branch keeps its depth, and the copies keep the name of the original, so
# that a delay buffer's copy is still skipped by the balancing below. A
# buffer fed by a clock gate is not copied: the gate would then drive the
# long wire, and the node builder's branches arrived up to 53 ps late
# (run r31).
set part_span [expr {int(60.0 * $dbu)}]
set long_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_root_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set sinks [upper_sinks $output]
    if {[llength $sinks] < 2 || [span_of $sinks] <= $part_span} {
        continue
    }
    set feeder {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set feeder [[$iterm getInst] getMaster]
        }
    }
    if {$feeder ne "" && [string match BUF* [$feeder getName]]} {
        lappend long_nets [list $inst $sinks]
    }
}
set part_count 0
set part_log {}
foreach entry $long_nets {
    lassign $entry inst sinks
    set groups [halves $sinks $part_span [llength $sinks]]
    set input [[$inst findITerm A] getNet]
    foreach group [lrange $groups 1 end] {
        set index [incr part_count]
        buffer_group [$inst getMaster] "[$inst getName]_part$index" \
            "[[[$inst findITerm Y] getNet] getName]_part$index" $input $group
    }
    lappend part_log [format "%-56s %2d sinks over %.0f um in %d parts" [$inst getName] [llength $sinks] \
        [expr {[span_of $sinks] / double($dbu)}] [llength $groups]]
}
puts [join $part_log \n]
puts "long upper nets split: [llength $part_log], with $part_count copies"

# upper buffers between their driver and sinks
# The builder leaves its delay buffers at the branch point of their parent,
# so one of them drove twelve leaves over the west third of the die from its
# middle, and their inputs read 151 ps at SS once routed (run r29). Each
# buffer above the leaves goes to the middle of the box around its driver
# and its sinks, lowest level first and then once more, so that each parent
# sees its children in place.
proc upper_depth {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set depth 0
    foreach sink [upper_sinks $net] {
        set child [[lindex $sink 0] getInst]
        if {[string match BUF* [[$child getMaster] getName]]} {
            set depth [expr {max($depth, 1 + [upper_depth $child])}]
        }
    }
    return $depth
}

set upper_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_root_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![llength [upper_sinks $output]]} {
        continue
    }
    lappend upper_buffers [list [upper_depth $inst] $inst]
}
set upper_buffers [lsort -integer -index 0 $upper_buffers]
set centre_reach [expr {int(10.0 * $dbu)}]
set centred {}
foreach entry [concat $upper_buffers $upper_buffers] {
    set inst [lindex $entry 1]
    set xs {}
    set ys {}
    foreach sink [upper_sinks [[$inst findITerm Y] getNet]] {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance > $centre_reach} {
        $inst setLocation $centre_x $centre_y
        lappend centred [format "%-56s moved %.1f um" [$inst getName] [expr {$distance / double($dbu)}]]
    }
}
puts "upper buffer moves: [llength $centred]"

# The builder leaves some leaf buffers of the gated trees far from their
# registers (u_sequencer.event_clock: a leaf 25 um east of its 15 registers,
# 71 ps of clock-pin slew at SS in run r08). Such a leaf is moved to the
# middle of its registers and legalized with the repair below.
set moved_leaves {}
foreach inst [$block getInsts] {
    set sinks [leaf_sinks $inst 0]
    if {![llength $sinks]} {
        continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    lassign [$inst getLocation] x y
    set reach [expr {int(5.0 * $dbu)}]
    if {$x >= $low_x - $reach && $x <= $high_x + $reach && $y >= $low_y - $reach && $y <= $high_y + $reach} {
        continue
    }
    set centre_x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set centre_y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $centre_x $centre_y
    lappend moved_leaves [format "%-56s %2d registers, moved %.1f um" [$inst getName] [llength $xs] \
        [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]]
}
puts "leaf buffers moved to their registers: [llength $moved_leaves]"

# A leaf whose registers are spread wide (the fab_clk registers along the
# north edge, the sequencer's event registers) still has over 100 ps of
# clock-pin slew at SS. Where a leaf's worst register is over 50 ps at SS,
# its registers are split in halves along the longer side until each group
# spans at most 30 um, and each group gets a buffer of its own at its middle.
# Each split adds a stage under its leaf, about 30 to 50 ps at SS. At a
# threshold of 40 ps (run r14) 39 leaves were split, and a port register
# behind one arrived 67.9 ps after the mean of the port registers, against
# the port skew limit of 49.9 ps; at 50 ps (run r12) 8 leaves were split, port
# skew was 42.3 ps and the worst routed clock pin 58.3 ps at TT (limit 60).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split_span [expr {int(30.0 * $dbu)}]
set split_threshold 50.0
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split_count 0
set split_log {}
foreach inst [$block getInsts] {
    set sinks [leaf_sinks $inst 1]
    if {[llength $sinks] < 2} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $split_threshold} {
        continue
    }
    set groups [halves $sinks $split_span [llength $sinks]]
    if {[llength $groups] == 1} {
        continue
    }
    foreach group $groups {
        buffer_group $split_master "clock_split_$split_count" "clock_split_net_$split_count" $output $group
        incr split_count
    }
    lappend split_log [format "%-56s %2d registers in %d groups, %.1f ps at SS before" [$output getName] \
        [llength $sinks] [llength $groups] $worst]
}
puts "leaf nets split: [llength $split_log], with $split_count buffers"

proc clock_port_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Each SRAM clock pin gets a buffer of its own, driven from the net two
# levels above the nearest ungated leaf buffer. The macro then takes its
# clock about one stage ahead of the registers: its 50 ps hold time on every
# input is met with few hold buffers, and setup into and out of the macros
# keeps over 300 ps at SS (run r08), which pays for the earlier edge.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![string match clknet* [$output getName]] || [clock_gate_of $output] ne "root" ||
        [clock_port_of $output] ne "core_clk"} {
        continue
    }
    set flops 0
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $scan_master} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves $inst $output
    }
}
set sram_report {}
foreach inst $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 0
    foreach {buffer net} $leaves {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no leaf of the core_clk tree for [$inst getName]"
    }
    set upper [[$best findITerm A] getNet]
    foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set upper [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set index [llength $sram_report]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set buffer_x [expr {[string match *MY* [$inst getOrient]] ? [$box xMax] + int(2.5 * $dbu) : [$box xMin] - int(3.0 * $dbu)}]
    $buffer setLocation $buffer_x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend sram_report [format "%-40s on %-32s beside %-28s %.1f um away" [$inst getName] [$net getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts [join $sram_report \n]

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The builder balances each gated branch against the free registers only
# roughly: after it, the branch means at SS spread from 273 to 374 ps around
# a free mean of 323 ps. Each gate is therefore moved toward the free mean.
# An early gate gets buffers ahead of its clock pin, and a late one skips the
# delay buffers that the builder or an earlier round put ahead of it. Moving
# a gate up past an ordinary tree buffer loads the nets of its neighbours,
# and the rounds then did not settle.
proc branch_latencies {clock} {
    set found [dict create]
    set gates [dict create]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
        fail "$clock reaches no register"
    }
    dict for {pin corners} [dict get $all $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {![dict exists $gates $net]} {
            dict set gates $net [clock_gate_of $net]
        }
        dict lappend found [dict get $gates $net] [expr {[dict get $corners SS] * 1e12}]
    }
    set means [dict create]
    dict for {gate values} $found {
        dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc drop_if_unloaded {buffer} {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
        return
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set upper [$iterm getInst]
            if {[string match BUF* [[$upper getMaster] getName]]} {
                drop_if_unloaded $upper
            }
        }
    }
}

set balance_tolerance 8.0
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_count 0
set pad_delay 25.0
set balance_log {}
foreach clock {core_clk fab_clk} {
    for {set round 0} {$round < 4} {incr round} {
        set means [branch_latencies $clock]
        if {![dict exists $means root]} {
            fail "$clock has no ungated registers to balance against"
        }
        set target [dict get $means root]
        set moved 0
        dict for {gate mean} $means {
            if {$gate eq "root"} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set error [expr {$mean - $target}]
            lappend balance_log [format "%-9s round %d  %-52s %7.1f ps against %7.1f" $clock $round [$gate getName] $mean $target]
            if {$error < -$balance_tolerance} {
                set count [expr {min(4, int(round(-$error / $pad_delay)))}]
                if {$count == 0} {
                    continue
                }
                lassign [$gate getLocation] x y
                for {set index 0} {$index < $count} {incr index} {
                    set buffer [odb::dbInst_create $block $pad_master "clock_balance_$pad_count"]
                    set net [odb::dbNet_create $block "clock_balance_net_$pad_count"]
                    $net setSigType CLOCK
                    [$buffer findITerm A] connect [$clock_pin getNet]
                    $clock_pin disconnect
                    $clock_pin connect $net
                    [$buffer findITerm Y] connect $net
                    $buffer setLocation $x $y
                    $buffer setPlacementStatus PLACED
                    incr pad_count
                }
                incr moved
            } elseif {$error > $balance_tolerance} {
                set driver {}
                foreach iterm [[$clock_pin getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![regexp {^(delaybuf|clock_balance_)} [$driver getName]]} {
                    continue
                }
                set upper [[$driver findITerm A] getNet]
                if {[llength [$upper getBTerms]]} {
                    continue
                }
                $clock_pin disconnect
                $clock_pin connect $upper
                drop_if_unloaded $driver
                incr moved
            }
        }
        estimate_parasitics -placement
        if {!$moved} {
            break
        }
    }
}
set means [branch_latencies core_clk]
set target [dict get $means root]
set worst 0.0
dict for {gate mean} $means {
    set worst [expr {max($worst, abs($mean - $target))}]
}
lappend balance_log [format "core_clk gate branches after balancing: worst mean %.1f ps from the free mean %.1f ps" $worst $target]
puts [lindex $balance_log end]

puts "after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_design_area
set slew_line [report_clock_pin_slew 55.0]

set report [open [file join $report_dir cts_balance.txt] w]
puts $report [join $sram_report \n]
puts $report ""
puts $report [join $cluster_log \n]
puts $report ""
puts $report [join $part_log \n]
puts $report ""
puts $report [join $centred \n]
puts $report ""
puts $report [join $moved_leaves \n]
puts $report ""
puts $report [join $split_log \n]
puts $report $slew_line
puts $report ""
puts $report [join $balance_log \n]
close $report

# The upper nets keep the default wire rule. Twice the spacing on M4 to M7
# made every detailed-route iteration about three times slower (runs r40 to
# r42), and the tree routed without it read 85.9 ps at worst at SS, against
# 94.6 ps with it (runs r37 and r46).
save_database 9_cts.odb
