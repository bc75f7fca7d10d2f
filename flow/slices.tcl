source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 3_scan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_cell [[ord::get_db] findMaster $scan_master]
set flop_width [$scan_cell getWidth]

set site_width 0
set row_height 0
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    fail "no macro matches $pattern"
}

proc snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# registers by name
set lane_widths {operand_q 8 weight_q 8 product_q 16 accumulator_q 24}
set node_widths {h_q 8 p_q 8 s_q 12}
set lanes 32
set nodes 16
set features 8

# A register is found by its flip-flop's name or, where synthesis named the
# flip-flop after a port that the register drives, by the register's own
# net. That net is kept, and reaches back to the flip-flop through the
# inverter on QN and any buffers that mapping put in between.
proc register_key {name} {
    global lane_widths node_widths lanes nodes features
    set base [lindex [split [string map {\\ {}} $name] \$] 0]
    if {[regexp {^u_mac_array\.g_lane\[(\d+)\]\.u_lane\.(\w+)\[(\d+)\]$} $base -> lane register bit]} {
        if {![dict exists $lane_widths $register]} {
            return {}
        }
        if {$lane >= $lanes || $bit >= [dict get $lane_widths $register]} {
            return stray
        }
        return [list $register $lane $bit]
    }
    if {[regexp {^u_node_file\.(h_q|p_q|s_q)((\[\d+\])+)$} $base -> register indices]} {
        set width [dict get $node_widths $register]
        set index [regexp -all -inline {\d+} $indices]
        switch [llength $index] {
            3 {
                lassign $index node feature bit
            }
            2 {
                set node [lindex $index 0]
                set feature [expr {[lindex $index 1] / $width}]
                set bit [expr {[lindex $index 1] % $width}]
            }
            1 {
                set node [expr {$index / ($features * $width)}]
                set feature [expr {($index / $width) % $features}]
                set bit [expr {$index % $width}]
            }
            default {
                return stray
            }
        }
        if {$node >= $nodes || $feature >= $features || $bit >= $width} {
            return stray
        }
        return [list $register $node $feature $bit]
    }
    return {}
}

proc driving_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        if {![string match INV* $master] && ![string match BUF* $master]} {
            return {}
        }
        set net NULL
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return {}
}

set registers [dict create]
set strays {}
set conflicts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set key [register_key [$inst getName]]
    if {$key eq "stray"} {
        lappend strays [$inst getName]
    } elseif {$key ne ""} {
        dict set registers $key $inst
    }
}
foreach net [$block getNets] {
    set key [register_key [$net getName]]
    if {$key eq "" || $key eq "stray"} {
        continue
    }
    set flop [driving_flop $net]
    if {$flop eq ""} {
        continue
    }
    if {[dict exists $registers $key] && [dict get $registers $key] ne $flop} {
        lappend conflicts "[$net getName] ([$flop getName] and [[dict get $registers $key] getName])"
        continue
    }
    dict set registers $key $flop
}

set missing {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict for {register width} $lane_widths {
        for {set bit 0} {$bit < $width} {incr bit} {
            if {![dict exists $registers [list $register $lane $bit]]} {
                lappend missing "u_mac_array.g_lane\[$lane\].u_lane.$register\[$bit\]"
            }
        }
    }
}
for {set node 0} {$node < $nodes} {incr node} {
    for {set feature 0} {$feature < $features} {incr feature} {
        dict for {register width} $node_widths {
            for {set bit 0} {$bit < $width} {incr bit} {
                if {![dict exists $registers [list $register $node $feature $bit]]} {
                    lappend missing "u_node_file.$register\[$node\]\[$feature\]\[$bit\]"
                }
            }
        }
    }
}
if {[llength $strays] || [llength $missing] || [llength $conflicts]} {
    foreach name $strays {
        puts "unexpected register: $name"
    }
    foreach name $conflicts {
        puts "two flip-flops for one register bit: $name"
    }
    foreach name $missing {
        puts "no register for: $name"
    }
    fail "[llength $missing] registers not found, [llength $strays] outside the slice plan, [llength $conflicts] ambiguous"
}
foreach {key inst} $registers {
    if {[$inst getMaster] ne $scan_cell} {
        fail "[$inst getName] is [[$inst getMaster] getName], not $scan_master"
    }
}

# Lane columns run from the weight macro westward, LSB first, so that the
# weight bytes enter at the east and the requantized high bits leave toward
# the node file in the west.
set weight0 [find_macro *u_weight0.u_macro]
set weight1 [find_macro *u_weight1.u_macro]
set template0 [find_macro *u_template0.u_macro]
set macro_halo [expr {int(2.0 * $dbu)}]
set pin_channel [expr {int(8.0 * $dbu)}]
set gap [expr {int(2.0 * $dbu)}]
set lane_pitch [expr {35 * $site_width}]
set lane_east [snap_down [expr {[[$weight0 getBBox] xMin] - $macro_halo - $pin_channel}] [$core xMin] $site_width]
set lane_west [expr {$lane_east - 24 * $lane_pitch}]

set cluster_rows [expr {[[$weight0 getMaster] getHeight] / $row_height}]
set band_rows [expr {$cluster_rows / 16}]
if {$band_rows < 9} {
    fail "a lane band of $band_rows rows is too short for three register rows"
}
set register_rows {operand_q 1 weight_q 1 product_q 4 accumulator_q 7}
set column_offset {operand_q 8 weight_q 0 product_q 0 accumulator_q 0}

