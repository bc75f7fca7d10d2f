# liberty of one corner: SS, TT or FF, in each flavour below, with the fakeram views
# The repair stages load LVT and SLVT only, so that no repair can pick RVT;
# flow/flavours.tcl adds RVT for the sessions after the swap.
set corner_flavours {LVT SLVT}
proc corner_libs {process} {
    global lib_dir sram_masters corner_flavours
    set libs {}
    foreach vt $corner_flavours {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    # the fakeram views are typical only and serve every corner
    foreach master $sram_masters {
        lappend libs $lib_dir/$master.lib
    }
    return $libs
}

# Setup is repaired at SS and hold at both SS and FF, so both corners are
# loaded in one session. Reports per corner load one corner alone.
proc open_corners {odb {processes {SS FF}}} {
    global dont_use_patterns platform_dir
    if {![file exists $odb]} {
        fail "$odb is missing, run the previous stage first"
    }
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$processes
    set ::loaded_corners $processes
    foreach process $processes {
        foreach lib [corner_libs $process] {
            read_liberty -corner $process $lib
        }
    }
    read_db $odb
    foreach pattern $dont_use_patterns {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# worst slack, total negative slack and failing endpoints, setup and hold,
# at each loaded corner
proc report_corner_slacks {} {
    set lines [list [format "%-7s %-6s %10s %12s %8s %10s" corner check "WNS (ps)" "TNS (ps)" failing endpoints]]
    foreach name $::loaded_corners {
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -scenes $name -group_path_count 1000000 -endpoint_path_count 1]
            set worst ""
            set total 0.0
            set failing 0
            foreach path_end $ends {
                set slack [get_property $path_end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst eq ""} {
                fail "no $side paths at corner $name"
            }
            lappend lines [format "%-7s %-6s %10.1f %12.1f %8d %10d" $name [expr {$side eq "max" ? "setup" : "hold"}] \
                $worst $total $failing [llength $ends]]
        }
    }
    puts [join $lines \n]
    return $lines
}

# worst slew at the clock pins of registers and macros, over the loaded
# corners, against a limit in ps
proc report_clock_pin_slew {limit} {
    set pins [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]]
    if {[llength $pins] == 0} {
        fail "no clock pins found"
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew eq ""} {
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    set line [format "clock-pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" $worst $worst_pin $over [llength $pins] $limit]
    puts $line
    return $line
}
