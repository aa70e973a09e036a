# ROUTED PICTURE
# Supply wires, rows, tap and fill cells are hidden, so that the signal and
# clock wiring shows over the cells and macros.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)

gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Rows/*" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  "gui::fit" \
  "save_image -width 2400 $::env(ROUTE_IMAGE)"] "; "] false
