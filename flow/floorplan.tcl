# OUTLINE
# The core was sized from the netlist of the frozen RTL at 54% starting
# utilization and 1.6:1 (cells and macros over the core, before the flow
# repairs or swaps anything). Later releases keep that outline, so the
# macros, pins and grid stay where the chip expects them. Heights step by
# 2.16 um (eight rows, 45 M4 tracks) and widths by eight sites (0.432 um).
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

set core_width 250.992
set core_height 155.520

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
