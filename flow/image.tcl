source [file join [file dirname [info script]] common.tcl]

read_db [file join $build_dir 7_place.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set groups [dict create]
set table [open [file join $build_dir slots.tsv]]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name group
    dict set groups $name [regsub {\d+$} [lindex [split $group .] 0] {}]
}
close $table

# one box per instance and pin, for the picture
set boxes [open [file join $build_dir placed_boxes.tsv] w]
set die [$block getDieArea]
puts $boxes [format "die\t%d\t%d\t%d\t%d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $groups [$inst getName]]} {
        set kind [dict get $groups [$inst getName]]
    } elseif {[$master getName] eq $tap_master} {
        set kind tap
    } else {
        set kind cell
    }
    puts $boxes [format "%s\t%d\t%d\t%d\t%d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    puts $boxes [format "pin\t%d\t%d\t%d\t%d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $boxes
