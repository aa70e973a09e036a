# LAYOUT PICTURE
# Supply wires, rows and tap cells are hidden, so that cells, macros and pins
# show. Display controls need the viewer, which runs the commands and closes.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Rows/*" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  "gui::fit" \
  "save_image -width 2400 $::env(PLACE_IMAGE)"] "; "] false
