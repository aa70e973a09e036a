# ITERATION-COUNT ECO
# The plan's connections made on the routed base, from spares alone, by
# connections, wires and vias
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base_dir $::env(ITERATION_ECO_BASE)
read_db $base_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
# Slack in ps on the flow's constraints. Hold is judged against the grade's
# hold targets, which the routing hook sets, so a new end needs 0 beyond
# them. Setup keeps the goal of +20 ps at SS.
set setup_goal 20
set hold_margin 0
set hold_rounds 3
set reach [expr {30 * $dbu}]
set record_file $::env(ITERATION_ECO_RECORD)

proc read_constraints {} {
  read_sdc $::env(ITERATION_ECO_SDC)
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 0
read_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints
source [file join [file dirname [info script]] hold_targets.tcl]
set_hold_targets {clk_dec clk_in clk_out}
proc worst_slack {delay} {
  return [get_property [lindex [find_timing_paths -path_delay $delay] 0] slack]
}
set base_setup [worst_slack max]
set base_hold [worst_slack min]

# PLAN
set plan [dict create]
set stream [open $::env(ITERATION_ECO_PLAN)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  dict lappend plan [lindex $fields 0] [lrange $fields 1 end]
}
close $stream
foreach kind {cell connect net register splice limit write} {
  if {![dict exists $plan $kind]} {
    utl::error FLW 1101 "Iteration ECO: the plan has no $kind lines."
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1102 "Iteration ECO: no instance $name in the base."
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1103 "Iteration ECO: [$inst getName] has no pin $pin."
  }
  return $iterm
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ps {value} {
  format %.1f $value
}

# SPARES IN USE
# Every spare of the plan must still be free: inputs on its island's tie net
# and no load on its output.
set used {}
set islands {}
foreach entry [dict get $plan cell] {
  lassign $entry name master island
  set inst [find_inst $name]
  if {![string match ${master}_* [[$inst getMaster] getName]]} {
    utl::error FLW 1104 "Iteration ECO: $name is [[$inst getMaster] getName], not $master."
  }
  set tie [expr {[string match SDF* $master] ? "spare_${island}_tielo" : "spare_${island}_tiehi"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || [$net getName] ne $tie} {
      utl::error FLW 1105 "Iteration ECO: spare $name is in use already ([[$iterm getMTerm] getName] on [$net getName])."
    }
  }
  lappend used $inst
  if {$island ni $islands} {
    lappend islands $island
  }
}

# EDITS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A dont_touch net takes no new connection and loses none, so the tie nets of
# the islands in use and the spares of the plan are released first.
foreach island $islands {
  foreach tie {tiehi tielo} {
    set net [$block findNet spare_${island}_$tie]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}
foreach inst $used {
  $inst setDoNotTouch 0
}

foreach entry [dict get $plan net] {
  set name [lindex $entry 0]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1106 "Iteration ECO: the new net $name exists in the base."
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

set connections 0
foreach entry [dict get $plan connect] {
  lassign $entry name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 1107 "Iteration ECO: no net $net_name for $name/$pin."
  }
  reconnect [find_iterm [find_inst $name] $pin] $net
  incr connections
}

# READ BACK
# Each connection of the plan as the database holds it now
foreach entry [dict get $plan connect] {
  lassign $entry name pin net_name
  set net [[find_iterm [find_inst $name] $pin] getNet]
  if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne $net_name} {
    utl::error FLW 1108 "Iteration ECO: $name/$pin reads back on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name."
  }
}
foreach entry [dict get $plan net] {
  set net [$block findNet [lindex $entry 0]]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    utl::error FLW 1109 "Iteration ECO: the new net [$net getName] has $drivers drivers and $loads loads."
  }
}
puts "Iteration ECO: [llength $used] spares from [llength $islands] islands, $connections connections,\
  [llength [dict get $plan net]] new nets, read back"

# ROUTE
# Every touched net loses its detailed wires and is routed again from the
# incremental global route. DRT-1231 (a pin without an access point) can stop
# the router on a net that was not touched: such nets lose their wires too,
# and the route runs again.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_changes {} {
  destroy_wires [dict values $::touched]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_iteration_eco.rpt
  set drc_report $::env(REPORTS_DIR)/iteration_eco_drc.rpt
  set attempt 0
  while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    if {[incr attempt] > 3} {
      error $message
    }
    set stuck {}
    foreach {match name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message] {
      set net [$::block findNet $name]
      if {$net ne "NULL"} {
        lappend stuck $net
      }
    }
    if {[llength $stuck] == 0} {
      error $message
    }
    puts "Iteration ECO: DRT-1231 on [llength $stuck] untouched nets, routed again"
    foreach net $stuck {
      touch $net
      lappend ::stuck_nets [$net getName]
    }
    destroy_wires $stuck
  }
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
}

set stuck_nets {}
route_changes

# TIMING OF THE NEW ENDS
# Every input pin on a new net, with the limit registers' D pins, the scan
# inputs of the spliced neighbours and the FIFO entries behind the inserts.
proc extract_and_read {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/iteration_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
  set_hold_targets {clk_dec clk_in clk_out}
}

proc new_ends {} {
  set ends {}
  foreach entry [dict get $::plan net] {
    foreach iterm [[$::block findNet [lindex $entry 0]] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ends $iterm
      }
    }
  }
  foreach entry [dict get $::plan write] {
    set entry_register [find_inst [lindex $entry 4]]
    lappend ends [find_iterm $entry_register D]
  }
  foreach entry [dict get $::plan register] {
    set flop [find_inst [lindex $entry 0]]
    lappend ends [find_iterm $flop SI]
  }
  return [lsort -unique $ends]
}

