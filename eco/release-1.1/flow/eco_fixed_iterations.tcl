# FIXED-ITERATION ECO
# Bit 3 of the limit beat turns early stop off. Four registers and ten gates
# join the released routed database, and only the nets that they touch are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING BEFORE
# Both corners in one session, as in the hold ECO. The port delays count
# from the mean clock arrival, so the constraints are read again once the
# wires are extracted.
proc read_timing {spef} {
  set ::clock_tree_built 0
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

read_timing $::env(RESULTS_DIR)/eco_before.spef
puts "ECO before:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# CELLS AND NETS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired_before [dict create]
foreach net [$block getNets] {
  dict set wired_before [$net getName] 1
}

# The global router follows every change from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# NETLIST CHANGE
# Names of the new registers follow synthesis of the changed RTL, so that
# the equivalence check pairs them. Each flop's QN is the inverted bit, as
# everywhere in this netlist.
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the start database"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

set added_cells {}
proc add_cell {name master pins} {
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: cell $name exists already"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_cells $inst
  return $inst
}

# Nets of the released layout that the new logic reads
set reset_n            [net_of net4498]                      ;# rst_dec inverted
set limit_load         [net_of {u_channel_memory._0986_}]    ;# limit beat taken, or reset
set limit_load_n       [net_of {u_channel_memory._0987_}]
set beat_bit3          [net_of {u_channel_memory._0736_}]    ;# beat_data[3] at the FIFO head
set buffer0_hold       [net_of {u_channel_memory._0961_}]    ;# buffer_limit[0] keeps its value
set buffer0_hold_n     [net_of {u_channel_memory._0962_}]
set buffer1_hold       [net_of {u_channel_memory._0969_}]
set buffer1_hold_n     [net_of {u_channel_memory._0970_}]
set start_load         [net_of {u_decode_control._0106_}]    ;# decode start, or reset
set start_load_n       [net_of {u_decode_control._0107_}]
set select_buffer0     [net_of _2872_]                       ;# decode_next = 0, out of reset
set select_buffer1     [net_of _2869_]                       ;# decode_next = 1, out of reset
set syndrome_zero      [net_of {u_decode_control._0432_}]
set stop_cell          {u_decode_control._0832_}

# current_fixed: loaded with the limit, 0 in reset
set current_fixed_n [new_net {u_channel_memory.current_fixed_n}]
set current_fixed   [new_net {u_channel_memory.current_fixed}]
set current_fixed_d [new_net {u_channel_memory.current_fixed_d}]
add_cell {u_channel_memory.current_fixed$_DFFE_PP_} SDFHx1_ASAP7_75t_L \
  [dict create D $current_fixed_d QN $current_fixed_n]
add_cell {u_channel_memory.eco_current_fixed_q} INVx1_ASAP7_75t_L \
  [dict create A $current_fixed_n Y $current_fixed]
add_cell {u_channel_memory.eco_current_fixed_d} AO32x1_ASAP7_75t_L \
  [dict create A1 $limit_load A2 $reset_n A3 $beat_bit3 B1 $current_fixed B2 $limit_load_n Y $current_fixed_d]

# buffer_fixed[0] and [1]: copied with buffer_limit at the last symbol
set buffer_fixed {}
foreach index {0 1} hold [list $buffer0_hold $buffer1_hold] hold_n [list $buffer0_hold_n $buffer1_hold_n] {
  set q_n [new_net "u_channel_memory.buffer${index}_fixed_n"]
  set q   [new_net "u_channel_memory.buffer${index}_fixed"]
  set d   [new_net "u_channel_memory.buffer${index}_fixed_d"]
  add_cell "u_channel_memory.buffer_fixed\\\[$index\\\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_L \
    [dict create D $d QN $q_n]
  add_cell "u_channel_memory.eco_buffer_fixed_q$index" INVx1_ASAP7_75t_L \
    [dict create A $q_n Y $q]
  add_cell "u_channel_memory.eco_buffer_fixed_d$index" AO22x1_ASAP7_75t_L \
    [dict create A1 $hold A2 $q B1 $hold_n B2 $current_fixed Y $d]
  lappend buffer_fixed $q
}

# fixed: copied with limit at decode start, 0 in reset
set fixed_n    [new_net {u_decode_control.fixed_n}]
set fixed      [new_net {u_decode_control.fixed}]
set fixed_next [new_net {u_decode_control.fixed_next}]
set fixed_d    [new_net {u_decode_control.fixed_d}]
add_cell {u_decode_control.fixed$_DFFE_PP_} SDFHx1_ASAP7_75t_L \
  [dict create D $fixed_d QN $fixed_n]
add_cell {u_decode_control.eco_fixed_q} INVx1_ASAP7_75t_L \
  [dict create A $fixed_n Y $fixed]
add_cell {u_decode_control.eco_fixed_next} AO33x2_ASAP7_75t_L \
  [dict create A1 $start_load A2 $select_buffer0 A3 [lindex $buffer_fixed 0] \
     B1 $start_load B2 $select_buffer1 B3 [lindex $buffer_fixed 1] Y $fixed_next]
add_cell {u_decode_control.eco_fixed_d} AO21x1_ASAP7_75t_L \
  [dict create A1 $fixed A2 $start_load_n B $fixed_next Y $fixed_d]

# stop = (syndrome_zero && !fixed) || (iteration == limit). The syndrome
# reaches stop through one pin, and reaches dec_crc_pass's data unchanged.
set syndrome_used [new_net {u_decode_control.syndrome_used}]
add_cell {u_decode_control.eco_syndrome_used} AND2x2_ASAP7_75t_L \
  [dict create A $syndrome_zero B $fixed_n Y $syndrome_used]
set stop_pin [[$block findInst $stop_cell] findITerm B]
if {[[$stop_pin getNet] getName] ne [$syndrome_zero getName]} {
  error "ECO: $stop_cell/B is not on the syndrome"
}
$stop_pin disconnect
$stop_pin connect $syndrome_used

set new_flops [lmap inst $added_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else { continue }
}]

