# CLOCK WIRES
# The tree's long wires run on M5, whose resistance is well under the
# platform's mean, so clock nets are estimated on it.
set_wire_rc -clock -layer M5

# CLOCK MUXES
# The generated clocks are defined on the mux outputs, and a copy of a mux
# would carry no clock.
set block [ord::get_db_block]
set ::dec_mux u_clock_reset.u_dec_mux.u_mux
set ::divided_muxes {clk_in u_clock_reset.u_in_mux.u_mux clk_out u_clock_reset.u_out_mux.u_mux}
set_dont_touch [get_cells [list $::dec_mux {*}[dict values $::divided_muxes]]]

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DIVIDERS
# Placement puts each divider flop beside its data logic, far from the root
# of clk_dec. The divider, the cells between it and its clock mux, and the mux
# move beside the clk_dec mux, so that the divided trees start where clk_dec
# starts. The divider's clock pin leaves the net while the tree is built, and
# the hook after the tree hangs it on the root.
proc divider_path {block mux_name} {
  set cells {}
  set net [[[$block findInst $mux_name] findITerm A1] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      return $cells
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  utl::error FLW 953 "No divider flop found behind $mux_name."
}

# The divider's output also feeds data logic, which stays where it is: a
# buffer beside the divider takes over every load of each net on the way to
# the mux that is not the next cell on that way, so that the long data wires
# hang off the clock path.
set root_box [[$block findInst $::dec_mux] getBBox]
set ::dividers {}
foreach {clock mux_name} $::divided_muxes {
  set cells [divider_path $block $mux_name]
  set divider [lindex $cells end]
  set path [concat [list [$block findInst $mux_name]] $cells]
  foreach inst $path {
    $inst setLocation [$root_box xMin] [$root_box yMin]
    $inst setPlacementStatus PLACED
  }

  set isolated 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    set next [lindex $path [expr {$index - 1}]]
    foreach iterm [[lindex $path $index] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set others {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $next} {
          lappend others $load
        }
      }
      if {[llength $others] > 0} {
        set name [string map {. _ [ _ ] _ $ _ \\ ""} [[lindex $path $index] getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_data_buffer]
        set data_net [odb::dbNet_create $block ${name}_data]
        foreach load $others {
          $load disconnect
          $load connect $data_net
        }
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $data_net
        $buffer setLocation [$root_box xMin] [$root_box yMin]
        $buffer setPlacementStatus PLACED
        incr isolated [llength $others]
      }
    }
  }

  [$divider findITerm CLK] disconnect
  lappend ::dividers $clock [$divider getName]
  puts "Clock roots: $clock divider [$divider getName] and [expr {[llength $path] - 1}] cells moved to\
    the clk_dec mux, $isolated data loads behind buffers"
}
global_connect
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a branch of their own, balanced
# apart from their flops. Each macro is clocked through a gate of its own,
# whose clock pin leaves the net here, together with a list of the registers
# on that net. The gate moves beside the macro's clock pin, and the hook after
# the tree hangs it on the tree near those registers.
proc macro_clock_gate {macro_pin} {
  set net [$macro_pin getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || ![string match ICG* [[$driver getMaster] getName]]} {
    utl::error FLW 954 "Macro pin [[$macro_pin getInst] getName]/clk is not driven by a gate of its own."
  }
  return $driver
}

set ::macro_clock_pins {}
array unset ::clock_net_registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 950 "Macro [$inst getName] has no clock net."
  }
  set gate [macro_clock_gate $pin]
  set gate_pin [$gate findITerm CLK]
  set net [$gate_pin getNet]
  if {![info exists ::clock_net_registers([$net getName])]} {
    set ::clock_net_registers([$net getName]) {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$load getMaster] isBlock] && [$load findITerm GCLK] eq "NULL"} {
        lappend ::clock_net_registers([$net getName]) [$load getName]
      }
    }
  }
  # The macro's clock pin loads as much as 50 register pins. The wrapper's
  # ICGx2 takes 72 ps to drive it at SS, an ICGx8DC 28 ps.
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  lassign [center_of [$pin getBBox]] pin_x pin_y
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  lappend ::macro_clock_pins [$gate getName] [$net getName]
  $gate_pin disconnect
}
detailed_placement
puts "Macro clocks: [expr {[llength $::macro_clock_pins] / 2}] macro clock gates off their nets"
