source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 1_synth.odb]
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# outline at the starting utilization, 2:1 landscape
set utilization 0.56
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set first_height [expr {sqrt(($cell_area + $macro_area) / $utilization / 2.0)}]
set first_width [expr {2.0 * $first_height}]
set tap_rows [expr {floor($first_height / $row_height)}]
set taps_per_row [expr {ceil($first_width / (2.0 * $tap_distance)) + 2}]
set tap_total [expr {$tap_rows * $taps_per_row * $tap_area}]
set core_target [expr {($cell_area + $tap_total + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_target / 2.0) / $row_height) * $row_height}]
set core_width [expr {ceil(2.0 * $core_height / $site_width) * $site_width}]
# The outline is frozen with the RTL: the 56% rule above gave this core on
# the netlist of the freeze, and later netlists keep it.
set derived_core [list $core_width $core_height]
set core_width 225.180
set core_height 112.590
set margin_y [expr {4 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value step} {
    return [expr {int(round(double($value) / $step)) * $step}]
}

# The SRAM pins sit on every other M4 track, so a macro must put them all on
# tracks, or the router reaches them only off grid (DRT-0418).
set m4_pitch [expr {int(round(0.048 * $dbu))}]
set m4_offset [expr {int(round(0.012 * $dbu))}]
proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    fail "[$master getName] has no signal pin"
}
proc track_y {master y direction} {
    global m4_pitch m4_offset
    set offset [expr {[pin_offset $master] - $m4_offset}]
    set steps [expr {double($y + $offset) / $m4_pitch}]
    set steps [expr {$direction eq "up" ? int(ceil($steps)) : int(floor($steps))}]
    return [expr {$steps * $m4_pitch - $offset}]
}

set stub_barrel [find_macro fakeram7_256x32 *u_stub_barrel.u_macro]
set stub_endcap [find_macro fakeram7_256x32 *u_stub_endcap.u_macro]
set template0 [find_macro fakeram7_128x64 *u_template0.u_macro]
set template1 [find_macro fakeram7_128x64 *u_template1.u_macro]
set weight0 [find_macro fakeram7_64x256 *u_weight0.u_macro]
set weight1 [find_macro fakeram7_64x256 *u_weight1.u_macro]

# west to east: stub buffers, front end, templates around the edge finder,
# node file, lanes, weights, candidate column
set template_share 0.22
set candidate_share 0.09
set site_dbu [$site getWidth]
set stub_height [[$stub_barrel getMaster] getHeight]
set template_height [[$template0 getMaster] getHeight]
set weight_width [[$weight0 getMaster] getWidth]
set weight_height [[$weight0 getMaster] getHeight]
set template_x [expr {$core_lx + [snap [expr {$template_share * ($core_ux - $core_lx)}] $site_dbu]}]
set weight_x [expr {$core_ux - [snap [expr {$candidate_share * ($core_ux - $core_lx)}] $site_dbu] - $weight_width}]
set weight_x [expr {$core_lx + [snap [expr {$weight_x - $core_lx}] $site_dbu]}]

# The stub buffers are mirrored so that their pins, on the left edge of the
# macro, face east toward the node builder. The other macros keep their pins
# on the west side, facing the logic that reads them.
set stub_master [$stub_barrel getMaster]
set template_master [$template0 getMaster]
set weight_master [$weight0 getMaster]
set macro_plan [list \
    $stub_barrel $core_lx [track_y $stub_master [expr {$core_uy - $stub_height}] down] MY \
    $stub_endcap $core_lx [track_y $stub_master $core_ly up] MY \
    $template0 $template_x [track_y $template_master [expr {$core_uy - $template_height}] down] R0 \
    $template1 $template_x [track_y $template_master $core_ly up] R0 \
    $weight0 $weight_x [track_y $weight_master [expr {$core_uy - $weight_height}] down] R0 \
    $weight1 $weight_x [track_y $weight_master $core_ly up] R0]

