# SPARE CELLS
# Spare islands for metal-only fixes (specification, Spare cells and
# metal-only fixes). Placed after timing-driven global placement and the scan
# stitch, before the tree: every island is placed FIXED on free sites near its
# anchor, and detailed placement legalizes the logic around it.
#
# - Grid islands: the standard-cell area is cut into bins of about
#   SPARE_PITCH um. A bin whose logic is at least SPARE_MIN_BIN_CELLS cells
#   gets an island at the centroid of its logic; a bin where the inner and
#   outer SISOs hold at least SPARE_SISO_SHARE of the logic and whose logic is
#   above the mean of the bins gets two, at the centroids of its west and east
#   halves.
# - Channel islands: a channel is the gap between a macro's pin edge and the
#   next macro or the core edge, at most SPARE_CHANNEL_MAX um wide. Each gets
#   a small island of flops, hold buffers and buffers at its middle, beside
#   any grid island whose anchor falls there (the edge channels hold ingress
#   and interleaver logic, which needs gates within reach).
#
# Every input of a spare gate is tied to its island's TIEHI cell, and the
# flops' clock, data, scan input and scan enable to its TIELO cell; outputs
# stay open. Spare gates, tie cells and tie nets are dont_touch. Spare flops
# are not (a dont_touch flop stops the tree builder): they are FIXED, on tie
# nets only, and the later repair and recovery steps leave them out by name.
# Names are spare_<island>_<master>_<k>; the tie nets spare_<island>_tiehi and
# spare_<island>_tielo.
# Hooks are sourced inside a procedure: what the procedures below share is global.
global row_segments row_taken row_ys row_height site_width channels flop_pins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set pitch [expr {[spare_env SPARE_PITCH 22] * $dbu}]
set min_bin_cells [spare_env SPARE_MIN_BIN_CELLS 200]
set siso_share [spare_env SPARE_SISO_SHARE 0.8]
set channel_max [expr {[spare_env SPARE_CHANNEL_MAX 25] * $dbu}]
set vt L

# ISLAND CONTENTS: master and count
set grid_island {
  INVx2 2 INVx4 2 BUFx2 2 BUFx4 2 NAND2xp5 2 NOR2xp33 2 AOI22xp5 2 OAI22xp5 2
  AO22x1 2 HB2xp67 2 AND2x2 1 OR2x2 1 XOR2xp5 1 XNOR2xp5 1 NAND3xp33 1 NOR3xp33 1
  SDFHx1 2 TIELOx1 1 TIEHIx1 1
}
set channel_island {
  SDFHx1 2 HB2xp67 4 BUFx2 2 BUFx4 2 TIELOx1 1 TIEHIx1 1
}
set flop_pins {CLK D SI SE}

foreach {name count} [concat $grid_island $channel_island] {
  if {[$db findMaster ${name}_ASAP7_75t_$vt] eq "NULL"} {
    utl::error FLW 971 "Spares: no master ${name}_ASAP7_75t_$vt."
  }
}

# ROWS AND OBSTACLES
# Row segments by their y origin, and the x spans that fixed cells (taps,
# macros and spares placed so far) and hard blockages take in each row.
array unset row_segments
array unset row_taken
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend row_segments($y) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  set row_taken($y) {}
}
set row_ys [lsort -integer [array names row_segments]]

