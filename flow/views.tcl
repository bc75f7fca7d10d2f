source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

# Hand-off views of the routed block, one corner a session. With several
# corners loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    fail "VIEW_CORNER must be SS, TT or FF, not $corner"
}
set spef [file join $build_dir final_$corner.spef]
if {![file exists $spef]} {
    fail "$spef is missing, run the final timing report first"
}
set view_dir [file join $build_dir views]
file mkdir $view_dir

# constraints for the timing model
# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is written from a copy of the sign-off constraints
# without set_driving_cell. The chip's own constraints drive the pins.
set model_sdc_dir [file join $build_dir views_sdc]
file mkdir $model_sdc_dir
foreach name {func.sdc shift.sdc} {
    file copy -force [file join $project_dir constraints $name] $model_sdc_dir
}
set channel [open [file join $project_dir constraints gnf_engine.sdc]]
set lines [split [read $channel] \n]
close $channel
set drivers [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $drivers] != 1} {
    fail "expected one set_driving_cell line in constraints/gnf_engine.sdc, found [llength $drivers]"
}
set lines [lreplace $lines [lindex $drivers 0] [lindex $drivers 0]]
set channel [open [file join $model_sdc_dir gnf_engine.sdc] w]
puts -nonewline $channel [join $lines \n]
close $channel

open_corners [file join $build_dir final.odb] [list $corner]
set ::clock_tree_built 1
set sdc_file [file join $model_sdc_dir func.sdc]
read_constraints
read_spef $spef

# timing model and parasitics of this corner
set model [file join $build_dir views_model_$corner.lib]
write_timing_model -library_name gnf_engine_$corner -cell_name gnf_engine $model

# supply pins
# The model lists VDD and VSS as plain inputs, which the chip's netlist would
# have to drive. They become the supply pins that the abstract declares.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    fail "$model has no nom_voltage"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
    set plain "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set supply "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }\n"
    if {[string first $plain $text] < 0} {
        fail "$model has no plain pin $net to turn into a supply pin"
    }
    set text [string map [list $plain $supply] $text]
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text
set channel [open [file join $view_dir gnf_engine_$corner.lib] w]
puts -nonewline $channel $text
close $channel
file copy -force $spef [file join $view_dir gnf_engine_$corner.spef]

# abstract, netlist and constraints, once
if {$corner eq "TT"} {
    # The bloated abstract covers every occupied layer. M9 holds nothing but the
    # supply pins, so its obstruction is dropped to leave the pins reachable
    # from the chip's grid. M8 keeps its obstruction over the block's own mesh.
    set abstract [file join $build_dir views_abstract.lef]
    write_abstract_lef -bloat_occupied_layers $abstract
    set channel [open $abstract]
    set lines [split [read $channel] \n]
    close $channel
    set start [lsearch -exact $lines "  OBS"]
    set m9 [lsearch -regexp [lrange $lines $start end] {^\s*LAYER M9 ;}]
    if {$start < 0 || $m9 < 0 || ![regexp {^\s*RECT } [lindex $lines [expr {$start + $m9 + 1}]]] ||
        [regexp {^\s*RECT } [lindex $lines [expr {$start + $m9 + 2}]]]} {
        fail "$abstract has no single-box M9 obstruction to drop"
    }
    set first [expr {$start + $m9}]
    set lines [lreplace $lines $first [expr {$first + 1}]]
    set channel [open [file join $view_dir gnf_engine.lef] w]
    puts -nonewline $channel [join $lines \n]
    close $channel

    write_verilog [file join $view_dir gnf_engine.v]

    # constraints of each mode, as sign-off reads them
    # Each mode is written from a session of its own. A second mode in one
    # session crashed the timer in create_clock, and reading one mode over the
    # other would keep both modes' reference pins for the port budgets.
    foreach mode {func shift} {
        set script [file join $model_sdc_dir write_$mode.tcl]
        set channel [open $script w]
        puts $channel "source [file join $flow_dir common.tcl]"
        puts $channel "source [file join $flow_dir corners.tcl]"
        puts $channel "open_corners [file join $build_dir final.odb] TT"
        puts $channel "set ::clock_tree_built 1"
        puts $channel "set sdc_file [file join $project_dir constraints $mode.sdc]"
        puts $channel "read_constraints"
        puts $channel "read_spef $spef"
        puts $channel "write_sdc -no_timestamp [file join $view_dir gnf_engine_$mode.sdc]"
        close $channel
        exec openroad -exit -no_init -threads [thread_count] $script >@ stdout 2>@ stderr
    }
}
