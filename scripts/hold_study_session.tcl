# SETTINGS
# Every input comes from the environment. The session times a layout the way
# the flow's repair sees it: both corners in one session, the flow's own
# parasitics, and one constraint file.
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

set start [clock milliseconds]
set_thread_count [study_env HOLD_STUDY_THREADS 8]

# LIBRARIES AND LAYOUT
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

# BUFFERS TAKEN OUT
# A buffer's loads move to its input net and the buffer and its output net
# are deleted. Where the output net reaches a port, the input net's other
# pins move over instead, so that the port keeps its net.
proc take_out {block inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    return 0
  }
  if {[llength [$out_net getBTerms]] > 0} {
    if {[llength [$in_net getBTerms]] > 0} {
      return 0
    }
    set keep $out_net
    set drop $in_net
  } else {
    set keep $in_net
    set drop $out_net
  }
  foreach iterm [$drop getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  return 1
}

set pattern [study_env HOLD_STUDY_REMOVE none]
set removed 0
set kept 0
if {$pattern ne "none"} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {[take_out $block $inst]} {
      incr removed
    } else {
      incr kept
    }
  }
}
puts "STUDY  removed $removed buffers matching $pattern, $kept left in place"

# Cells that a repair resized go back to the master that a reference DEF gives
# them, so that only the repair's own changes are undone.
set masters_file [study_env HOLD_STUDY_MASTERS none]
set restored 0
if {$masters_file ne "none"} {
  set handle [open $masters_file]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master_name} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr restored
    }
  }
  close $handle
}
puts "STUDY  restored $restored masters from $masters_file"

# PARASITICS AND CONSTRAINTS
# Port delays count from the mean clock arrival, so the constraints are read
# again once the wires are in.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc [study_env HOLD_STUDY_SDC]
  set_propagated_clock [all_clocks]
}

read_constraints
set parasitics [study_env HOLD_STUDY_PARASITICS]
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  source [study_env HOLD_STUDY_FASTROUTE]
  source [study_env HOLD_STUDY_ROUTE_TCL]
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
read_constraints
puts "STUDY  [file tail [study_env HOLD_STUDY_DEF]], [file tail [study_env HOLD_STUDY_SDC]],\
  parasitics [file tail $parasitics], loaded in [expr {([clock milliseconds] - $start) / 1000}] s"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# ENDPOINTS
# Worst path to each endpoint in every path group, at each corner, up to
# the slack limit. An endpoint can come once for each group that reaches it.
set limit [study_env HOLD_STUDY_SLACK_LIMIT 150]
set out [open [study_env HOLD_STUDY_OUT].new w]
puts $out "corner\tside\tendpoint\tslack\tstartpoint"
foreach corner {slow fast} {
  foreach side {min max} {
    if {$side eq "max" && $corner eq "fast"} continue
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max $limit] {
      set slack [format %.2f [expr {[$end slack] * 1e12}]]
      puts $out [join [list $corner $side [get_full_name [$end pin]] $slack \
        [get_full_name [get_property $end startpoint]]] "\t"]
      incr count
    }
    puts "STUDY  $corner $side: $count endpoints below $limit ps"
  }
}
close $out
file rename -force [study_env HOLD_STUDY_OUT].new [study_env HOLD_STUDY_OUT]

# MACRO PATHS
# The worst hold path into each macro at the fast corner and its worst input
# setup path at the slow one, with the clock paths written out, for the
# split of the hold need into skew and data delay.
set macro_dir [study_env HOLD_STUDY_MACRO_DIR none]
if {$macro_dir ne "none"} {
  file mkdir $macro_dir
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set file_name [file join $macro_dir [string map {. _ [ _ ] _} $name]]
    foreach {corner side} {fast min slow max slow min fast max} {
      with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -to $inputs -format full_clock_expanded \
          -fields {slew cap} -digits 2
      }
      set handle [open $file_name.$corner.$side.rpt w]
      puts $handle $text
      close $handle
    }
    set clock_pin [get_pins $name/clk]
    foreach {corner side} {fast min slow max} {
      with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -from $clock_pin -format full_clock_expanded \
          -fields {slew cap} -digits 2
      }
      set handle [open $file_name.read.$corner.$side.rpt w]
      puts $handle $text
      close $handle
    }
  }
  puts "STUDY  macro paths in $macro_dir"
}
puts "STUDY  done in [expr {([clock milliseconds] - $start) / 1000}] s"
