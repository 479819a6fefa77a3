set core_period 1066.67

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is generated on the output of the cfg divider gate, which passes
# every other core_clk pulse: twice the period, the same pulse width. The gate
# has no timing arc from its enable, so the latency is traced through its clock
# pin alone and needs no combinational master.
set cfg_gate [get_cells -filter "ref_name =~ ICG*" *u_clocking*u_gate_cfg*]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $cfg_gate -filter "direction == output"]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memory macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Functional mode: the root mux selects core_clk and every clock gate follows
# its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

proc budget_inputs {clock max ports} {
    set_input_delay {*}$clock -max $max $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc budget_outputs {clock max ports} {
    set_output_delay {*}$clock -max $max $ports
    set_output_delay {*}$clock -min 0 $ports
}

# west edge, ingress
budget_inputs $core 430 [get_ports -filter "direction == input" in_*]
budget_outputs $core 430 [get_ports -filter "direction == output" in_*]

# east edge, egress and dequeue
budget_outputs $core 480 [get_ports eg_*]
budget_inputs $core 430 [get_ports -filter "direction == input" dq_*]
budget_outputs $core 480 [get_ports -filter "direction == output" dq_*]

# south edge, memory controllers
budget_inputs $core 590 [get_ports -filter "direction == input" dram_*]
budget_outputs $core 590 [get_ports -filter "direction == output" dram_*]

# north edge, configuration
budget_inputs $cfg 1070 [get_ports -filter "direction == input" axi_*]
budget_outputs $cfg 1070 [get_ports -filter "direction == output" axi_*]
budget_outputs $core 530 [get_ports cfg_phase]

# test pins
budget_inputs $core [expr {0.2 * $core_period}] [get_ports -filter "direction == input" scan_*]
budget_outputs $core [expr {0.2 * $core_period}] [get_ports -filter "direction == output" scan_*]

# Both resets are asynchronous at their pins and reach only the first stage of
# their synchronisers. Bound that wire to one core period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_cells *u_clocking*u_core_reset_sync*stage_1*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports cfg_rst_n] \
    -to [get_cells *u_clocking*u_cfg_reset_sync*stage_1*]

# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
