# PORT REGISTERS AT THEIR PINS
# Each port in PORT_REGISTERS_AT_PINS has its register, and the buffers and
# inverters between that register and the pin, moved beside the pin once the
# pins are placed. The long wire then sits on the register's input, which has
# a whole clk_dec cycle, and the output keeps its short budget. Detailed
# placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {3 * $dbu}]

proc port_driver_chain {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 961 "Port registers: no port $port."
  }
  set net [$bterm getNet]
  set cells {}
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
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  set seen {}
  foreach inst $cells {
    lappend seen "[$inst getName] ([[$inst getMaster] getName])"
  }
  utl::error FLW 962 "Port registers: no register drives $port through buffers alone; from the pin: [join $seen {, }]"
}

foreach port $::env(PORT_REGISTERS_AT_PINS) {
  set cells [port_driver_chain $block $port]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  puts [format "Port registers: %s, %s and %d cells moved to (%.1f, %.1f) um" $port \
    [[lindex $cells end] getName] [expr {[llength $cells] - 1}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
