proc fail {message} {
    puts "POWER-KINDS-ERROR: $message"
    exit 1
}

foreach variable {POWER_KINDS_ODB POWER_KINDS_TSV} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set odb $::env(POWER_KINDS_ODB)
set output $::env(POWER_KINDS_TSV)
if {![file exists $odb]} {
    fail "$odb is missing"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no block"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# clock trees
# The walk starts at the clock ports and passes buffers, inverters and clock
# gates, as the flow's timing report does. Each net keeps the nearest clock
# gate above it, so that every sink knows whether its clock is gated.
set tree_cells [dict create]
set sink_gate [dict create]
set net_gate [dict create]
set pending {}
foreach port {core_clk fab_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port is missing or unconnected"
    }
    lappend pending [list [$bterm getNet] ""]
}
while {[llength $pending]} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    if {[dict exists $net_gate [$net getName]]} {
        continue
    }
    dict set net_gate [$net getName] $gate
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [plain [$inst getName]]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            dict set sink_gate $name $gate
            continue
        }
        dict set tree_cells $name [list $inst $gate]
        set below [expr {[string match ICG* $master] ? $name : $gate}]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend pending [list [$pin getNet] $below]
            }
        }
    }
}

# kind of a buffer or inverter on the tree, from what its output drives
proc tree_kind {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    if {$output eq "" || [llength [$output getITerms]] < 2} {
        return clock_dummy
    }
    if {$input ne "" && [llength [$input getBTerms]]} {
        return clock_root
    }
    set kind clock_upper
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return clock_sram
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set kind clock_leaf
        }
    }
    return $kind
}

# kinds
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set kinds [dict create]
set units [dict create]
set flavours [dict create]
set unclassified {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        if {![string match fakeram7_* $master_name]} {
            lappend unclassified "$name ($master_name)"
            continue
        }
        set kind sram
    } elseif {[$master getType] in $physical_types} {
        set kind physical
    } elseif {[string match ICG* $master_name]} {
        if {![dict exists $tree_cells $name]} {
            lappend unclassified "$name ($master_name, a clock gate on no clock tree)"
            continue
        }
        set kind clock_gate
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[dict exists $tree_cells $name]} {
        set kind [tree_kind $inst]
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        # repair_timing names its hold buffers hold<N>, in the tree, route and ECO stages alike
        set kind hold_buffer
    } elseif {[$master getType] eq "CORE" || [string match CORE_TIE* [$master getType]]} {
        set kind combinational
    } else {
        lappend unclassified "$name ($master_name, type [$master getType])"
        continue
    }
    dict set kinds $name $kind

    if {[$master isBlock]} {
        dict set flavours $name macro
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> suffix]} {
        dict set flavours $name [dict get {L LVT SL SLVT R RVT} $suffix]
    } else {
        lappend unclassified "$name ($master_name, no threshold flavour)"
        continue
    }

    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        dict set units $name $unit
    }
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] of the instances could not be classified:\n[join [lrange $unclassified 0 19] \n]"
}

# units of unnamed cells
# A cell without a unit prefix takes the unit of the named cells that its
# output reaches first, through other unnamed cells: registers, SRAMs, clock
# gates and the few named logic cells. Where those belong to more than one
# unit, or the output reaches only block ports, it takes the unit of the
# named cells that drive it first. A cell that both ways leave open stays
# unattributed.
interp recursionlimit {} 100000
set reach_memo [dict create]
set feed_memo [dict create]

proc reach {inst} {
    global reach_memo units
    set name [plain [$inst getName]]
    if {[dict exists $reach_memo $name]} {
        return [dict get $reach_memo $name]
    }
    dict set reach_memo $name {}
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend found port
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set next [$load getInst]
            set next_name [plain [$next getName]]
            if {[dict exists $units $next_name]} {
                lappend found [dict get $units $next_name]
            } elseif {![[$next getMaster] isSequential] && ![[$next getMaster] isBlock]} {
                lappend found {*}[reach $next]
            }
        }
    }
    set found [lsort -unique $found]
    dict set reach_memo $name $found
    return $found
}

proc feed {inst} {
    global feed_memo units
    set name [plain [$inst getName]]
    if {[dict exists $feed_memo $name]} {
        return [dict get $feed_memo $name]
    }
    dict set feed_memo $name {}
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set previous [$driver getInst]
            set previous_name [plain [$previous getName]]
            if {[dict exists $units $previous_name]} {
                lappend found [dict get $units $previous_name]
            } elseif {![[$previous getMaster] isSequential] && ![[$previous getMaster] isBlock]} {
                lappend found {*}[feed $previous]
            }
        }
    }
    set found [lsort -unique $found]
    dict set feed_memo $name $found
    return $found
}

set attribution [dict create named 0 output 0 input 0 open 0]
set assigned [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $units $name]} {
        dict incr attribution named
        continue
    }
    if {[dict get $kinds $name] eq "physical"} {
        continue
    }
    set forward [reach $inst]
    if {[llength $forward] == 1 && $forward ne "port"} {
        dict set assigned $name $forward
        dict incr attribution output
        continue
    }
    set backward [feed $inst]
    if {[llength $backward] == 1} {
        dict set assigned $name $backward
        dict incr attribution input
    } else {
        dict incr attribution open
    }
}
set units [dict merge $units $assigned]

# registers behind each clock gate
set gate_registers [dict create]
set ungated 0
set off_tree 0
dict for {name kind} $kinds {
    if {$kind eq "clock_gate"} {
        dict incr gate_registers $name 0
    }
}
dict for {name kind} $kinds {
    if {$kind ne "register"} {
        continue
    }
    if {![dict exists $sink_gate $name]} {
        incr off_tree
    } elseif {[dict get $sink_gate $name] eq ""} {
        incr ungated
    } else {
        dict incr gate_registers [dict get $sink_gate $name]
    }
}
if {$off_tree} {
    fail "$off_tree registers have no clock from core_clk or fab_clk"
}

set channel [open $output w]
puts $channel [join {instance master kind unit flavour gate registers} \t]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set kind [dict get $kinds $name]
    set gate ""
    if {$kind in {register sram} && [dict exists $sink_gate $name]} {
        set gate [dict get $sink_gate $name]
    } elseif {[dict exists $tree_cells $name]} {
        set gate [lindex [dict get $tree_cells $name] 1]
    }
    set registers [expr {$kind eq "clock_gate" ? [dict get $gate_registers $name] : ""}]
    set unit [expr {[dict exists $units $name] ? [dict get $units $name] : "-"}]
    puts $channel [join [list $name [[$inst getMaster] getName] $kind $unit [dict get $flavours $name] \
        [expr {$gate eq "" ? "-" : $gate}] $registers] \t]
}
close $channel

set counts [dict create]
dict for {name kind} $kinds {
    dict incr counts $kind
}
puts "instances [dict size $kinds], by kind: $counts"
puts "registers [dict get $counts register], behind a clock gate [expr {[dict get $counts register] - $ungated}], ungated $ungated"
puts "units: named [dict get $attribution named], by output [dict get $attribution output], by input [dict get $attribution input], unattributed [dict get $attribution open]"
puts "written $output"
