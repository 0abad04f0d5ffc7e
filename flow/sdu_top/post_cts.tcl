# sdu_top clock balance and repair

set block [ord::get_db_block]
set pad_cell $::env(CLOCK_PAD_BUFFER)

# Read the SDC again against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Split the clock leaves that run too far, ahead of the balancing below
split_long_leaves $::env(CLOCK_LEAF_SPAN)
estimate_parasitics -placement

# Trim the west partition pair to the east pair's arrival
set partition_pins {}
foreach side {west east} {
  set pins($side) {}
  foreach iterm [[$block findNet clk_bank_${side}_net] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sdu_bank"} {
      lappend pins($side) $iterm
    }
  }
  lappend partition_pins {*}$pins($side)
}
pad_branch [$block findInst clk_bank_west] $pins(west) [mean_arrival_ps $pins(east) slow] slow $pad_cell

# Aim the top's registers at the partitions' registers
# A partition's registers see the clock at its pin plus the latency that its
# view gives, so the top's own registers are delayed to that arrival, less
# the offset that routing adds.
set latency [view_latency_ps $::env(TOP_BANK_LIB_SLOW)]
set target [expr {[mean_arrival_ps $partition_pins slow] + $latency}]
foreach iterm $partition_pins {
  puts [format "clock_tree: %s at %.1f ps slow, %.1f ps fast" [iterm_name $iterm] \
    [arrival_ps [iterm_name $iterm] slow] [arrival_ps [iterm_name $iterm] fast]]
}
puts [format "clock_tree: partition latency %.1f ps, register target %.1f ps at slow" $latency $target]
foreach tap {clk_crossbar clk_spine clk_east clk_gates clk_south clk_north} {
  if {[$block findInst $tap] eq "NULL"} {
    continue
  }
  set offset [expr {$tap in {clk_south clk_north} ? $::env(CLOCK_MARGIN_OFFSET) : $::env(CLOCK_REGISTER_OFFSET)}]
  pad_branch [$block findInst $tap] [clock_sinks_below [$block findNet ${tap}_net]] [expr {$target + $offset}] slow $pad_cell
}

# Clock the SRAMs early for their hold
# The SRAM branch is padded until the SRAMs see the clock the set time ahead
# of the mean register arrival at the fast corner, where hold binds.
set sram_target [expr {[mean_clock_arrival clk fast] - $::env(MACRO_CLOCK_EARLY)}]
pad_branch [$block findInst clk_srams] [sram_clock_pins [$block findNet clk_srams_net]] $sram_target fast $pad_cell
detailed_placement
estimate_parasitics -placement

# Repair setup and hold, and count the cells added
set cells_before_repair [record_instances]
repair_timing_helper
detailed_placement
check_placement -verbose
report_added_cells $cells_before_repair 4_cts
estimate_parasitics -placement

# Report slack, clock arrival and the hold buffers
report_figures 4_cts
foreach iterm $partition_pins {
  puts [format "clock_tree: %s at %.1f ps slow, %.1f ps fast" [iterm_name $iterm] \
    [arrival_ps [iterm_name $iterm] slow] [arrival_ps [iterm_name $iterm] fast]]
}

# Give the clock nets double spacing on the clock layers
# The kit's width tables allow no double width: M5 takes 0.024 or 0.12 um,
# M6 and M7 0.032 or 0.16 um, and a 0.048 um M5 wire breaks RECTONLY in the
# router. The clock wires keep the minimum width and get twice the spacing.
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set widths {}
set spacings {}
foreach layer_name $::env(CLOCK_NDR_LAYERS) {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {[$layer getWidth] / $dbu}]
  lappend spacings $layer_name [expr {2 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_spaced -width $widths -spacing $spacings
assign_ndr -ndr clock_spaced -all_clocks
