# SCAN MODE TIMING FIGURES
# scan_en from its port, shift into SI and capture into the functional inputs
source [file join [file dirname [info script]] load_layout.tcl]

proc arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc worst {kind paths} {
  if {[llength $paths] == 0} {
    verdict 0 "no $kind path"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  verdict [expr {$slack >= 0}] [format "%s slack %.1f ps, arrival %.1f ps, from %s to %s" \
    $kind $slack [arrival $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ENABLE
set enable [get_ports scan_en]
worst "scan_en setup" [find_timing_paths -from $enable -path_delay max -group_path_count 1 -sort_by_slack]
worst "scan_en hold" [find_timing_paths -from $enable -path_delay min -group_path_count 1 -sort_by_slack]

# The latest arrival of the enable at any pin, whatever its slack
set arrival 0.0
set endpoint ""
foreach path [find_timing_paths -from $enable -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  if {[arrival $path] > $arrival} {
    set arrival [arrival $path]
    set endpoint [get_full_name [get_property $path endpoint]]
  }
}
verdict [expr {$endpoint ne ""}] [format "scan_en latest arrival %.1f ps at %s" $arrival $endpoint]

# SHIFT AND CAPTURE
set shift_pins {}
set capture_pins {}
foreach cell [all_registers] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    switch [get_property $pin lib_pin_name] {
      SI { lappend shift_pins $pin }
      SE {}
      default { lappend capture_pins $pin }
    }
  }
}
worst "shift hold ([llength $shift_pins] SI pins)" \
  [find_timing_paths -to $shift_pins -path_delay min -group_path_count 1 -sort_by_slack]
worst "capture hold ([llength $capture_pins] register and macro inputs)" \
  [find_timing_paths -to $capture_pins -path_delay min -group_path_count 1 -sort_by_slack]
worst "capture setup" \
  [find_timing_paths -to $capture_pins -path_delay max -group_path_count 1 -sort_by_slack]

if {$failures > 0} {
  puts "SCAN FAIL at $layout_corner ($failures failing)"
  exit 1
}
puts "SCAN PASS at $layout_corner"
