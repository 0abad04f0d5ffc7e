# Counter-bank partition constraints, 900 MHz grade
#
# The 850 MHz partition's constraints with the core clock at 1.111 ns. The
# grade has one constraint for its flow and its sign-off: the counter SRAMs'
# check derate is timed from placement on.

# Pick the mode
# signoff names the mode in SIGNOFF_MODE. The flow names none and gets the
# functional clock with scan_en left free, so that shift paths are repaired
# for hold along with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
    error "sdu_bank_900.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the counter SRAMs because their Liberty has only
# a typical view, which is used at every corner.
set typical_only [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Widen their setup and hold checks by 10% too, as the top does for its own
# SRAMs, in every mode, the flow's included.
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Scan enable
# Hold scan_en low in the functional mode, because the scan path is then unused.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_en high in shift, because every flop then loads its scan input.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port electrical environment
# The partition's timing views are written without the driver, because
# write_timing_model would add the driving cell's delay to every arc of the
# view, and the top then times the real driver a second time.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# Port groups
set update_inputs [get_ports {upd_valid upd_index[*] upd_incr[*] upd_source[*]}]
set update_outputs [get_ports upd_ready]
set fire_inputs [get_ports fire_ready]
set fire_outputs [get_ports {fire_valid fire_code[*] fire_class[*] fire_task[*] fire_index[*] fire_source[*]}]
set config_inputs [get_ports {cfg_valid cfg_op[*] cfg_index[*] cfg_data[*]}]
set config_outputs [get_ports cfg_ready]
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set reset_inputs [get_ports rst_n]
set scan_enable [get_ports scan_en]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Port budgets against the mean clock arrival at the registers
# signoff loads at_mean_arrival before it reads this file. The flow loads it
# from beside the signoff command, which config.mk finds on the PATH.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $clk_period}]

# Repair port hold with a margin in the flow
# Sign-off picks the reference register again on the routed tree, and the
# one that it took was 10 ps early at FF while the update flops sit 20 ps
# late, 6.6 ps more than the flow had repaired against. So the flow repairs
# the hold of every port path 15 ps beyond the budget, and the sign-off modes
# keep the budget's minimum of 0.
if {$sdc_mode eq "flow"} {
    set port_hold -15
} else {
    set port_hold 0
}

# Update and reset, spine edge
set_input_delay {*}$outside -max $budget [concat $update_inputs $reset_inputs]
set_input_delay {*}$outside -min $port_hold [concat $update_inputs $reset_inputs]
set_output_delay {*}$outside -max $budget $update_outputs
set_output_delay {*}$outside -min $port_hold $update_outputs

# Fire, configuration and response, outer edge
set_input_delay {*}$outside -max $budget [concat $fire_inputs $config_inputs]
set_input_delay {*}$outside -min $port_hold [concat $fire_inputs $config_inputs]
set_output_delay {*}$outside -max $budget [concat $fire_outputs $config_outputs $response_outputs]
set_output_delay {*}$outside -min $port_hold [concat $fire_outputs $config_outputs $response_outputs]

# Scan ports, outer edge
if {$sdc_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget $budget
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min $port_hold $scan_inputs
set_input_delay {*}$outside -min 0 $scan_enable
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min $port_hold $scan_outputs

# Give scan_en no outside delay in the flow, where it is free but timed on the
# functional clock, and leave it out of setup there. It changes only between
# shift and capture, and sign-off holds it at 0 in func and times it at 10 ns
# in shift. Its tree to some 4,000 scan enables is longer than the functional
# period, so the flow would otherwise rebuild that tree for a constraint that
# no mode has. Hold stays timed, so that the flow repairs it as shift needs.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$outside -max 0 $scan_enable
    set_false_path -setup -from $scan_enable
} else {
    set_input_delay {*}$outside -max $scan_budget $scan_enable
}
