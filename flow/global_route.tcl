source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners [file join $build_dir 9_cts.odb]
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# signals and clocks on M2 to M7; M8 and M9 carry the power mesh only
set_routing_layers -signal M2-M7 -clock M4-M7
# At 0.25 the first route needed 46 of its 50 rounds to clear overflow and
# the incremental route after repair ran for over an hour, while the detailed
# router cleared the same design in eight iterations (run r07).
set_global_routing_layer_adjustment M2-M7 0.15

# Overflow stops the stage here, with the congestion report written.
pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file [file join $report_dir congestion.rpt] -verbose

estimate_parasitics -global_routing
puts "after global route, before repair"
report_corner_slacks

# repair against the routed wires, then legalize and reroute what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair_design.rpt]

# Setup is repaired with a margin of 30 ps, since the routed and extracted
# block reads about 20 ps worse than this estimate: run r12 repaired to
# +1.1 ps here and read -18.6 ps at SS after detailed route.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30

# Timing repair can remove buffers that the first pass of repair_design put
# in, and the estimate reads routed slew low, so the design rules are
# repaired once more with a margin. At 25% (a 240 ps target) ten wide
# high-fanout nets on M2 and M3 read up to 299 ps routed in run r12, about a
# quarter over the target; 40% leaves that error inside the 320 ps limit.
repair_design -slew_margin 40 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair_timing.rpt]

# Hold comes last. In run r08 the second design repair split the nets of
# three repaired SRAM inputs after hold repair and left them 15.6 ps short
# at FF.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair_hold.rpt]
check_placement -verbose

# ASAP7 has no antenna rules, so the check must come out empty
set antenna_violations [check_antennas -report_file [file join $report_dir grt_antennas.txt]]
if {$antenna_violations} {
    fail "$antenna_violations antenna violations after global route"
}

estimate_parasitics -global_routing
puts "after repair"
set slacks [report_corner_slacks]
report_clock_skew -setup
report_clock_skew -hold
report_design_area

set report [open [file join $report_dir global_route.txt] w]
puts $report "global route with repair, wires estimated from the routes"
puts $report [join $slacks \n]
close $report

save_database 10_grt.odb
