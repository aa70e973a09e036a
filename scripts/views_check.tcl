# HAND-OFF VIEWS AGAINST THE FLAT LAYOUT
# Functional mode, one corner a session, after views_top.tcl has timed the
# same corner's Liberty view under its one-instance top
source [file join [file dirname [info script]] views_ports.tcl]

# The top and the layout agree at a port when their slacks differ by no more
# than this (ps). The view was timed on this layout with this SPEF, so only
# its tables part them. Values are written to 0.01 ps. An output arc is read
# between the load points on either side of its pin capacitance plus 5 fF,
# where the tables' own curvature puts the error of a straight line under
# 0.25 ps at SS. The top's 5% derate scales that reading, while the layout
# derates each stage. Together that is under 0.3 ps, and the rest of the 2 ps
# leaves room for how the two timers treat the slew at the block's edge.
set tolerance 2.0

# TOP SESSION
# Read before the layout, so that a missing or garbled table fails at once
foreach name {LAYOUT_CORNER VIEWS_WORK} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner $::env(LAYOUT_CORNER)
set work $::env(VIEWS_WORK)
set top_table [file join $work top_$corner.tsv]
if {![file readable $top_table]} {
  puts "FAIL  missing input $top_table"
  exit 1
}
set top {}
set unparsed {}
set channel [open $top_table]
while {[gets $channel line] >= 0} {
  if {[regexp {^# period (\S+) setup_uncertainty (\S+) hold_uncertainty (\S+)$} $line -> period setup_uncertainty hold_uncertainty]} {
    continue
  }
  if {[regexp {^(\S+)\t(-|-?\d+\.\d+)\t(-|-?\d+\.\d+)$} $line -> port setup hold]} {
    dict set top $port [list [expr {$setup eq "-" ? "" : $setup}] [expr {$hold eq "-" ? "" : $hold}]]
  } else {
    lappend unparsed $line
  }
}
close $channel
if {![info exists period] || [dict size $top] == 0 || [llength $unparsed] > 0} {
  puts "FAIL  unreadable top table $top_table[expr {[llength $unparsed] ? ": [lindex $unparsed 0]" : ""}]"
  exit 1
}

# LAYOUT
# func.sdc is read whole but for its port delays and driving cell, which are
# set aside as when the views were written. Its clocks, derates, case
# analysis and loads stay.
set set_aside {set_input_delay set_output_delay set_driving_cell}
foreach command $set_aside {
  rename $command views_$command
  proc $command {args} {}
}
source [file join [file dirname [info script]] load_layout.tcl]
foreach command $set_aside {
  rename $command ""
  rename views_$command $command
}

# PORTS
# The same plain budget as at the top: delay 0 to clk_dec, min and max
set_input_delay -clock clk_dec 0 [all_inputs -no_clocks]
set_output_delay -clock clk_dec 0 [all_outputs]

set flat_period [get_property [get_clocks clk_dec] period]
verdict [expr {abs($flat_period - $period) < 0.01}] "clk_dec period [format %.1f $flat_period] ps, top $period ps"

# SLACK AT EACH PORT
# Setup is compared as retimed to one clk_dec period, since a path captured on
# clk_in or clk_out has a later capture edge here than at the top. Hold is
# compared as timed: launch and capture both take the edge at 0.
set port_of {}
foreach port [get_ports *] {
  dict set port_of [get_full_name $port] $port
}
set rows {}
set one_sided {}
set setup_worst ""
set hold_worst ""
set compared 0
set failing {}
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $port_of] [dict keys $top]]]] {
  if {$port eq "clk_dec"} continue
  if {![dict exists $port_of $port]} {
    lappend one_sided "$port (not in the layout)"
    continue
  }
  lassign [port_slack [dict get $port_of $port] $period $setup_uncertainty] setup retimed hold
  if {![dict exists $top $port]} {
    if {$setup ne "" || $hold ne ""} {
      lappend one_sided "$port (not in the top's table)"
    }
    continue
  }
  lassign [dict get $top $port] top_setup top_hold
  set row [list $port [ps_or_dash $setup] [ps_or_dash $retimed] [ps_or_dash $top_setup] [ps_or_dash $hold] [ps_or_dash $top_hold]]
  foreach check {setup hold} flat [list $retimed $hold] other [list $top_setup $top_hold] {
    if {$flat eq "" && $other eq ""} {
      lappend row -
      continue
    }
    if {$flat eq "" || $other eq ""} {
      lappend one_sided "$port $check ([expr {$flat eq "" ? "top" : "layout"}] only)"
      lappend row -
      continue
    }
    set difference [expr {$flat - $other}]
    lappend row [format %+.2f $difference]
    set worst [set ${check}_worst]
    if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
      set ${check}_worst [list $difference $port]
    }
    if {abs($difference) > $tolerance} {
      lappend failing "$port $check [format %+.2f $difference]"
    }
    incr compared
  }
  lappend rows $row
}

# REPORT
set columns {port setup setup_retimed top_setup hold top_hold setup_difference hold_difference}
set channel [open [file join $work flat_$corner.tsv] w]
puts $channel [join $columns "\t"]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
foreach row [linsert $rows 0 $columns] {
  puts [format "%-16s %13s %13s %13s %13s %13s %16s %16s" {*}$row]
}

puts "PORTS  [llength $rows] ports on both sides, $compared setup and hold slacks compared, [file tail $top_table]"
verdict [expr {[llength $one_sided] == 0}] \
  "[llength $one_sided] ports timed on one side only[expr {[llength $one_sided] ? ": [lrange $one_sided 0 9]" : ""}]"
foreach check {setup hold} {
  set worst [set ${check}_worst]
  if {$worst eq ""} {
    verdict 0 "no port timed in $check on both sides"
    continue
  }
  lassign $worst difference port
  verdict [expr {abs($difference) <= $tolerance}] \
    "$check worst difference [format %+.2f $difference] ps (tolerance $tolerance) at $port, $corner"
}
if {[llength $failing] > 0} {
  puts "FAIL  [llength $failing] of $compared slacks beyond $tolerance ps: [lrange $failing 0 9][expr {[llength $failing] > 10 ? " ..." : ""}]"
  incr failures
}

if {$failures > 0} {
  puts "VIEWS FAIL at $corner ($failures failing)"
  exit 1
}
puts "VIEWS PASS at $corner"
