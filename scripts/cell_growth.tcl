# HOLD ON THE SCAN SHIFT PATHS
# One corner a session. Reads the SI table that cell_growth.py writes and
# reports hold slack, skew and the delay ahead of each SI pin by the relation
# of the launching and capturing clock branches.
source [file join [file dirname [info script]] load_layout.tcl]

set table_path [layout_file [layout_env GROWTH_SHIFT_TABLE]]
set out_path [layout_env GROWTH_OUT]
set margin [layout_env GROWTH_MARGIN 15]

proc value {pin property} {
  set result [get_property $pin $property]
  # Unreached pins read as infinite.
  if {![string is double -strict $result] || abs($result) > 1e20} {
    return ""
  }
  return $result
}

proc earliest {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set result [value $pin ${kind}_min_$edge]
    if {$result ne ""} {
      lappend values $result
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc mean_arrival {pin} {
  set early [value $pin arrival_min_rise]
  set late [value $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc output_pin {cell} {
  foreach name {QN Q} {
    set pin [get_pins -quiet $cell/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# SI PATHS
set table [open $table_path]
gets $table header
set columns [split $header "\t"]
set out [open $out_path.new w]
puts $out "capture\trelation\thold_flow\thold_eco\tslack\tskew\tdelay\tbare_slack"
set unread 0
while {[gets $table line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns field [split $line "\t"] {list $column $field}]]]
  set capture [dict get $row capture]
  set si [get_pins -quiet $capture/SI]
  set slack [expr {$si eq "" ? "" : [value $si slack_min]}]
  if {$slack eq ""} {
    incr unread
    continue
  }
  set skew ""
  set delay ""
  set launch [dict get $row launch]
  if {$launch ne "PIN"} {
    set from_clock [mean_arrival [get_pins $launch/CLK]]
    set to_clock [mean_arrival [get_pins $capture/CLK]]
    if {$from_clock ne "" && $to_clock ne ""} {
      set skew [expr {$to_clock - $from_clock}]
    }
    set source [output_pin [expr {[dict get $row latch] ne "" ? [dict get $row latch] : $launch}]]
    set at_source [earliest $source arrival]
    set at_si [earliest $si arrival]
    if {$at_source ne "" && $at_si ne ""} {
      set delay [expr {$at_si - $at_source}]
    }
  }
  set bare [expr {$delay eq "" ? "" : $slack - $delay}]
  puts $out [join [list $capture [dict get $row relation] [dict get $row hold_flow] \
    [dict get $row hold_eco] $slack $skew $delay $bare] "\t"]
  dict lappend by_relation [dict get $row relation] [list $slack $skew $delay $bare \
    [dict get $row hold_flow] [dict get $row hold_eco]]
}
close $table
close $out
file rename -force $out_path.new $out_path

# SUMMARY
proc mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {[llength $values] == 0} {
    return "-"
  }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Skew is the capture clock less the launch clock, so a positive one eats
# hold. Bare slack takes the whole delay from the launching pin to SI off the
# slack, as if the pins were joined without wire or buffers.
puts [format "GROWTH  %-34s %6s %8s %8s %7s %7s %7s %7s %7s %8s" relation paths worst mean \
  "<$margin" |skew| "max skew" delay bare "bufs/path"]
dict for {relation rows} $by_relation {
  set slacks [lmap row $rows {lindex $row 0}]
  set under 0
  foreach slack $slacks {
    if {$slack < $margin} {
      incr under
    }
  }
  set buffers [tcl::mathop::+ {*}[lmap row $rows {expr {[lindex $row 4] + [lindex $row 5]}}]]
  set skews [lsearch -all -inline -not -exact [lmap row $rows {lindex $row 1}] ""]
  set worst_skew [expr {[llength $skews] ? [format %.1f [tcl::mathfunc::max {*}$skews]] : "-"}]
  puts [format "GROWTH  %-34s %6d %8.1f %8s %7d %7s %7s %7s %7s %8.2f" $relation [llength $rows] \
    [tcl::mathfunc::min {*}$slacks] [mean $slacks] $under [mean [lmap skew $skews {expr {abs($skew)}}]] \
    $worst_skew [mean [lmap row $rows {lindex $row 2}]] [mean [lmap row $rows {lindex $row 3}]] \
    [expr {double($buffers) / [llength $rows]}]]
}
verdict [expr {$unread == 0}] "hold slack read at every SI pin ($unread without)"
if {$failures > 0} {
  exit 1
}
