# SPARE ECO
# One gated register and its input cone rebuilt from spares of the routed
# base, by connections, wires and vias alone
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base_dir $::env(REHEARSAL_BASE)
read_db $base_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rehearsal_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
# Units are um and the SDC's ps. New ends are judged on the flow's
# constraints, whose 17 ps of hold uncertainty hold sign-off's 8 ps and a
# 9 ps margin, so they need no more than 0 here. The routing hook's hold
# targets apply only until the constraints are read again after extraction.
set default_register {u_outer_siso.g_window\[1\].u_window.total\[1\]\[0\]$_DFF_P_}
set register_given ""
set register_file [rehearsal_env REHEARSAL_REGISTER_FILE ""]
if {$register_file ne ""} {
  set stream [open $register_file]
  set register_given [string trim [read $stream]]
  close $stream
}
set cone_min 3
set cone_max 6
set reach [expr {[rehearsal_env REHEARSAL_REACH 30] * $dbu}]
set long_wire [expr {[rehearsal_env REHEARSAL_LONG_WIRE 25] * $dbu}]
set setup_spare [rehearsal_env REHEARSAL_SETUP_SPARE 100]
set hold_margin [rehearsal_env REHEARSAL_HOLD_MARGIN 0]
set hold_rounds 3
set record_file $::env(REHEARSAL_RECORD)

# BASE TIMING
# The flow's constraints, read before and after the parasitics, since the
# port delays count from the mean clock arrival.
proc read_constraints {} {
  read_sdc $::env(REHEARSAL_SDC)
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 0
read_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints

# NETLIST HELPERS
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc cell_name {inst} {
  return [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [cell_name $inst]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc sinks {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[pin_name $iterm]"]
}

proc ps {value} {
  format %.1f $value
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# True where every load behind the pin, through buffers, is a scan input.
proc scan_only {iterm} {
  if {[pin_name $iterm] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB\d)} [cell_name $inst]]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [sinks $net]] == 0} {
    return 0
  }
  foreach load [sinks $net] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# SPARES
# Only grid islands (spare_g*) hold gates. A spare is free while its inputs
# stay on the island's tie nets and its output drives nothing.
array unset free
array unset island_cells
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[^_]+)_(\w+)_\d+$} [$inst getName] -> island master]} {
    continue
  }
  lappend island_cells($island) $inst
  set tie [expr {$master eq "SDFHx1" ? "tielo" : "tiehi"}]
  if {[string match TIE* $master]} {
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || [$net getName] ne "spare_${island}_$tie"} {
      set in_use 1
    }
  }
  if {!$in_use} {
    lappend free($island,$master) $inst
  }
}

set island_center [dict create]
foreach name [lsort [array names island_cells]] {
  set x 0
  set y 0
  foreach inst $island_cells($name) {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $island_cells($name)]
  dict set island_center $name [list [expr {$x / $count}] [expr {$y / $count}]]
}