# CLOCK AND SCAN ENABLE
# Each new flop takes the clock leaf and the scan enable of the flop that
# it copies, so the tree keeps its buffers and only gains a sink.
set neighbour [dict create \
  {u_channel_memory.current_fixed$_DFFE_PP_}      {u_channel_memory.current_limit\[3\]$_DFFE_PP_} \
  {u_channel_memory.buffer_fixed\[0\]$_DFFE_PP_}  {u_channel_memory.buffer_limit\[0\]\[3\]$_DFFE_PP_} \
  {u_channel_memory.buffer_fixed\[1\]$_DFFE_PP_}  {u_channel_memory.buffer_limit\[1\]\[3\]$_DFFE_PP_} \
  {u_decode_control.fixed$_DFFE_PP_}              {u_decode_control.limit\[3\]$_DFFE_PP_}]
foreach flop $new_flops {
  set twin [$block findInst [dict get $neighbour [$flop getName]]]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$twin findITerm $pin] getNet]
  }
  puts "ECO clock: [$flop getName] on [[[$twin findITerm CLK] getNet] getName]"
}

# PLACEMENT
# A cell is placed once one of its nets reaches a placed cell, so the gates
# go first and the flops follow them.
source $::env(ECO_PLACE_TCL)
eco_index_rows
set eco_unplaced [lmap inst $added_cells { $inst getName }]
while {[llength $eco_unplaced]} {
  set placed_now 0
  foreach name $eco_unplaced {
    set inst [$block findInst $name]
    if {[llength [eco_target $inst]]} {
      eco_place $inst
      incr placed_now
    }
  }
  if {!$placed_now} {
    error "ECO: cells without a placed neighbour: $eco_unplaced"
  }
}
global_connect

# SCAN CHAINS
# Each new flop joins a different one of the shortest chains, between two
# neighbours on the clk_dec tree, where it adds the least wire. The chains
# then differ by one flop at most, and no lock-up latch is needed. The new
# flop takes the old scan input of the flop after it and drives that input
# from its QN, so every later bit of its chain flips.
set chain_rows {}
set chain_file [open $::env(ECO_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || [string match "chain\t*" $line]} {
    continue
  }
  lappend chain_rows [split $line "\t"]
}
close $chain_file
set chain_heading "chain\tposition\tkind\tinstance\ttree\tinverted"
set dec_tree u_clock_reset.u_dec_mux.u_mux

