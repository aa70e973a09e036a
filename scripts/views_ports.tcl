# PORT SLACK
# Worst setup and hold slack of the paths from an input or into an output,
# one path for each path group, in ps. Setup comes back twice: as timed, and
# retimed as a top clocked at the given period and setup uncertainty would
# time it through the view. The retimed slack keeps the path's arrival after
# its launching edge, the capture clock's latency and the check's setup time
# (or output delay), and drops the capture edge and clock uncertainty that the
# block itself applies, since a Liberty view carries neither.
proc port_slack {port period uncertainty} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set setup ""
  set retimed ""
  set hold ""
  foreach path_end [find_timing_paths $side $port -path_delay min_max -group_path_count 1] {
    if {[$path_end is_unconstrained]} continue
    set slack [expr {[$path_end slack] * 1e12}]
    if {[$path_end min_max] eq "min"} {
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
      continue
    }
    set margin [expr {([[$path_end path] arrival] - [$path_end target_clk_delay] + [$path_end margin]) * 1e12}]
    set one_period [expr {$period - $uncertainty - $margin}]
    if {$setup eq "" || $slack < $setup} {
      set setup $slack
    }
    if {$retimed eq "" || $one_period < $retimed} {
      set retimed $one_period
    }
  }
  return [list $setup $retimed $hold]
}

proc ps_or_dash {value} {
  if {$value eq ""} {
    return -
  }
  format %.2f $value
}