# CHAIN TABLE
set chain_place [dict create]
set chain_flops [dict create]
set chain_file [open $base_dir/scan_chains.tsv]
while {[gets $chain_file line] >= 0} {
  set fields [split $line "\t"]
  if {[string match #* $line] || [llength $fields] < 5 || [lindex $fields 0] eq "chain"} {
    continue
  }
  lassign $fields chain position kind name tree
  if {$kind eq "flop"} {
    dict set chain_place $name [list $chain $position $tree]
    dict lappend chain_flops $chain [list $position $name]
  }
}
close $chain_file

set chain_next [dict create]
dict for {chain flops} $chain_flops {
  set previous ""
  foreach entry [lsort -integer -index 0 $flops] {
    if {$previous ne ""} {
      dict set chain_next $previous [lindex $entry 1]
    }
    set previous [lindex $entry 1]
  }
}

# CANDIDATE CHECKS
proc clock_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[string match ICG* [cell_name $inst]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Gates that a spare master can take, traced back from the data input.
# AO21, AOI21 and OAI21 take the four-input spare, whose B2 is tied so that
# B1 alone decides.
set spare_gates {
  INVx    {INVx2 {A A}}
  BUFx    {BUFx2 {A A}}
  HB      {HB2xp67 {A A}}
  NAND2x  {NAND2xp5 {A A B B}}
  NOR2x   {NOR2xp33 {A A B B}}
  AND2x   {AND2x2 {A A B B}}
  OR2x    {OR2x2 {A A B B}}
  XOR2x   {XOR2xp5 {A A B B}}
  XNOR2x  {XNOR2xp5 {A A B B}}
  NAND3x  {NAND3xp33 {A A B B C C}}
  NOR3x   {NOR3xp33 {A A B B C C}}
  AOI22x  {AOI22xp5 {A1 A1 A2 A2 B1 B1 B2 B2}}
  OAI22x  {OAI22xp5 {A1 A1 A2 A2 B1 B1 B2 B2}}
  AO22x   {AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}
  AO21x   {AO22x1 {A1 A1 A2 A2 B B1} B2 tiehi}
  AOI21x  {AOI22xp5 {A1 A1 A2 A2 B B1} B2 tiehi}
  OAI21x  {OAI22xp5 {A1 A1 A2 A2 B B1} B2 tielo}
}

proc spare_gate {inst} {
  set name [cell_name $inst]
  dict for {prefix entry} $::spare_gates {
    if {[string match $prefix* $name] && ($prefix ne "HB" || [regexp {^HB\d} $name])} {
      return $entry
    }
  }
  return ""
}

proc trace_cone {register} {
  set cone {}
  set inputs {}
  set seen [dict create]
  set pending [list [[$register findITerm D] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set source [driver $net]
    if {$source eq "NULL" || [spare_gate [$source getInst]] eq "" || [llength $cone] >= $::cone_max \
        || [string match spare_* [[$source getInst] getName]]} {
      lappend inputs $net
      continue
    }
    set gate [$source getInst]
    lappend cone $gate
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [list $cone $inputs]
}

# Functional loads, and loads that reach scan inputs alone
proc split_loads {register} {
  set functional {}
  set scan {}
  set net [[$register findITerm QN] getNet]
  if {$net ne "NULL"} {
    foreach iterm [sinks $net] {
      if {[scan_only $iterm]} {
        lappend scan $iterm
      } else {
        lappend functional $iterm
      }
    }
  }
  return [list $functional $scan]
}

# The instance whose output reaches the flop's scan input through buffers
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|HB\d)} [cell_name $inst]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc nearest_island {needed near} {
  set best ""
  set best_gap ""
  dict for {name middle} $::island_center {
    set enough 1
    dict for {master count} $needed {
      if {![info exists ::free($name,$master)] || [llength $::free($name,$master)] < $count} {
        set enough 0
        break
      }
    }
    if {!$enough} {
      continue
    }
    set gap [distance $middle $near]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# Every condition of the stage on one register, the cheap ones first. The
# answer is {ok FINDINGS} or {error CODE MESSAGE}.
proc judge {name} {
  set register [$::block findInst $name]
  if {$register eq "NULL" || ![string match SDFH* [cell_name $register]]} {
    return [list error 981 "no scan register $name in the base"]
  }
  if {![dict exists $::chain_place $name]} {
    return [list error 988 "$name is in no scan chain of the base"]
  }
  set clock_gate [clock_gate_of $register]
  if {$clock_gate eq "NULL"} {
    return [list error 983 "the clock of $name reaches no clock gate through buffers and inverters"]
  }
  lassign [trace_cone $register] cone cone_inputs
  if {[llength $cone] < $::cone_min} {
    return [list error 984 "the cone of $name has [llength $cone] gates that spares can take, under $::cone_min"]
  }
  lassign [split_loads $register] moved_loads scan_loads
  if {[llength $moved_loads] == 0} {
    return [list error 985 "$name drives no functional load"]
  }
  set flop_b NULL
  if {[dict exists $::chain_next $name]} {
    set flop_b [$::block findInst [dict get $::chain_next $name]]
  }
  if {$flop_b eq "NULL" || [scan_source $flop_b] ne $register} {
    return [list error 990 "the next flop of the chain table after $name takes its scan input from elsewhere"]
  }
  set setup [get_property [sta_pin [$register findITerm D]] slack_max]
  if {$setup < $::setup_spare} {
    return [list error 982 "$name has [ps $setup] ps of setup at D, under the $::setup_spare ps that the spares' detour may take"]
  }

  set needed [dict create SDFHx1 1]
  foreach gate $cone {
    dict incr needed [lindex [spare_gate $gate] 0]
  }
  set x 0
  set y 0
  set logic [concat $cone [list $register] [lmap iterm $moved_loads {$iterm getInst}]]
  foreach inst $logic {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set logic_center [list [expr {$x / [llength $logic]}] [expr {$y / [llength $logic]}]]
  lassign [nearest_island $needed $logic_center] island island_distance
  if {$island eq "" || $island_distance > $::reach} {
    return [list error 986 "no grid island within [um $::reach] um of the cone of $name has free [dict keys $needed]\
      ([expr {$island eq "" ? "none has them" : "the nearest, $island, is [um $island_distance] um away"}])"]
  }
  return [list ok [dict create register $register register_setup $setup clock_gate $clock_gate cone $cone \
    cone_inputs $cone_inputs moved_loads $moved_loads scan_loads $scan_loads flop_b $flop_b \
    island $island island_distance $island_distance]]
}

# REGISTER
# A register given by name must pass, or the stage stops. Otherwise the
# stage takes the first register that passes in name order from the default
# on, since a name and its cone hold only for the netlist that they were
# chosen on.
if {$register_given ne ""} {
  set candidates [list $register_given]
} else {
  set names [list $default_register]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [cell_name $inst]] && ![string match spare_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary -unique $names]
  set first [lsearch -exact $names $default_register]
  set candidates [concat [lrange $names $first end] [lrange $names 0 [expr {$first - 1}]]]
}

set choice ""
set tried 0
set default_reason ""
foreach name $candidates {
  incr tried
  lassign [judge $name] verdict detail message
  if {$verdict eq "ok"} {
    set choice $detail
    set register_name $name
    break
  }
  if {$register_given ne ""} {
    utl::error FLW $detail "Rehearsal: $message."
  }
  if {$name eq $default_register} {
    set default_reason "FLW-$detail, $message"
    puts "Rehearsal: default register passed over: $default_reason"
  }
}
if {$choice eq ""} {
  utl::error FLW 994 "Rehearsal: none of the [llength $candidates] scan registers of the base passes ($default_reason)."
}
dict with choice {}
set register_qn [[$register findITerm QN] getNet]
set scan_net [[$register findITerm SI] getNet]
lassign [dict get $chain_place $register_name] place_chain place_position register_tree

# CLOCK LEAVES
set leaves {}
set pending [list [[$clock_gate findITerm GCLK] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend pending [output_net $inst]
    } elseif {[string match SDFH* [cell_name $inst]] && [pin_name $iterm] eq "CLK"} {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
}

# SPARES IN USE
proc take_spare {master near} {
  global free island
  set best ""
  if {![info exists free($island,$master)]} {
    set free($island,$master) {}
  }
  foreach inst $free($island,$master) {
    if {$best eq "" || [distance [center $inst] $near] < [distance [center $best] $near]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    utl::error FLW 987 "Rehearsal: island $island has no free $master left."
  }
  set free($island,$master) [lsearch -all -inline -not -exact $free($island,$master) $best]
  return $best
}

set spare_of [dict create]
foreach gate $cone {
  dict set spare_of [$gate getName] [take_spare [lindex [spare_gate $gate] 0] [center $gate]]
}
set spare_flop [take_spare SDFHx1 [center $register]]
set flop_center [center $spare_flop]

# NEAREST NETS
proc nearest_net {nets near} {
  set best ""
  set best_distance ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set gap [distance [center [$iterm getInst]] $near]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}

set clock_leaf [nearest_net $leaves $flop_center]

# The leaves of the scan enable tree are its level 0 buffers (BUFx6f when
# the tree was built, sized down since by power recovery).
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_level0_\d+$} [$inst getName]]} {
    lappend enable_leaves [output_net $inst]
  }
}
set enable_leaf [nearest_net $enable_leaves $flop_center]

puts "Rehearsal: register $register_name ([cell_name $register]), setup [ps $register_setup] ps at D,\
  gate [$clock_gate getName], [expr {$tried - 1}] registers passed over before it"
puts "Rehearsal: cone of [llength $cone] gates, [llength $cone_inputs] inputs, island $island\
  [um $island_distance] um from the logic"
puts "Rehearsal: the spare takes position $place_position of chain $place_chain from the register\
  (next [$flop_b getName])"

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

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A dont_touch net takes no new connection and loses none, so the island's
# tie nets and the spares in use are released first.
set tiehi [$block findNet spare_${island}_tiehi]
set tielo [$block findNet spare_${island}_tielo]
$tiehi setDoNotTouch 0
$tielo setDoNotTouch 0
set used [concat [dict values $spare_of] [list $spare_flop]]
foreach inst $used {
  $inst setDoNotTouch 0
}

# Spare gates
set spare_net [dict create]
foreach gate $cone {
  set spare [dict get $spare_of [$gate getName]]
  set net [new_net [$spare getName]_y]
  [$spare findITerm Y] connect $net
  dict set spare_net [[output_net $gate] getName] $net
}
foreach gate $cone {
  set spare [dict get $spare_of [$gate getName]]
  lassign [spare_gate $gate] master pins tie_pin tie
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $spare_net [$net getName]]} {
      set net [dict get $spare_net [$net getName]]
    }
    reconnect [$spare findITerm [dict get $pins [pin_name $iterm]]] $net
  }
  if {$tie_pin ne "" && $tie eq "tielo"} {
    reconnect [$spare findITerm $tie_pin] $tielo
  }
}