proc chain_members {chain} {
  lmap row $::chain_rows { if {[lindex $row 0] == $chain} { set row } else { continue } }
}

proc flop_count {chain} {
  llength [lmap row [chain_members $chain] { if {[lindex $row 2] eq "flop"} { set row } else { continue } }]
}

proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chains [lsort -integer -unique [lmap row $chain_rows { lindex $row 0 }]]
set eco_rewired_nets {}
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains { flop_count $chain }]]
  set here [centre [$flop getName]]
  set best {}
  foreach chain $chains {
    if {[flop_count $chain] != $shortest} {
      continue
    }
    set members [chain_members $chain]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [lindex $members [expr {$index - 1}]]
      set next [lindex $members $index]
      if {[lindex $previous 2] ne "flop" || [lindex $next 2] ne "flop" || \
          [lindex $previous 4] ne $dec_tree || [lindex $next 4] ne $dec_tree} {
        continue
      }
      set a [centre [lindex $previous 3]]
      set b [centre [lindex $next 3]]
      set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $chain [lindex $next 3] [lindex $next 1]]
      }
    }
  }
  lassign $best cost chain next_name position
  set next_inst [$block findInst $next_name]
  set next_input [$next_inst findITerm SI]
  set old_net [$next_input getNet]
  [$flop findITerm SI] connect $old_net
  $next_input disconnect
  $next_input connect [[$flop findITerm QN] getNet]
  lappend eco_rewired_nets [$old_net getName]

  # Table: the new row takes the next flop's place and polarity, and the
  # rest of the chain moves down by one and flips.
  set rows {}
  foreach row $chain_rows {
    lassign $row row_chain row_position kind name tree inverted
    if {$row_chain == $chain && $row_position >= $position} {
      if {$row_position == $position} {
        lappend rows [list $chain $position flop [$flop getName] $dec_tree $inverted]
      }
      if {$kind eq "flop"} {
        set inverted [expr {1 - $inverted}]
      }
      set row [list $chain [expr {$row_position + 1}] $kind $name $tree $inverted]
    }
    lappend rows $row
  }
  set chain_rows $rows
  set micron [$block getDbUnitsPerMicron]
  puts [format "ECO scan: %s into chain %d at position %d, before %s, %.1f um of added wire" \
    [$flop getName] $chain $position $next_name [expr {double($cost) / $micron}]]
}

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# Position 0 is next to scan_in. A flop holds the bit shifted in at scan_in,"
puts $chain_file "# inverted where the last column is 1. Lock-up latches do not invert."
puts $chain_file $chain_heading
foreach chain $chains {
  set members [chain_members $chain]
  foreach row $members {
    puts $chain_file [join $row "\t"]
  }
  set last_flop [lindex [lmap row $members { if {[lindex $row 2] eq "flop"} { set row } else { continue } }] end]
  set latches [expr {[llength $members] - [flop_count $chain]}]
  puts $chain_file [format "# chain %2d, %d flops, %d lock-up latches, scan_out %s" $chain \
    [flop_count $chain] $latches [expr {[lindex $last_flop 5] ? "true" : "inverted"}]]
}
close $chain_file
puts "ECO scan chains: [join [lmap chain $chains { flop_count $chain }] { }] flops"

# ROUTING OF THE CHANGED NETS
# A net that touches a new, resized or moved cell, or that a pin left, loses
# its detailed wires, so that the router draws it again. Nothing else is
# routed again.
proc route_changes {snapshot extra_nets drc_report} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq \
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
  foreach name $extra_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::eco_routed_nets $name
  }
  puts "ECO nets: [dict size $touched] routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
}

set eco_routed_nets {}
route_changes $before $eco_rewired_nets $::env(REPORTS_DIR)/eco_drc.rpt

