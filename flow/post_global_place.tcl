# AFTER GLOBAL PLACEMENT
# The scan enable tree, the grade's port registers beside their pins, then
# the spare islands
source [file join [file dirname [info script]] scan_enable.tcl]
if {[info exists ::env(PORT_REGISTERS_AT_PINS)] && $::env(PORT_REGISTERS_AT_PINS) ne ""} {
  source [file join [file dirname [info script]] port_registers.tcl]
}
source [file join [file dirname [info script]] spares.tcl]