# Spare flop
set cone_root [lindex $cone 0]
set data_net [dict get $spare_net [[output_net $cone_root] getName]]
reconnect [$spare_flop findITerm D] $data_net
reconnect [$spare_flop findITerm CLK] $clock_leaf
reconnect [$spare_flop findITerm SE] $enable_leaf
reconnect [$spare_flop findITerm SI] $scan_net
set output [new_net [$spare_flop getName]_qn]
[$spare_flop findITerm QN] connect $output
set load_net $output

# Long output wire
set xs {}
set ys {}
foreach inst [concat [list $spare_flop] [lmap iterm $moved_loads {$iterm getInst}]] {
  lassign [center $inst] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set output_span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
set output_buffer ""
if {$output_span > $long_wire} {
  set output_buffer [take_spare BUFx4 $flop_center]
  $output_buffer setDoNotTouch 0
  lappend used $output_buffer
  reconnect [$output_buffer findITerm A] $output
  set load_net [new_net [$output_buffer getName]_y]
  [$output_buffer findITerm Y] connect $load_net
}
foreach iterm $moved_loads {
  reconnect $iterm $load_net
}
foreach iterm $scan_loads {
  reconnect $iterm $output
}

# The old register must drive nothing, or a proof that pairs registers one
# to one finds a load on a register without a partner.
set kept [sinks $register_qn]
if {[llength $kept] > 0} {
  utl::error FLW 993 "Rehearsal: $register_name still drives [llength $kept] loads."
}
puts "Rehearsal: [llength $moved_loads] loads and [llength $scan_loads] scan loads moved to [$spare_flop getName],\
  [um $output_span] um apart ([expr {$output_buffer eq "" ? "no buffer" : "through [$output_buffer getName]"}])"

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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_rehearsal.rpt
  set drc_report $::env(REPORTS_DIR)/rehearsal_drc.rpt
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
    puts "Rehearsal: DRT-1231 on [llength $stuck] untouched nets, routed again"
    foreach net $stuck {
      touch $net
    }
    destroy_wires $stuck
  }
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
}