# REPAIR OF THE CHANGED PATHS
# The released layout met setup and hold in this view with the hold ECO's
# margins, so only the new cells' pins and the loads of the nets routed
# again can fall short. Each such end that misses the hold margin gets
# buffers in front of it, one at a time, and any other end that misses stops
# the stage. Repair runs on the extracted routes, and its buffers are placed
# and routed like the other new cells.
read_timing $::env(RESULTS_DIR)/eco_routed.spef
puts "ECO routed:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# The timer names pins without the database's escapes.
set changed_ends [dict create]
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    dict set changed_ends [string map {\\ {}} [$iterm getName]] 1
  }
}
foreach name [lsort -unique $eco_routed_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set changed_ends [string map {\\ {}} [$iterm getName]] 1
  }
}

set margin $::env(HOLD_SLACK_MARGIN)
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    lappend misses [list [get_full_name $end] $end [get_property $path slack]]
  }
  return $misses
}

proc setup_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $misses
}

set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set hold_buffers 0
foreach miss [hold_misses $margin] {
  lassign $miss pin end slack
  if {![dict exists $changed_ends $pin]} {
    error "ECO: hold miss outside the change at $pin ([format %.1f $slack] ps)"
  }
  puts [format "ECO hold: %s at %.1f ps" $pin $slack]
  for {set count 1} {$slack < $margin} {incr count} {
    if {$count > $::env(ECO_HOLD_BUFFERS_MAX)} {
      error "ECO: $pin still misses hold after $::env(ECO_HOLD_BUFFERS_MAX) buffers"
    }
    if {$hold_buffers >= $::env(ECO_HOLD_BUFFERS_TOTAL)} {
      error "ECO: more than $::env(ECO_HOLD_BUFFERS_TOTAL) hold buffers needed"
    }
    # The buffer goes on sites claimed beside its load before it is made,
    # so that nothing has to make room for it.
    set load [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_property $end instance]]]]
    set box [$load getBBox]
    set master [$db findMaster $::env(ECO_HOLD_BUFFER)]
    lassign [eco_claim_site "hold buffer for $pin" [$master getWidth] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]] row x y
    set micron [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $end \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_hold -net_name eco_hold]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added_cells $inst
    incr hold_buffers
    set slack [get_property $end slack_min]
    puts [format "ECO hold: %s at %.1f ps after %d buffers" $pin $slack $count]
  }
}
global_connect
if {$hold_buffers} {
  route_changes $routed {} $::env(REPORTS_DIR)/eco_drc.rpt
} else {
  global_route -end_incremental
}
puts "ECO hold buffers: $hold_buffers"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SUMMARY
set moved 0
set removed 0
foreach {name record} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* [lindex $record 0]] && ![string match DECAP* [lindex $record 0]]} {
      puts "ECO removed: $name"
    }
    incr removed
  } elseif {[$inst getLocation] ne [lindex $record 1]} {
    puts "ECO moved: $name"
    incr moved
  }
}
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue } else { set inst }
}]
puts "ECO cells: [llength $new_cells] new, $moved moved, $removed removed (filler and decap cells included)"
foreach inst $new_cells {
  puts "ECO cell: [$inst getName] [[$inst getMaster] getName]"
}
puts "ECO filler and decap cells removed under new cells: [llength $eco_removed_fillers]"
puts "ECO removed fillers: $eco_removed_fillers"
puts "ECO nets routed again: [llength [lsort -unique $eco_routed_nets]]"

# TIMING AFTER
read_timing $::env(RESULTS_DIR)/eco_after.spef
puts "ECO after:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach miss [hold_misses 0] {
  puts "ECO hold miss: [lindex $miss 0]"
}
foreach miss [setup_misses 0] {
  puts "ECO setup miss: [lindex $miss 0]"
}

# Worst slack through each new cell, or into each new flop, both corners
foreach inst $added_cells {
  set name [string map {\\ {}} [$inst getName]]
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set where [list -to [get_pins -of_objects $cell -filter "direction == input"]]
  } else {
    set where [list -through [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set setup [get_property [lindex [find_timing_paths {*}$where -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths {*}$where -path_delay min] 0] slack]
  puts [format "ECO path: %s setup %.1f ps hold %.1f ps" $name $setup $hold]
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
