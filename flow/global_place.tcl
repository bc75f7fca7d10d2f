source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 5_pdn.odb]
read_constraints

set block [ord::get_db_block]

# every endpoint constrained, every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[string trim $setup_report] ne ""} {
    fail "check_setup found unconstrained endpoints, unclocked registers or loops, see above"
}

# macros where the floorplan put them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro [$inst getName] lost its placement"
    }
}

# a tie cell beside each constant input that synthesis left on a shared tie
repair_tie_fanout [get_lib_pins */$tie_low_master/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# target density ten points above the share of free core area that the
# movable cells need, counted with their one-site padding on each side
set dbu [$block getDbUnitsPerMicron]
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set padding [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set padded_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$inst isFixed]} {
        set free_area [expr {$free_area - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    } else {
        set padded_area [expr {$padded_area + ([$master getWidth] + $padding) * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set density [expr {min(0.92, $padded_area / $free_area + 0.10)}]
puts [format "padded movable cells fill %.1f %% of the free rows, target density %.2f" \
    [expr {100.0 * $padded_area / $free_area}] $density]

# Timing-driven only. The routability mode gave longer wires, worse slack and
# three more minutes here, and both placements routed globally without overflow.
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

save_database 6_gpl.odb
