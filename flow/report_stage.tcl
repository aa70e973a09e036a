# STAGE TIMING
# One mode's constraints on a stage's database, at both corners, with the
# wires as that stage knows them: estimated from placement, from the global
# routes or extracted from the detailed routes.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

source $::env(PLATFORM_DIR)/setRC.tcl

# A first reading of the constraints names the clocks for the wire estimates,
# with port delays on the plain clocks.
set ::clock_tree_built 0
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_$::env(REPORT_MODE).spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# The second reading comes after the wires, because the port delays count
# from the register nearest the mean clock arrival, as the wires make it.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Shift holds scan_en at 1, through which OpenSTA passes no edge of a clock
# gate. The registers behind the gates are timed with it free instead.
foreach port $::env(REPORT_RELEASE) {
  unset_case_analysis [get_ports $port]
}

set mode $::env(REPORT_MODE)
set report [open $::env(REPORT_FILE) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# CELLS
# Logic cells leave out taps, fill, decaps and macros, and the threshold share
# counts them by the suffix of their names. Utilization is cells, taps and
# macros over the core.
set logic 0
set slvt 0
set cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
say [format "%-6s cells %d, SLVT %d (%.1f%%), utilization %.1f%%" \
  $mode $logic $slvt [expr {100.0 * $slvt / $logic}] [expr {100.0 * $cell_area / $core_area}]]

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
  foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    set where [expr {[llength $worst] ? [get_full_name [get_property [lindex $worst 0] endpoint]] : ""}]
    say [format "%-6s %-5s %-6s worst %8s ps  total %10.1f ps  failing %6d  at %s" \
      $mode $corner $word [expr {$worst_slack eq "none" ? $worst_slack : [format %.1f $worst_slack]}] \
      $total [llength $ends] $where]
  }
}

# CLOCK ARRIVALS
# Arrival at the register clock pins, midway between early and late, as the
# port budgets count it. Clock gates and dividers are left out, and macros
# are shown apart. The
# helper that the constraints source has two forms, by timer.
proc register_arrivals {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    return [::clock_arrival::sinks $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set found $corner $pin [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

# Divider flops are clocked early on purpose and are not counted: any flop
# found behind the inputs of a generated clock's source through single-input
# cells.
set dividers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $source instance]]]
    if {$inst eq "NULL" || [get_property $clock is_generated] == 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        if {[$driver findITerm CLK] ne "NULL"} {
          lappend dividers [$driver getName]
          break
        }
        set inputs [lmap iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} { set iterm } else { continue }
        }]
        if {[llength $inputs] != 1} {
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
}
say [format "%-6s dividers not counted: %s" $mode [lsort -unique $dividers]]

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [string map {\\ ""} [$inst getName]]
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  dict for {corner pins} [register_arrivals $name] {
    set ranked {}
    set macros {}
    dict for {pin arrival} $pins {
      set cell [get_property $pin instance]
      if {[get_full_name $cell] in $dividers} {
        continue
      }
      if {[get_full_name $cell] in $macro_names} {
        lappend macros [list $arrival [get_full_name $pin]]
      } else {
        lappend ranked [list $arrival [get_full_name $pin]]
      }
    }
    set ranked [lsort -real -index 0 $ranked]
    set values [lmap item $ranked {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $ranked 0] low low_pin
    lassign [lindex $ranked end] high high_pin
    say [format "%-6s %-5s clock %-8s registers %6d  arrival %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps (%s to %s)" \
      $mode $corner $name [llength $values] $low $high $mean [expr {$high - $low}] $low_pin $high_pin]
    if {[llength $macros]} {
      set values [lsort -real [lmap item $macros {lindex $item 0}]]
      say [format "%-6s %-5s clock %-8s macros    %6d  arrival %6.1f to %6.1f ps" \
        $mode $corner $name [llength $values] [lindex $values 0] [lindex $values end]]
    }
  }
}

# SKEW ON TIMED PATHS
# The largest skew between a launching and a capturing register, by
# capturing clock, crossings between clocks included. The figure is the
# difference of the two latencies, without uncertainty and pessimism removal.
foreach corner $::env(CORNERS) {
  foreach side {setup hold} {
    set text [with_output_to_variable skew_text [list report_clock_skew -$side -scenes $corner -digits 1]]
    set clock_name ""
    foreach line [split $skew_text \n] {
      if {[regexp {^Clock (\S+)} $line -> clock_name]} {
        continue
      }
      if {[regexp {^\s*(-?[\d.]+) (source|target) latency (\S+)} $line -> value kind pin]} {
        set latency($kind) [list $value $pin]
      }
      if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line]} {
        lassign $latency(source) source source_pin
        lassign $latency(target) target target_pin
        say [format "%-6s %-5s skew %-5s %-8s %6.1f ps between %s (%.1f) and %s (%.1f)" $mode $corner $side \
          $clock_name [expr {$source + $target}] $source_pin $source $target_pin [expr {-$target}]]
      }
    }
  }
}
close $report
