proc fail {message} {
    puts "WINDOW-POWER-ERROR: $message"
    exit 1
}

foreach variable {WINDOW_POWER_ODB WINDOW_POWER_SPEF WINDOW_POWER_ACTIVITY WINDOW_POWER_INSTANCES WINDOW_POWER_CLOCKS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach variable {WINDOW_POWER_ODB WINDOW_POWER_SPEF WINDOW_POWER_ACTIVITY} {
    if {![file exists $::env($variable)]} {
        fail "$::env($variable) is missing"
    }
}
set flow_dir [file dirname [file normalize [info script]]]
set clocks $::env(WINDOW_POWER_CLOCKS)
if {$clocks ni {none mode}} {
    fail "WINDOW_POWER_CLOCKS is $clocks, not none or mode"
}

# views at SS, every flavour, and the fakeram views
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform_dir lib NLDM]
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The timer seeds activity at ports, at flip-flop outputs and at pins it
# reaches over combinational arcs, never across a clock-to-output arc of a
# cell without a flip-flop model. The read data of the fakeram views would
# then keep no activity, nor would anything fed only by it, so their copies
# here declare the read arc combinational. Delays and power tables stay.
set views_dir [file join [file dirname [file normalize $::env(WINDOW_POWER_INSTANCES)]] views]
file mkdir $views_dir
foreach master {fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} {
    set channel [open $lib_dir/$master.lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text] != 1} {
        fail "$lib_dir/$master.lib has not exactly one clock-to-output arc"
    }
    set channel [open $views_dir/$master.lib w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $views_dir/$master.lib
}
read_db $::env(WINDOW_POWER_ODB)

# The extraction writes its divider in the header; the names use it.
set spef $::env(WINDOW_POWER_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# With the mode's clocks defined, the timer gives every pin of a clock
# network the clock's own activity and ignores the simulated one, so gated
# branches would toggle at the full rate. Mode "none" keeps the simulation's.
if {$clocks eq "mode"} {
    set ::clock_tree_built 1
    source [file join $flow_dir .. constraints func.sdc]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

# activity of each net on every pin of it
set channel [open $::env(WINDOW_POWER_ACTIVITY)]
if {[gets $channel] ne "net\tdensity\tduty"} {
    fail "$::env(WINDOW_POWER_ACTIVITY) has an unexpected header"
}
set count 0
while {[gets $channel line] >= 0} {
    incr count
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] ||
        ![string is double -strict [lindex $fields 2]]} {
        fail "$::env(WINDOW_POWER_ACTIVITY): line [expr {$count + 1}] not read: $line"
    }
    set activity([lindex $fields 0]) [lrange $fields 1 2]
}
close $channel

foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
        sta::set_power_input_port_activity $port {*}$activity($name)
    }
}
set missing {}
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} {
        lappend missing $name
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$activity($name)
    }
}
if {[llength $missing]} {
    fail "[llength $missing] nets have no activity, first [lrange $missing 0 4]"
}

# power of every instance
set table [open $::env(WINDOW_POWER_INSTANCES).part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set origins [dict create]
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ne "user" && [llength $unannotated] < 5} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
close $table
file rename -force $::env(WINDOW_POWER_INSTANCES).part $::env(WINDOW_POWER_INSTANCES)
puts "clocks $clocks, pins $pins, activity origins $origins"
if {$clocks eq "none" && (![dict exists $origins user] || [dict get $origins user] != $pins)} {
    fail "not every one of $pins pins has simulated activity ($origins), first $unannotated"
}
