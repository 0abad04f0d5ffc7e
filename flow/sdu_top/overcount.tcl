# sdu_top over-count ECO on the signed-off database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/repair_count.tcl
load_design 6_frozen.odb 6_frozen.sdc
set block [ord::get_db_block]

# Read sign-off's extraction of the frozen top, one SPEF a corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_frozen_$corner.spef
}
set_propagated_clock [all_clocks]

# Worst slack and electrical misses
proc report_eco {label} {
  puts [format "overcount %s: setup %.1f ps, hold %.1f ps, %d slew and %d load misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Endpoints under a margin, with their slack in ps
proc endpoints_under {delay margin} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  return $found
}

set margins [dict create setup $::env(ECO_SETUP_MARGIN) hold $::env(ECO_HOLD_MARGIN)]
set under [dict create \
  setup [endpoints_under max [dict get $margins setup]] \
  hold [endpoints_under min [dict get $margins hold]]]
set reference_file $::env(RESULTS_DIR)/6_frozen_under_margin.txt
report_eco $::env(ECO_STEP)

# Write the endpoints under the margins on the frozen views
if {$::env(ECO_STEP) eq "reference"} {
  set file [open $reference_file w]
  dict for {kind endpoints} $under {
    dict for {pin slack} $endpoints {
      puts $file [list $kind $pin $slack]
    }
  }
  close $file
  puts "overcount: [dict size [dict get $under setup]] setup and [dict size [dict get $under hold]] hold endpoints under the margins on the frozen views"
  exit
}

# Find the endpoints that the new views took under a margin or lowered there
# An endpoint that was already under a margin with the frozen views, and is
# no worse now, belongs to the frozen top and is left as signed off.
set reference [dict create]
set file [open $reference_file]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] == 3} {
    dict set reference [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $file
set called_for 0
dict for {kind endpoints} $under {
  dict for {pin slack} $endpoints {
    if {[dict exists $reference $kind $pin] && $slack >= [dict get $reference $kind $pin] - 0.01} {
      set verdict [format "%.2f ps on the frozen views, left as signed off" [dict get $reference $kind $pin]]
    } else {
      set verdict "lowered by the new views, to be repaired"
      incr called_for
    }
    puts [format "overcount: %s %s %.2f ps, %s" $kind $pin $slack $verdict]
  }
}

# Record where every cell stands and which master it has
proc placement_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $record
}

if {!$called_for} {
  puts "overcount: the new views call for no repair, so the frozen top is kept as it is"
  puts "overcount: cells added 0, nets rerouted 0"
} else {
  # Keep the cells that synthesis may not use out of the repair
  set_dont_use $::env(DONT_USE_CELLS)

  # Take the fillers out, so that new cells find room
  remove_fillers
  set before [placement_record]
  set cells_before_eco [record_instances]
  source $::env(FASTROUTE_TCL)
  set_routing_layers -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental

  # Repair setup and hold alone, with the timing ECO's margins
  # repair_timing takes every endpoint under a margin, so one that the frozen
  # top already left there is repaired in the same pass.
  repair_timing -setup -setup_margin [dict get $margins setup]
  repair_timing -hold -hold_margin [dict get $margins hold] -setup_margin 0

  # Legalize with every unchanged cell locked, so only new and resized cells move
  set status_before [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status_before $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $status_before {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  report_added_cells $cells_before_eco overcount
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "overcount: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route them, then fill and connect the supplies again
  detailed_route -output_drc $::env(REPORTS_DIR)/6_overcount_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Write the database for the final report, which extracts it again
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