route_changes

# HOLD ON THE NEW ENDS
# An end under the margin gets a spare hold buffer of the island (HB2xp67,
# then BUFx2) in front of its pin, one more each round.
proc extract_and_read {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/rehearsal_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
}

set new_ends [concat [list [$spare_flop findITerm D] [$spare_flop findITerm SI] [$flop_b findITerm SI]] $moved_loads]
set hold_buffers {}
for {set round 0} {$round <= $hold_rounds} {incr round} {
  extract_and_read
  set short {}
  foreach iterm $new_ends {
    set slack [get_property [sta_pin $iterm] slack_min]
    if {$slack < $hold_margin} {
      lappend short $iterm
      puts "Rehearsal: hold at [[$iterm getInst] getName]/[pin_name $iterm] [ps $slack] ps"
    }
  }
  if {[llength $short] == 0} {
    break
  }
  if {$round == $hold_rounds} {
    utl::error FLW 991 "Rehearsal: hold still short at [llength $short] new ends after $hold_rounds rounds of spare hold buffers."
  }
  global_route -start_incremental
  foreach iterm $short {
    set master HB2xp67
    if {![info exists free($island,$master)] || [llength $free($island,$master)] == 0} {
      set master BUFx2
    }
    set buffer [take_spare $master [center [$iterm getInst]]]
    $buffer setDoNotTouch 0
    lappend used $buffer
    lappend hold_buffers $buffer
    set net [$iterm getNet]
    reconnect [$buffer findITerm A] $net
    set delayed [new_net [$buffer getName]_y]
    [$buffer findITerm Y] connect $delayed
    reconnect $iterm $delayed
  }
  route_changes
}

