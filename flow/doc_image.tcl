# DOCUMENT PICTURE
# The routed layout as the README shows it: supply wires, rows, taps and
# fill hidden, the spare islands highlighted, at DOC_IMAGE_WIDTH pixels. A
# JPEG keeps the file small.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DOC_IMAGE_DEF)

gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Rows/*" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {select -type Inst -name spare_* -highlight 2} \
  "gui::fit" \
  "save_image -width $::env(DOC_IMAGE_WIDTH) $::env(DOC_IMAGE)"] "; "] false
