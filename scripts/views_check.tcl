# HAND-OFF VIEWS AGAINST THE FLAT LAYOUT
# Functional mode, one corner a session, after views_top.tcl has timed the
# same corner's Liberty view under its one-instance top
source [file join [file dirname [info script]] views_ports.tcl]

# The top and the layout agree at a port when their slacks differ by no more
# than this (ps). The view was timed by the router on this layout and SPEF,
# and the layout is read here as the router reads it (see HELD INPUTS), so
# only the view's tables and the two timers' delay calculation remain between
# them. The top's 5% derate on a whole arc equals the layout's on each stage,
# since neither derates slews. An output arc is read on a straight line
# between the load points around its pin capacitance plus 5 fF. Where a small
# driver with a slow input slew sits far from its pin, the arc bends there and
# the line reads up to 0.9 ps low (late) and 1.1 ps low (early) at SS against
# the router's own timing, while the late tables sit 0.2 to 0.7 ps above it
# at their load points. The same stages' delay calculation differs by up to
# 0.3 ps, and values are written to 0.01 ps. That is 1.4 ps at most, and the
# rest of the 2 ps is kept for weaker port drivers.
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

# SIGN-OFF READING
# Each port's slack as sign-off's timer reads the layout, kept beside the
# comparison to show how far the held inputs move it
set port_of {}
foreach port [get_ports *] {
  dict set port_of [get_full_name $port] $port
}
set signoff {}
dict for {name port} $port_of {
  if {$name ne "clk_dec"} {
    dict set signoff $name [port_slack $port $period $setup_uncertainty]
  }
}

# HELD INPUTS
# An arc that constants disable (from a held input, or under a condition that
# the held inputs make false) takes no part in the paths of either timer.
# Sign-off's timer still gives it a say in the slew at the cell's output, the
# router does not. At the held clock muxes that makes every clk_out register
# launch 1.5 ps later at SS in sign-off's reading. Such arcs into a pin that
# is not itself constant are cut here, so that the layout is read as the
# view was written.
set held {}
foreach edge [sta::disabled_edges_sorted] {
  if {![$edge is_disabled_constant] || [$edge is_disabled_constraint]} continue
  set to_pin [[$edge to] pin]
  if {[get_property $to_pin direction] ne "output" || [sta::pin_sim_logic_value $to_pin] ne "X"} continue
  lappend held $edge
}
if {[llength $held] > 0} {
  set_disable_timing $held
}

# SLACK AT EACH PORT
# Setup is compared as retimed to one clk_dec period, since a path captured on
# clk_in or clk_out has a later capture edge here than at the top. Hold is
# compared as timed: launch and capture both take the edge at 0.
set rows {}
set one_sided {}
set setup_worst ""
set hold_worst ""
set signoff_setup_worst ""
set signoff_hold_worst ""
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
  lassign [dict get $signoff $port] signoff_setup signoff_retimed signoff_hold
  set row [list $port [ps_or_dash $setup] [ps_or_dash $retimed] [ps_or_dash $top_setup] [ps_or_dash $hold] [ps_or_dash $top_hold]]
  set signoff_row {}
  foreach check {setup hold} flat [list $retimed $hold] other [list $top_setup $top_hold] \
      signoff_flat [list $signoff_retimed $signoff_hold] {
    if {$flat eq "" && $other eq ""} {
      lappend row -
      lappend signoff_row -
      continue
    }
    if {$flat eq "" || $other eq ""} {
      lappend one_sided "$port $check ([expr {$flat eq "" ? "top" : "layout"}] only)"
      lappend row -
      lappend signoff_row -
      continue
    }
    set difference [expr {$flat - $other}]
    lappend row [format %+.2f $difference]
    if {$signoff_flat eq ""} {
      lappend signoff_row -
    } else {
      set signoff_difference [expr {$signoff_flat - $other}]
      lappend signoff_row [format %+.2f $signoff_difference]
      set worst [set signoff_${check}_worst]
      if {$worst eq "" || abs($signoff_difference) > abs([lindex $worst 0])} {
        set signoff_${check}_worst [list $signoff_difference $port]
      }
    }
    set worst [set ${check}_worst]
    if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
      set ${check}_worst [list $difference $port]
    }
    if {abs($difference) > $tolerance} {
      lappend failing "$port $check [format %+.2f $difference]"
    }
    incr compared
  }
  lappend rows [concat $row $signoff_row]
}

# REPORT
set columns {port setup setup_retimed top_setup hold top_hold setup_difference hold_difference
  signoff_setup_difference signoff_hold_difference}
set channel [open [file join $work flat_$corner.tsv] w]
puts $channel [join $columns "\t"]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
foreach row [linsert $rows 0 $columns] {
  puts [format "%-16s %13s %13s %13s %13s %13s %16s %16s %24s %23s" {*}$row]
}

puts "PORTS  [llength $rows] ports on both sides, $compared setup and hold slacks compared, [file tail $top_table]"
set shown {}
foreach check {setup hold} {
  set worst [set signoff_${check}_worst]
  if {$worst ne ""} {
    lappend shown "$check [format %+.2f [lindex $worst 0]] ps at [lindex $worst 1]"
  }
}
puts "PORTS  [llength $held] arcs that constants disable cut; as sign-off reads the layout, worst differences\
  [join $shown {, }]"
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
