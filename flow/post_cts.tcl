# MACRO CLOCK GATES
# Each macro's gate hangs on the tree above the leaf, among those of the
# registers that shared its clock net, whose driver stands nearest to the
# macro's clock pin. Two levels above the leaf's net, the macro is clocked
# early enough to meet most of its 50 ps input hold without buffers (recovery
# plan, Macro clock arrival). Three levels up reaches the top of a gated
# branch, whose gate then drives long wires to the macros. The climb stops at
# a clock gate, which the macro must stay behind.
set macro_clock_levels 2

# With MACRO_CLOCK_BELOW_GATES set, the climb also stops short of a net that a
# clock gate drives. A shallow gated branch otherwise puts every macro gate of
# the branch on its gate's output, whose slew then slows the whole branch.
set below_gates [expr {[info exists ::env(MACRO_CLOCK_BELOW_GATES)] && $::env(MACRO_CLOCK_BELOW_GATES) == 1}]
set block [ord::get_db_block]

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The tree builder can leave a delay cell as the buffer of a small leaf
# (HB1xp67 at 1.0 GHz in the first release 1.6 layout). A macro gate hung on
# such a leaf took 89 ps of clock slew at TT, against the 60 ps limit, so a
# delay cell on the macro's climb takes BUFx4, and the climb goes on past it.
set clock_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

foreach {gate_name net_name} $::macro_clock_pins {
  set gate [$block findInst $gate_name]
  lassign [center_of [$gate getBBox]] gate_x gate_y

  set best ""
  set best_distance 0
  foreach register_name $::clock_net_registers($net_name) {
    set register [$block findInst $register_name]
    set register_net [[$register findITerm CLK] getNet]
    set driver [driver_of $register_net]
    if {$driver eq ""} {
      continue
    }
    lassign [center_of [$driver getBBox]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_net $register_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No leaf of a clocked register found for gate $gate_name."
  }

  set net $best_net
  set level 0
  while {$level < $macro_clock_levels} {
    set above [driver_of $net]
    if {$above ne "" && [string match HB* [[$above getMaster] getName]]} {
      puts "Macro clocks: [$above getName] from [[$above getMaster] getName] to BUFx4_ASAP7_75t_L"
      $above swapMaster $clock_buffer_master
    }
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    set next [input_net_of $above]
    set next_driver [driver_of $next]
    if {$below_gates && $next_driver ne "" && [string match ICG* [[$next_driver getMaster] getName]]} {
      break
    }
    set net $next
    incr level
  }
  [$gate findITerm CLK] connect $net
  puts [format "Macro clocks: %s beside %s (%.1f um away), %d levels up on %s" $gate_name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] $level [$net getName]]
}

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean arrival of the registers once the tree
# exists, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DIVIDED CLOCKS
# Each divider's clock pin joins the root net of clk_dec, behind as many
# buffers as bring the mean arrival of its registers nearest to that of
# clk_dec at the slow corner.
proc slow_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 952 "No rising clock arrival at $pin_name."
  }
  return [expr {($early + $late) / 2.0}]
}

proc safe_name {name} {
  return [string map {. _ [ _ ] _ $ _ \\ ""} $name]
}

# Buffers go in ahead of the pin until its arrival is as near to the aim as
# one more buffer would bring it.
proc delay_pin {pin_name aim prefix} {
  set arrival [slow_arrival $pin_name]
  set step 20.0
  set count 0
  while {$arrival + $step / 2 < $aim && $count < 10} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -buffer_name ${prefix}_delay$count -net_name ${prefix}_net$count]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set next [slow_arrival $pin_name]
    set step [expr {max(5.0, $next - $arrival)}]
    set arrival $next
    incr count
  }
  return [list $arrival $count]
}

set root_net [[[$block findInst $::dec_mux] findITerm Y] getNet]
foreach {clock divider_name} $::dividers {
  [[$block findInst $divider_name] findITerm CLK] connect $root_net
}
estimate_parasitics -placement

set dec_mean [mean_clock_arrival clk_dec slow]
foreach {clock divider_name} $::dividers {
  set clock_pin "$divider_name/CLK"
  set before [slow_arrival $clock_pin]
  set aim [expr {$before - ([mean_clock_arrival $clock slow] - $dec_mean)}]
  lassign [delay_pin $clock_pin $aim [safe_name $divider_name]] arrival count
  puts [format "Divided clocks: %s divider clock at %.1f ps with %d buffers, aim %.1f ps;\
    mean arrival %.1f ps, clk_dec %.1f ps" $clock $arrival $count $aim \
    [mean_clock_arrival $clock slow] $dec_mean]
}

# SCAN CLOCK AT THE DIVIDED MUXES
# In shift the divided trees take clk_scan at their muxes, where the clock
# comes without the divider's delay, while clk_dec's tree takes it through
# the clk_dec mux. Buffers on clk_scan ahead of each divided mux give it the
# delay that clk_dec has from the clk_dec mux to that mux in functional use,
# so that the trees stay balanced in shift. The scan clock is timed here by a
# probe clock of its own, which is taken out again.
unset_case_analysis [get_ports clk_scan]
create_clock -name scan_probe -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks scan_probe]
set dec_offset [expr {[slow_arrival $::dec_mux/B1] - [slow_arrival $::dec_mux/A1]}]
foreach {clock mux_name} $::divided_muxes {
  set aim [expr {[slow_arrival $mux_name/A1] + $dec_offset}]
  unset_dont_touch [get_cells $mux_name]
  lassign [delay_pin $mux_name/B1 $aim [safe_name $mux_name]_scan] arrival count
  set_dont_touch [get_cells $mux_name]
  puts [format "Divided clocks: clk_scan at %s with %d buffers, %.1f ps, aim %.1f ps" \
    $mux_name $count $arrival $aim]
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports clk_scan]
estimate_parasitics -placement

# TIMING REPAIR
# Hold waits for the global route, whose wires read hold as the routed
# layout does. On placement wires the repair here bought 3,681 hold buffers,
# and the global route stage added 1,360 more.
# The scan_en port keeps the single buffer that the chip's port rule asks
# for. At 0.8 ns the setup repair otherwise hung a divider's SE pin on the
# port net beside a new rebuffer.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
# Spare flops are kept out of every repair from here on, by name. They are
# not dont_touch before the tree, since that stops the tree builder.
set spare_flops [get_cells -quiet spare_*_SDFH*]
if {[llength $spare_flops] > 0} {
  set_dont_touch $spare_flops
}
puts "Spares: [llength $spare_flops] spare flops kept from repair"
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
