# OUTLINE FROM THE NETLIST
# The core is sized from the netlist as read, before the flow repairs or swaps
# anything, so the starting utilization is the synthesized cells and macros
# over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

set utilization 0.54
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Heights step by 2.16 um, eight rows of 0.27 um and 45 M4 tracks of 0.048 um,
# so that a macro flush with either core edge keeps its pins on track. Widths
# step by eight sites (0.432 um), and the width then takes up the rounding of
# the height.
set height_step 2.16
set width_step 0.432
set core_height [expr {round(sqrt($core_area / $aspect) / $height_step) * $height_step}]
set core_width [expr {round($core_area / $core_height / $width_step) * $width_step}]

# Pins sit in the margin between die and core.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: core %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
