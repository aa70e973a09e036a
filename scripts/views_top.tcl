# ONE-INSTANCE TOP
# The block's Liberty view for one corner under a top that passes every port
# straight through. Writes the top's slack at each block port for
# views_check.tcl, which runs next on the flat layout.
source [file join [file dirname [info script]] views_ports.tcl]

proc top_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

proc top_files {name} {
  set paths [top_setting $name]
  foreach path $paths {
    if {![file readable $path]} {
      puts "FAIL  missing input $path"
      exit 1
    }
  }
  return $paths
}

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} {
    incr ::failures
  }
}

set top_start [clock milliseconds]
set_thread_count [top_setting LAYOUT_THREADS]
set corner [top_setting LAYOUT_CORNER]
set work [top_setting VIEWS_WORK]
file mkdir $work

# BLOCK PORTS
# From the port declarations of the hand-off netlist, which end at its first
# wire
set netlist [top_files VIEWS_NETLIST]
set block ""
set ports {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {$block eq "" && [regexp {^\s*module\s+(\w+)} $line -> name]} {
    set block $name
  } elseif {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  }
}
close $channel
if {$block eq "" || [llength $ports] == 0} {
  puts "FAIL  no module or port declarations in $netlist"
  exit 1
}

# TOP NETLIST
set top ${block}_top
set top_netlist [file join $work top_$corner.v]
set channel [open $top_netlist w]
puts $channel "module $top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
set connections [lmap port $ports {set name [lindex $port 2]; string cat . $name ( $name )}]
puts $channel "  $block u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# VIEWS
foreach lef [top_files VIEWS_LEFS] {
  read_lef $lef
}
set view [top_files VIEWS_LIB]
read_liberty $view
read_verilog $top_netlist
link_design $top

# Every bit of the block's ports must reach a pin of the view.
set view_pins [lmap pin [get_pins -of_objects [get_cells u_block]] {get_full_name $pin}]
set missing {}
foreach port [get_ports *] {
  if {"u_block/[get_full_name $port]" ni $view_pins} {
    lappend missing [get_full_name $port]
  }
}
verdict [expr {[llength $missing] == 0}] \
  "[llength $view_pins] view pins for [llength [get_ports *]] port bits[expr {[llength $missing] ? ", missing: [lrange $missing 0 9]" : ""}]"

# CLOCK AND PORTS
# clk_dec at the grade's period with the uncertainty that func mode gives it. Every other
# port is held at delay 0 to it, min and max, and each output sees the 5 fF
# of ports.tcl. No driving cell, as when the views were written.
# The grade's period and setup uncertainty (VIEWS_PERIOD, VIEWS_SETUP_UNCERTAINTY, ps)
foreach {name variable} {period VIEWS_PERIOD setup_uncertainty VIEWS_SETUP_UNCERTAINTY} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    puts "FAIL  $variable is not set to a number"
    exit 1
  }
  set $name $::env($variable)
}
set hold_uncertainty 8
create_clock -name clk_dec -period $period [get_ports clk_dec]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_dec]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_dec]
set_propagated_clock [all_clocks]

# The view's delay arcs (clock to output, input to output) are written
# without derates, and its setup and hold arcs with the block's derates
# inside. The top derates cell delays as func mode does, which leaves the
# check arcs alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_load 5 [all_outputs]
set_input_delay -clock clk_dec 0 [all_inputs -no_clocks]
set_output_delay -clock clk_dec 0 [all_outputs]

# SLACK AT EACH PORT
# A top times each path over exactly one clk_dec period, so its slack and the
# retimed one must be the same.
set table [file join $work top_$corner.tsv]
set channel [open $table.new w]
puts $channel "# period $period setup_uncertainty $setup_uncertainty hold_uncertainty $hold_uncertainty"
set setup_timed 0
set hold_timed 0
set unlike {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port eq "clk_dec"} continue
  lassign [port_slack [get_ports $port] $period $setup_uncertainty] setup retimed hold
  if {$setup ne ""} {
    incr setup_timed
    if {abs($setup - $retimed) > 0.01} {
      lappend unlike $port
    }
  }
  if {$hold ne ""} {
    incr hold_timed
  }
  puts $channel "$port\t[ps_or_dash $setup]\t[ps_or_dash $hold]"
}
close $channel
file rename -force $table.new $table

verdict [expr {[llength $unlike] == 0}] \
  "setup at every port timed over one period[expr {[llength $unlike] ? ", not at: [lrange $unlike 0 9]" : ""}]"
puts "TOP  [file tail $view] at $corner, $setup_timed ports timed in setup and $hold_timed in hold,\
  [expr {([clock milliseconds] - $top_start) / 1000}] s"
if {$failures > 0} {
  exit 1
}
