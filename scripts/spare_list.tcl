# INPUTS
proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

proc spare_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# OUTPUTS
# Lists left by an earlier run are removed first, so that a failing run
# leaves no list behind that could pass for its own.
set out [file normalize [spare_env SPARE_LIST_OUT]]
set spares_file [file join $out spares.tsv]
set leaves_file [file join $out spare_leaves.tsv]
if {[catch {
  file mkdir $out
  file delete -force $spares_file $leaves_file
} message]} {
  fail "cannot prepare $out: $message"
}

# LAYOUT
# The project's layout loader is not sourced, because it wants timing views,
# constraints and parasitics that a list of cells does not need.
foreach lef [spare_env SPARE_LIST_LEFS] {
  read_lef [input_file $lef]
}
set def [file normalize [input_file [spare_env SPARE_LIST_DEF]]]
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# SPARES
# The kind of an island is read from its name, as the spare placement gives
# it: g<column><row><a|b> for the grid and c<k> for the channels.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set spare_rows {}
set island_kind [dict create]
set master_count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([^_]+)_[^_]+_[0-9]+$} $name -> island]} {
    fail "$name does not follow spare_<island>_<master>_<k>"
  }
  if {[regexp {^g[0-9]+[ab]$} $island]} {
    set kind grid
  } elseif {[regexp {^c[0-9]+$} $island]} {
    set kind channel
  } else {
    fail "island $island of $name is neither a grid nor a channel island"
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  lappend spare_rows [list $name $master [um $x] [um $y] [dict get $def_orient [$inst getOrient]] $island $kind]
  dict set island_kind $island $kind
  dict incr master_count $master

  set box [$inst getBBox]
  if {![info exists island_box($island)]} {
    set island_box($island) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $island_box($island) x0 y0 x1 y1
    set island_box($island) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {[llength $spare_rows] == 0} {
  fail "no spare cells (spare_*) in $def"
}
set islands [lsort -dictionary [dict keys $island_kind]]

# CLOCK ROOTS
set roots {
  u_clock_reset.u_dec_mux.u_mux clk_dec
  u_clock_reset.u_in_mux.u_mux  clk_in
  u_clock_reset.u_out_mux.u_mux clk_out
}
foreach name [dict keys $roots] {
  if {[$block findInst $name] eq "NULL"} {
    fail "no clock mux $name"
  }
}

# BRANCH OF A LEAF
# Climbs from a leaf net through buffers, inverters and clock gates to a
# root. The branch is the first gate met, and the domain the root reached.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_leaf {leaf} {
  global roots
  set net $leaf
  set branch ungated
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "cannot trace [$leaf getName]: [$net getName] has no cell driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $roots $name]} {
      return [list [dict get $roots $name] $branch]
    }
    if {[string match ICGx*_ASAP7_75t_* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      if {$branch eq "ungated"} {
        set branch $name
      }
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      fail "cannot trace [$leaf getName]: [$net getName] is driven by $name ($master)"
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "cannot trace [$leaf getName]: no input net on $name"
    }
    set net [$input getNet]
  }
  fail "cannot trace [$leaf getName]: no root within 64 levels"
}

# LEAVES
# Every flop clock pin but those of the spares, whose clocks sit on their tie
# nets. The scan lockup latches are left out, because a fix that loads their
# leaf moves the latch's own clock.
set leaf_pins [dict create]
set gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICGx*_ASAP7_75t_* $master]} {
    incr gate_count
    continue
  }
  if {![regexp {^(DFF|SDF)} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL"} {
    fail "register [$inst getName] has no clock net"
  }
  set box [$pin getBBox]
  dict lappend leaf_pins [[$pin getNet] getName] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set branch_leaves [dict create]
dict for {net_name pins} $leaf_pins {
  set net [$block findNet $net_name]
  dict lappend branch_leaves [trace_leaf $net] $net_name
  set leaf_driver($net_name) [[driver_of $net] getInst]
}
if {[dict size $branch_leaves] == 0} {
  fail "no flop clock pins in $def"
}
set branches [lsort -index 0 [lsort -dictionary -index 1 [dict keys $branch_leaves]]]

# NEAREST LEAF
# For every island and branch, the leaf with the flop clock pin nearest to
# the middle of the box around the island's cells
set leaf_rows {}
foreach island $islands {
  lassign $island_box($island) x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  foreach branch $branches {
    set best ""
    foreach net_name [dict get $branch_leaves $branch] {
      foreach pin [dict get $leaf_pins $net_name] {
        set distance [expr {abs([lindex $pin 0] - $cx) + abs([lindex $pin 1] - $cy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_net $net_name
        }
      }
    }
    set driver $leaf_driver($best_net)
    lassign [$driver getLocation] x y
    lappend leaf_rows [list $island {*}$branch $best_net [$driver getName] [[$driver getMaster] getName] \
      [um $x] [um $y] [um $best] [llength [dict get $leaf_pins $best_net]]]
    if {![info exists worst($branch)] || $best > [lindex $worst($branch) 0]} {
      set worst($branch) [list $best $island]
    }
  }
}

# WRITE
# Each list is written beside its final name and moved there only once both
# are complete.
proc write_table {path header rows} {
  if {[catch {
    set channel [open $path.new w]
    puts $channel "# read from $::def"
    puts $channel [join $header \t]
    foreach row $rows {
      puts $channel [join $row \t]
    }
    close $channel
  } message]} {
    file delete -force $path.new
    fail "cannot write $path: $message"
  }
}

write_table $spares_file {instance master x_um y_um orient island kind} [lsort -dictionary -index 0 $spare_rows]
write_table $leaves_file {island domain branch leaf_net driver driver_master driver_x_um driver_y_um distance_um registers} $leaf_rows
foreach path [list $spares_file $leaves_file] {
  if {[catch {file rename -force $path.new $path} message]} {
    fail "cannot write $path: $message"
  }
}

# SUMMARY
puts "SPARES  [llength $spare_rows] cells in [llength $islands] islands, read from $def"
foreach master [lsort -dictionary [dict keys $master_count]] {
  puts [format "SPARES  master %-22s %5d" $master [dict get $master_count $master]]
}
foreach kind {grid channel} {
  set count [llength [lsearch -all [dict values $island_kind] $kind]]
  puts [format "SPARES  islands %-7s %4d" $kind $count]
}
puts "SPARES  $gate_count clock gates, [llength [lsearch -all -not [lmap branch $branches {lindex $branch 1}] ungated]] with registers"
foreach branch $branches {
  lassign $worst($branch) distance island
  puts [format "SPARES  worst nearest leaf %-7s %-62s %8s um at %s" {*}$branch [um $distance] $island]
}
puts "SPARES  wrote $spares_file and $leaves_file"