foreach {inst x y orientation} $macro_plan {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Wider cell-free channels in front of the weight and template pin edges, so
# that the router can fan their wires out before the rows begin.
proc clear_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [lindex [$row getOrigin] 1]
        set row_lx [$box xMin]
        set row_ux [$box xMax]
        set left_count [expr {max(0, ($x1 - $row_lx) / $width)}]
        set right_x [expr {$row_lx + (max(0, $x2 - $row_lx) + $width - 1) / $width * $width}]
        set right_count [expr {max(0, ($row_ux - $right_x) / $width)}]
        odb::dbRow_destroy $row
        if {$left_count >= 10} {
            odb::dbRow_create $block ${name}_w $site $row_lx $y $orient HORIZONTAL $left_count $width
        }
        if {$right_count >= 10} {
            odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right_count $width
        }
    }
}

set halo_dbu [expr {int($macro_halo * $dbu)}]
set channels [dict create $weight0 8.0 $weight1 8.0 $template0 4.0 $template1 4.0]
dict for {inst width} $channels {
    set box [$inst getBBox]
    clear_rows [expr {[$box xMin] - int($width * $dbu)}] [expr {[$box yMin] - $halo_dbu}] \
        [$box xMin] [expr {[$box yMax] + $halo_dbu}]
}

# The 19 um gap between the weight macros carries both macros' corner pins
# and the candidate data that pass east. With rows in it, run r08 put 1,188
# hold buffers and 700 other cells there, and routed it with 6 markers. It
# holds no rows, so that it is a routing channel only.
set lower_box [$weight1 getBBox]
set upper_box [$weight0 getBBox]
clear_rows [expr {[$lower_box xMin] - int(8.0 * $dbu)}] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]

# macro legality: inside the core, on the manufacturing grid, apart by the halo
set grid [expr {int(round([$tech getManufacturingGrid]))}]
if {$grid < 1} {
    set grid 1
}
set placed_macros {}
foreach {inst x y orientation} $macro_plan {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], planned $orientation"
    }
    if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_offset) % $m4_pitch} {
            fail "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        }
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] + $halo_dbu && [$other_box xMin] < [$box xMax] + $halo_dbu &&
            [$box yMin] < [$other_box yMax] + $halo_dbu && [$other_box yMin] < [$box yMax] + $halo_dbu} {
            fail "$name and [$other getName] are closer than the halo"
        }
    }
    lappend placed_macros $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch $placed_macros $inst] < 0} {
        fail "macro [$inst getName] has no place in the plan"
    }
}