# Spares in use and tie nets dont_touch again
$tiehi setDoNotTouch 1
$tielo setDoNotTouch 1
foreach inst $used {
  $inst setDoNotTouch 1
}
global_connect

# CHECKS
set violations 0
set report [open $::env(REPORTS_DIR)/rehearsal_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
puts "Rehearsal: route violations $violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/rehearsal_antennas.log]
puts "Rehearsal: antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 992 "Rehearsal: the route of the changed nets is not clean."
}

# RECORD
set record [open $record_file w]
puts $record "register\t$register_name\t[cell_name $register]\t[ps $register_setup]"
if {$register_given eq ""} {
  puts $record "default\t$default_register\t[expr {$default_reason eq "" ? "taken" : $default_reason}]\t[expr {$tried - 1}]"
}
puts $record "clock_gate\t[$clock_gate getName]"
puts $record "island\t$island\t[um $island_distance]"
foreach gate $cone {
  set spare [dict get $spare_of [$gate getName]]
  puts $record "cone\t[$gate getName]\t[cell_name $gate]\t[$spare getName]\t[cell_name $spare]"
}
foreach net $cone_inputs {
  puts $record "cone_input\t[$net getName]"
}
puts $record "flop\t[$spare_flop getName]\t[cell_name $spare_flop]"
puts $record "clock_leaf\t[$clock_leaf getName]"
puts $record "enable_leaf\t[$enable_leaf getName]"
puts $record "data_net\t[$data_net getName]"
puts $record "output_net\t[$output getName]"
puts $record "register_output\t[$register_qn getName]"
puts $record "output_span\t[um $output_span]\t[um $long_wire]"
if {$output_buffer ne ""} {
  puts $record "output_buffer\t[$output_buffer getName]\t[cell_name $output_buffer]"
}
foreach iterm $moved_loads {
  puts $record "load\t[[$iterm getInst] getName]\t[pin_name $iterm]"
}
foreach iterm $scan_loads {
  puts $record "scan_load\t[[$iterm getInst] getName]\t[pin_name $iterm]"
}
puts $record "chain_place\t$place_chain\t$place_position\t$register_name\t[$flop_b getName]\t$register_tree\t[$spare_flop getName]"
puts $record "scan_net\t[$scan_net getName]"
foreach buffer $hold_buffers {
  puts $record "hold_buffer\t[$buffer getName]\t[cell_name $buffer]\t[[[$buffer findITerm Y] getNet] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $record "net\t$name"
}
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
