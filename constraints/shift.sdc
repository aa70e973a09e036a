# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# In scan every clock mux passes clk_scan.
set_case_analysis 1 [get_ports scan_mode]

# scan_en stays free, so that one mode times the shift paths, the capture
# paths (scan_en low, every register on clk_scan) and the enable itself from
# its port through its buffer tree to every scan flop and clock gate.

# clk_dec reaches only the idle input of its clock mux in scan.
# Holding it low cuts no path and leaves no input without a delay.
set_case_analysis 0 [get_ports clk_dec]

# PORTS
source [file join [file dirname [info script]] ports.tcl]
source /opt/signoff/sdc.tcl
set scan_mean [at_mean_arrival clk_scan]

# Scan ports, from the mean clk_scan arrival
set_input_delay {*}$scan_mean -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_mean -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_mean -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_mean -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs and ignores the functional outputs
# while the chains shift. They get the scan ports' budget all the same, so that
# no path is left unconstrained and their hold stays checked.
set_input_delay {*}$scan_mean -max 3000 \
    [get_ports {rst in_data[*] in_tag[*] in_valid out_ready}]
set_input_delay {*}$scan_mean -min 0 \
    [get_ports {rst in_data[*] in_tag[*] in_valid out_ready}]
set_output_delay {*}$scan_mean -max 3000 \
    [get_ports {in_credit clk_in_phase out_data[*] out_last out_crc_pass out_valid clk_out_phase}]
set_output_delay {*}$scan_mean -min 0 \
    [get_ports {in_credit clk_in_phase out_data[*] out_last out_crc_pass out_valid clk_out_phase}]
