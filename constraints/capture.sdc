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
# In capture every clock mux passes clk_scan, so the registers of clk_in and
# clk_out lose the divider's delay and share one root with those of clk_dec.
set_case_analysis 1 [get_ports scan_mode]

# Each scan flop loads its functional input, and each clock gate follows its
# enable, as in functional use.
set_case_analysis 0 [get_ports scan_en]

# clk_dec reaches only the idle input of its clock mux in capture. Holding it
# low cuts no path and leaves no input without a delay.
set_case_analysis 0 [get_ports clk_dec]

# PORTS
source [file join [file dirname [info script]] ports.tcl]
source /opt/signoff/sdc.tcl
set scan_mean [at_mean_arrival clk_scan]

# The tester drives every input and strobes every output on clk_scan in
# capture, with the scan ports' budget. The chain ends keep it as well, so
# that no path is left unconstrained.
set_input_delay {*}$scan_mean -max 3000 \
    [get_ports {rst in_data[*] in_tag[*] in_valid out_ready scan_in[*]}]
set_input_delay {*}$scan_mean -min 0 \
    [get_ports {rst in_data[*] in_tag[*] in_valid out_ready scan_in[*]}]
set_output_delay {*}$scan_mean -max 3000 \
    [get_ports {in_credit clk_in_phase out_data[*] out_last out_crc_pass out_valid clk_out_phase scan_out[*]}]
set_output_delay {*}$scan_mean -min 0 \
    [get_ports {in_credit clk_in_phase out_data[*] out_last out_crc_pass out_valid clk_out_phase scan_out[*]}]
