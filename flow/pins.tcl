# PINS BY EDGE
# Horizontal pins on M4 along the west and east edges, vertical ones on M5
# along the south edge. Nothing goes north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc microns {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

set west [ports_matching $block $::env(PINS_WEST)]
set east [ports_matching $block $::env(PINS_EAST)]
set south [ports_matching $block $::env(PINS_SOUTH)]
set clock [ports_matching $block $::env(PINS_MIDDLE)]

set sided [concat $west $east $south $clock]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $sided [$bterm getName]] < 0} {
    utl::error FLW 911 "Port [$bterm getName] has no edge."
  }
}

# South pins stay in the widest stretch of the edge that no macro covers, so
# that their wires reach the core without climbing over a macro row.
set edges [list [$die xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [[$block getCoreArea] yMin]} {
      lappend edges [$box xMin] [$box xMax]
    }
  }
}
lappend edges [$die xMax]
set edges [lsort -integer $edges]
set gap_start 0
set gap_end 0
foreach {x0 x1} $edges {
  if {$x1 - $x0 > $gap_end - $gap_start} {
    set gap_start $x0
    set gap_end $x1
  }
}

# clk_dec comes up within 3 um of the middle of the south edge, or as close
# to it as that stretch allows.
set clock_window [expr {3 * $dbu}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set middle [expr {max($gap_start + $clock_window, min($gap_end - $clock_window, $middle))}]

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south \
  -region "bottom:[microns $gap_start $dbu]-[microns $gap_end $dbu]"
set_io_pin_constraint -pin_names $clock \
  -region "bottom:[microns [expr {$middle - $clock_window}] $dbu]-[microns [expr {$middle + $clock_window}] $dbu]"

puts "Pins: [llength $west] west, [llength $east] east, [llength $south] + [llength $clock] south"
puts "Pins: south stretch [microns $gap_start $dbu] to [microns $gap_end $dbu] um, clk_dec at [microns $middle $dbu] um"
