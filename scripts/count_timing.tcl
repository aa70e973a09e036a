# ITERATION COUNT PATHS
# Worst setup and hold slack into the registers that carry the iteration
# count: the limit fields that dec_done writes, the count that egress takes at
# drain start, and bits 27:24 of the beat FIFO.
source [file join [file dirname [info script]] load_layout.tcl]

set groups {
  "limit registers" {^u_channel_memory\.buffer_limit\[[01]\]\[[0-3]\]}
  "count register" {^u_egress\.codeword_iterations\[[0-3]\]}
  "beat FIFO bits 27:24" {^u_egress\.fifo_entry\[[0-3]\]\[2[4-7]\]}
}

# The database keeps the brackets of a name escaped, as the pin search wants them.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ ""} [$inst getName]] [$inst getName]
  }
}

foreach {name pattern} $groups {
  set pins {}
  foreach register [lsearch -all -inline -regexp [dict keys $registers] $pattern] {
    lappend pins [get_pins -quiet "[dict get $registers $register]/D"]
  }
  set pins [join $pins]
  if {[llength $pins] == 0} {
    verdict 0 "$name: no register matches $pattern"
    continue
  }
  set figures {}
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      verdict 0 "$name: $kind untimed"
      continue
    }
    set path [lindex $paths 0]
    lappend figures [format "%s %+.1f ps from %s" $kind [get_property $path slack] \
      [get_property [get_property $path startpoint] full_name]]
  }
  puts [format "COUNT  %-5s %-22s %2d registers, %s" $layout_corner $name [llength $pins] [join $figures ", "]]
}
