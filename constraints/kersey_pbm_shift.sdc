set scan_period 10000

# clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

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

# Shift mode: the root mux selects scan_clk and scan_en forces every clock
# gate on, the cfg divider gate included.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The kit's Liberty gives each ICG cell's clock arc the condition
# "(ENA) + (!ENA * SE)", and OpenSTA passes no rising edge through a gate
# whose SE is held at 1, which would leave every register behind the four
# regional gates and the cfg divider gate untimed. Their own SE pins are
# held at 0 instead: the arc's condition is then ENA, which no constant
# holds, so the clock passes each gate as it does with scan_en high, and the
# scan flops' SE pins still see scan_en at 1.
set_case_analysis 0 [get_pins -of_objects \
    [get_cells -filter "ref_name =~ ICG*" *u_clocking*u_gate_*] -filter "name == SE"]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets, a fifth of the period outside
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set outside [expr {0.2 * $scan_period}]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$scan -max $outside $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max $outside [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Both resets are asynchronous at their pins and reach only the first stage of
# their synchronisers, as in func mode. Bound that wire, with the fifth of the
# period outside, to one scan_clk period and drop its hold check.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_cells *u_clocking*u_core_reset_sync*stage_1*]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports cfg_rst_n] \
    -to [get_cells *u_clocking*u_cfg_reset_sync*stage_1*]

# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
