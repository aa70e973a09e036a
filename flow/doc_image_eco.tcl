# DOCUMENT PICTURES OF THE ITERATION-COUNT FIX
# The ECO layout as the README shows it: supply wires, rows, taps and fill
# hidden, the free spares in one highlight colour, the spares in use (read
# from the stage's spare list) in another and the nets that the stage made
# in a third. Two JPEG pictures: the whole block at DOC_IMAGE_WIDTH pixels,
# and the fix's area (the spares in use with a margin) at the same width,
# where the other signal and clock wires are hidden.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DOC_IMAGE_DEF)

set used {}
set xs {}
set ys {}
set file [open $::env(DOC_IMAGE_SPARES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "instance*" $line]} { continue }
  set fields [split $line "\t"]
  if {[llength $fields] < 8} { error "spare list: unparsed line '$line'" }
  if {[lindex $fields 7] eq "free"} { continue }
  lappend used [lindex $fields 0]
  lappend xs [lindex $fields 2]
  lappend ys [lindex $fields 3]
}
close $file
if {[llength $used] == 0} { error "spare list: no spare in use in $::env(DOC_IMAGE_SPARES)" }
puts "Picture: [llength $used] spares in use"

set margin 10.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "Picture: fix area $area um"

set commands [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Rows/*" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {select -type Inst -name spare_* -highlight 2}]
foreach name $used {
  lappend commands "select -type Inst -name $name -highlight 7"
}
lappend commands {select -type Net -name iteration_eco_* -highlight 4} \
  "gui::fit" \
  "save_image -width $::env(DOC_IMAGE_WIDTH) $::env(DOC_IMAGE)" \
  {gui::set_display_controls "Nets/Signal" visible false} \
  {gui::set_display_controls "Nets/Clock" visible false} \
  "save_image -area {$area} -width $::env(DOC_IMAGE_WIDTH) $::env(DOC_IMAGE_FIX)"
gui::show [join $commands "; "] false
