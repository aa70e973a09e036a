# SETTINGS
set top $::env(TOP)
set sdc $::env(SDC_CHECK_SDC)
set release [expr {[info exists ::env(SDC_CHECK_RELEASE)] ? $::env(SDC_CHECK_RELEASE) : ""}]

# LIBRARIES AND NETLIST
foreach lib $::env(SDC_CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $top

# CONSTRAINTS
# Warnings while the SDC is read are names that match nothing or commands that
# did not apply.
set failures 0
set message [with_output_to_variable sdc_log [list read_sdc $sdc]]
if {$message ne ""} {
    puts "read_sdc stopped: $message"
    incr failures
}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[regexp {^(Warning|Error)} $line]} { incr failures }
}

# CLOCKS
foreach clock [all_clocks] {
    set count [llength [all_registers -clock $clock]]
    puts "clock [get_name $clock]: $count registers"
    if {$count == 0} {
        puts "clock [get_name $clock] reaches no register"
        incr failures
    }
}

# SETUP CHECK
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so the registers behind it look unclocked. Where SDC_CHECK_RELEASE names
# such a port, its case analysis is lifted and the count with it free is the
# one that decides.
proc setup_problems {} {
    with_output_to_variable text { check_setup -verbose }
    puts -nonewline $text
    return [regexp -all -line {^Warning} $text]
}
set problems [setup_problems]
puts "check_setup: $problems warnings"
if {$release ne ""} {
    foreach port $release { unset_case_analysis [get_ports $port] }
    set problems [setup_problems]
    puts "check_setup with $release free: $problems warnings"
}
incr failures $problems

# WORST SLACK
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts [expr {$failures ? "SDC CHECK FAIL: $sdc ($failures)" : "SDC CHECK PASS: $sdc"}]
exit [expr {$failures ? 1 : 0}]
