source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 10_grt.odb]

set block [ord::get_db_block]
if {![grt::have_routes]} {
    fail "10_grt.odb holds no global routes"
}

set_routing_layers -signal M2-M7 -clock M4-M7
# The run stops after a fixed number of iterations, so that a route which
# does not converge still reaches the reports with its markers counted.
detailed_route \
    -droute_end_iter 20 \
    -output_drc [file join $report_dir route_drc.rpt] \
    -drc_report_iter_step 10 \
    -verbose 1

if {![design_is_routed]} {
    fail "nets are left unrouted"
}

set antenna_violations [check_antennas -report_file [file join $report_dir route_antennas.txt]]
if {$antenna_violations} {
    fail "$antenna_violations antenna violations after detailed route"
}

# router markers left, repaired by the ECO stage if any
set markers 0
set drc_file [file join $report_dir route_drc.rpt]
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
}

set report [open [file join $report_dir route.txt] w]
puts $report "router violations left: $markers"
puts $report "antenna violations: $antenna_violations"
close $report
puts [exec cat [file join $report_dir route.txt]]
report_design_area

save_database 11_route.odb
