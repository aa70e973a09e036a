# UNIQUE NAMES
# Repair steps name new buffers after the nets that they drive, so a cell can
# take a net's name. The database allows it, but a netlist written from the
# DEF then declares one name twice. Each such cell gets a suffix before the
# final database, DEF and netlist are written.
set block [ord::get_db_block]
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $net_names $name]} {
    continue
  }
  set index 0
  set new_name ${name}_cell
  while {[$block findInst $new_name] ne "NULL" || [dict exists $net_names $new_name]} {
    incr index
    set new_name ${name}_cell$index
  }
  $inst rename $new_name
  incr renamed
}
puts "Unique names: $renamed cells renamed away from net names"
