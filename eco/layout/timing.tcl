# Setup at the slow corner and hold at the fast corner, on the router's
# extraction, for an ECO's report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. flow kit_resistance.tcl]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set stream [open $::env(TIMING_REPORT) w]
puts $stream [format "setup_wns_slow %.3f" [worst_slack -corner slow -max]]
puts $stream [format "setup_tns_slow %.3f" [total_negative_slack -corner slow -max]]
puts $stream [format "hold_wns_fast %.3f" [worst_slack -corner fast -min]]
puts $stream [format "hold_tns_fast %.3f" [total_negative_slack -corner fast -min]]
close $stream
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