set slots {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set cluster [expr {$lane / 16}]
    set band [expr {$lane % 16}]
    dict for {register width} $lane_widths {
        set offset [expr {$band * $band_rows + [dict get $register_rows $register]}]
        if {$cluster == 0} {
            set y [expr {[$core yMax] - ($offset + 1) * $row_height}]
        } else {
            set y [expr {[$core yMin] + $offset * $row_height}]
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            set column [expr {$bit + [dict get $column_offset $register]}]
            set x [expr {$lane_east - ($column + 1) * $lane_pitch}]
            lappend slots [dict get $registers [list $register $lane $bit]] $x $y "lane$lane.$register"
        }
    }
}

# Node file: one column per feature bit, two features side by side in each of
# four tiers, the 16 nodes down each column with h, P and S together.
set node_west [expr {[[$template0 getBBox] xMax] + $macro_halo + $gap}]
set node_west [expr {[$core xMin] + (($node_west - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set node_east [expr {$lane_west - $gap}]
set tiers 4
set tier_columns [expr {12 * $features / $tiers}]
set node_pitch [expr {(($node_east - $node_west) / $tier_columns / $site_width) * $site_width}]
if {$node_pitch < $flop_width + 4 * $site_width} {
    fail "node file columns of [expr {$node_pitch / double($dbu)}] um leave no room beside the flip-flops"
}
set core_rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
set tier_rows [expr {$core_rows / $tiers}]
set group_rows [expr {$tier_rows / $nodes}]
if {$group_rows < 5} {
    fail "node groups of $group_rows rows cannot hold h, P and S apart"
}
set node_rows {h_q 0 p_q 2 s_q 4}

for {set feature 0} {$feature < $features} {incr feature} {
    set tier [expr {$feature / ($features / $tiers)}]
    set first_column [expr {($feature % ($features / $tiers)) * 12}]
    dict for {register width} $node_widths {
        for {set node 0} {$node < $nodes} {incr node} {
            set offset [expr {$tier * $tier_rows + $node * $group_rows + [dict get $node_rows $register]}]
            set y [expr {[$core yMax] - ($offset + 1) * $row_height}]
            for {set bit 0} {$bit < $width} {incr bit} {
                set x [expr {$node_west + ($first_column + $bit) * $node_pitch}]
                lappend slots [dict get $registers [list $register $node $feature $bit]] $x $y "node.$register"
            }
        }
    }
}

# The gather's source selects drive the 16:1 multiplexers of all 128
# projection bits, which sit in the node file columns. Left to the placer
# they went 59 um west of the node file, and their buffer trees set the
# worst setup path of run r08. They sit at the middle of the node file, in
# the free row between the h and P registers of node 0 in the third tier.
set selects {}
foreach inst [$block getInsts] {
    if {[regexp {^u_edge_gather\.source([01])_q\[(\d)\]} [string map {\\ {}} [$inst getName]] -> source bit]} {
        lappend selects [list $source $bit $inst]
    }
}
if {[llength $selects] != 8} {
    fail "found [llength $selects] gather source select flip-flops, expected 8"
}
set select_y [expr {[$core yMax] - (2 * $tier_rows + 2) * $row_height}]
set select_x [expr {$node_west + ($tier_columns / 2) * $node_pitch - 4 * ($flop_width + $site_width)}]
foreach entry [lsort -index 1 -integer [lsort -index 0 -integer $selects]] {
    lassign $entry source bit inst
    if {[$inst getMaster] ne $scan_cell} {
        fail "[$inst getName] is [[$inst getMaster] getName], not $scan_master"
    }
    lappend slots $inst $select_x $select_y "gather.select"
    set select_x [expr {$select_x + $flop_width + $site_width}]
}

# every slot on a row segment and clear of the others
set taken [dict create]
foreach {inst x y group} $slots {
    set orient ""
    if {[dict exists $rows_by_y $y]} {
        foreach segment [dict get $rows_by_y $y] {
            lassign $segment low high row_orient
            if {$x >= $low && $x + $flop_width <= $high} {
                set orient $row_orient
            }
        }
    }
    if {$orient eq ""} {
        fail "slot of [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] is on no row"
    }
    for {set site [expr {$x / $site_width}]} {$site < ($x + $flop_width + $site_width - 1) / $site_width} {incr site} {
        if {[dict exists $taken "$y $site"]} {
            fail "slots of [$inst getName] and [dict get $taken "$y $site"] overlap"
        }
        dict set taken "$y $site" [$inst getName]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set table [open [file join $build_dir slots.tsv] w]
puts $table "instance\tgroup\tx_um\ty_um\torient"
foreach {inst x y group} $slots {
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $table

set report [open [file join $report_dir slices.txt] w]
puts $report "registers placed in slots: [expr {[llength $slots] / 4}]"
puts $report [format "lane columns %.3f um apart from x %.3f to %.3f um, bands of %d rows" \
    [expr {$lane_pitch / double($dbu)}] [expr {$lane_west / double($dbu)}] [expr {$lane_east / double($dbu)}] $band_rows]
puts $report [format "node file columns %.3f um apart from x %.3f um, %d tiers of %d rows" \
    [expr {$node_pitch / double($dbu)}] [expr {$node_west / double($dbu)}] $tiers $tier_rows]
close $report
puts [exec cat [file join $report_dir slices.txt]]

save_database 4_slices.odb
