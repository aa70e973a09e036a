# FIX PATHS
# Worst setup and hold through every new net of the ECO, and at each end that
# the ECO changed, on the base or the ECO layout, in one mode at one corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set layout $::env(PATHS_LAYOUT)

# RECORD
set record [dict create]
set stream [open $::env(PATHS_RECORD)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  dict lappend record [lindex $fields 0] [lrange $fields 1 end]
}
close $stream

# Names of the record are plain; the timer reads brackets as patterns.
proc pin_of {name pin} {
  return [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}

proc worst {delay args} {
  return [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] 0]
}

proc pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm* $iterm]} {
    return [get_full_name $pin]
  }
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# One line a label and check: slack, start and end of the worst path
proc report {label selection} {
  foreach {check delay} {setup max hold min} {
    set path [worst $delay {*}$selection]
    if {$path eq ""} {
      puts [join [list PATH $label $check - - -] "\t"]
      continue
    }
    set start [get_property [lindex [get_property $path points] 0] pin]
    puts [join [list PATH $label $check [format %.1f [get_property $path slack]] [pin_name $start] \
      [pin_name [get_property $path endpoint]]] "\t"]
  }
}

set worst_setup [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
puts [join [list WORST setup [format %.1f $worst_setup] hold [format %.1f $worst_hold]] "\t"]

# ENDS THAT THE ECO CHANGED
# The limit registers, the FIFO entries of bits 24 to 27 and the scan
# successors exist in both layouts.
set limits [lmap entry [dict get $record limit] {pin_of [lindex $entry 0] D}]
report limit_registers [list -to $limits]
set entries [lmap entry [dict get $record write] {pin_of [lindex $entry 4] D}]
report fifo_entries [list -to $entries]
foreach entry [dict get $record splice] {
  lassign $entry chain position flop_a flop_b
  report scan_successor_$chain [list -to [pin_of $flop_b SI]]
}
if {$layout eq "base"} {
  exit
}

# NEW NETS
# Through the driver of each new net and each hold buffer's net
set nets [lmap entry [dict get $record net] {lindex $entry 0}]
if {[dict exists $record hold_buffer]} {
  lappend nets {*}[lmap entry [dict get $record hold_buffer] {lindex $entry 4}]
}
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_of [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
    }
  }
  report net:$name [list -through $driver]
}
foreach entry [dict get $record register] {
  set flop [lindex $entry 0]
  report register:$flop [list -to [pin_of $flop D]]
  report scan_in:$flop [list -to [pin_of $flop SI]]
}
