source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 7_place.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chains 16
set fabric_chain 15
set port_buffer BUFx4_ASAP7_75t_L

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return {}
}

# the clock port behind buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set source [driver_of $net]
        if {$source eq ""} {
            return {}
        }
        if {[string match *dbBTerm $source]} {
            return [$source getName]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# scan flip-flops grouped by the clock gate that clocks them, or by the root
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [clock_port $clock_net]
    if {$port ni {core_clk fab_clk}} {
        fail "[$inst getName] is clocked by neither core_clk nor fab_clk"
    }
    set source [driver_of $clock_net]
    if {[string match *dbBTerm $source]} {
        set branch root
    } else {
        set branch [[$source getInst] getName]
    }
    lassign [$inst getLocation] x y
    dict lappend groups [list $port $branch] [list $x $y $inst]
}

# Each group is walked in horizontal bands, west to east and back, so that
# consecutive flip-flops sit close together.
set band [expr {int(3.0 * $dbu)}]
proc serpentine {members band} {
    set bands [dict create]
    foreach member $members {
        dict lappend bands [expr {[lindex $member 1] / $band}] $member
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

# groups in columns of 30 um by their centre, up one column and down the next
set column_width [expr {int(30.0 * $dbu)}]
set placed_groups {core_clk {} fab_clk {}}
dict for {key members} $groups {
    lassign $key port branch
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set column [expr {($centre_x - [$core xMin]) / $column_width}]
    set along [expr {$column % 2 ? -$centre_y : $centre_y}]
    dict lappend placed_groups $port [list $column $along $branch [serpentine $members $band]]
}

set sequence {core_clk {} fab_clk {}}
set group_count {core_clk 0 fab_clk 0}
foreach port {core_clk fab_clk} {
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 [dict get $placed_groups $port]]] {
        foreach member [lindex $group 3] {
            dict lappend sequence $port [lindex $member 2]
        }
        dict incr group_count $port
    }
}

# chains 0 to 14 share the core_clk flip-flops in equal runs
set core_flops [dict get $sequence core_clk]
set core_chains [expr {$chains - 1}]
set chain_members [dict create]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {(([llength $core_flops]) * ($chain + 1)) / $core_chains}]
    dict set chain_members $chain [lrange $core_flops $start [expr {$end - 1}]]
    set start $end
}
dict set chain_members $fabric_chain [dict get $sequence fab_clk]
dict for {chain members} $chain_members {
    if {[llength $members] == 0} {
        fail "chain $chain has no flip-flops"
    }
}

# the tie that held every SI low
set tie_net [$block findNet scan_tie_low]
set tie_inst [$block findInst scan_tie_low_cell]
if {$tie_net eq "NULL" || $tie_inst eq "NULL"} {
    fail "the scan stage's tie cell scan_tie_low_cell is missing"
}
$tie_net setDoNotTouch 0

# buffer each scan input at its pin, as for every other input
set buffer_master [$db findMaster $port_buffer]
proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_ends {}
dict for {chain members} $chain_members {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        fail "scan_in\[$chain\] or scan_out\[$chain\] is not a port"
    }

    set in_net [$in_port getNet]
    if {[llength [$in_net getITerms]]} {
        fail "scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $buffered
    lassign [port_location $in_port] pin_x pin_y
    $buffer setLocation $pin_x [expr {min($pin_y, [$core yMax] - $row_height)}]
    $buffer setPlacementStatus PLACED

    set previous $buffered
    set position 0
    foreach flop $members {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $tie_net} {
            fail "SI of [$flop getName] is not on the scan tie"
        }
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set fresh [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            $qn connect $fresh
        }
        set previous [$qn getNet]
        incr position
    }

    # The netlist ties each scan output low through its port buffer. That
    # buffer now takes the chain's last QN instead.
    set out_driver [driver_of [$out_port getNet]]
    if {$out_driver eq "" || ![string match *dbITerm $out_driver] ||
        ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
        fail "scan_out\[$chain\] is not driven by its port buffer"
    }
    set out_buffer [$out_driver getInst]
    set old_input [[$out_buffer findITerm A] getNet]
    set old_source [driver_of $old_input]
    if {$old_source eq "" || ![string match *dbITerm $old_source] ||
        ![string match TIELO* [[[$old_source getInst] getMaster] getName]]} {
        fail "scan_out\[$chain\] was not tied low"
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    if {[llength [$old_input getITerms]] == 1} {
        odb::dbInst_destroy [$old_source getInst]
        odb::dbNet_destroy $old_input
    }
    lappend chain_ends $chain [[lindex $members end] getName]
}

if {[llength [$tie_net getITerms]] != 1} {
    fail "[expr {[llength [$tie_net getITerms]] - 1}] pins are still on the scan tie"
}
odb::dbInst_destroy $tie_inst
odb::dbNet_destroy $tie_net

# each chain traced back from its scan output must give the planned order
proc through_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set source [driver_of $net]
        if {$source eq "" || [string match *dbBTerm $source]} {
            return $source
        }
        if {![string match BUF* [[[$source getInst] getMaster] getName]]} {
            return $source
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return {}
}
dict for {chain members} $chain_members {
    set traced {}
    set source [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {$source ne "" && [string match *dbITerm $source] &&
           [[[$source getInst] getMaster] getName] eq $scan_master && [llength $traced] <= [llength $members]} {
        lappend traced [$source getInst]
        set source [through_buffers [[[$source getInst] findITerm SI] getNet]]
    }
    if {$source eq "" || ![string match *dbBTerm $source] || [$source getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain does not trace back to scan_in\[$chain\]"
    }
    if {[lreverse $traced] ne $members} {
        fail "chain $chain traces in another order than stitched"
    }
}

detailed_placement
check_placement -verbose

set table [open [file join $build_dir chains.tsv] w]
puts $table "chain\tposition\tinstance"
dict for {chain members} $chain_members {
    set position 0
    foreach flop $members {
        puts $table "$chain\t$position\t[$flop getName]"
        incr position
    }
}
close $table

proc length_um {members dbu} {
    set total 0.0
    set last {}
    foreach flop $members {
        lassign [$flop getLocation] x y
        if {$last ne ""} {
            set total [expr {$total + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
    }
    return [expr {$total / $dbu}]
}

set report [open [file join $report_dir chains.txt] w]
puts $report "clock gate branches: [dict get $group_count core_clk] on core_clk, [dict get $group_count fab_clk] on fab_clk (the ungated root counts as one)"
puts $report [format "%-6s %-9s %8s %16s  %s" chain clock flops "length (um)" "last flip-flop"]
dict for {chain members} $chain_members {
    set clock [expr {$chain == $fabric_chain ? "fab_clk" : "core_clk"}]
    puts $report [format "%-6d %-9s %8d %16.1f  %s" $chain $clock [llength $members] \
        [length_um $members $dbu] [dict get $chain_ends $chain]]
}
close $report
puts [exec cat [file join $report_dir chains.txt]]

save_database 8_stitch.odb
