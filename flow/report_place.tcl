# PLACED TIMING
# Slow corner, wires estimated from placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  set line [format "setup %-10s worst slack %8.1f ps  at %s" [get_name $clock] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
}
set line [format "setup total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $line
puts $report $line
close $report

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
