# WORST SETUP ENDPOINTS
# One path for each of the CONES_COUNT worst setup endpoints, with its start,
# clocks, depth and cell and wire delay, for cones_by_unit.py
source [file join [file dirname [info script]] load_layout.tcl]

# A placed layout has no clock tree yet, so its clocks are taken as ideal.
if {[layout_env CONES_IDEAL_CLOCKS 0] == 1} {
  unset_propagated_clock [all_clocks]
  puts "CONES  ideal clocks"
}

set count [layout_env CONES_COUNT 3000]
set out [layout_env CONES_TABLE]
set channel [open $out.new w]
puts $channel "slack_ps\tstart\tend\tstart_clock\tend_clock\tcells\tcell_ps\twire_ps\tcell_list"

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  set masters {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      set same_instance [expr {[get_property $pin is_port] == 0 && [get_property [lindex $previous 0] is_port] == 0
        && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects [lindex $previous 0]]]}]
      if {$same_instance} {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
        lappend masters [get_property [get_cells -of_objects $pin] ref_name]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  puts $channel [join [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    $cells [format %.1f $cell_delay] [format %.1f $wire_delay] [join $masters ,]] "\t"]
}
close $channel
file rename -force $out.new $out
puts "CONES  [llength $paths] endpoints written to $out"