# pins
proc bus {name msb lsb} {
    set bits {}
    for {set index $msb} {$index >= $lsb} {incr index -1} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

set west_pins {}
foreach stream {barrel endcap} {
    lappend west_pins stub_${stream}_valid stub_${stream}_last {*}[bus stub_${stream}_data 31 0]
}
set east_pins {}
foreach index {0 1 2} {
    lappend east_pins candidate${index}_valid {*}[bus candidate${index}_data 63 0]
}
set north_pins [list ahb_hsel {*}[bus ahb_htrans 1 0] ahb_hwrite {*}[bus ahb_hsize 2 0] \
    {*}[bus ahb_hburst 2 0] {*}[bus ahb_hprot 3 0] ahb_hmastlock ahb_hready \
    {*}[bus ahb_haddr 12 0] {*}[bus ahb_hwdata 31 0] {*}[bus ahb_hrdata 31 0] \
    ahb_hreadyout ahb_hresp fab_clk fab_rst_n core_clk core_rst_n scan_en scan_mode \
    {*}[bus scan_in 15 0] {*}[bus scan_out 15 0]]

set planned [lsort [concat $west_pins $east_pins $north_pins]]
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set ports [lsort $ports]
if {$planned ne $ports} {
    set missing {}
    foreach name $ports {
        if {[lsearch -exact $planned $name] < 0} {
            lappend missing "$name (no side)"
        }
    }
    foreach name $planned {
        if {[lsearch -exact $ports $name] < 0} {
            lappend missing "$name (not a port)"
        }
    }
    fail "pin plan and ports differ: [join $missing {, }]"
}

# stub pins between the two stub buffers, next to the stub input registers
set m5_pitch $m4_pitch
set m5_offset $m4_offset
set stub_span_low [expr {[[$stub_endcap getBBox] yMax] + $halo_dbu}]
set stub_span_high [expr {[[$stub_barrel getBBox] yMin] - $halo_dbu}]
set east_span_low [expr {$core_ly + $halo_dbu}]
set east_span_high [expr {$core_uy - $halo_dbu}]
set north_span_low [expr {$core_lx + $halo_dbu}]
set north_span_high [expr {$core_ux - $halo_dbu}]

proc spread {names low high pitch offset} {
    set count [llength $names]
    set step [expr {double($high - $low) / $count}]
    if {$step < 2 * $pitch} {
        fail "[lindex $names 0] and [expr {$count - 1}] more pins do not fit between $low and $high"
    }
    set places {}
    set index 0
    foreach name $names {
        set along [expr {$high - ($index + 0.5) * $step}]
        set along [expr {$offset + int(round(($along - $offset) / $pitch)) * $pitch}]
        lappend places $name $along
        incr index
    }
    return $places
}

set die [$block getDieArea]
set pin_depth 0.2
foreach {name y} [spread $west_pins $stub_span_low $stub_span_high $m4_pitch $m4_offset] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] [expr {$y / double($dbu)}]] \
        -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}
foreach {name y} [spread $east_pins $east_span_low $east_span_high $m4_pitch $m4_offset] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $pin_depth / 2}] [expr {$y / double($dbu)}]] \
        -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}

# north pins west to east in the listed order
set north_reversed [lreverse $north_pins]
foreach {name x} [spread $north_reversed $north_span_low $north_span_high $m5_pitch $m5_offset] {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] [expr {$die_height - $pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# every port placed on its planned side
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set name [$bterm getName]
    if {[lsearch -exact $west_pins $name] >= 0} {
        set ok [expr {[$box xMin] == [$die xMin]}]
    } elseif {[lsearch -exact $east_pins $name] >= 0} {
        set ok [expr {[$box xMax] == [$die xMax]}]
    } else {
        set ok [expr {[$box yMax] == [$die yMax]}]
    }
    if {!$ok || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "pin $name is not on its planned edge"
    }
}

proc write_pin_order {file side names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set channel [open $file w]
    puts $channel "# Generated by flow/floorplan.tcl from the synthesized netlist; edit the stage, not this file."
    puts $channel [format "# %s edge of gnf_engine, north to south, on a die of %.3f x %.3f um" $side \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $channel "# pin layer, then the pin's box in um: x1 y1 x2 y2"
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $name $layer \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    close $channel
}
write_pin_order [file join $flow_dir pin_order_west.txt] west $west_pins
write_pin_order [file join $flow_dir pin_order_east.txt] east $east_pins

set core_area [expr {$core_width * $core_height}]
set report [open [file join $report_dir floorplan.txt] w]
puts $report [format "standard cells        %d" $cell_count]
puts $report [format "cell area             %.1f um2" $cell_area]
puts $report [format "macro area            %.1f um2" $macro_area]
puts $report [format "tap area estimate     %.1f um2" $tap_total]
puts $report [format "core                  %.3f x %.3f um (%.1f um2), frozen" $core_width $core_height $core_area]
puts $report [format "core at 56%% for this netlist %.3f x %.3f um" {*}$derived_core]
puts $report [format "die                   %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization           %.1f %%" [expr {100.0 * ($cell_area + $tap_total + $macro_area) / $core_area}]]
foreach {inst x y orientation} $macro_plan {
    set box [$inst getBBox]
    puts $report [format "%-36s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
puts [exec cat [file join $report_dir floorplan.txt]]

save_database 2_floorplan.odb
