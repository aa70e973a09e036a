# SCAN TWINS
# The flow has no scan replacement for this kit, so each flop is rebuilt under
# its own name on the scan master of the same drive and threshold. DFFHQN and
# DFFLQN keep their pins. DFFHQx4 has no twin with Q: it becomes SDFHx4 with an
# inverter from QN onto the old Q net.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "Port scan_en drives no net."
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN|DFFHQ)x(\d)_(ASAP7_75t_\w+)$} $name -> kind drive suffix]} {
    if {[string match DFF* $name] || [string match DH* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set twin [dict get {DFFHQN SDFH DFFLQN SDFL DFFHQ SDFH} $kind]x${drive}_$suffix
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    lappend kept "[$inst getName] ($name, no $twin)"
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverter_master [$db findMaster INVx2_$suffix]
      set inverter [odb::dbInst_create $block $inverter_master ${inst_name}_qn_inv]
      set qn_net [odb::dbNet_create $block ${inst_name}_qn]
      [$scan_flop findITerm QN] connect $qn_net
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops on scan masters, $inverted of them with an output inverter"
if {[llength $kept] > 0} {
  utl::warn FLW 921 "Scan swap: [llength $kept] registers have no scan twin: [lrange $kept 0 9]"
}
