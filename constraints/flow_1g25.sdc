# CLOCKS
# The 1.25 GHz grade. Only the periods, the setup uncertainty (3% of each
# period) and the in_credit budget differ from the 1.0 GHz grade, since the
# chip's wires are no faster.
create_clock -name clk_dec -period 800 [get_ports clk_dec]

# clk_in is made by the divider flop in_divider on clk_dec and starts at the
# output of the clock mux behind it.
create_generated_clock -name clk_in -source [get_ports clk_dec] -divide_by 2 \
    [get_pins u_clock_reset.u_in_mux.u_mux/Y]

# clk_out likewise, from out_divider through its own clock mux.
create_generated_clock -name clk_out -source [get_ports clk_dec] -divide_by 4 \
    [get_pins u_clock_reset.u_out_mux.u_mux/Y]

set_clock_uncertainty -setup 24 [get_clocks clk_dec]
set_clock_uncertainty -setup 48 [get_clocks clk_in]
set_clock_uncertainty -setup 96 [get_clocks clk_out]
# Hold is repaired against the 8 ps of the sign-off modes plus a 9 ps margin
# for what the layout timer reads above sign-off (recovery plan, Hold
# margin). The margin sits here rather than in the repair's own margin,
# because the repair pads every end that meets a positive margin narrowly.
set_clock_uncertainty -hold 17 [get_clocks {clk_dec clk_in clk_out}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Functional use holds scan_mode low, so every clock mux passes clk_dec or its
# divided clock. scan_en stays free here, so that the shift paths get hold
# repair and the registers behind clock gates stay timed. Sign-off holds it in
# each of its modes.
set_case_analysis 0 [get_ports scan_mode]

# clk_scan reaches only the idle inputs of the clock muxes here. Holding it
# low cuts no path and leaves no input without a delay.
set_case_analysis 0 [get_ports clk_scan]

# PORTS
source [file join [file dirname [info script]] ports.tcl]

# West ingress, from the clock pin
set_input_delay -clock clk_in -max 1300 [get_ports {in_data[*] in_tag[*] in_valid}]
set_input_delay -clock clk_in -min 100 [get_ports {in_data[*] in_tag[*] in_valid}]
# The chip retimes the credit return with a register of its own, so the
# block has 65% of the clk_in period for it.
set_output_delay -clock clk_in -max 1040 [get_ports in_credit]
set_output_delay -clock clk_in -min 0 [get_ports in_credit]

# East egress, from the clock pin
set_input_delay -clock clk_out -max 1800 [get_ports out_ready]
set_input_delay -clock clk_out -min 0 [get_ports out_ready]
set_output_delay -clock clk_out -max 1800 [get_ports {out_data[*] out_last out_crc_pass out_valid}]
set_output_delay -clock clk_out -min 0 [get_ports {out_data[*] out_last out_crc_pass out_valid}]

# Reset and phase outputs, from the mean clk_dec arrival
source /opt/signoff/sdc.tcl
set dec_mean [at_mean_arrival clk_dec]
set_input_delay {*}$dec_mean -max 500 [get_ports rst]
set_input_delay {*}$dec_mean -min 0 [get_ports rst]
set_output_delay {*}$dec_mean -max 500 [get_ports {clk_in_phase clk_out_phase}]
set_output_delay {*}$dec_mean -min 0 [get_ports {clk_in_phase clk_out_phase}]

# Scan ports
# The chains shift on clk_scan at a tenth of the clk_dec rate. Here they get
# the reset's budget on clk_dec, so that scan_en gets a buffer tree and every
# scan path gets hold repair against the clock tree that it uses in shift.
set_input_delay {*}$dec_mean -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$dec_mean -min 0 [get_ports scan_en]

# Sign-off times scan_en on clk_scan with 7 ns left after its 3 ns budget.
# Here it keeps the whole clk_dec cycle, so that its tree is built for load
# and hold without setup repair that shift never needs.
set_input_delay {*}$dec_mean -max 0 [get_ports scan_en]

# The shift mode's later clk_scan arrival at the scan and ingress inputs is
# left to the hold ECO, which repairs in shift mode as well. An extra 15 ps
# here padded scan_in at FF for both modes, and at 0.8 ns the pad cost the
# func budget of scan_in[1] its setup (grade study, scan inputs).
set_input_delay {*}$dec_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$dec_mean -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$dec_mean -min 0 [get_ports {scan_out[*]}]
