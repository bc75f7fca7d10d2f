source [file join [file dirname [info script]] common.tcl]

# Routing demand per global-routing cell and layer, from the guides that
# global route saved in the database: the nets whose guide covers the cell,
# against the tracks of the layer across it less the flow's layer adjustment.
# Written for the congestion pictures of the run records.
set odb $::env(CONGESTION_ODB)
set output $::env(CONGESTION_TSV)
set adjustment 0.15
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {![grt::have_routes]} {
    fail "$odb holds no global routes"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$odb has no global-routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]

set pitches [dict create]
foreach tracks [$block getTrackGrids] {
    set layer [$tracks getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set steps [$tracks getGridY]
        set span $step_y
    } else {
        set steps [$tracks getGridX]
        set span $step_x
    }
    if {[llength $steps] > 1} {
        dict set pitches [$layer getName] [expr {(1.0 - $adjustment) * $span / ([lindex $steps 1] - [lindex $steps 0])}]
    }
}

set demand [dict create]
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![dict exists $pitches $layer]} {
            continue
        }
        set box [$guide getBox]
        set low_x [expr {([$box xMin] - $origin_x) / $step_x}]
        set high_x [expr {([$box xMax] - 1 - $origin_x) / $step_x}]
        set low_y [expr {([$box yMin] - $origin_y) / $step_y}]
        set high_y [expr {([$box yMax] - 1 - $origin_y) / $step_y}]
        for {set column $low_x} {$column <= $high_x} {incr column} {
            for {set row $low_y} {$row <= $high_y} {incr row} {
                dict incr demand [list $layer $column $row]
            }
        }
        incr guides
    }
}
if {$guides == 0} {
    fail "no guides in $odb"
}

set channel [open $output w]
puts $channel [format "# cells of %.3f x %.3f um from x %.3f y %.3f um, layer adjustment %.2f" \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {$origin_x / $dbu}] [expr {$origin_y / $dbu}] $adjustment]
puts $channel "layer\tcolumn\trow\tnets\ttracks"
dict for {key nets} $demand {
    lassign $key layer column row
    puts $channel [format "%s\t%d\t%d\t%d\t%.1f" $layer $column $row $nets [dict get $pitches $layer]]
}
close $channel
puts "[dict size $demand] cell and layer entries from $guides guides written to $output"
