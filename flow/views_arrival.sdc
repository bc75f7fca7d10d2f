# Conditions under which the hand-off timing models tabulate the routed block:
# both clocks propagated from their ports, budgets of zero, no uncertainty,
# no derates and no driving cells, functional mode. A chip applies its own
# budgets, uncertainty and derates to the models. Read by flow/view_arrivals.tcl,
# which writes the tables, and by scripts/readback_views.py, which reads the
# models back against the routed database.
create_clock -name core_clk -period 998 [get_ports core_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group fab_clk
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# the reset pins assert asynchronously and are released through their synchronizers
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {core_clk fab_clk scan_en scan_mode}} {
        continue
    }
    set clock [expr {[string match ahb_* $name] || $name in {fab_rst_n scan_in[15]} ? "fab_clk" : "core_clk"}]
    set_input_delay 0 -clock $clock $port
}
foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    set clock [expr {[string match ahb_* $name] || $name eq {scan_out[15]} ? "fab_clk" : "core_clk"}]
    set_output_delay 0 -clock $clock $port
}
