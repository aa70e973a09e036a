# SCAN STITCHING
# Runs after the first global placement, so that chains follow the flops'
# locations. SDFH stores the inverse of SI on QN, so every flop inverts the
# chain; the chain list gives each flop's polarity.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
                && [$master findMTerm GCLK] eq "NULL"}]
}

# A tree is named after the cell or port where it starts: the walk goes back
# from a clock pin through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set inputs [input_iterms $inst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "undriven"
}

# The clock gate nearest to a clock pin, or the tree's root where no gate
# stands between them
proc clock_branch {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "ungated"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "ungated"
    }
    set inst [$driver getInst]
    set inputs [input_iterms $inst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "ungated"
    }
  }
  return "ungated"
}

# Registers that reach the given nets through logic alone
proc fanin_registers {nets} {
  set found {}
  array set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach iterm [input_iterms $inst] {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $found]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY TREE
set flops {}
array set tree_of {}
array set branch_of {}
array set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  # Spare flops belong to no chain (a metal-only fix splices the ones it uses).
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  lappend flops $inst
  set tree [clock_root [[$inst findITerm CLK] getNet]]
  set tree_of($inst) $tree
  set branch_of($inst) "$tree/[clock_branch [[$inst findITerm CLK] getNet]]"
  lappend members($tree) $inst
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 930 "Scan stitch: only $flop_count scan flops."
}

# Trees are ordered west to east. Chains cross trees only there, so each
# crossing joins neighbours. Placement has not seen the pins yet, so a tree
# with flops at the west or east ports takes the position of those ports.
proc port_registers {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            lappend found $inst
          } elseif {![[$inst getMaster] isBlock] && [llength [input_iterms $inst]] == 1} {
            foreach other [$inst getITerms] {
              if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

set core [$block getCoreArea]
array set anchor {}
foreach {side x} [list $::env(PINS_WEST) [$core xMin] $::env(PINS_EAST) [$core xMax]] {
  foreach inst [port_registers $block $side] {
    set anchor($inst) $x
  }
}

set tree_order {}
foreach tree [array names members] {
  set sum 0
  set count 0
  foreach inst $members($tree) {
    if {[info exists anchor($inst)]} {
      incr sum $anchor($inst)
      incr count
    }
  }
  if {$count == 0} {
    foreach inst $members($tree) {
      incr sum [lindex [center $inst] 0]
    }
    set count [llength $members($tree)]
  }
  lappend tree_order [list $tree [expr {$sum / $count}]]
}
set tree_order [lsort -integer -index 1 $tree_order]
foreach entry $tree_order {
  puts "Scan stitch: tree [lindex $entry 0], [llength $members([lindex $entry 0])] flops"
}

# CHAIN ENDS
# A chain must not end on a flop that feeds a divider or a clock mux, nor on
# one that drives a port: scan_out would load a clock path or share a port.
set clock_cells {}
foreach entry $tree_order {
  set root [$block findInst [lindex $entry 0]]
  if {$root ne "NULL"} {
    lappend clock_cells $root
  }
}
set mux_inputs {}
foreach cell $clock_cells {
  foreach iterm [input_iterms $cell] {
    lappend mux_inputs [$iterm getNet]
  }
}
set clock_feeders [fanin_registers $mux_inputs]
set divider_inputs {}
foreach inst $clock_feeders {
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    lappend divider_inputs [$data getNet]
  }
}
array set no_end {}
foreach inst [concat $clock_feeders [fanin_registers $divider_inputs]] {
  set no_end($inst) 1
}
foreach inst $flops {
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL" && [llength [$out getBTerms]] > 0} {
    set no_end($inst) 1
  }
}
set names [lsort [lmap inst [array names no_end] {$inst getName}]]
puts "Scan stitch: [llength $names] flops may not end a chain: [lrange $names 0 11]"

