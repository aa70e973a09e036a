# One corner and one mode, loaded as sign-off loads them, with the worst
# path to every endpoint written out for both checks.
source [file join [file dirname [info script]] load_layout.tcl]

# Sign-off reads its SPEF once more after the constraints, because the
# arrivals asked for by the port budgets fix each net's reduced model before
# the port loads are set.
read_spef [layout_file [layout_env LAYOUT_SPEF]]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# REFERENCE PINS
foreach key [array names ::clock_arrival::chosen] {
  puts "VIEW  reference $key"
}

# ENDPOINTS
set corner [layout_env LAYOUT_CORNER]
set out_file [layout_env VIEW_OUT]
set out [open $out_file.new w]
puts $out "corner\tside\tendpoint\tslack\tstartpoint\trole"
foreach side {min max} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [join [list $corner $side [get_full_name [$end pin]] [format %.2f [expr {[$end slack] * 1e12}]] \
      [get_full_name [get_property $end startpoint]] [$end check_role]] "\t"]
    incr count
  }
  puts "VIEW  $corner $side: $count endpoints"
}
close $out
file rename -force $out_file.new $out_file
puts "VIEW  done in [expr {([clock milliseconds] - $layout_start) / 1000}] s, $failures failures"
