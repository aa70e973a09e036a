# HOLD TARGETS BY ENDPOINT CLASS
# The flow's constraints carry one hold uncertainty, 17 ps (sign-off's 8 ps
# and a 9 ps margin). The flow's timer reads hold differently from sign-off's
# per endpoint class, so the repair's target is set per class of capturing
# cell: the macros' clock pins take the macro-input class, the registers the
# worst of the flop classes (functional, scan shift, scan enable, scan_in).
# Each target is sign-off's 8 ps, the class's measured need and a cushion;
# the specification (Spare cells and metal-only fixes, Hold targets) gives
# the measurement. A grade without an entry keeps the constraints' 17 ps.
# The 1.25 GHz targets come from the first release 1.6 layout of that grade
# (flops 4.5 ps, macro inputs 4.8 ps), the 1.0 GHz ones from release 1.4's base.
set ::hold_targets {
  1g0  {flops 15.5 macros 16}
  1g25 {flops 14.5 macros 15}
}

proc set_hold_targets {clocks {default ""}} {
  if {![info exists ::env(GRADE)] || ![dict exists $::hold_targets $::env(GRADE)]} {
    if {$default ne ""} {
      set_clock_uncertainty -hold $default [get_clocks $clocks]
    }
    puts "Hold targets: none for this grade, [expr {$default eq "" ? "the constraints' own" : "$default ps"}] on [join $clocks ", "]"
    return
  }
  set targets [dict get $::hold_targets $::env(GRADE)]
  set_clock_uncertainty -hold [dict get $targets flops] [get_clocks $clocks]
  set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
    -filter "name == clk"]
  set_clock_uncertainty -hold [dict get $targets macros] $macro_clocks
  puts [format "Hold targets: %s ps on %s, %s ps on %d macro clock pins" [dict get $targets flops] \
    [join $clocks ", "] [dict get $targets macros] [llength $macro_clocks]]
}
