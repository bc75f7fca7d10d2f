# Route-time read: detailed route of a global-routed database with the
# settings of flow/route.tcl, writing the router's markers after every
# iteration, so that the markers of two trees can be compared by layer, kind
# and net. It writes no database and is not a stage of the flow.
#   ROUTE_READ_ODB   the global-routed database (a 10_grt.odb)
#   ROUTE_READ_OUT   folder for the marker reports
#   ROUTE_READ_ITERS iterations to run (default 20, as flow/route.tcl)
source [file join [file dirname [info script]] common.tcl]

foreach variable {ROUTE_READ_ODB ROUTE_READ_OUT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set iterations 20
if {[info exists ::env(ROUTE_READ_ITERS)]} {
    set iterations $::env(ROUTE_READ_ITERS)
}
file mkdir $::env(ROUTE_READ_OUT)
open_database $::env(ROUTE_READ_ODB)
if {![grt::have_routes]} {
    fail "$::env(ROUTE_READ_ODB) holds no global routes"
}

# the nets that carry a non-default rule, for the share of markers on them
set rules [open [file join $::env(ROUTE_READ_OUT) ruled_nets.txt] w]
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        puts $rules "[$net getName]\t[$rule getName]"
    }
}
close $rules

# ROUTE_READ_RULES=none routes every net at the default rule
if {[info exists ::env(ROUTE_READ_RULES)] && $::env(ROUTE_READ_RULES) eq "none"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    puts "non-default rules taken off every net"
}

set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
detailed_route \
    -droute_end_iter $iterations \
    -output_drc [file join $::env(ROUTE_READ_OUT) drc.rpt] \
    -drc_report_iter_step 1 \
    -verbose 1
puts "ROUTE-READ seconds [expr {[clock seconds] - $start}]"

# wires of every net, for the markers beside the ruled nets
write_def [file join $::env(ROUTE_READ_OUT) routed.def]
