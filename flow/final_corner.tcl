# The corner of a session on the routed block, from the environment variable
# that names it, and the extracted parasitics of that corner, which the final
# timing report writes.
proc final_corner {variable} {
    global build_dir
    if {![info exists ::env($variable)] || $::env($variable) ni {SS TT FF}} {
        fail "$variable must be SS, TT or FF"
    }
    set corner $::env($variable)
    set spef [file join $build_dir final_$corner.spef]
    if {![file exists $spef]} {
        fail "$spef is missing, run the final timing report first"
    }
    return [list $corner $spef]
}
