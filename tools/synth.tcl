# ARGUMENTS
lassign $argv out sdc
set sources [lrange $argv 2 end]
set top $::env(TOP)

# LIBRARIES
# SYNTH_LIBS comes from tools.mk, with LVT first and the macro last.
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $::env(SYNTH_LIBS)
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]

# CELLS
# DFFHQx4 has no scan twin. The platform's bars stay, but the cells that the
# clock wrappers instantiate by name must remain usable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {ICGx2_ASAP7_75t_L AO22x2_ASAP7_75t_L INVx2_ASAP7_75t_L}

# REGISTERS
# Registers keep their names and polarity for the equivalence check and the
# sign-off RTL check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Modules stay as groups so that the netlist names each cell by its unit.
# clock_reset and clock_mux are flattened, because the constraints name the
# divided clocks' mux pins by their flat names.
set_keep_hierarchy -all -across \
    -as_named {u_clock_reset.u_in_mux.u_mux u_clock_reset.u_out_mux.u_mux}
set_thread_count 8

# TIMING MARGIN
# Paths between registers are built 10% longer than the constraints say, as
# room for what placement and routing lose. The inner recursion loop is the
# longest path, and this margin costs under 0.1% of area.
set_layout_estimate -figures {derate 0.10}

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
