source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 7_place.odb]
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# no tree yet, so clocks stay ideal
estimate_parasitics -placement

proc unit_of {pin_name} {
    set name [string map {\\ {}} $pin_name]
    if {[regexp {^(u_\w+)} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

proc slack_summary {clock side} {
    set ends [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing [llength $ends]]
}

set summary [open [file join $report_dir placed_timing.txt] w]
puts $summary "placed design, SS 0.63 V 100 C, ideal clocks, wires estimated from placement"
puts $summary "fakeram views typical only, derated by 10 %, so every figure that rests on them is an estimate"
puts $summary ""
puts $summary [format "%-10s %-6s %12s %12s %10s %10s" clock check "WNS (ps)" "TNS (ps)" failing endpoints]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach side {max min} {
        lassign [slack_summary $name $side] worst total failing count
        if {$worst eq ""} {
            set worst_text none
        } else {
            set worst_text [format %.1f $worst]
        }
        puts $summary [format "%-10s %-6s %12s %12.1f %10d %10d" $name [expr {$side eq "max" ? "setup" : "hold"}] \
            $worst_text $total $failing $count]
    }
}

puts $summary ""
puts $summary "20 worst core_clk setup paths"
puts $summary [format "%10s  %-18s %-18s %s" "slack (ps)" "start unit" "end unit" "start -> end"]
set worst_paths [find_timing_paths -path_group core_clk -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $worst_paths {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $summary [format "%10.1f  %-18s %-18s %s -> %s" [get_property $path_end slack] [unit_of $start] [unit_of $end] $start $end]
}

# area, cells and threshold voltage
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $tap_master} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[$master isSequential]} {
        incr flops
    }
}
puts $summary ""
puts $summary [format "core area              %.1f um2" $core_area]
puts $summary [format "cell area              %.1f um2 (taps included)" $cell_area]
puts $summary [format "macro area             %.1f um2" $macro_area]
puts $summary [format "utilization            %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cells                  %d (%d taps and end caps besides)" $cells $taps]
puts $summary [format "sequential cells       %d" $flops]
puts $summary [format "SLVT cells             %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_group core_clk -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > [file join $report_dir placed_core_clk_paths.txt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join $report_dir placed_hold_paths.txt]

puts [exec cat [file join $report_dir placed_timing.txt]]
