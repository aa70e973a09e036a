# SETTINGS
proc study_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL  $name is not set"
  exit 1
}

set_thread_count [study_env HOLD_STUDY_THREADS 8]

# LIBRARIES AND LAYOUT
# Placement is timed as the flow times it, at both corners with ideal clocks.
foreach lef [study_env HOLD_STUDY_LEFS] {
  read_lef $lef
}
define_corners slow fast
foreach lib [study_env HOLD_STUDY_SLOW_LIBS] {
  read_liberty -corner slow $lib
}
foreach lib [study_env HOLD_STUDY_FAST_LIBS] {
  read_liberty -corner fast $lib
}
read_def [study_env HOLD_STUDY_DEF]
source [study_env HOLD_STUDY_WIRE_RC]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc [study_env HOLD_STUDY_SDC]
}

proc summary {label} {
  estimate_parasitics -placement
  set setup [sta::worst_slack_cmd max]
  with_output_to_variable slews { report_check_types -max_slew -violators }
  with_output_to_variable caps { report_check_types -max_capacitance -violators }
  with_output_to_variable fanouts { report_check_types -max_fanout -violators }
  set count {text {
    llength [lsearch -all -regexp [split $text "\n"] {\(VIOLATED\)|VIOLATED$}]
  }}
  puts [format "REBUFFER  %-28s setup WNS %7.1f ps, TNS %9.1f ps, slew %4d, cap %4d, fanout %4d violators" $label \
    [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [apply $count $slews] [apply $count $caps] [apply $count $fanouts]]
}

read_constraints
summary "with the buffers"

# BUFFERS
# Fan-out, wire and unit of each buffer that timing-driven placement kept.
# The unit is the first name level of most of its loads.
proc box_length {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    return 0
  }
  return [expr {[$box getDX] + [$box getDY]}]
}

set out [open [study_env HOLD_STUDY_OUT].new w]
puts $out "buffer\tmaster\tfanout\toutput_um\tinput_um\tunit\tslack_ps"
set buffers {}
foreach inst [$block getInsts] {
  if {![string match [study_env HOLD_STUDY_PATTERN rebuffer*] [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} continue
  set units_seen {}
  set fanout 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    incr fanout
    dict incr units_seen [lindex [split [[$iterm getInst] getName] .] 0]
  }
  if {[llength [$output getBTerms]] > 0} {
    dict incr units_seen port
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units_seen] 0]
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $fanout \
    [format %.1f [expr {double([box_length $output]) / $units}]] \
    [format %.1f [expr {double([box_length $input]) / $units}]] $unit \
    [format %.1f $slack]] "\t"]
  lappend buffers $inst
}
close $out
file rename -force [study_env HOLD_STUDY_OUT].new [study_env HOLD_STUDY_OUT]
puts "REBUFFER  [llength $buffers] buffers listed"

# WITHOUT THE BUFFERS
# Each buffer's loads join its input net. No cell moves and nothing is
# repaired, so the figures show what the buffers hold up. An inverter taken
# out this way flips its loads' logic, which the timer does not see, so
# HOLD_STUDY_KEEP_INVERTERS=1 leaves them in for a run with the logic intact.
set keep_inverters [study_env HOLD_STUDY_KEEP_INVERTERS 0]
set removed 0
foreach inst $buffers {
  if {$keep_inverters && [string match INV* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "REBUFFER  $removed buffers taken out"
read_constraints
summary "without the buffers"
report_checks -path_delay max -group_path_count 1 -digits 1 -format end
