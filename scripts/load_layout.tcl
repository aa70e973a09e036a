# SETTINGS
# Every input comes from the environment, so that the make include alone
# names the files and the corner.
proc layout_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL  $name is not set"
  exit 1
}

proc layout_file {path} {
  if {![file readable $path]} {
    puts "FAIL  missing input $path"
    exit 1
  }
  return $path
}

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} {
    incr ::failures
  }
}

set layout_start [clock milliseconds]
set_thread_count [layout_env LAYOUT_THREADS 4]

# LIBRARIES AND LAYOUT
foreach lef [layout_env LAYOUT_LEFS] {
  read_lef [layout_file $lef]
}
foreach lib [layout_env LAYOUT_LIBS] {
  read_liberty [layout_file $lib]
}
set layout_def [layout_file [layout_env LAYOUT_DEF]]
read_def $layout_def

# Every instance but the tap, fill and decap cells needs a timing view, or it
# would silently cut the paths through it.
set missing {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend missing $master
  }
}
if {[llength $missing] > 0} {
  puts "FAIL  no timing view for [llength $missing] masters: [lrange $missing 0 9]"
  exit 1
}

# CONSTRAINTS
# Clocks are propagated through the layout's own tree, and the port budgets
# count from the mean arrival at its registers.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc [layout_file [layout_env LAYOUT_SDC]]
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A SPEF given with the layout wins. A routed DEF is extracted here, and a
# placed one gets wires estimated from placement.
proc routed {block} {
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
      return 1
    }
    if {[incr checked] >= 200} break
  }
  return 0
}

set layout_spef [layout_env LAYOUT_SPEF none]
if {$layout_spef ne "none"} {
  read_spef [layout_file $layout_spef]
  set layout_parasitics "SPEF [file tail $layout_spef]"
} elseif {[routed [ord::get_db_block]]} {
  # The extraction does not depend on the corner, so the first session
  # writes it and later ones read it while it is newer than the DEF.
  set spef [file join [layout_env LAYOUT_WORK] [file rootname [file tail $layout_def]].spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $layout_def]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [layout_file [layout_env LAYOUT_RCX_RULES]]
    write_spef $spef.new
    file rename -force $spef.new $spef
  }
  read_spef $spef
  set layout_parasitics "extracted from the routing"
} else {
  # The estimate gives clock nets their own wire values, on M5 as the tree
  # stage assumes, so the clocks are read first. The port budgets then count
  # from arrivals without wires.
  read_constraints
  source [layout_file [layout_env LAYOUT_WIRE_RC]]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set layout_parasitics "estimated from placement"
}
if {$layout_parasitics ne "estimated from placement"} {
  read_constraints
}

set layout_corner [layout_env LAYOUT_CORNER]
puts "LAYOUT  [file tail $layout_def], corner $layout_corner, parasitics $layout_parasitics,\
  loaded in [expr {([clock milliseconds] - $layout_start) / 1000}] s"

# A net that the SPEF names only in part keeps part of its wire off the
# timing, and a loaded net missing from it loses all. Unloaded outputs may be
# missing.
if {$layout_parasitics ne "estimated from placement"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  set partial {}
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set section missing
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial $name
      } elseif {$section eq "missing"} {
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          lappend missing $name
        }
      }
    }
  }
  verdict [expr {[llength $missing] == 0 && [llength $partial] == 0}] \
    "parasitics: [llength $missing] loaded drivers missing, [llength $partial] in part[expr {[llength $partial] ? ": [lrange $partial 0 3]" : ""}]"
}