# ORDER
# Trees run west to east, then each tree's clock-gate branches west to east,
# then each branch's flops by x, and the list is cut into chains of equal
# length. Inside a chain each branch's flops follow a serpentine of 4 um
# columns, starting at the south edge where the scan pins are. A shift path
# between two branches shares less clock path than one inside a branch, so
# it loses pessimism credit at the fast corner and needs hold buffers;
# keeping branches whole leaves a chain few such crossings.
set ordered {}
array set branch_rank {}
foreach entry $tree_order {
  array unset branch_members
  foreach inst $members([lindex $entry 0]) {
    lappend branch_members($branch_of($inst)) [list $inst {*}[center $inst]]
  }
  set branch_order {}
  foreach branch [array names branch_members] {
    set sum 0
    foreach item $branch_members($branch) {
      incr sum [lindex $item 1]
    }
    lappend branch_order [list $branch [expr {$sum / [llength $branch_members($branch)]}]]
  }
  set rank 0
  foreach branch_entry [lsort -integer -index 1 $branch_order] {
    set branch [lindex $branch_entry 0]
    set branch_rank($branch) $rank
    incr rank
    puts "Scan stitch: branch $branch, [llength $branch_members($branch)] flops"
    foreach item [lsort -integer -index 1 $branch_members($branch)] {
      lappend ordered [lindex $item 0]
    }
  }
}

set column [expr {4 * $dbu}]
proc serpentine {insts column} {
  set west [lindex [lsort -integer [lmap inst $insts {lindex [center $inst] 0}]] 0]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set stripe [expr {($x - $west) / $column}]
    set key [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $inst $stripe $key]
  }
  set result {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend result [lindex $item 0]
  }
  return $result
}

set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer ? 1 : 0)}]
  set slice [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  set sequence {}
  foreach entry $tree_order {
    array unset groups
    foreach inst $slice {
      if {$tree_of($inst) eq [lindex $entry 0]} {
        lappend groups($branch_rank($branch_of($inst))) $inst
      }
    }
    foreach rank [lsort -integer [array names groups]] {
      lappend sequence {*}[serpentine $groups($rank) $column]
    }
  }

  set last [lindex $sequence end]
  if {[info exists no_end($last)]} {
    for {set k [expr {[llength $sequence] - 2}]} {$k >= 0} {incr k -1} {
      if {![info exists no_end([lindex $sequence $k])]} {
        break
      }
    }
    if {$k < 0} {
      utl::error FLW 931 "Scan stitch: chain $chain has no flop that may end it."
    }
    set moved [lindex $sequence $k]
    set sequence [concat [lreplace $sequence $k $k] [list $moved]]
  }
  lappend chains $sequence
}

# CONNECTIONS
# Where a chain passes from one tree to another, a lock-up latch on the
# launching flop's clock (transparent while it is low) holds the bit for half
# a cycle against the skew between the trees.
proc connect_to {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc remove_if_unused {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set driver [driver_of $net]
  set upstream {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      return
    }
    foreach iterm [input_iterms $inst] {
      lappend upstream [$iterm getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach upstream_net $upstream {
    remove_if_unused $block $upstream_net
  }
}

set vt_suffix [lindex [regexp -inline {ASAP7_75t_\w+$} [[[lindex $flops 0] getMaster] getName]] 0]
set latch_master [$db findMaster DLLx1_$vt_suffix]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# Position 0 is next to scan_in. A flop holds the bit shifted in at scan_in,"
puts $chain_file "# inverted where the last column is 1. Lock-up latches do not invert."
puts $chain_file "chain\tposition\tkind\tinstance\ttree\tinverted"

set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 932 "Scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]."
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }

  set previous ""
  set latches 0
  set position 0
  foreach inst $sequence {
    if {$previous ne "" && $tree_of($previous) ne $tree_of($inst)} {
      set latch_name "scan_chain${chain}_lockup$latches"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      connect_to [$latch findITerm D] $net
      connect_to [$latch findITerm CLK] [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${latch_name}_q]
      connect_to [$latch findITerm Q] $net
      puts $chain_file "$chain\t[expr {$position - 1}]\tlockup\t[$latch getName]\t$tree_of($previous)\t"
      incr latches
    }
    connect_to [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $net
    }
    puts $chain_file "$chain\t$position\tflop\t[$inst getName]\t$tree_of($inst)\t[expr {$position % 2}]"
    set previous $inst
    incr position
  }

  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_if_unused $block $old
  }
  $out_port connect $net
  incr latch_total $latches
  set summary [format "chain %2d, %d flops, %d lock-up latches, scan_out %s" \
    $chain [llength $sequence] $latches [expr {[llength $sequence] % 2 ? "inverted" : "true"}]]
  puts $chain_file "# $summary"
  puts "Scan stitch: $summary"
}
close $chain_file
global_connect

puts "Scan stitch: $flop_count flops in $chain_count chains of $base_length to [expr {$base_length + ($longer > 0)}], $latch_total lock-up latches"
