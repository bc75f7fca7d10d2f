set database $::env(SCAN_DATABASE)
set output_dir $::env(SCAN_OUTPUT_DIR)
set chains 16

proc fail {message} {
    puts "SCAN-ERROR: $message"
    exit 1
}

if {![file exists $database]} {
    fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}

foreach direction {in out} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[$block findBTerm "scan_${direction}\[$chain\]"] eq "NULL"} {
            fail "scan_${direction}\[$chain\] is not a port of [$block getName]"
        }
    }
}

# masters in use, with their signal pins
set counts [dict create]
set signal_pins [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $counts $name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$mterm getName]
            }
        }
        dict set signal_pins $name [lsort $pins]
    }
    dict incr counts $name
    if {[string match SDFH* $name]} {
        lappend scan_flops [$inst getName]
    }
}

# Taps, fillers and decaps have no signal pins and no model, so they are
# left out of the netlist.
set physical {}
set table [open [file join $output_dir masters.tsv] w]
dict for {name count} $counts {
    set pins [dict get $signal_pins $name]
    if {[llength $pins] == 0} {
        lappend physical $name
        continue
    }
    puts $table "$name\t$count\t[join $pins ,]"
}
close $table

set table [open [file join $output_dir scan_flops.txt] w]
foreach name $scan_flops {
    puts $table $name
}
close $table

write_verilog -remove_cells $physical [file join $output_dir netlist.v]
puts "netlist of [$block getName]: [dict size $counts] masters, [llength $scan_flops] scan flip-flops, left out: [join $physical {, }]"
