source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir flavours.tcl]
source [file join $flow_dir final_corner.tcl]

# Arrival and slew of every output pin of the routed block at one corner, at
# each external load of the models' output tables, early and late, rising
# and falling, under the conditions of flow/views_arrival.sdc. The output
# tables of the hand-off models are written from these figures
# (scripts/bound_views.py), so that they carry the block's own wire from
# driver to pin and its early paths as well as its late ones.
lassign [final_corner VIEW_CORNER] corner spef
# External loads in fF, from an unloaded pin to 40 fF, about 200 um of chip
# wire; the models give each output this maximum capacitance. The tables take
# the points below. A pin's arrival is not linear in its load (the delay
# calculation's effective capacitance bends it), and between two points a
# table can read up to about 1 ps off the routed figure: run r20's database
# read back at 37.5 fF gave 1.1 ps with points 5 fF apart. The figures are
# therefore also taken halfway between each two points, and
# scripts/bound_views.py widens each table by what it finds there.
set points {0 1 2 3.5 5 7.5 10 12.5 15 17.5 20 25 30 35 40}
set loads {}
foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
    lappend loads $point [expr {($point + $next) / 2.0}]
}
lappend loads [lindex $points end]

open_corners [file join $build_dir final.odb] [list $corner]
read_sdc [file join $flow_dir views_arrival.sdc]

set outputs {}
foreach port [get_ports * -filter "direction == output"] {
    set pin [sta::get_port_pin $port]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no pin for output port [get_full_name $port]"
    }
    lappend outputs [get_full_name $port] $pin
}
if {[llength $outputs] == 0} {
    fail "no output ports"
}
set table [file join $build_dir views_arrivals_$corner.tsv]
set channel [open $table w]
puts $channel [join {port load_ff arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall \
    slew_max_rise slew_max_fall slew_min_rise slew_min_fall} \t]
set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
    slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
foreach load $loads {
    # A load set after the parasitics is timed wrongly until they are read
    # again.
    set_load $load [all_outputs]
    read_spef $spef
    # the arrival properties need a timed graph
    with_output_to_variable worst_slack {report_worst_slack -max}
    foreach {name pin} $outputs {
        set row [list $name $load]
        foreach property $properties {
            set value [get_property $pin $property]
            # a constant output has no timed path; the models give it no arc
            if {![string is double -strict $value] || abs($value) > 1e20} {
                lappend row none
            } else {
                lappend row [format %.4f $value]
            }
        }
        puts $channel [join $row \t]
    }
}
close $channel
puts "view arrivals: [expr {[llength $outputs] / 2}] outputs at [llength $loads] loads in $table"
