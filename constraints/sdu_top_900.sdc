# sdu_top constraints, 900 MHz grade
#
# The 850 MHz top's constraints with the core clock at 1.111 ns, and the
# bounds of one core period (scan ports in func, resets, crossings) at 1.111 ns.

# Pick the mode
# signoff names the mode in SIGNOFF_MODE. The flow names none and gets the
# functional clocks with scan_en left free, so that shift paths are repaired
# for hold along with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "sdu_top_900.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Hold scan_en low in the functional mode, because the scan path is then unused.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_en high in shift, because every flop then loads its scan input.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the fire-queue and descriptor SRAMs, because
# their Liberty has only a typical view, which is used at every corner.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Port groups
set ingress_inputs [get_ports {ing*_valid ing*_data[*]}]
set ingress_outputs [get_ports ing*_ready]
set cluster_inputs [get_ports dsp*_ready]
set cluster_outputs [get_ports {dsp*_valid dsp*_data[*]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set scan_enable [get_ports scan_en]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
# scan_in[20] and scan_out[20] carry the pclk chain
set apb_scan_input [get_ports {scan_in[20]}]
set apb_scan_output [get_ports {scan_out[20]}]

# Port budgets against the mean clock arrival at the registers
# signoff loads at_mean_arrival before it reads this file. The flow loads it
# from beside the signoff command, which config.mk finds on the PATH.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
if {$sdc_mode eq "shift"} {
  set ingress_budget 4000
  set cluster_budget 4000
  set apb_budget 4000
  set scan_budget 4000
} else {
  set ingress_budget 530
  set cluster_budget 645
  set apb_budget 5000
  set scan_budget 0
}

# Ingress ports, west edge
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Cluster ports, east edge
set_input_delay {*}$core_outside -max $cluster_budget $cluster_inputs
set_input_delay {*}$core_outside -min 0 $cluster_inputs
set_output_delay {*}$core_outside -max $cluster_budget $cluster_outputs
set_output_delay {*}$core_outside -min 0 $cluster_outputs

# APB, south edge
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, south edge
# The flow times the chains as ordinary paths on their functional clocks, so
# that it also repairs hold on them.
set_input_delay {*}$core_outside -max $scan_budget [concat $core_scan_inputs $scan_enable]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_inputs $scan_enable]
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max $scan_budget $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# With scan_en held at 0 the chains carry no data, so in func the scan ports
# have no budget of their own. They keep the bound of a static test signal,
# one core period, and no hold check.
if {$sdc_mode eq "func"} {
  set scan_inputs [concat $core_scan_inputs $apb_scan_input]
  set scan_outputs [concat $core_scan_outputs $apb_scan_output]
  set_max_delay 1111 -ignore_clock_latency -from $scan_inputs
  set_max_delay 1111 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
}

# Reset inputs
# rst_n and presetn are asynchronous to both clocks and enter two-flop
# synchronizers. Each gets a nominal arrival in its own domain, so that no
# endpoint is left unconstrained, and the maximum delay then bounds its wire
# to one core period. Hold has no meaning for an asynchronous input.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# APB requests and responses cross as toggles with held data. Each crossing is
# bounded to one core period, so the held data settles before the toggle is
# seen on the other side. Hold does not apply between asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
