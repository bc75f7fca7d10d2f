source [file join [file dirname [info script]] common.tcl]

open_database [file join $build_dir 4_slices.odb]

set block [ord::get_db_block]

# taps and end caps, kept off the macros by the same halo as the rows
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 2 -halo_width_y 2

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that carries
# the block pins. M6 and M8 both run east to west, so sparse M7 straps join
# them. The cut pitches keep the V6 and V8 arrays inside the deck's spacing.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.416 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 rails; M5 straps over each macro join them to M6
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

# every supply pin on its net, and each net one connected grid
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    fail "[llength $unconnected] supply pins on no net, first [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
        fail "$net has no block pin"
    }
}

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
set report [open [file join $report_dir pdn.txt] w]
puts $report "tap and end cap cells: $taps"
close $report

save_database 5_pdn.odb
