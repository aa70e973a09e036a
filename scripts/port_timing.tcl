# PORT TIMING FIGURES
# Worst setup and hold slack of each interface, from or to its ports
source [file join [file dirname [info script]] load_layout.tcl]

set mode [layout_env PORTS_MODE [file rootname [file tail [layout_env LAYOUT_SDC]]]]
set table {}

proc report_group {name direction ports} {
  set objects [get_ports -quiet $ports]
  if {[llength $objects] == 0} {
    verdict 0 "$name: no port matches $ports"
    return
  }
  set figures {}
  foreach {kind delay} {setup max hold min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      lappend figures "$kind untimed"
      lappend ::table [list $name $kind untimed]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend ::table [list $name $kind [format %.4f $slack]]
    if {$slack < 0} {
      incr ::failures
    }
    lappend figures [format "%s %+.1f ps" $kind $slack]
  }
  puts [format "PORTS  %-6s %-44s %s" $::mode $name [join $figures ", "]]
}

# WEST
report_group "west inputs (in_data, in_tag, in_valid)" in {in_data[*] in_tag[*] in_valid}
report_group "west outputs (in_credit, clk_in_phase)" out {in_credit clk_in_phase}

# EAST
report_group "east input (out_ready)" in {out_ready}
report_group "east outputs (out_*, clk_out_phase)" out {out_data[*] out_last out_crc_pass out_valid clk_out_phase}

# SOUTH
report_group "reset (rst)" in {rst}
report_group "scan inputs (scan_in, scan_en)" in {scan_in[*] scan_en}
report_group "scan outputs (scan_out)" out {scan_out[*]}

# Full precision for comparing two SDC files
set table_file [layout_env PORTS_TABLE none]
if {$table_file ne "none"} {
  set handle [open $table_file w]
  foreach row $table {
    puts $handle [join $row "\t"]
  }
  close $handle
}

if {$failures > 0} {
  puts "PORTS FAIL at $layout_corner in $mode ($failures failing)"
  exit 1
}
puts "PORTS PASS at $layout_corner in $mode"
