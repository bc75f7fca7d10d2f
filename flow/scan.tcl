source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 2_floorplan.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_cell [$db findMaster $scan_master]
set tie_cell [$db findMaster $tie_low_master]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    fail "port scan_en drives no net"
}

# SI stays low until the chains are stitched
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie_inst [odb::dbInst_create $block $tie_cell scan_tie_low_cell]
[$tie_inst findITerm L] connect $tie_net

# The reset synchronizers keep their plain flip-flops, and so does the first
# stage of every two-stage synchronizer, so that no chain ever ends on it.
set excluded_patterns {{^u_core_reset\.} {^u_fab_reset\.} {\.stage1_q(\$|\[|$)}}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFFHQN* $master_name]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded_patterns {
        if {[regexp $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend kept "$name $master_name"
        continue
    }

    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_cell $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}

# One tie cell holds every SI low. Its net is kept from the tie and buffer
# repairs, which would otherwise add a cell for each flip-flop only for the
# stitching to remove them again.
$tie_net setDoNotTouch 1

# nothing swappable left behind
set left 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] ne $scan_enable || [[$inst findITerm SI] getNet] ne $tie_net} {
            fail "[$inst getName] has SE or SI on the wrong net"
        }
    } elseif {[string match DFFHQN* $master_name] && [lsearch -glob $kept "[$inst getName] *"] < 0} {
        incr left
    }
}
if {$left} {
    fail "$left DFFHQN flip-flops were not swapped"
}
if {$swapped == 0} {
    fail "no flip-flop was swapped"
}

set report [open [file join $report_dir scan.txt] w]
puts $report "swapped to $scan_master: $swapped"
puts $report "scan flip-flops in the design: $scan_flops"
puts $report "kept as plain flip-flops: [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts [exec cat [file join $report_dir scan.txt]]

save_database 3_scan.odb
