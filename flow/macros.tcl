# MACRO GROUPS
# Channel buffer b, macro m is u_channel_memory g_buffer[b].g_macro[m], and
# interleaver direction d (0 inner to outer, 1 outer to inner), bank k is
# u_interleaver g_direction[d].g_bank[k].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

array unset slot
set macro_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set macro_master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {u_channel_memory\.g_buffer\[(\d)\]\.g_macro\[(\d)\]} $name -> buffer index]} {
    set slot(buffer$buffer,$index) $inst
  } elseif {[regexp {u_interleaver\.g_direction\[(\d)\]\.g_bank\[(\d)\]} $name -> direction bank]} {
    set slot([lindex {io oi} $direction],$bank) $inst
  } else {
    utl::error FLW 901 "Macro $name belongs to no known group."
  }
}

foreach key {buffer0,0 buffer0,1 buffer0,2 buffer0,3 buffer1,0 buffer1,1 buffer1,2 buffer1,3
             io,0 io,1 oi,0 oi,1} {
  if {![info exists slot($key)]} {
    utl::error FLW 902 "No macro found for $key."
  }
}

# ROWS OF PAIRS
# Each pair stands back to back: the west macro unrotated with its pins to the
# west, the east one mirrored (MY) with its pins to the east, on the first site
# that leaves the obstruction layers' widest spacing between them. Both origins
# stay on the placement grid, and the router sees no spacing error between the
# two blockages, which a gap of one site fraction (20 nm) gave on M4. Every pin edge
# faces a channel for the request and capture flops. A channel is 20 um wide,
# 16.5 um at the core edge, so that its rows stay over 14 um after the 2 um row
# halo and get their taps.
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set tech [$block getTech]
set obstruction_spacing 0
foreach layer_name {M1 M2 M3 M4} {
  set obstruction_spacing [expr {max($obstruction_spacing, [[$tech findLayer $layer_name] getSpacing])}]
}
set macro_step [expr {int(ceil(double($macro_width + $obstruction_spacing) / $site_width)) * $site_width}]
set pair_width [expr {$macro_step + $macro_width}]
set channel [expr {20 * $dbu}]
set edge_channel [expr {round(16.5 * $dbu)}]

# Positions snap away from the channel they border, so no channel comes out
# narrower than asked.
proc on_site {x origin site_width rounding} {
  set sites [tcl::mathfunc::$rounding [expr {double($x - $origin) / $site_width}]]
  return [expr {$origin + int($sites) * $site_width}]
}

set x_pair0 [on_site [expr {[$core xMin] + $edge_channel}] [$core xMin] $site_width ceil]
set x_pair1 [on_site [expr {$x_pair0 + $pair_width + $channel}] [$core xMin] $site_width ceil]
set x_pair2 [on_site [expr {[$core xMax] - $edge_channel - $pair_width}] [$core xMin] $site_width floor]

set placements {}
foreach {y buffer interleaver} [list [expr {[$core yMax] - $macro_height}] buffer0 io \
                                     [$core yMin] buffer1 oi] {
  foreach {key x} [list $buffer,0 $x_pair0 $buffer,2 $x_pair1 $interleaver,0 $x_pair2] {
    lappend placements $key $x $y R0
  }
  foreach {key x} [list $buffer,1 $x_pair0 $buffer,3 $x_pair1 $interleaver,1 $x_pair2] {
    lappend placements $key [expr {$x + $macro_step}] $y MY
  }
}

foreach {key x y orient} $placements {
  set inst $slot($key)
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-10s %-60s %s at %.3f %.3f" $key [$inst getName] $orient \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

# HALOS AND CHANNEL MOUTHS
# The halo matches the row cut of the tap step. Soft blockages keep global
# placement out of the first 5 um beyond each gap in a macro row, where the
# channel's wires turn into the core. A channel between two pairs takes two
# pin edges into 20 um, twice the pins per um of any other gap, and its mouth
# is 10 um deep: at 5 um, M2 and M4 ran one track short in a gcell just
# beyond the mouth of the second buffer's channel in three global routes.
set halo [expr {2 * $dbu}]
set mouth [expr {5 * $dbu}]
set inner_mouth [expr {10 * $dbu}]
foreach key [array names slot] {
  $slot($key) setHalo $halo $halo $halo $halo
}

foreach {row_y inward} [list [expr {[$core yMax] - $macro_height}] -1 [$core yMin] 1] {
  set edges [list [$core xMin]]
  foreach key [array names slot] {
    set box [$slot($key) getBBox]
    if {[$box yMin] == $row_y} {
      lappend edges [$box xMin] [$box xMax]
    }
  }
  lappend edges [$core xMax]
  set edges [lsort -integer $edges]
  foreach {x0 x1} $edges {
    set depth $mouth
    if {$x0 != [$core xMin] && $x1 != [$core xMax] && $x1 - $x0 <= $channel + $site_width} {
      set depth $inner_mouth
    }
    if {$inward < 0} {
      set y0 [expr {$row_y - $depth}]
      set y1 $row_y
    } else {
      set y0 [expr {$row_y + $macro_height}]
      set y1 [expr {$y0 + $depth}]
    }
    if {$x1 - $x0 >= $dbu} {
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $blockage setSoft
      puts [format "Mouth blockage %.3f %.3f %.3f %.3f" [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
}
