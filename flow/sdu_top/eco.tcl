# sdu_top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/repair_count.tcl
load_design 6_eco_source.odb 6_eco_source.sdc
set block [ord::get_db_block]

# Read sign-off's extraction, one SPEF a corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_source_$corner.spef
}
set_propagated_clock [all_clocks]

# Record where every cell stands and which master it has
proc placement_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $record
}

proc report_eco {label} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d load misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_eco before

# Keep the cells that synthesis may not use out of the repairs
set_dont_use $::env(DONT_USE_CELLS)

# Take the fillers out, so that the repairs find room
remove_fillers
set before [placement_record]
set cells_before_eco [record_instances]
global_route -start_incremental

# Balance the clock branches on the extracted parasitics
# The tree was balanced on placement estimates, which read the long feeds
# to the partitions and the top's branches differently from the routed wires.
source $::env(TOP_FLOW)/clock_balance.tcl

# Repair slew, load, setup and hold on the extracted parasitics
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose
report_added_cells $cells_before_eco eco
report_eco after

# Unroute every net whose cells were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::balance_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route them, then fill and connect the supplies again
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database for the final report, which extracts it again
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
