# HAND-OFF VIEWS
# One corner a session (VIEWS_CORNER is slow or fast, and CORNERS names it
# alone), so that a view never carries another corner's delays: the routed
# database extracted, its SPEF, and the Liberty timing view in functional
# mode. The slow session also writes the LEF abstract.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

# The timing view must not count the chip's port driver into its arcs, since
# the top adds its own: the constraints' driving cell is left out here.
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} {
  puts "Views: driving cell left out ($args)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME)_$corner.spef
read_spef $out/$::env(DESIGN_NAME)_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The router's timer takes the inputs of a gate that carry one signal as
# switching together, where sign-off's timer and a top take them one at a
# time (out_ready's setup arc came out 16.6 ps too large). The tools include
# names the settings that make the router's timer match.
source $::env(VIEWS_TIMER_TCL)

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
foreach file [glob -nocomplain $out/*] {
  puts "Views: [file tail $file] [file size $file] bytes"
}