proc take_box {xmin ymin xmax ymax} {
  global row_ys row_height row_taken
  foreach y $row_ys {
    if {$y < $ymax && $y + $row_height > $ymin} {
      lappend row_taken($y) [list $xmin $xmax]
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc span_free {y xmin xmax} {
  global row_taken row_segments
  set inside 0
  foreach segment $row_segments($y) {
    if {$xmin >= [lindex $segment 0] && $xmax <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span $row_taken($y) {
    if {$xmin < [lindex $span 1] && $xmax > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc row_orient {y x} {
  global row_segments
  foreach segment $row_segments($y) {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
  return R0
}

# CHANNELS
# Macros by row of the floorplan (their y origin), west to east; a gap that a
# pin edge faces and that is at most channel_max wide is a channel.
array unset macro_row
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_row([$box yMin]) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
}
set channels {}
foreach y [lsort -integer [array names macro_row]] {
  set row [lsort -integer -index 0 $macro_row($y)]
  set edges [list [list [$core xMin] [$core xMin] 0 0 EDGE]]
  lappend edges {*}$row
  lappend edges [list [$core xMax] [$core xMax] 0 0 EDGE]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set west [lindex $edges $i]
    set east [lindex $edges [expr {$i + 1}]]
    set gap_x0 [lindex $west 1]
    set gap_x1 [lindex $east 0]
    # R0 macros have their pins on the west edge, MY on the east.
    set pins_face [expr {[lindex $west 4] eq "MY" || [lindex $east 4] eq "R0"}]
    if {$pins_face && $gap_x1 > $gap_x0 && $gap_x1 - $gap_x0 <= $channel_max} {
      set macro [expr {[lindex $west 4] eq "EDGE" ? $east : $west}]
      lappend channels [list $gap_x0 [lindex $macro 2] $gap_x1 [lindex $macro 3]]
    }
  }
}

# LOGIC BY BIN
set nx [expr {max(1, round(double([$core dx]) / $pitch))}]
set ny [expr {max(1, round(double([$core dy]) / $pitch))}]
set bin_w [expr {double([$core dx]) / $nx}]
set bin_h [expr {double([$core dy]) / $ny}]
array unset bin_cells
array unset bin_siso
array unset bin_xs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set i [expr {min($nx - 1, max(0, int(($cx - [$core xMin]) / $bin_w)))}]
  set j [expr {min($ny - 1, max(0, int(($cy - [$core yMin]) / $bin_h)))}]
  lappend bin_xs($i,$j) [list $cx $cy]
  incr bin_cells($i,$j)
  set name [$inst getName]
  if {[string match u_inner_siso* $name] || [string match u_outer_siso* $name]} {
    incr bin_siso($i,$j)
  }
}
set total 0
set bins 0
foreach key [array names bin_cells] {
  if {$bin_cells($key) >= $min_bin_cells} {
    incr total $bin_cells($key)
    incr bins
  }
}
set mean [expr {$bins ? double($total) / $bins : 0}]

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# ANCHORS: island name, kind and point
set anchors {}
for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    if {![info exists bin_cells($i,$j)] || $bin_cells($i,$j) < $min_bin_cells} {
      continue
    }
    set points $bin_xs($i,$j)
    set siso [expr {[info exists bin_siso($i,$j)] ? $bin_siso($i,$j) : 0}]
    set parts [list $points]
    if {double($siso) / $bin_cells($i,$j) >= $siso_share && $bin_cells($i,$j) > $mean} {
      set split [expr {[$core xMin] + ($i + 0.5) * $bin_w}]
      set west {}
      set east {}
      foreach point $points {
        if {[lindex $point 0] < $split} {
          lappend west $point
        } else {
          lappend east $point
        }
      }
      if {[llength $west] > 0 && [llength $east] > 0} {
        set parts [list $west $east]
      }
    }
    set k 0
    foreach part $parts {
      lassign [centroid $part] ax ay
      lappend anchors [list [format "g%02d%d%s" $i $j [lindex {a b} $k]] grid $ax $ay]
      incr k
    }
  }
}
set k 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  lappend anchors [list [format "c%d" $k] channel [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  incr k
}

# PLACEMENT OF ONE ISLAND
# The island's cells are dealt to three rows around the anchor, widest first,
# each row's share in one run of sites, moved outward from the anchor a site
# at a time until the run is free.
proc place_run {insts y ax} {
  global site_width row_taken
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set segment_x0 ""
  set start [expr {$ax - $width / 2}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$start + $sign * $step * $site_width}]
      set x [expr {$x - ($x % $site_width)}]
      if {[span_free $y $x [expr {$x + $width}]]} {
        set orient [row_orient $y $x]
        foreach inst $insts {
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          incr x [[$inst getMaster] getWidth]
        }
        lappend row_taken($y) [list [expr {$x - $width}] $x]
        return 1
      }
    }
  }
  return 0
}

proc nearest_rows {ay count} {
  global row_ys row_height
  set sorted [lsort -real -index 1 [lmap y $row_ys {list $y [expr {abs($y + $row_height / 2 - $ay)}]}]]
  return [lmap entry [lrange $sorted 0 [expr {$count - 1}]] {lindex $entry 0}]
}

set placed_islands 0
set placed_cells 0
set spare_area 0.0
array unset island_count
foreach anchor $anchors {
  lassign $anchor island kind ax ay
  set contents [expr {$kind eq "grid" ? $grid_island : $channel_island}]
  set insts {}
  foreach {name count} $contents {
    set master [$db findMaster ${name}_ASAP7_75t_$vt]
    for {set c 0} {$c < $count} {incr c} {
      set inst [odb::dbInst_create $block $master spare_${island}_${name}_$c]
      lappend insts $inst
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  # Deal the cells, widest first, to the row with the least width so far.
  set rows [lsort -integer [nearest_rows $ay 3]]
  array unset share
  array unset share_width
  foreach y $rows {
    set share($y) {}
    set share_width($y) 0
  }
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
    set best [lindex $rows 0]
    foreach y $rows {
      if {$share_width($y) < $share_width($best)} {
        set best $y
      }
    }
    lappend share($best) $inst
    incr share_width($best) [[$inst getMaster] getWidth]
  }
  foreach y $rows {
    if {![place_run $share($y) $y $ax]} {
      utl::error FLW 972 "Spares: no free run of sites for island $island in the row at [expr {double($y) / $dbu}] um."
    }
  }

  # Tie nets
  set tiehi [odb::dbNet_create $block spare_${island}_tiehi]
  set tielo [odb::dbNet_create $block spare_${island}_tielo]
  foreach net [list $tiehi $tielo] {
    $net setSigType SIGNAL
  }
  foreach inst $insts {
    set cell [regsub {^spare_[^_]+_} [$inst getName] ""]
    set cell [regsub {_[0-9]+$} $cell ""]
    switch -glob -- $cell {
      TIEHIx1 {
        [$inst findITerm H] connect $tiehi
        $inst setDoNotTouch 1
      }
      TIELOx1 {
        [$inst findITerm L] connect $tielo
        $inst setDoNotTouch 1
      }
      SDFH* {
        foreach pin $flop_pins {
          [$inst findITerm $pin] connect $tielo
        }
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tiehi
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  # A dont_touch net takes no new connection, so it is set last.
  $tiehi setDoNotTouch 1
  $tielo setDoNotTouch 1
  incr placed_islands
  incr placed_cells [llength $insts]
  incr island_count($kind)
}

global_connect
puts [format "Spares: %d islands (%d grid on a %d x %d grid of %.1f x %.1f um bins, %d channel), %d cells, %.3f um2" \
  $placed_islands $island_count(grid) $nx $ny [expr {$bin_w / $dbu}] [expr {$bin_h / $dbu}] \
  [expr {[info exists island_count(channel)] ? $island_count(channel) : 0}] $placed_cells $spare_area]
foreach anchor $anchors {
  lassign $anchor island kind ax ay
  puts [format "Spares: island %-5s %-7s at (%.1f, %.1f) um" $island $kind [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}]]
}
