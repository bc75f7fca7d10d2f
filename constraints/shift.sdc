# scan shift holds scan_en and scan_mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# both clocks shift at 100 MHz
set core_clk_period 10000
set fab_clk_period 10000

source [file join [file dirname [info script]] gnf_engine.sdc]
