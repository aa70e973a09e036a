# ECO CELL PLACEMENT
# A new cell is put on the row sites nearest the mean of the placed cells
# that share its nets, where nothing but filler and decap cells stands. The fillers under it
# are removed and no other cell moves, so the routed neighbours keep their
# pins. Clock, scan enable and scan input nets are left out of the mean,
# because their other cells are spread over the die.
set eco_removed_fillers {}
set eco_rows {}
set eco_row_cells [dict create]
set eco_search_rows 40
set eco_unplaced {}

proc eco_is_filler {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

# ROW INDEX
# Every row's placed cells as {x0 x1 name filler}, built once and kept up to
# date as cells are placed and fillers removed.
proc eco_index_rows {} {
  set rows [$::block getRows]
  set ::eco_rows {}
  foreach row $rows {
    set box [$row getBBox]
    lappend ::eco_rows [list $row [$box yMin] [$box xMin] [$box xMax]]
    dict set ::eco_row_cells $row {}
  }
  set ::eco_rows [lsort -integer -index 1 $::eco_rows]
  set by_y [dict create]
  foreach entry $::eco_rows {
    dict lappend by_y [lindex $entry 1] $entry
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $by_y [$box yMin]]} {
      continue
    }
    foreach entry [dict get $by_y [$box yMin]] {
      lassign $entry row y x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        dict lappend ::eco_row_cells $row [list [$box xMin] [$box xMax] [$inst getName] [eco_is_filler $inst]]
      }
    }
  }
}

# TARGET
proc eco_target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
        continue
      }
      if {[lsearch -exact $::eco_unplaced [$cell getName]] >= 0} {
        continue
      }
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# SITE SEARCH
# Returns {cost row x} of the nearest span of free or filler sites.
proc eco_find_site {width target} {
  lassign $target tx ty
  set best {}
  set rows [lsort -integer -index 0 [lmap entry $::eco_rows {
    list [expr {abs([lindex $entry 1] - $ty)}] {*}$entry
  }]]
  foreach entry [lrange $rows 0 [expr {$::eco_search_rows - 1}]] {
    lassign $entry dy row y x0 x1
    if {[llength $best] && $dy >= [lindex $best 0]} {
      break
    }
    set site [[$row getSite] getWidth]
    set blocked [lsort -integer -index 0 [lmap cell [dict get $::eco_row_cells $row] {
      if {[lindex $cell 3]} { continue } else { set cell }
    }]]
    set start $x0
    foreach cell [concat $blocked [list [list $x1 $x1 {} 0]]] {
      set end [lindex $cell 0]
      # The gap from start to end holds only fillers.
      set first [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$end - $width}]
      if {$last >= $first} {
        set x [expr {$x0 + (($tx - $width / 2 - $x0) / $site) * $site}]
        if {$x < $first} { set x $first }
        if {$x > $last} { set x [expr {$x0 + (($last - $x0) / $site) * $site}] }
        if {$x >= $first} {
          set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
          }
        }
      }
      if {[lindex $cell 1] > $start} {
        set start [lindex $cell 1]
      }
    }
  }
  return $best
}

# Removes the fillers on the nearest free span and returns {row x y}.
proc eco_claim_site {name width target} {
  set found [eco_find_site $width $target]
  if {![llength $found]} {
    error "ECO: no free sites near $name"
  }
  lassign $found cost row x
  set kept {}
  foreach cell [dict get $::eco_row_cells $row] {
    lassign $cell c0 c1 cell_name filler
    if {$filler && $c1 > $x && $c0 < $x + $width} {
      odb::dbInst_destroy [$::block findInst $cell_name]
      lappend ::eco_removed_fillers $cell_name
      continue
    }
    lappend kept $cell
  }
  lappend kept [list $x [expr {$x + $width}] $name 0]
  dict set ::eco_row_cells $row $kept
  set micron [$::block getDbUnitsPerMicron]
  set y [[$row getBBox] yMin]
  puts [format "ECO place: %s at (%.3f, %.3f), %.3f um from its target" $name \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}] [expr {double($cost) / $micron}]]
  list $row $x $y
}

proc eco_place {inst} {
  set target [eco_target $inst]
  if {![llength $target]} {
    error "ECO: [$inst getName] has no placed cell on its nets"
  }
  lassign [eco_claim_site [$inst getName] [[$inst getMaster] getWidth] $target] row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set index [lsearch -exact $::eco_unplaced [$inst getName]]
  if {$index >= 0} {
    set ::eco_unplaced [lreplace $::eco_unplaced $index $index]
  }
}
