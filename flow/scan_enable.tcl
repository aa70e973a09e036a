# SCAN ENABLE TREE
# Built after timing-driven global placement. The buffer removal ahead of that
# placement would take an earlier tree out, and its repair hangs buffers and
# inverter pairs on the net by fanout alone. Those are taken out here, and the
# sinks are split across their longer side into groups of at most 20, each
# driven by a BUFx6f at its centre. The buffers are grouped by ten under
# BUFx16f buffers in the same way, up to the port.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_fanout 20
set trunk_fanout 10

set root [[$block findBTerm scan_en] getNet]
if {$root eq "NULL"} {
  utl::error FLW 940 "Scan enable tree: port scan_en drives no net."
}

proc cell_kind {master} {
  set cells [get_lib_cells -quiet [$master getName]]
  if {[llength $cells] == 0} {
    return other
  }
  set cell [lindex $cells 0]
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return other
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# OLD BUFFERING
# Sinks are sorted by whether an odd number of inverters lies between them and
# the port. Odd ones, if the netlist has any, get a tree of their own behind
# one inverter.
set leaves(0) {}
set leaves(1) {}
set old_cells {}
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net parity
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "other"} {
      lappend leaves($parity) $iterm
      continue
    }
    lappend old_cells $inst
    set next [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    foreach output [output_nets $inst] {
      lappend pending [list $output $next]
    }
  }
}
foreach inst $old_cells {
  set outputs [output_nets $inst]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
}

# NEW TREE
proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set left_groups [expr {$groups / 2}]
  set left_count [expr {round(double([llength $items]) * $left_groups / $groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$left_count - 1}]] $left_groups] \
                 [split_groups [lrange $sorted $left_count end] [expr {$groups - $left_groups}]]]
}

proc build_tree {block masters root iterms fanouts prefix} {
  set sinks [lmap iterm $iterms {list $iterm {*}[location $iterm]}]
  set level 0
  set count 0
  while {[llength $sinks] > [lindex $fanouts [expr {min($level, 1)}]]} {
    set fanout [lindex $fanouts [expr {min($level, 1)}]]
    set master [lindex $masters [expr {min($level, 1)}]]
    set next {}
    set index 0
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    foreach group [split_groups $sinks $groups] {
      set name "${prefix}_level${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      set x 0
      set y 0
      foreach item $group {
        lassign $item iterm item_x item_y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        incr x $item_x
        incr y $item_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr count
    }
    set sinks $next
    incr level
  }
  foreach item $sinks {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root
  }
  return [list $count $level]
}

set sample [lindex [concat $leaves(0) $leaves(1)] 0]
set vt_suffix [lindex [regexp -inline {ASAP7_75t_\w+$} [[[$sample getInst] getMaster] getName]] 0]
set masters [list [$db findMaster BUFx6f_$vt_suffix] [$db findMaster BUFx16f_$vt_suffix]]
set fanouts [list $leaf_fanout $trunk_fanout]

lassign [build_tree $block $masters $root $leaves(0) $fanouts scan_enable] count levels
if {[llength $leaves(1)] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx4_$vt_suffix] scan_enable_inverted]
  set inverted [odb::dbNet_create $block scan_enable_inverted_out]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $inverted
  $inverter setLocation {*}[location [lindex $leaves(1) 0]]
  $inverter setPlacementStatus PLACED
  incr count [expr {[lindex [build_tree $block $masters $inverted $leaves(1) $fanouts scan_enable_inverted] 0] + 1}]
}
global_connect

puts "Scan enable tree: [llength $leaves(0)] sinks, [llength $leaves(1)] inverted,\
  [llength $old_cells] cells replaced by $count in $levels levels"
