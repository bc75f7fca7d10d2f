source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 6_gpl.odb]
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement

repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# scripted registers still in their slots
set table [open [file join $build_dir slots.tsv]]
gets $table
set checked 0
set moved {}
while {[gets $table line] >= 0} {
    lassign [split $line \t] name group x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "slot register $name is gone from the design"
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
    if {$distance > 1.0} {
        lappend moved [format "%s %.3f um" $name $distance]
    }
    incr checked
}
close $table
if {$checked == 0} {
    fail "the slot table is empty"
}
if {[llength $moved]} {
    fail "[llength $moved] registers are more than 1 um from their slots: [lrange $moved 0 9]"
}
puts "slot registers within 1 um of their slots: $checked"

report_design_area
save_database 7_place.odb
