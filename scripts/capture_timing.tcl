# SCAN CAPTURE TIMING
# Every register on clk_scan, one corner a session
source [file join [file dirname [info script]] load_layout.tcl]

# CLOCKING
set registers [all_registers -clock_pins]
set on_scan [all_registers -clock [get_clocks clk_scan] -clock_pins]
set others {}
if {[llength $on_scan] != [llength $registers]} {
  set scan_pins {}
  foreach pin $on_scan {
    dict set scan_pins [get_full_name $pin] 1
  }
  foreach pin $registers {
    if {![dict exists $scan_pins [get_full_name $pin]]} {
      lappend others [get_full_name $pin]
    }
  }
}
verdict [expr {[llength $on_scan] > 0 && [llength $others] == 0}] \
  "[llength $on_scan] of [llength $registers] registers on clk_scan[expr {[llength $others] ? ", not [lrange $others 0 4]" : ""}]"

# SLACK
# The worst path of each kind, and the count of failing endpoints
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    verdict 0 "no $kind path in capture"
    continue
  }
  # The names are taken before the count, which runs a new search and
  # frees the path.
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set count [sta::endpoint_violation_count $delay]
  verdict [expr {$slack >= 0}] [format "%s worst slack %.1f ps, %d failing endpoints, from %s to %s" \
    $kind $slack $count $start $end]
}

# FUNCTIONAL INPUTS
# The scan inputs keep their shift timing in capture and lead the list above,
# so the worst hold into the functional inputs is given apart.
set functional {}
foreach cell [all_registers] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] || [get_property $pin lib_pin_name] in {SI SE}} continue
    lappend functional $pin
  }
}
set paths [find_timing_paths -to $functional -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  verdict 0 "no hold path into the functional inputs"
} else {
  set path [lindex $paths 0]
  verdict [expr {[get_property $path slack] >= 0}] [format \
    "hold worst slack %.1f ps into %d functional inputs, from %s to %s" [get_property $path slack] \
    [llength $functional] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The worst hold paths, for the record
report_checks -path_delay min -group_path_count 5 -format end

if {$failures > 0} {
  puts "CAPTURE FAIL at $layout_corner ($failures failing)"
  exit 1
}
puts "CAPTURE PASS at $layout_corner"
