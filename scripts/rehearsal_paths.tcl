# FIX PATHS
# Worst setup and hold slack at each rebuilt connection, on the base or the
# rehearsal layout, in one mode at one corner. Lengths are pin to pin along
# the base's worst path and, on the rehearsal, along the path from the same
# start to the same end through the spares.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout $::env(PATHS_LAYOUT)
set mode $::env(PATHS_MODE)

# RECORD
set record [dict create]
set stream [open $::env(PATHS_RECORD)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  dict lappend record [lindex $fields 0] [lrange $fields 1 end]
}
close $stream
set register [lindex [dict get $record register] 0 0]
set spare [lindex [dict get $record flop] 0 0]
set flop_b [lindex [dict get $record chain_place] 0 3]
set loads [lmap entry [dict get $record load] {get_pins [join $entry /]}]

proc pin {name} {
  return [get_pins $name]
}

# Pins go by their database names, which the other session can look up.
proc db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm* $iterm]} {
    return [get_full_name $pin]
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm* $iterm]} {
    return ""
  }
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

proc path_length {end} {
  if {$end eq ""} {
    return -
  }
  set length 0
  set last ""
  foreach point [get_property $end points] {
    set here [location [get_property $point pin]]
    if {$last ne "" && $here ne ""} {
      incr length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  return [format %.1f [expr {double($length) / $::dbu}]]
}

proc worst {delay args} {
  return [lindex [find_timing_paths {*}$args -path_delay $delay] 0]
}

proc start_pin {end} {
  return [get_property [lindex [get_property $end points] 0] pin]
}

# One line a connection and check: slack, length, start and end
proc report {label check slack length start end} {
  puts [join [list PATH $label $check [format %.1f $slack] $length $start $end] "\t"]
}

# BASE PATHS
if {$layout eq "base"} {
  set connections [expr {$mode eq "func" ? [list data [list -to [pin $register/D]] output [list -from [pin $register/CLK] -through $loads]] \
    : [list scan_in [list -to [pin $register/SI]] scan_out [list -to [pin $flop_b/SI]]]}]
  foreach {label selection} $connections {
    foreach {check delay} {setup max hold min} {
      set end [worst $delay {*}$selection]
      report $label $check [get_property $end slack] [path_length $end] [db_name [start_pin $end]] \
        [db_name [get_property $end endpoint]]
    }
  }
  exit
}

# REHEARSAL PATHS
# The base session's worst paths give the start or end that each length
# follows here.
set base_paths [dict create]
set stream [open $::env(PATHS_BASE_LOG)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "PATH"} {
    dict set base_paths [lindex $fields 1],[lindex $fields 2] [lrange $fields 3 end]
  }
}
close $stream

foreach {check delay} {setup max hold min} {
  if {$mode eq "func"} {
    set end [worst $delay -to [pin $spare/D]]
    set start [lindex [dict get $base_paths data,$check] 2]
    set same [worst $delay -through [pin $start] -to [pin $spare/D]]
    report data $check [get_property $end slack] [path_length $same] $start [db_name [get_property $end endpoint]]

    set end [worst $delay -from [pin $spare/CLK] -through $loads]
    set finish [lindex [dict get $base_paths output,$check] 3]
    set same [worst $delay -from [pin $spare/CLK] -through $loads -to [pin $finish]]
    report output $check [get_property $end slack] [path_length $same] [db_name [start_pin $end]] $finish
  } else {
    set end [worst $delay -to [pin $spare/SI]]
    set start [lindex [dict get $base_paths scan_in,$check] 2]
    set same [worst $delay -through [pin $start] -to [pin $spare/SI]]
    report scan_in $check [get_property $end slack] [path_length $same] $start $spare/SI

    set end [worst $delay -to [pin $flop_b/SI]]
    report scan_out $check [get_property $end slack] [path_length $end] [db_name [start_pin $end]] $flop_b/SI
  }
}
