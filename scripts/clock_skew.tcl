# CLOCK INSERTION AND SKEW
# Functional mode, one corner a session
source [file join [file dirname [info script]] load_layout.tcl]

set insertion_limit {clk_dec 350 clk_in 420 clk_out 420}
set skew_limit 80
set divided {clk_in clk_out}

# The limits hold for nominal delays, so the derates of the SDC are taken off.
unset_timing_derate

proc ps {value} {
  format %.1f $value
}

# DIVIDERS
# The divider flops start clk_in and clk_out, so they count in those clocks'
# insertion and not as sinks of clk_dec.
set dividers {}
foreach clock $divided {
  foreach source [get_property [get_clocks $clock] sources] {
    foreach start [get_fanin -to $source -flat -startpoints_only -trace_arcs all] {
      if {[$start is_top_level_port]} continue
      dict set dividers [get_full_name [$start instance]] $clock
    }
  }
}
puts "DIVIDERS  [join [lmap {name clock} $dividers {string cat "$name ($clock)"}] {, }]"
if {[dict size $dividers] != [llength $divided]} {
  verdict 0 "expected one divider flop per divided clock"
}

# MACROS
# Every macro is clocked from clk_dec, through a gate of its own, and counts
# as a sink of that clock.
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "name == clk"]
puts "CLOCK  [llength $macro_pins] macro clock pins counted with clk_dec"
if {[llength $macro_pins] != 12} {
  verdict 0 "expected 12 macro clock pins"
}

# SINKS
# Each register's and macro's clock pin with the arrival of its rising edge,
# midway between early and late.
set domain_of {}
set arrival {}
foreach clock [dict keys $insertion_limit] {
  set sinks 0
  set late_max ""
  set middle {}
  set unreached {}
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {$clock eq "clk_dec"} {
    set pins [lsort -unique [concat $pins $macro_pins]]
  }
  foreach pin $pins {
    set cell [$pin instance]
    if {[dict exists $dividers [get_full_name $cell]]} continue

    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict set domain_of [get_full_name $cell] $clock
    dict set arrival [get_full_name $cell] [expr {($early + $late) / 2.0}]
    lappend middle [expr {($early + $late) / 2.0}]
    if {$late_max eq "" || $late > $late_max} {
      set late_max $late
      set late_pin [get_full_name $pin]
    }
    incr sinks
  }
  if {[llength $unreached] > 0} {
    verdict 0 "$clock has no arrival at [llength $unreached] registers: [lrange $unreached 0 4]"
  }
  if {$sinks == 0} {
    verdict 0 "$clock has no register sinks"
    continue
  }
  set sorted [lsort -real $middle]
  set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "CLOCK  %-7s %6d sinks, arrival %s to %s ps" $clock $sinks \
    [ps [lindex $sorted 0]] [ps [lindex $sorted end]]]
  set limit [dict get $insertion_limit $clock]
  verdict [expr {$late_max <= $limit}] \
    "$clock insertion [ps $late_max] ps (limit $limit) at $late_pin"
  verdict [expr {$spread <= $skew_limit}] \
    "$clock skew [ps $spread] ps (limit $skew_limit)"
}

# CROSSINGS
# Register pairs with a timing path between clk_dec and a divided clock, in
# either direction. The skew of a pair is the capture arrival less the launch
# arrival.
proc data_pins {cell direction} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc cell_name {pin} {
  get_full_name [$pin instance]
}

foreach clock $divided {
  set pairs {}
  dict for {name domain} $domain_of {
    if {$domain ne $clock} continue
    set cell [get_cells $name]
    set inputs [data_pins $cell input]
    if {[llength $inputs] > 0} {
      foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        if {[$start is_top_level_port]} continue
        set launch [cell_name $start]
        if {[dict exists $domain_of $launch] && [dict get $domain_of $launch] eq "clk_dec"} {
          dict set pairs "$launch $name" [expr {[dict get $arrival $name] - [dict get $arrival $launch]}]
        }
      }
    }
    set outputs [data_pins $cell output]
    if {[llength $outputs] > 0} {
      foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
        if {[$end is_top_level_port]} continue
        set capture [cell_name $end]
        if {[dict exists $domain_of $capture] && [dict get $domain_of $capture] eq "clk_dec"} {
          dict set pairs "$name $capture" [expr {[dict get $arrival $capture] - [dict get $arrival $name]}]
        }
      }
    }
  }
  if {[dict size $pairs] == 0} {
    verdict 0 "no register pairs between clk_dec and $clock"
    continue
  }
  set worst 0.0
  set worst_pair ""
  dict for {pair skew} $pairs {
    if {abs($skew) >= abs($worst)} {
      set worst $skew
      set worst_pair $pair
    }
  }
  verdict [expr {abs($worst) <= $skew_limit}] \
    "clk_dec/$clock skew [ps $worst] ps over [dict size $pairs] register pairs (limit $skew_limit), from [lindex $worst_pair 0] to [lindex $worst_pair 1]"
}

if {$failures > 0} {
  puts "CLOCK SKEW FAIL at $layout_corner ($failures failing)"
  exit 1
}
puts "CLOCK SKEW PASS at $layout_corner"
