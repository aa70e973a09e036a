# HOLD ECO
# Hold is repaired on the routed and filled database with extracted wires,
# at both corners, to the margin that the clock tree stage asked for. Only
# the new and resized cells move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The constraints are the flow's own, read before and after the wires, since
# the port delays count from the mean clock arrival that the wires give.
# With both corners in one session a divided clock takes the slow corner's
# latency up to its divider at FF too, so this view reads some hold misses
# that sign-off, one corner at a time, does not see. The repair then does a
# little more than sign-off needs.
set ::clock_tree_built 0
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "ECO before:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# POWER RECOVERY
# The recovery aims 1 ps above the repair's setup margin. The router takes
# back a recovery whose last step leaves any endpoint under its margin, and
# on the 1.0 GHz spare base one endpoint 0.05 ps short undid 8,344 resizes
# (1.3% of the area).
# The hold cells serve hold repair alone, and the cells next to the output
# ports keep their size, so that the block's timing view stays exact there.
# Sized down, the ports' inverters and an HB1xp67 in place of a port buffer
# put the view 2.4 ps off the layout.
set port_cells {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  foreach driver [get_fanin -to $port -flat -only_cells -levels 2] {
    if {[get_full_name $driver] ne ""} {
      lappend port_cells $driver
    }
  }
}
set_dont_touch $port_cells
set_dont_use [get_lib_cells */HB*]
puts "ECO power before:"
report_power -corner slow
repair_timing -recover_power $::env(FINAL_RECOVER_POWER) -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 1}] -verbose
unset_dont_use [get_lib_cells */HB*]
unset_dont_touch $port_cells
puts "ECO power: [llength $port_cells] cells at the output ports kept"
puts "ECO power after:"
report_power -corner slow
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# HOLD
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -verbose

# SHIFT MODE
# In shift the divided trees take clk_scan at their muxes, so the registers of
# clk_in and clk_out see other skews than in the flow's own constraints. Their
# hold is repaired once more in the scan mode's constraints, with the flow's
# hold targets (17 ps where the grade has none).
# Constraints add up in a session, so each mode's clocks and case analysis
# go before the other mode's are read.
delete_generated_clock -all
delete_clock -all
unset_case_analysis [get_ports {scan_mode clk_scan}]
read_sdc $::env(ECO_SHIFT_SDC)
set_hold_targets clk_scan 17
set_propagated_clock [all_clocks]
puts "ECO shift mode:"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -verbose
delete_clock -all
unset_case_analysis [get_ports {scan_mode clk_dec}]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# PLACEMENT OF THE NEW CELLS
# Cells that kept their master are locked while the new and resized ones are
# legalized, and get their status back after.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cells: $added added, $resized resized"

# WIRES OF THE CHANGED NETS
# A net that touches a new, resized or moved cell loses its detailed wires,
# so that the router draws it again from the new global route.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets: [dict size $touched] routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "ECO after:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