# HOLD
# An end under its target gets a spare HB2xp67 of the nearest island in
# front of its pin, one more each round.
proc take_hold_buffer {near} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(g[^_]+)_HB2xp67_\d+$} $name -> island] || $inst in $::used} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
          && ([$iterm isOutputSignal] || [$net getName] ne "spare_${island}_tiehi")} {
        set free 0
      }
    }
    if {$free && ($best eq "" || [distance [center $inst] $near] < [distance [center $best] $near])} {
      set best $inst
    }
  }
  if {$best eq "" || [distance [center $best] $near] > $::reach} {
    utl::error FLW 1110 "Iteration ECO: no free HB2xp67 within 30 um of a hold end."
  }
  regexp {^spare_([^_]+)_} [$best getName] -> island
  foreach tie {tiehi tielo} {
    [$::block findNet spare_${island}_$tie] setDoNotTouch 0
  }
  if {$island ni $::islands} {
    lappend ::islands $island
  }
  $best setDoNotTouch 0
  lappend ::used $best
  return $best
}

set hold_buffers {}
for {set round 0} {$round <= $hold_rounds} {incr round} {
  extract_and_read
  set short {}
  foreach iterm [new_ends] {
    set slack [get_property [sta_pin $iterm] slack_min]
    if {$slack < $hold_margin} {
      lappend short $iterm
      puts "Iteration ECO: hold at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [ps $slack] ps"
    }
  }
  if {[llength $short] == 0} {
    break
  }
  if {$round == $hold_rounds} {
    utl::error FLW 1111 "Iteration ECO: hold still short at [llength $short] new ends after $hold_rounds rounds of spare hold buffers."
  }
  global_route -start_incremental
  foreach iterm $short {
    set buffer [take_hold_buffer [center [$iterm getInst]]]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block [$buffer getName]_y]
    $delayed setSigType SIGNAL
    reconnect [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $delayed
    reconnect $iterm $delayed
    lappend hold_buffers [list $buffer [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
  }
  route_changes
}

# SETUP
set setup_short {}
foreach iterm [new_ends] {
  set slack [get_property [sta_pin $iterm] slack_max]
  if {$slack < $setup_goal} {
    lappend setup_short "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [ps $slack] ps"
  }
}
if {[llength $setup_short] > 0} {
  utl::error FLW 1112 "Iteration ECO: setup under the +$setup_goal ps goal at [join $setup_short {, }]."
}

# SLEW AND LOAD
# Liberty's slew and capacitance limits on every pin of a touched net
set limited {}
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    dict set limited [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limit_report [sta::redirect_string_end]
set over {}
foreach line [split $limit_report "\n"] {
  if {[string match *VIOLATED* $line] && [dict exists $limited [string map {\\ {}} [lindex $line 0]]]} {
    lappend over [lindex $line 0]
  }
}
if {[llength $over] > 0} {
  utl::error FLW 1115 "Iteration ECO: slew or capacitance over Liberty's limit at [join [lsort -unique $over] {, }]."
}

# WHOLE LAYOUT
# The added loads and wires on existing nets may take slack from paths that
# end elsewhere, so the worst slack of the layout may not fall below the
# base's or the goal, whichever is lower.
set eco_setup [worst_slack max]
set eco_hold [worst_slack min]
puts "Iteration ECO: worst setup [ps $eco_setup] ps (base [ps $base_setup]), worst hold [ps $eco_hold] ps (base [ps $base_hold])"
if {$eco_setup < min($base_setup, $setup_goal) - 0.05 || $eco_hold < min($base_hold, $hold_margin) - 0.05} {
  utl::error FLW 1114 "Iteration ECO: the layout's worst slack fell below the base's."
}

# Spares in use and tie nets dont_touch again
foreach island $islands {
  foreach tie {tiehi tielo} {
    set net [$block findNet spare_${island}_$tie]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
foreach inst $used {
  $inst setDoNotTouch 1
}
global_connect

# CHECKS
set violations 0
set report [open $::env(REPORTS_DIR)/iteration_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
puts "Iteration ECO: route violations $violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/iteration_eco_antennas.log]
puts "Iteration ECO: antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 1113 "Iteration ECO: the route of the changed nets is not clean."
}

# RECORD
set record [open $record_file w]
foreach line [split [string trim [read [set stream [open $::env(ITERATION_ECO_PLAN)]]]] "\n"] {
  puts $record $line
}
close $stream
foreach entry $hold_buffers {
  lassign $entry buffer name pin
  puts $record "hold_buffer\t[$buffer getName]\t[regsub {_ASAP7_75t_\w+$} [[$buffer getMaster] getName] {}]\t$name\t$pin\t[$buffer getName]_y"
}
foreach name $stuck_nets {
  puts $record "stuck\t$name"
}
foreach name [lsort [dict keys $touched]] {
  puts $record "rerouted\t[string map {\\ {}} $name]"
}
foreach iterm [new_ends] {
  set pin [sta_pin $iterm]
  puts $record "end\t[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]\t[ps [get_property $pin slack_max]]\t[ps [get_property $pin slack_min]]"
}
puts $record "route_violations\t$violations"
puts $record "worst\t[ps $base_setup]\t[ps $base_hold]\t[ps $eco_setup]\t[ps $eco_hold]"
close $record
puts "Iteration ECO: [llength $hold_buffers] hold buffers from the islands, [dict size $touched] nets rerouted"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
